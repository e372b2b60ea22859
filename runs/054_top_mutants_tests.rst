Run 54: bench tests for the top's mutant survivors
==================================================

The clean-clone CI trial of b815d99 left the top at 18 of 30 mutants caught over all modules
(bar 26) and 14 of 20 in control logic. This run adds stimulus and checks to four of the twelve
bench runs, each for a survivor whose changed behaviour we could tie to the specification, and
measures the top's mutant check again. The RTL is main's at 772167e throughout and is the same as
at b815d99. Only ``tb/odtu_tb.sv`` changed.

Top mutants before
------------------

``signoff run signoff/odtu_top.toml --only mutants -j 3 --out build/signoff/top_mutants_base`` on
the RTL and bench of 772167e:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3758 s
         fail all: 60 % (at least 85), 18 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for differences that no output uses: the design is too large

The survivors are those of run 52 less mutant 19, which ``jc_errors`` now catches: 5, 6, 9, 11,
13, 14, 17, 20, 22, 23, 24 and 26 over all modules, and 91, 98, 99, 100, 105 and 107 in control
logic. The run's ``mutants.csv`` gave the exact change and instance of each.

Survivors
---------

Each check was first tried on its mutant in a bench built on sign-off's mutated netlist of
``top_mutants_base`` (the command of ``mutants/bench0/build.log.cmd`` with its files copied to a
folder of our own and another object folder), started with sign-off's arguments
(``+verilator+seed+1 +verilator+rand+reset+1``) and ``+signoff_mutant=N``. N = 150 is the netlist
with no mutant on, and it passed every changed run.

.. list-table::
   :header-rows: 1
   :widths: 7 27 30 26 10

   * - Mutant
     - Place and change
     - What the specification says
     - The check
     - Now
   * - 20
     - ``odtu_tx_index.sv`` 39, line 3's countdown holds instead of counting down
     - The tx index steps half a frame after each frame start of the reference, which is the
       lowest-numbered framer with valid timing (Cm and position timing). With framers 0 to 2
       silent, framer 3 must step it.
     - ``core_reset`` stops framers 0 to 2 just before its reset, reads STATUS three frames later
       (timing 0x8, reference 3) and runs two frames more. Line 3's checker compares its OMFI
       with the frame count, and the reset restarts the other lines.
     - caught: line 3 frame 78, slot 16 holds another tributary's word where trib 21 is due
       (cycle 90,764)
   * - 13
     - ``odtu_skew_monitor.sv`` 37, bit 13 of the rx ``since_first`` stuck at 0 in the limit
       compare
     - A relocked line is restarted at a multiframe start (Store and fabric rules), and its
       tributaries then resume.
     - ``line_loss`` releases line 2 at a multiframe start of line 0, so that it relocks about
       3,200 cycles into the multiframe, after the rx window has opened. Before, it relocked
       17,208 cycles in. With the mutant the window closes and opens again 8,192 cycles into the
       round, line 2 is qualified there, and its tributaries' JC writes carry the restart with
       the full position, so their rows never complete.
     - caught: after relock, tributaries 40, 41 and 62 move no rx data (cycle 158,861)
   * - 26
     - ``odtu_tx_build.sv`` 64, slice 3's match of a Cm change of minus one moved to minus nine
       for the ``increment`` bit
     - A step of one or two is sent with its Table D.3 pattern, and the far end decodes the
       announced Cm (Line format).
     - ``cm_change`` already sent a step of minus one through slice 3 (tributary 13, 899 to
       898), but in the last JC frame of the run, whose announcement nothing read. The run now
       checks at its end as well that every announced Cm was one of the limits written. The tx
       limits of the one-slot tributaries 20 (slice 0) and 36 (slice 2) now move too, so that
       every slice sends a step of minus one.
     - caught: trib 13 announces 897 at the end (cycle 144,292)
   * - 11
     - ``odtu_tx_cm.sv`` 172, ``calc_start`` also for a tributary without rows
     - The tx Cm is CM_MIN + (CM_MAX - CM_MIN) fill / rows within the limits of each tributary
       (Cm and position timing, register TX_TRIB_CM_LIMITS).
     - ``wrap`` enables the spare tributary 59 (no rows) instead of 51, so that the sweep reaches
       tributary 60 straight after it, and checks every announced Cm against its limits. With the
       mutant the divider is still busy dividing by zero when tributary 60 starts, and 60 gets its
       CM_MIN less one.
     - caught: trib 60 announces 951, limits 952 to 952 (cycle 88,146)
   * - 9
     - ``odtu_gmp.sv`` 532, slice 3's rx slot view always active
     - A calendar write takes effect at the slice's next multiframe start (Register map), and the
       Cm carried in multiframe k governs multiframe k+1 (Line format). A tributary whose slot is
       written in multiframe k therefore carries payload from k+2 on.
     - ``wrap`` keeps tributary 58 (slot 13 of line 3, JC in frame 12) out of its bring-up and
       sets it up in rx 5,000 cycles into a multiframe. Its first block at the fabric must belong
       to the multiframe after the next. With the mutant slice 3 decodes the JC bytes of the
       multiframe of the write.
     - caught: first block 3,766, multiframe 5 starts at block 4,705 (cycle 103,208)
   * - 22
     - ``odtu_bank_arbiter.sv`` 42, slice 0's bit of ``~own[b]`` stuck at 1 in the tx arbiter
     - When slice 0 owns bank b and asks for it, the owner term wins and ``others`` is not used.
       When it owns b and does not ask, its request bit is 0. When it does not own b, the bit is
       1 anyway. The mutant is equivalent for every input.
     - none
     - equivalent
   * - 23
     - ``odtu_reg_bridge.sv`` 127, reset of the bridge's ``slice`` register lost
     - ``slice`` is read only in WAIT_SLICE, which is entered only from IDLE in the cycle that
       loads it, and a reset returns the state to IDLE. The mutant is equivalent.
     - none
     - equivalent
   * - 5
     - ``odtu_arb_pick.sv`` 35, tx store class 3 (first credits), lowest-row picker of rows 104
       to 111 with bit 0 of the index stuck at 1
     - Each row of a region gets one credit after its init message (Store and fabric rules).
     - The picker is used only when the scanner wraps without an idle cycle, and the wrong index
       names row r + 1 for an even row r. We tried framer 0 stopped and restored in ``wrap``,
       with one-row regions of line 0 on rows 106 to 110. A probe showed all their first credits
       taken by the other picker after an idle cycle, and the run passed. Not committed.
     - stays
   * - 24
     - ``odtu_mf_window.sv`` 64, line 1's drop pulse ignored by the qualification in the rx
       window's opening cycle
     - A line is out of lock from the cycle after its ``st_alarm[3]`` pulse reaches the top
       (Store and fabric rules).
     - Only a single staging drop of line 1 that lands in the opening cycle itself shows it. We
       wrote no stimulus that places one there.
     - stays
   * - 14
     - ``odtu_retry_pool.sv`` 64, slice 3's rx retry count wrong by two
     - The interface leaves the retry FIFO's depth to the slice. Slice 3 pushes 9,641 retries in
       ``aligned`` (probe), so the pool is used, and by our reading the wrong count places
       pushes at entries 2 and 3 and leaves the pool about two entries deep.
     - none; run 5 found that depth 2 fails ``aligned`` only when every slice has it
     - stays
   * - 17
     - ``odtu_bank_scheduler.sv`` 107, the rx scheduler's ``at_least`` stuck at 0
     - Ownership is internal. It shows only in throughput.
     - ``workload`` with the mutant gives rx 414.67 Gb/s (414.59 without) and ``aligned`` 415.69,
       both above the 400 of the specification, so no bound can catch it.
     - stays
   * - 6
     - ``odtu_context.sv`` 267, tx counter flush order inverted (lowest busy row first)
     - Counters count every event (Register map). A changed flush order loses events only when a
       pending counter saturates at 15.
     - A flush takes all pending events of its row, and the port serves a flush about every
       third cycle, far above any event rate of the bench. No stimulus written.
     - stays

In control logic, 91 (``odtu_muldiv.sv`` 74, ``busy`` held at the last step) is equivalent by our
reading, since ``step`` equals LAST_STEP only while the divider is busy: a finished division
leaves it at 27 and a start loads 0. Mutants 98 (a reset of one rx tributary's fill counter), 99
(``partial`` of the rx store), 100 (slice 1's settle drop), 105 (slice 3's other-bank choice in
the tx fetch) and 107 (a bit of the tx flush row) were not worked on, since the control bar
passes.

Top mutants after
-----------------

``signoff run signoff/odtu_top.toml --only mutants -j 4 --out build/signoff/top_mutants_after`` on
the bench of 6305cc9:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2689 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for differences that no output uses: the design is too large

.. list-table::
   :header-rows: 1

   * - Bench
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Time
   * - 772167e (as b815d99)
     - 18 of 30
     - 14 of 20
     - 3,758 s (-j 3)
   * - 6305cc9
     - 23 of 30
     - 14 of 20
     - 2,689 s (-j 4)

The five new catches are the ones the single-mutant runs found, in the same runs: 9 and 11 by
``wrap``, 13 by ``line_loss``, 20 by ``core_reset`` and 26 by ``cm_change``. No mutant caught
before survives now. The top stays under its bar, and ``signoff/pending`` keeps the row with these
figures.

Bench
-----

Sign-off's bench check passed at both levels on the bench of 6305cc9:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time of the runs
   * - ``signoff run signoff/odtu_top.toml --only bench -j 1 --out build/signoff/top_bench_before``
       (bench of 772167e)
     - PASS, 16 of 16 items
     - 152 s
   * - ``signoff run signoff/odtu_top.toml --only bench -j 2 --out build/signoff/top_bench_after``
     - PASS, 16 of 16 items
     - 200 s
   * - ``signoff run signoff/odtu_slice.toml --only bench -j 2 --out build/signoff/slice_bench_after``
     - PASS, 15 of 15 items
     - 176 s

The times are not comparable, because the machine was shared and its load average was about 18
during the runs after. ``resets``, whose cycles did not change, took 15.4 s before and 23.8 s after.
The cycles are the fair measure:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles now
     - Why
   * - ``core_reset``
     - 174,690
     - 180,522
     - five frames with framers 0 to 2 stopped
   * - ``line_loss``
     - 138,798
     - 162,050
     - line 2 waits for the next multiframe start, one multiframe more
   * - ``cm_change``
     - 151,974
     - 152,022
     - eight more limit writes
   * - ``wrap``
     - 106,110
     - 106,210
     - tributary 58's setup
   * - all twelve
     - 1,518,510
     - 1,547,742
     - 1.9% more

``line_loss`` costs most. Its line could be released earlier in the same multiframe, but then
line 2 would be down for less than a multiframe, which the run is meant to exceed.

The slice's mutant check, run because the bench is shared, still meets both bars with the
survivors of run 50 (0, 18, 19, 26, 92 and 99):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1487 s

That is 26 of 30 and 18 of 20 (``signoff run signoff/odtu_slice.toml --only mutants -j 4 --out
build/signoff/slice_mutants_after``).

What failed or was not run
--------------------------

* The check for mutant 20 was first put into ``tx_skew``: after framer 0 had been stopped alone
  for 10 frames, framers 1 and 2 stopped as well, and all three came back 5 frames later. It cost
  a whole multiframe (147,248 to 170,500 cycles), since the restore moved past a multiframe
  boundary, so the check went into ``core_reset``, where the reset restarts the lines. With the
  second stop moved by a bench change made for the trial (not committed), ``tx_skew`` failed on
  the RTL. After 8 frames of framer 0 alone, tributaries 50, 26 and 44 on lines 1 and 2 underran in
  frame 136, after their restart (916 errors from cycle 158,858). After 11 or 12 frames, line 1
  sent the JC bytes of tributary 5 with II and DI set and no inversion pattern that the checker
  accepts (frame 109, cycle 127,753). After 9 or 10 frames the run passed. Neither failure is
  diagnosed, and we do not know whether the RTL or the tx checker's reading of JC bytes that
  repeat while a line waits for its restart is at fault.
* The interface says a relocked line's tributaries restart at the first rx multiframe that no
  slice has started yet. The RTL qualifies a line only at a window opening, so a line that
  relocks after the opening restarts one multiframe later. ``line_loss`` does not check which
  multiframe the restart falls in, and the wording should say which it is.
* Mutants 5, 6, 14, 17 and 24 over all modules stay without a test, and 22 and 23 are equivalent,
  so 28 of 30 is the most this draw allows. The equivalence of 22, 23 and 91 is our argument,
  since sign-off's proof did not run on a design this large.
* Coverage and gatesim were not run with the new bench. ``make -f tb/bench.mk bench-known``
  passed both of its cases, which use runs that did not change.
* The single-mutant runs and the probes used benches of our own outside the repository, and
  each changed run was tried only on its own mutants before the full check.
