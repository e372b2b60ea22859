Run 42: bench checks for the slice's mutant survivors
=====================================================

Run 30 left the slice at 25 of 30 mutants caught over all modules (bar 26) and 16 of 20 in
control logic. This run reads each slice survivor in the RTL, works out what specified behaviour
it breaks, and adds the stimulus or check inside the existing twelve runs. The RTL is main's at
d54ed12 throughout, unchanged. The slice RTL changed only in ``odtu_gmp.sv`` since run 30, and
the draw kept run 30's numbers for every survivor that run 30 lists (the ``cm_cur`` load moved
from line 420 to 429).

Each new check was first tried against its mutant in a bench built from sign-off's own mutated
netlist (the command of ``mutants/bench0/build.log.cmd`` with another output folder, run with
``+signoff_mutant=N``, and ``+signoff_mutant=150`` for the bench with no mutant on). To find
which ring entry a mutant touches we read the constant it compares with in ``mutated.v``, and a
bench with a probe bound into ``odtu_tx_fetch`` (not committed) listed the parked misses of each
entry in ``tx_starve``.

Survivors and the new tests
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - Mutant
     - Place and change
     - What the specification says, and the test
     - Against the mutant
   * - 1 (all)
     - ``odtu_rx_stage.sv`` 440, entry 2 of bank 0 freed when the commit pointer is at 3
     - The entry is freed one commit late. That matters only when bank 0's list is full with its
       head at entry 3, because entry 2 then already holds the newest word and is freed under
       it. The list then stops for good, and the slice overflows in every later cycle, while the
       interface asks that the lists drain once the fabric reads again. ``rx_stall`` now starts
       its overflow stall 20 cycles after the RX_STALL_LIMIT write. A scan of that delay from 0
       to 75 cycles in steps of 5 caught the mutant at 20, 40 and 60.
     - RX_STATUS_COUNT of slice 2 reads 0x5d5 for 0x254 after the fabric reads again
   * - 94 (control)
     - ``odtu_tx_fetch.sv`` 678, ``check_parked`` of entry 53 (slot 8) inverted
     - A parked word missed at the line is consumed at once, and a word whose read is on its
       way is not asked for twice. No run starved slot 8 of any line. Tributary 33 in
       ``tx_starve`` now has five slots: 0, 1 and 8 of line 3, and 17 and 18 of line 2.
     - trib 21 on line 3 underruns, cycle 82,116
   * - 18 (all)
     - ``odtu_tx_fetch.sv`` 680, ``check_parked`` of entry 105 (slot 17) stuck at 0
     - The missed word is consumed only at the scanner's next visit. With slots 17 and 18 of line
       2 starved the mutant still passed, and it is caught only at some start phases of the
       starving (below).
     - trib 75 on slot 17 of line 1 underruns, cycle 119,902
   * - 21 (all)
     - ``odtu_tx_fetch.sv`` 681, bank of entry 83 (slot 13) with bit 1 stuck at 1 when a parked
       word is missed
     - The consume goes to the word two positions on in the same row, and the missed word stays
       unread. In ``tx_starve`` entry 83 of slice 0 had 147 such misses on bank 0, but its rows
       were never written, so the mutant showed only as extra zeros and late writes where the
       fabric resumed, which the specification does not bound. At some start phases the
       starved tributary is then realigned twice, where the stream must resume once.
     - trib 27 realigned twice, cycle 140,168
   * - 0 (all), 97 (control)
     - ``odtu_gmp.sv`` 429, in tx ``cm_cur`` of a slot s loaded at the first read of slot s-2
       (0), in rx at the first read of every slot (97)
     - In the first round of every multiframe slot s-2 is read two words before slot s, and the
       tx announced register of slot s moves only at slot s's own read, so both load the same
       value. In rx they differ only if a Cm write lands in the first round, and the top writes
       only in its window. No test of the specified behaviour can show them.
     - stays
   * - 19 (all), 92 and 109 (control)
     - ``odtu_tx_fetch.sv`` 459, 458 and 708, the score of the banks that the slice does not own
       (19 caps a score at 5 on a win, 92 never scores the slice's own outcome, 109 scores at the
       wrong cycles)
     - The score only orders requests for other banks, and the specification gives no order.
     - stays
   * - 108 (control)
     - ``odtu_tx_fetch.sv`` 220, the ``slot_trib`` write of one slot inverted
     - A consume counts for the tributary that its slot names. ``tx_starve`` now also checks
       TX_TRIB_UNDERRUNS of every running tributary. The mutant's number was not known while the
       tests were written, so it was not tried in a mutant bench before the rerun.
     - caught by ``tx_starve`` in the rerun

Start phase of the starving
---------------------------

The two consume mutants show only for some start phases of the starving, which decide which
ring entries hold parked words when the fabric resumes. We ran ``tx_starve`` with the starving
moved by ``+phase_delay`` (the run's default was then 0) in the mutant bench:

.. list-table::
   :header-rows: 1

   * - Delay (cycles)
     - No mutant
     - Mutant 18
     - Mutant 21
     - Mutant 94
   * - 0
     - pass
     - pass
     - pass
     - caught
   * - 25
     -
     - pass
     - pass
     -
   * - 50
     - pass
     - pass
     - caught (underrun of trib 25)
     -
   * - 75
     - pass
     - pass
     - caught (realigned twice)
     -
   * - 100
     - pass
     -
     -
     -
   * - 125
     - pass
     - pass
     - caught (underrun of trib 74)
     -
   * - 150
     - pass
     - caught
     - caught (realigned twice)
     - caught
   * - 200
     - fails: trib 5 on slot 9 of line 1 underruns once, cycle 107,533
     - pass
     - pass
     -
   * - 250, 300, 350
     - pass
     -
     -
     -
   * - 400
     - fails: trib 70 on line 3 underruns once, cycle 124,660
     -
     -
     -
   * - 450, 500
     - pass
     -
     -
     -
   * - 550
     - fails: trib 12 on line 0 underruns once, cycle 107,057
     -
     -
     -
   * - 600
     - pass
     -
     -
     -

``tx_starve`` now starts the starving 150 cycles after its check window, where the design
passes and the three mutants are caught. The review's item R6 asks that the running tributaries
keep full rate, so the failures at 200, 400 and 550 are failures of the RTL. They replace run
30's known case (a start 100 cycles later with the old slot placement, which now passes), and
``make -f tb/bench.mk bench-known`` runs the new one as ``tx_starve +50``. We have not looked for
the cause in the RTL. Note that line 1 has no starved slot, so the underrun at 200 is not a
neighbour's.

Other checks added
------------------

* Before the fabric source is released, every starved tributary must hold exactly as many
  credits as its region has rows. Every row written before the hold has been read or consumed by
  then, and a row that empties without a fabric write returns none.
* At the end of ``tx_starve`` TX_TRIB_UNDERRUNS of every running tributary must equal the zero
  words of its lines.

Bench time
----------

Only two runs changed, and their cycles grew by 2,050 in all (0.1%):

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles (run 30)
     - Cycles now
   * - rx_stall
     - 91,650
     - 91,670
   * - tx_starve
     - 139,706
     - 141,736
   * - all twelve
     - 1,516,584
     - 1,518,634

``tx_starve`` spends about 1,500 of its new cycles in the 80 counter reads at its end. Sign-off's
bench check passed at both levels (``signoff run ... --only bench -j 1``, folders ``bench_slice``
and ``bench_top``). Its runs took 147 s in all at the slice and 152 s at the top, against 111 and
119 s in run 30, but the machine's load average was about 13 of its 15 cores during both, and
the ten runs whose cycles did not change took 19 to 40% longer at the slice as well.
``tx_starve`` took 16.3 s against 9.7 s, 68% longer for 1.5% more cycles, so the wider starving
costs some time per cycle too. ``make -f tb/bench.mk bench`` passed all 12 runs.

Mutants after
-------------

``signoff run signoff/odtu_slice.toml --only mutants -j 1 --out build/signoff/mut_slice1`` on the
bench of 58cc30b, with every run passing with no mutant on:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 4529 s
         fail pending/*: nothing fails under the pending row odtu_slice:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - Level and bench
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Time
   * - odtu_slice, run 30 (3544dde)
     - 25 of 30
     - 16 of 20
     - 1,814 s (-j 3)
   * - odtu_slice, this run (58cc30b)
     - 28 of 30
     - 17 of 20
     - 4,529 s (-j 1)
   * - odtu_top, run 30 (3544dde, RTL of 3544dde)
     - 19 of 30
     - 13 of 20
     - 5,397 s (-j 3)
   * - odtu_top, run 30's bench on the RTL of d54ed12
     - 19 of 30
     - 14 of 20
     - 8,146 s (-j 2)

The slice now meets both bars, and its ``odtu_slice:mutants`` row is gone from
``signoff/pending``. Mutants 1, 18, 21, 94 and 108 are caught. Mutants 8 (a calendar write to
slot 20 to 31, which no slot takes) and 25 (bit 6 of slot 4's running position, read only when
slot 4 is selected) passed every run and were then proved to change no output, so the check
replaced them. The survivors are 0, 19, 92, 97 and 109, for the reasons in the first table.

The top's run used run 30's bench, because it was started at the beginning of this work to give
the current list with numbers. Its survivors are listed in ``signoff/pending``. We put all 17 of
them into a top mutant bench built with this run's bench and ran the two changed runs,
``tx_starve`` and ``rx_stall``. Only 94 (``u_slice2``, ``odtu_tx_fetch.sv`` 887, the follow
request's ``!ask_go`` inverted) is caught, by the starving on slots 17 and 18 of line 2
(trib 33 underruns, cycle 128,474), which would make the top's control score 15 of 20.

What was not run
----------------

* The top's mutants check was not rerun with this bench, so its score with the new bench is not
  measured. Its catches by the old ``tx_starve`` and ``rx_stall`` may differ with the new ones,
  and only the 17 survivors were tried against them.
* No top survivor was answered with a test of its own.
* Coverage and gatesim were not run with the new bench.
* The RTL failures of ``tx_starve`` at other start phases are not diagnosed.
* Both mutant runs and both bench checks shared the machine with other work (load average about
  13 of 15 cores), so their times are high.
