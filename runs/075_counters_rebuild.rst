Run 75: underrun counts under a full fabric stall, and the rebuild from an empty build
=====================================================================================

The machine came back without ``build/``, so both levels are rebuilt from synthesis with
``make``. The slice's inputs are unchanged, and its layout with its three ECOs is run 58's
again. The top's RTL changed first, because a probe of run 74 had found its per-tributary
underrun count wrong under a full fabric stall, and the top had to be laid out anew anyway.

Pending counters
----------------

A probe added a full fabric stall of 1,500 cycles to the end of ``tx_starve`` and counted the
underrun events that leave the tx store for each tributary. Every tributary's events equalled
the zeros that the lines carried for it. Only tributary 5 (20 slots) read less in
TX_TRIB_UNDERRUNS:

.. code-block:: text

   PROBE trib 5 ts 20: reg 1460 ev 1477 zero 1477

The tx context adds the events to 4-bit pending counters and flushes them into its SRAM row
when its single port is free, at most every third cycle. A row turns critical at 12, which left
three events of room, and the largest pending count of tributary 5 was 15 (saturated). The
counter widths were measured in the same probe:

.. list-table::
   :header-rows: 1

   * - tx pending bits
     - largest pending count in the stall
     - TX_TRIB_UNDERRUNS of tributary 5
     - top cells at synthesis
   * - 4 (before)
     - 15 (saturated)
     - 1,460 for 1,477
     - 142,427
   * - 6 (with 5 in rx)
     - 38
     - exact
     - 148,386
   * - 7
     - 70
     - exact
     - not synthesized
   * - 8 (with 6 in rx)
     - 96
     - exact
     - 151,439

The counters settle just above the mark at which a row turns urgent (half full), so wider
counters only raise the level. A single tributary of all 80 slots (a probe run, not kept) is
the only busy row, is flushed every third cycle and stayed at 12 or less. Main takes 6 bits in
tx and 5 in rx (438f5aa), whose rx events come one a cycle at most. In the six runs that the probe
watched (``workload``, ``core_reset``, ``rx_stall``, ``tx_starve``, ``line_loss`` and
``tx_skew``), the rx context's largest pending count was 11 of 15 with 4 bits (``rx_stall``),
so its widening rests on that margin, not on a failure.

Bench
-----

``tx_starve`` now ends with that stall (every tributary held for 1,500 cycles, then 4,000
cycles of recovery and 2,000 of strict checking before the counters are read). Every slice's
TX_UNDERRUN_COUNT must equal its line's zeros, and TX_TRIB_UNDERRUNS must add up to all zeros.
On the RTL with 4-bit counters it fails:

.. code-block:: text

   BENCH FAIL: fabric stall: TX_TRIB_UNDERRUNS add up to 23795, the lines carried 23808 zero words (cycle 149986)

Compared per tributary, the counts still differ after this stall. The events that reach the
context equal the register values, so the context is not the cause. Some consumes leave a slice
with the tributary, row and bank of an earlier consume of the same slice (slice 1 sent tributary
7's row 102, lap 2, bank 0 at cycles 142,049, 142,081 and 142,082), so a few underruns count for
another tributary of that slice while the slice's own total stays exact. A trace of slice 1 in
a copy of the bench found the cause in the slice's tx fetch. A data word that finds its slot's
ring entry still taken is listed as a consume through one of the 8 spare entries above the
rings (120 to 127), whose row, lap, bank and tributary are held with the entry, while the bank
lists and the retry FIFO hold only its number. The spares are taken in turn on every such word,
with no check that the last consume listed through one has left the slice. Under the stall the
bank lists are long, a consume waits about 90 cycles, and up to 20 were waiting at once in one
slice:

.. list-table:: Spare entry 122 of slice 1
   :header-rows: 1

   * - Cycle
     - Event
   * - 141,921
     - listed for tributary 5, row 103, lap 3, in bank 0's list
   * - 141,957
     - listed for tributary 5, row 111, lap 3, in bank 0's list
   * - 141,998
     - listed for tributary 7, row 102, lap 2, in bank 2's list, over the fields above
   * - 142,048 and 142,081
     - the two consumes of bank 0's list leave as tributary 7, row 102, lap 2
   * - 142,126
     - tributary 7's own consume leaves in bank 2

Tributary 7 then counts two more and tributary 5 two fewer, and tributary 5's rows 103 and 111
lose their consumes and empty late. A fix in a copy of the RTL (a busy flag for each spare that
clears when its consume settles, the lowest free spare taken, 32 spares, and entry numbers of 8
bits instead of 7; the slice synthesizes to 66,460 cells with it, against 65,319) passed the
known case below, the 12 runs with the same throughput figures, and ``tx_starve:50``;
``tx_starve`` then carried 22,682 zero words instead of 23,808, the difference being the rows
that had lost their consumes. A spare consume that loses arbitration while the retry FIFO is
full is still dropped, which never happened in these runs. The fix changes the slice, which
is signed off, so it waits for the slice to be laid out and closed again, and main keeps the
frozen slice. The per-tributary comparison is kept as the known case
``tx_starve:0:stall_exact`` of ``bench-known``, where it fails:

.. code-block:: text

   BENCH FAIL: fabric stall: TX_TRIB_UNDERRUNS[5] = 1817, the lines carried 1826 zero words (cycle 149986)
   BENCH FAIL: fabric stall: TX_TRIB_UNDERRUNS[7] = 64, the lines carried 62 zero words (cycle 149986)
   BENCH FAIL: 18 errors

Probes (not kept) showed the same kind of difference after a stall of 3,000 cycles (12
tributaries, -8 to +4), and none when only the even or only the odd tributaries were held.

The interface now says that the zeros which a returning line carries for its tributaries
between the return of its tx timing and their restart are not underruns, and that the zeros
of a spanning tributary's other lines during the freeze are. ``tx_skew`` takes line 0's zeros
of that window out of the bench's counts and compares slice 0 and the tributaries of line 0
alone (7,616 zero words in frames 92 to 99, none counted). A copy of the bench that expects them
counted fails on it. With framer 0 stopped 150 cycles later (``tx_skew:150`` in
``bench-known``), the restart comes a multiframe after line 0 runs again and slice 0 counts
19,038 of the 22,815 zeros before it, so that known case fails too. The spare fix does not change
it. The slice counts every missed word of its line without regard to whether the tributary has
restarted there, which was not traced further:

.. code-block:: text

   BENCH FAIL: slice 0 TX_UNDERRUN_COUNT = 19038 for 50 zero words, leaving out 22815 before the restart (cycle 170522)

The 12 runs pass with 1,640,268 cycles (1,631,736 before), ``tx_starve`` growing from 141,636
to 149,986 and ``tx_skew`` from 147,248 to 147,430.

The top's logic timing before placement (``make top-logic-timing``, SS, slices cut out) puts
the wider counters' paths into the contexts' SRAM ports at 318 ps of slack, 17 levels deep, well
behind the stores' worst groups (174 ps).

Top flow for the rebuild
------------------------

Three settings of the top take what run 73's extracted layout showed (a16c805, bddb097):

* The clock aim after the global route corrects the router's parasitics by offsets for the
  top's register mean (-4.3 ps, was -38.8), each trunk buffer of a slice pin (10.8 ps, was 3.5)
  and every slice pin (-14.7 ps, new). Run 70's aim had expected the pins within 492.6 to 506.6 ps
  of a 496.8 ps target and the registers at 751.0 ps, and extraction read 503.7, 506.7, 536.3
  and 558.0 ps and 785.5 ps. The per-slice estimates of that aim were lost with its log, so the
  line through the errors assumes each at the target, with the trunks of 1, 4, 6 and 9 buffers
  that run 68's tree stage built on the same floorplan. It gives 7.3 ps more a buffer and -6.9 ps
  at each pin. The pin offset also holds the 7.8 ps by which a copy's
  own tree in the top is faster than the slice view's 254.2 ps. Had these offsets been used, the
  slice copies would have sat within about 10 ps of the top's registers instead of -35.4 to
  +18.5 ps. The repairs after the aim still time the router's own parasitics, where by these
  offsets the slices look 0 to 87 ps early, so they may add hold buffers on slice outputs that
  extraction will not need.
* The SLVT round after the setup repair covers paths under 40 ps instead of 10 ps, the gap
  between the router's parasitics after run 71's repairs (-91.3 ps) and run 73's extraction
  (-127.1 ps).
* The ECO (``make top-eco``) starts with an SLVT round on the extracted layout at SS (paths under
  10 ps), which moves no pin and routes nothing, reads the func mode's setup exceptions on the
  scan data paths with the flow's SDC, and routes the nets of the detailed route's own violations
  again (run 73 left 16 on seven nets). The SLVT stage was tried on the routed base slice, where
  it took 1,160 cells to SLVT in six rounds and the worst slack from -61.5 to -57.2 ps (TNS -5.24
  to -1.78 ns) in 2 minutes. The rest of the ECO has not run on a top.

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - slice, synthesis to the routed base
     - 2 h 09 min
     - beside the bench, a CI trial and the probes
   * - slice ``eco2``
     - 1 h 46 min
     - three tries of its route, as in run 68
   * - slice ``eco3``
     - 37 min
     - routed with no violation on its first try
   * - slice views and latency
     - 4 min
     - mean clock arrival at SS 254.2 ps, as in runs 65 and 68
   * - top synthesis
     - 8 min
     - 148,386 cells
   * - top floorplan and placement
     - 25 min
     - global placement 18 min; its routability mode reverted four times and ended at a weighted
       congestion of 1.21

The top's placement times much worse than run 68's (``make top-report REPORT_SOURCE=3_place``,
ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 68 (RTL of 6b3bb51 with run 61's steps)
     - Run 75 (wider pending counters)
   * - WNS / TNS
     - -118.9 ps / -24.5 ns
     - -283.5 ps / -32.1 ns
   * - worst ends
     - ``u_rx_store.compare_trib_q[0]``, -108.9 ps
     - ``u_tx_store.mark_cleared_q[2]``, -283.5 ps; ``u_rx_store.compare_trib_q[0]``, -197.5 ps
   * - design area, Vt mix (L / R / SLVT)
     - not recorded, 31.7% / 57.4% / 11.0%
     - 117,955 um2 (64%), 31.1% / 58.3% / 10.6%

The worst path starts at ``u_tx_store.cfg_valid_q`` and spends 316 ps in a chain of five
placement buffers (``place52732`` to ``place52721``) before its logic. The rx store's worst path
has four BUFx6f and BUFx5 repeaters in a row (250 ps). Both stores' logic is pulled apart around
the contexts, which sit between them and grew by about 6,000 cells.

To tell the counters from the flow's changes since run 68, the previous top RTL (4-bit counters,
883aaf3) was synthesized and placed with this session's flow and inputs in a scratch build
(8 threads, the same slice views). It placed at -97.8 ps and -19.9 ns at SS (worst
``u_tx_store.scan_mask_q[41]`` and ``u_rx_store.sel_onehot_q[108]``, design area 117,051 um2,
SLVT 11.2%), and its global placement ended at a weighted congestion of 1.115 against 1.21. So
the wider counters cost this placement about 186 ps of WNS and 12 ns of TNS, although one
placement of each is too few to tell how much of that is the placer's spread. The counter fix
therefore has to be made cheaper (narrower counters where no miss calls for them, or a flush
that serves a critical row first) before the top is laid out on it.

.. image:: pictures/odtu_top_place.png
   :width: 300

Sign-off's slack, electrical and clocks checks on the rebuilt slice (``slice75_t``, -j 4) pass:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 244 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  clocks       10 of 10 items passed, 650 s
   figures: period_ns=1 setup_slack_ns=0.000802 hold_slack_ns=0.000243

These are run 69's figures, so the layout is run 58's again. The other checks of the slice were
not run on this build.

A clean-clone CI trial of 5c268a1 with an empty HOME passed 9 of 9 steps in 2,690 s beside the
slice's route. Its mutants are those of run 74 at both levels: at the top the survivors are 6, 17,
22 and 23, and 91 and 105 in control logic (26 of 30, 18 of 20).

What was not run
----------------

* The top went no further than its placement in this session, and its tree stage was stopped
  after 5 minutes to run the comparison above. Its tree, global route, clock aim,
  repairs, detailed route and ECO, its sign-off and flat timing are all still to run on the new
  RTL, so no pending row of the top changed its figures except the cell count.
* The spare-entry fix was tried in a copy of the RTL only. It is not in main, since the slice
  would have to be laid out and closed again.
* The cause of the ``tx_skew:150`` miss was not traced in the RTL.
