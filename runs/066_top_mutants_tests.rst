Run 66: both rx_stall stalls, and the top's mutants on run 61's store RTL
=========================================================================

Run 60's bench checks caught top mutants 5 and 24, but its 250-cycle overflow stall replaced the
1,500-cycle one in ``rx_stall``, and slice mutant 1 survived, so main kept the old bench. This run
takes the two checks again, keeps the long stall exactly as it was and runs the short one after
it. It also looks for a check of its own for mutant 17, the rx scheduler mutant that run 60
caught only through the stall's timing. The RTL is that of f07a592 (run 61's rx and tx store
steps), which main now holds as well. Only ``tb/odtu_tb.sv`` changed (3d5a9f4 and 4b54ad5).

Top mutants before
------------------

``signoff run signoff/odtu_top.toml --only mutants -j 4 --out build/signoff/top_mut_base`` on the
bench of main and the RTL of f07a592:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2794 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The draw is that of run 54's base run, mutant for mutant, and only the line numbers of six
mutants in the two stores moved. The survivors are run 54's by file and change: 5, 6, 14,
17, 22, 23 and 24 over all modules, and 91, 98, 99, 100, 105 and 107 in control logic. Control
mutant 99 (``~complete[r]`` inverted in the rx store's ``partial``) now sits on line 192 of
``odtu_rx_store.sv``.

What changed
------------

``wrap`` takes run 60's check unchanged: tributaries 67, 65, 63 and 61 (one tx row each at rows
104 to 110) are disabled and enabled again with their sources held, and each must send one init
message and exactly one credit. It still catches mutant 5 on the new RTL, with the same lines as
in run 60 (trib 64 out of order on line 0 at cycle 103,711, trib 65 with 0 credits at 103,872).

``rx_stall`` runs the long stall first, with the same cycles as before, so its first 91,670
cycles do not change. Every line overflows in it, long before the window opening at cycle 97,862,
so the tributaries run again from the multiframe start at 120,978. The short stall then starts
at the end of that multiframe, and the run checks, as in run 60, that line 1's tributaries move
no block sent after the stall until the multiframe after the next.

The short stall's place had to be found again. With run 60's setting (lines 0, 2 and 3 held 3
cycles, stall 85 cycles before line 1's multiframe start) slice 1 now dropped its last word at
144,365, one cycle before the opening at 144,366, so line 1 was rightly taken back there and the
check failed on the unmutated RTL. The same setting still hits the opening cycle when the short
stall runs straight after bring-up as in run 60, so the new context moved it, not the RTL. We
swept the hold from 1 to 6 cycles and the lead over 60 to 95 cycles with a probe copy of the
bench (not committed) that printed the slices' drop pulses and the opening. With a hold of 5,
every lead from 76 to 82 puts slice 1's last drop in the opening cycle (144,368), and no other
hold did so at more than one of the leads tried. The bench takes the middle, a hold of 5 and a
lead of 79.

We first tried the other order, the short stall first and the long one after it, which is about
15,000 cycles shorter. Slice mutant 1 then depended on where the long stall started. Of ten
starts between cycles 144,408 and 145,408, early in the multiframe in which all four lines ran
again, only two caught it. In sign-off's netlist the mutant frees entry 2 of bank 0's list one
commit late, so by our reading it shows only when that list is full with its head at entry 2.
The long stall at its old place catches it (slice 2's RX_STATUS_COUNT moves after the drain,
cycle 90,546), so it stays first.

Mutant 17
---------

By our reading of sign-off's netlist, mutant 17 holds one of the 36 compares of the scheduler's
best-exchange search at 0 (``gain_q[8] >= gain_q[6]``). Exchange 8, which swaps the banks of slices
0 and 3 and of slices 1 and 2 together, is then never taken, and exchange 6 can win where 8 gains
more. We wrote that change into a copy of the RTL (not committed) and looked for a specified bound
that it breaks. Besides ``workload`` and ``aligned`` we tried trial plans with a 20-slot or 40-slot
tributary across slices 0 and 3 and another across slices 1 and 2, so that exchange 8 is often the
best.

.. list-table::
   :header-rows: 1

   * - Plan
     - Exchange 8 taken (cycles)
     - rx Gb/s
     - Longest partial row (cycles, measured multiframe)
   * - ``workload``
     - 7,562 / 0
     - 414.59 / 414.67
     - 143 / 124
   * - ``aligned``
     - 10,368 / 0
     - 415.66 / 415.69
     - 132 / 123
   * - 20 slots across 0 and 3, 20 across 1 and 2
     - 5,228 / 0
     - 414.63 / 414.61
     - 134 / 132

Each cell gives the unmutated RTL first and the mutant second. The 40-slot plan gave 413.09
Gb/s both ways. No run filled a row or overflowed a slice, and the two trial plans passed with
RX_FILL_LIMIT at 256 as well. The rx throughput is set by the lines, and the mutant never made
the longest wait longer, so no bound of the specification tells it apart. It has no check.

Top mutants after
-----------------

``signoff run signoff/odtu_top.toml --only bench,mutants -j 4 --out build/signoff/top_mut_new``
on the bench of 4b54ad5:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 86 s
   FAIL  mutants      2 of 3 items passed, 2514 s
         fail pending/*: nothing fails under the pending row odtu_top:mutants: remove the row

Both bars pass (all: 86.667 %, 26 of 30; control: 70 %, 14 of 20), and ``signoff/pending`` drops
its ``odtu_top:mutants`` row.

.. list-table::
   :header-rows: 1

   * - Bench
     - Top, all (bar 26 of 30)
     - Top, control (bar 14 of 20)
     - Slice, all (bar 26 of 30)
     - Slice, control (bar 14 of 20)
   * - main (``top_mut_base``; slice from run 63)
     - 23
     - 14
     - 26
     - 18
   * - 4b54ad5 (``top_mut_new``, ``slice_mut_new``)
     - 26
     - 14
     - 26
     - 18

The new catches are 5 (``wrap``), 24 and 14 (both ``rx_stall``). The survivors over all modules
are 6, 17, 22 and 23, and in control logic the six of the base run.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Place and change
     - Now
   * - 24
     - ``odtu_mf_window.sv`` 64, ``lost[1]`` ignored in the rx window's opening cycle
     - caught by a specified rule: line 1 is taken back at the opening in which it dropped, and
       trib 5 delivers block 150,262 (cycle 168,487)
   * - 14
     - ``odtu_retry_pool.sv`` 64, slice 3's rx retry count wrong by two
     - caught, but only through the stall's timing (see below)
   * - 17
     - ``odtu_bank_scheduler.sv`` 107, one compare of the exchange search stuck at 0
     - survives, no check (see Mutant 17); with leads of 76 and 82 the stall caught it through its
       timing, as in run 60
   * - 6
     - ``odtu_context.sv`` 267, tx counter flush order
     - survives, not worked on
   * - 22, 23
     - tx arbiter's owner mask, bridge ``slice`` reset
     - equivalent by run 54's argument

Mutant 14 makes slice 3's rx retry FIFO two entries deep, which changes the arbitration enough to
move slice 1's drops. In a copy of the RTL with that change in ``u_slice3`` alone (not
committed) and the probe, slice 1 dropped its last word at 144,357, before the opening at
144,368. Line 1 was then taken back at that opening and restarted a multiframe early, as the
rules say it must, and the line 1 check fails (trib 1 delivers block 7,579). So this catch
measures the check's timing and not a bound of the specification, like mutant 17's in run 60.
Without it the top is at 25 of 30.

Slice mutants
-------------

``signoff run signoff/odtu_slice.toml --only bench,mutants -j 4 --out build/signoff/slice_mut_new``
on the same bench, after the top's run:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 1186 s

That is 26 of 30 (2 others proved equivalent) and 18 of 20, with run 63's survivors 0, 18, 19
and 26 over all modules and 92 and 99 in control logic. Mutant 1 is caught by ``rx_stall`` with
the lines above.

Bench
-----

Sign-off's bench check, run back to back on the same machine at -j 4:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time of the runs
   * - ``signoff run signoff/odtu_top.toml --only bench -j 4 --out build/signoff/top_bench_before``
       (bench and RTL of f07a592)
     - PASS, 16 of 16 items
     - 136 s
   * - ``signoff run signoff/odtu_top.toml --only bench -j 4 --out build/signoff/top_bench_after``
       (bench of 4b54ad5)
     - PASS, 16 of 16 items
     - 143 s

``rx_stall`` took 7.9 s before and 14.9 s after, and ``wrap`` 9.4 s and 9.8 s. The bench checks
inside the mutant runs took 156 s (top) and 142 s (slice) under other load. All twelve runs
still miss the goal of 40 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles now
     - Why
   * - ``rx_stall``
     - 91,670
     - 168,487
     - the short stall waits until the lines run again after the long one, and the check waits one
       multiframe more
   * - ``wrap``
     - 106,210
     - 109,536
     - four tx disables and enables and 2,500 cycles of traffic after them
   * - all twelve
     - 1,547,742
     - 1,627,885
     - 5.2% more

What failed or was not run
--------------------------

* The top reaches its bar of 26 only with the catch of mutant 14, which comes from the short
  stall's timing. A correct change of the rx arbitration, staging or store that moves slice 1's
  drops can fail ``rx_stall`` in the same way, or let it pass without a drop in the opening
  cycle, and then mutant 24 survives again. The check of mutant 24 is tied to the cycle for the
  same reason.
* Mutant 17 has no check (see Mutant 17), and mutant 6 and the six control survivors were not
  worked on. The equivalence of 22 and 23 is run 54's argument, not sign-off's proof.
* Run 60's note on TX_TRIB_LATE after the enable in ``wrap`` was not looked into again. The check
  still clears the four tributaries' underrun and late counters.
* The single-mutant trials used copies of the RTL or of sign-off's netlists and a probe copy of
  the bench outside the repository. Only ``rx_stall`` and ``wrap`` were tried on them.
* Coverage and gate simulation were not run with the new bench.
