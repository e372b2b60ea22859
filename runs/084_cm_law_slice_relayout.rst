Run 84: the tx Cm follows a constant-rate client, the slice of 38249ae laid out again
======================================================================================

This round took the faults that a simulation of 38249ae at its ports found, in the order that
puts the most lost data first. It mended the tx Cm for constant-rate clients and the missing
``st_alarm[4]`` of a line that stops before its first rx multiframe start. The tx request port
under load, the rx staging beside a back-to-back framer or a line that stops after a frame's last
word, and ``cm_client`` stay open. A mend of the rx staging passes every case but costs 26% more
slice cells and is kept as a patch. The tx fetch's counts, models and trials of this round are in
the record ``084_tx_fetch_port_trials.rst``. The slice of 38249ae's RTL was laid out again with
its port buffers at their pins, through both timing ECOs, and the top of 38249ae was only
synthesized.

Known cases
-----------

Bench builds of ``tb/bench.mk``, Verilator, on this machine. ``rx_line_silent_last`` (top) and
``rx_silent_early:1..3`` with ``rx_silent_frame:1..2`` (slice, ``make -f tb/bench.mk
bench-slice-known``) are new. Each new check was seen to fail on a bad input in a scratch copy
(forced latencies and limits, a silence shortened to 300 cycles, a line returned after 200
cycles).

.. list-table::
   :header-rows: 1

   * - Case
     - 38249ae
     - main
   * - ``cm_client_rate:0:share93``, ``:share89``, ``:share905``
     - fail (one-row tributaries 4 to 5 words below the client)
     - pass, one-slot tributaries at 884 to 887, 845 to 848 and 860 to 862, no block lost
   * - ``rx_silent_early:1..3`` (new)
     - fail, no ``st_alarm[4]`` pulse; the lock falls 388 cycles after the last word
     - pass, the pulse 65 cycles after the last word
   * - ``rx_silent_frame:1..2`` (new)
     - pass, the pulse 68 cycles after the last word
     - pass
   * - ``rx_line_silent_last`` (new)
     - fail, RX_STATUS_COUNT 2 1 3 0, tributary 10 loses 748 rows
     - fail, as on 38249ae
   * - ``rx_back_to_back``, ``cm_client``, ``fetch_full_line``, ``fetch_back_to_back``,
       ``fetch_framer_away``, ``bench-slice``
     - fail
     - fail

On main 37 of the 43 known cases pass, the 12 runs pass (rx 414.59 Gb/s, tx 418.84 Gb/s) and
``bench-slice-known`` passes 5 of 5.

tx Cm
-----

Run 80's law held one- and two-row regions one to five words below the client, because the four
words it held back are whole Cm steps for one slot, and a region with a full fill above a slower
client. A first trial that took the arrivals alone settled every tributary within two words but
left the one-row tributaries at the edge of their lead, where reads of the next lap were refused
six times in a row and the slots starved (up to 1,327 blocks lost at 93%).

The engine now aims each region's fill at its room (4 rows - 8 - ts words). A region with room for
a beat and a round takes Cm(k+2) = floor((A + (F - room)/4 + c)/ts), whose loop has its poles at
0.77 with the two-multiframe delay. A smaller region takes a quarter of the arrivals, three
quarters of the words at the Cm it computed last and an eighth of a word for the sign of its fill,
since a beat is four Cm steps of one slot. The remainder is carried in eighths of a word; it was
truncated, which pulled one-slot tributaries a word low. After a start the line still runs at
CM_MAX for three payload multiframes, then the engine takes the arrivals, builds a lead of 8 + 2
ts words once where the client fell short of the line, and settles on the mean of the three
measured multiframes. The carry grows from 7 to 10 bits and the start count from 2 to 3 for each
of the 80 tributaries (320 flip-flops).

``cm_client`` still fails, in its first payload multiframe at CM_MAX. A trace of tributary 37
found a word that the tx fetch dropped without a read or consume: its ring entry was still held
by a word whose consume waited 82 cycles in a bank list 23 to 29 deep, and all 8 spares were taken
by tributary 5's starved slots. The row kept three of four words marked and returned no credit for
716 cycles, until the line's consume four laps later matched it through the two-bit lap. The case
drops 13 words so, ``fetch_full_line`` 29.

.. list-table::
   :header-rows: 1

   * - Trial (patch under ``runs/patches``)
     - ``cm_client``
     - Other cases
   * - hold the fetch side while any spare is busy (``084_tx_fetch_spare_hold_trial``)
     - no word dropped, zeros from cycle 163,570
     - ``cm_client_rate:share905`` fails, ``fetch_full_line`` drops 16 words
   * - a list of four for a word with no entry (``084_tx_fetch_lost_words_trial``, 100
       flip-flops a slice)
     - no word dropped, zeros on lines 1 to 3 from cycle 163,571
     - 37 of 42 known cases as before, ``fetch_full_line`` drops 21 words

rx staging
----------

In ``rx_back_to_back`` slice 3 overflows in the first frame of traffic. Between cycles 51,600
and 52,100 its staged words grew from 20 to 96: tributary 61's words a lap ahead were refused 52
times (31 words), each offered again every 8 cycles, while the line brought 952 words in 956
cycles. A refused word at the head of its bank list holds every later word of that bank, and held
in place for 90 cycles it pins about 22 of the list's 32 entries. ``rx_line_silent_last`` has the
same cause: until line 3's lock goes, the other slices' refused words of tributary 78 hold their
lists.

The pool trial (``084_rx_staging_pool_trial.patch``, against 38249ae) makes the staging one pool
of 128 entries with the entries of each bank linked in arrival order. The top flags a refusal of
a spanning tributary's word two or four laps ahead, or whose row still misses words of the lap
before (new slice input ``rxw_wait``), and such a word waits in its entry until the top reports
its row read or discarded (``rxw_turn``, ``rxw_turn_row``). It passes ``rx_back_to_back`` (slice 3
at most 115 entries, 9 waiting), ``rx_line_silent_last`` (at most 39 waiting in a slice), every
known case that passes on 38249ae and the 12 runs. It is not in main's RTL:

.. list-table::
   :header-rows: 1

   * - Slice
     - 38249ae
     - pool trial
   * - synthesized cells
     - 68,482
     - 86,112
   * - ``odtu_rx_stage`` alone (flat Yosys, RVT SS)
     - 13,634 cells, 3,056 flip-flops
     - 28,633 cells, 4,503 flip-flops
   * - design area at placement
     - 10,907 um2 (49%)
     - 12,930 um2 (59%)
   * - tree stage, after 100 repair iterations
     - -24.7 ps
     - -141.2 ps (``u_rx_stage.link_q``), stopped

The 86,112 cells exceed sign-off's ceiling of 75,000, and the core would have to grow by about a
fifth. An allocation-ordered pool without links and with 48 waiting slots
(``084_rx_stage_pass_pool_trial.patch``, applied on top of the pool patch) synthesizes to 74,659
cells and passes ``rx_line_silent_last``, but in ``rx_back_to_back`` slice 3 overflows from cycle
66,441, where every request is a word of tributary 47 refused without ``rxw_wait`` and offered
again at once. With 16 waiting slots it reads 72,288 cells and overflows at cycle 108,264.

Silent line before the first multiframe start
---------------------------------------------

``odtu_rx_frame`` raised ``quiet`` only while running, from the first frame with OMFI 0 after the
lock. It now needs only the multiframe lock. At the top the pulse marks the line lost for its
qualification, and a line without a multiframe start since its lock is not yet qualified, so the
top does the same as before.

Slice layout of 38249ae
-----------------------

The slice of 38249ae's RTL (68,482 synthesized cells) ran the flow with the store-side port
buffers at their pins, 6 threads, 1 h 48 min to GDS. The ECOs eco2 and eco3 followed at 8
threads. Sign-off's timing (``signoff run --only timing``) of base and eco2, and its whole run of
eco3 up to its timing checks:

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - run 82 (03e455d)
     - run 84 (38249ae)
   * - tree, after repair
     - -41.4 ps
     - -24.7 ps (179 ends)
   * - global route, after repair
     - -45.4 ps
     - -58.9 ps (509 ends, ``u_tx_fetch.parked``)
   * - routed base, setup
     - -61.8 ps, 410 ends, 7.99 ns
     - -78.0 ps, 339 ends, 9.84 ns
   * - routed base, outputs / hold at FF / slew
     - -27.3 ps (18) / -11.9 ps (39) / met
     - -30.4 ps (19) / -10.4 ps (57) / 10 pins over, 0.373 ns
   * - eco2, setup
     - not finished
     - -54.4 ps, 129 ends, 2.90 ns
   * - eco2, outputs / hold at FF / slew
     -
     - met / -10.3 ps (15, ``rst_n`` into ``rst_pin_q``) / met
   * - eco3, setup
     - not finished
     - -61.1 ps, 134 ends, 3.52 ns
   * - eco3, outputs / hold at FF / slew
     -
     - met / -9.2 ps (19) / 5 pins over, 0.384 ns

The worst setup paths of every stage run from the tx fetch's slot scanner into its parked entries
(``u_tx_fetch.scan_slot[0]`` to ``parked[42]``). eco3 repeats eco2's repair on the extracted
layout and made setup and slew worse, so the slice's layout is eco2 (``SLICE_LAYOUT_VARIANT``
stays ``base`` in the Makefile; sign-off judges eco2 with ``-D layout=...eco2``). Against the
figures of run 79's eco3 (-46.5 ps, outputs met, hold -6.3 ps at FF) its outputs are met, and setup is
7.9 ps and hold 4.0 ps short.

Sign-off of eco2
----------------

Sign-off's whole run of eco2 (``signoff run signoff/odtu_slice.toml -D
layout=build/odtu_slice/results/asap7/odtu_slice/eco2``, in a checkout of 38249ae) passed lock,
design, size, structure, crossings, equiv, placement, grid, lvs, parasitics, electrical, corners,
bench, exceptions, constrained, clocks, sdc, macros and coverage. It read the pending list of
38249ae, whose outputs row no longer matched, so its slack check failed on that row. The run was
stopped in its gate-level simulations to leave time for this round's other checks, so gatesim,
mutants, rtl, routing, drc, power and ir have no verdict from it. A second run with the new
pending list (``--only routing,drc,power,ir,slack,electrical --record``) gives slack OPEN and
electrical PASS, routing, drc and power PASS (34.7 mW at TT on the workload) and ir PASS (0.85%
on VSS, 0.55% on VDD). gatesim, mutants and rtl were not run on this layout.

.. code-block:: text

   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.054374 ns, u_tx_fetch.scan_slot[0] to u_tx_fetch.parked[42]; 129 of 28142 endpoints miss, by 2.897 ns in all
           fail hold/func/FF: -0.01027 ns, rst_n to rst_pin_q; 15 of 28142 endpoints miss, by 0.06533 ns in all
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed

Not run
-------

A layout of main's RTL at either level (main differs from 38249ae in the slice only in
``odtu_rx_frame``'s alarm and in the top's tx Cm engine), the top's layout, flat timing, the
clock report and the hand-off SDCs of the new layout. The slice views written from eco3 in this
round were not used.
