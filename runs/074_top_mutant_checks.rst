Run 74: bench checks for the top's surviving control mutants
============================================================

Run 66 left the top at 26 of 30 mutants over all modules and 14 of 20 in control logic, with 6,
17, 22 and 23 and the control mutants 91, 98, 99, 100, 105 and 107 alive. This run looked at
mutant 6 and the six control survivors in sign-off's own draw, on main's RTL, and added checks to
three existing runs of the bench. Only ``tb/odtu_tb.sv`` changed (735dd4d). The RTL and the draw
are unchanged.

What each mutant does
---------------------

Each mutant of the draw changes one row or one bit in sign-off's netlist, so its effect is
narrower than its source line suggests.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Effect in sign-off's netlist
     - Now
   * - 98
     - the rx context resets tributary 71's fill counter every cycle, so its fill events are lost
     - caught by ``aligned`` (``RX_TRIB_FILLS[71] = 1, the fabric had 9 to 9 rows with fill``,
       cycle 109,144) and by ``rx_stall`` (cycle 169,350): both runs now compare
       ``RX_TRIB_FILLS`` of every tributary with the rows that reached the fabric with fill
   * - 99
     - row 8 of the rx store never counts as partly written, so it is never completed with fill
     - caught by ``aligned`` (``trib 4: 1 of its 2 rows reached the fabric with fill while
       RX_FILL_LIMIT was 16``, cycle 107,228): the run ends with ``RX_FILL_LIMIT`` at 16 for 1,000
       cycles, in which every row of every one-slot region must reach the fabric with fill
   * - 100
     - in slice 1, a staged write that loses arbitration or is refused after the slice loses lock
       is never dropped, so that bank's list blocks for good
     - caught by ``tx_starve`` (``after starving: trib 1 moved no rx data``, cycle 140,029): rx
       line 1 now loses multiframe lock under full load inside the starving window, and its
       tributaries must move data again after the relock
   * - 107
     - the tx context's flush search clears bit 2 when the next busy row is 38 or 39, lands on row
       34 or 35 and stalls
     - caught by ``tx_starve`` (``trib 33: TX_TRIB_UNDERRUNS 81, the lines carried 9404 zero
       words``, cycle 140,068): a third tributary (one-slot trib 39, row 39) is starved, and every
       consume must count in ``TX_TRIB_UNDERRUNS``
   * - 91
     - ``busy`` of ``odtu_muldiv`` held at 1 on the mux input that is taken while the divide runs
     - equivalent: that input is selected only while ``busy`` is already 1. Yosys
       ``equiv_make`` and ``equiv_induct`` on the module with the change proved it, and the port
       traces of all twelve runs equal the unmutated design's
   * - 6
     - after each counter flush the tx search restarts at row 1, so low rows are flushed first
     - no check: in the twelve runs' port traces it differs only in ``core_reset``, where a few
       register responses end one or two cycles later with the same values, and the interface
       fixes no register latency
   * - 105
     - slice 3's tx fetch offers its third-choice bank only when its retry FIFO is full; a lost
       read is parked and asked again, so nothing is lost
     - no check: the port traces differ in every run (credit and beat timing) but every run passes,
       and ``aligned`` gives the same throughput (rx 415.66, tx 415.73 Gb/s) without underruns

The catch of 100 needs a write of slice 1 in flight when the lock goes. Four loss times, 100 to
3,000 cycles into the starving window, all caught it. The loss lies 7,500 cycles before a
multiframe start, because a later loss relocked too late for the unmutated design to pass, and a
guard in the run fails it if that spacing ever drifts. ``tx_starve`` with ``+phase_delay=50``
passes as well.

Results
-------

``signoff run signoff/odtu_top.toml --only bench,mutants -j 4`` on the new bench
(``top_mut_final``, beside the top's detailed route):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 105 s
   PASS  mutants      2 of 2 items passed, 3066 s

.. list-table::
   :header-rows: 1

   * - Bench
     - Top, all (bar 26 of 30)
     - Top, control (bar 14 of 20)
     - Slice, all
     - Slice, control
   * - run 66
     - 26
     - 14
     - 26
     - 18
   * - 735dd4d
     - 26
     - 18
     - 26
     - 18

The top's survivors are now 6, 17, 22, 23, 91 and 105. The slice's bench passed (15 of 15 items,
106 s), and its mutants run gave run 63's score and survivors (0, 18, 19, 26, 92 and 99). The
twelve runs take 1,631,736 cycles against 1,627,885 (0.24% more): ``aligned`` 106,196 to 109,144,
``rx_stall`` 168,487 to 169,350 and ``tx_starve`` 141,596 to 141,636.

Weaknesses found on the unmutated RTL
-------------------------------------

Two probes, in copies of the bench that are not committed, failed on main's RTL. They are not in
the bench, because they fail there, and they stay open.

* A full fabric stall of 1,500 cycles at the end of ``tx_starve`` left ``TX_TRIB_UNDERRUNS`` off
  by one or two against the zero words that the lines carried for some tributaries (trib 5 read
  1,860 for 1,877 zero words, tribs 26 and 69 one more than their lines carried, trib 71 two
  fewer), while every slice's ``TX_UNDERRUN_COUNT`` matched its line exactly. Partial stalls showed
  the same mismatches of one between tributaries of one slice. That breaks the rule that every
  consume counts for the tributary that its slot names, and it is an RTL fault to fix with a test.
  Until then mutant 6 cannot be told apart either.
* In ``tx_skew``, line 0 sends 7,616 zero words in data rounds between framer 0's return and its
  restart multiframe, and neither slice 0 nor the top counts them as underruns. The interface does
  not say whether they count, so the specification has to decide it.

A clean-clone CI trial of 735dd4d with an empty HOME passed 9 of 9 steps in 2,818 s beside the
top's detailed route. Its top coverage was 99.17% of lines and 98.25% of branches, and both levels'
mutants gave 86.7% and 90.0%.

What was not run
----------------

* The scores before the change are run 66's, not a new run.
* The first full mutants run was ended by the kernel at a memory peak of the top's router and was
  run again.
* Gate simulation and ``make -f tb/bench.mk bench-known`` were not run on the new bench.
* Mutants 14 and 17 were not worked on again.
