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
