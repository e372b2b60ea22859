Run 52: bench checks for the top's mutant survivors
===================================================

Run 50 left the top at 17 of 30 mutants caught over all modules (bar 26) and 14 of 20 in
control logic, and it was measured with run 42's bench. This run first repeats the top's
mutant check with the bench of f2bf469 (run 50's ``tx_starve``), then studies the survivors that
a specified check might reach and adds two checks inside existing runs. The RTL is main's at
f2bf469 throughout, the same as at 147ace9.

Top mutants on the bench of f2bf469
-----------------------------------

``signoff run signoff/odtu_top.toml --only mutants -j 4 --out build/signoff/top_mutants_base``:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3205 s
         fail all: 56.667 % (at least 85), 17 of 30 caught (0 others proved equivalent)

The score and the survivors are those of run 50, so run 50's new ``tx_starve`` moved nothing at
the top. The survivors over all modules are 5, 6, 9, 11, 13, 14, 17, 19, 20, 22, 23, 24 and 26,
and in control logic 91, 98, 99, 100, 105 and 107. The run also gave the numbers and the exact
changes that ``signoff/pending`` only describes.

Survivors studied
-----------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 46 16

   * - Mutant
     - Place and change
     - What the specification says, and what we found
     - Now
   * - 19 (all)
     - ``odtu_rx_cm.sv`` 131, bit 6 of ``held_cm`` stuck at 0 (the JC result waiting for the
       engine)
     - RX_TRIB_CM and the slices' Cm must carry the decoded Cm. Every Cm in the bench lies
       between 896 and 959, where bit 6 is 0, except tributaries 57 and 63 in ``jc_errors``,
       whose JC results come through slices 1 and 2. The mutant sits in one slice's entry, and
       its failure below matches slice 3's. ``jc_errors`` now also gives 880 to tributary 52
       (slice 0) and 851 to tributary 70 (slice 3).
     - caught by ``jc_errors``
   * - 13 (all)
     - ``odtu_skew_monitor.sv`` 37, bit 13 of ``since_first`` stuck at 0 in the rx monitor's
       compare with SKEW_LIMIT
     - The compare is wrong only from 8,192 cycles into a round, for about SKEW_LIMIT cycles.
       It then changes ``settled`` only if an active line has not started by then, and the rx
       window can close and open again. We took the pending row's text for a limit moved up by
       8,192 and wrote the ``skew`` check below for that. It does not reach mutant 13.
     - stays
   * - 24 (all)
     - ``odtu_mf_window.sv`` 64, ``lost[1]`` ignored when the rx window opens
     - The qualification at the opening ignores a line 1 overflow only when its drop pulse falls
       in the opening cycle itself. In the next cycle the line is disqualified as usual. A test
       would have to place one staging drop on that cycle.
     - stays
   * - 20 (all)
     - ``odtu_tx_index.sv`` 39, the countdown's ``!= 0`` test inverted
     - Not worked out in time. A hand-made change that lets the count wrap from 0 instead passed
       ``tx_skew``. A wrapped count reaches 1 again 1,603 cycles after the frame start, and the
       silent framer's timing is gone before that, so only a framer that spreads its 956 requests
       over more than 1,603 cycles could show it.
     - stays
   * - 22 (all)
     - ``odtu_bank_arbiter.sv`` 42, slice 0's bit of ``~own[b]`` stuck at 1
     - When slice 0 owns bank b and asks for it, the owner term wins before ``others`` is read.
       When it does not ask, its request bit is 0 anyway. We see no input that tells the two
       apart.
     - stays
   * - 23 (all)
     - ``odtu_reg_bridge.sv`` 127, reset of the bridge's ``slice`` register lost
     - ``slice`` is read only in WAIT_SLICE, and every access that enters that state loads it
       first, so its reset value is never used.
     - stays

The other survivors (the tx store's pick index, the contexts' flush order, the rx context's
clear, the tx Cm engine's ``calc_start``, the rx divider's busy flag, the slices' retry count,
GMP view, settle drop, decrement pattern and other-bank choice, the rx scheduler's exchange
choice and the rx store's ``partial``) were not studied in this run.

Checks added
------------

* ``jc_errors`` gives tributary 52 the Cm 880 and tributary 70 the Cm 851, so every slice
  delivers a JC result with bit 6 set. The run's own checks then read the change. Its cycles do
  not change (108,652).
* ``skew`` reads STATUS 130 cycles after line 0 starts the first multiframe in which line 3 is
  300 cycles late. Line 3 has not started then, so its skew is already above the limit of 64 and
  bit 10 must be set. The rest of the old 1,000-cycle wait follows, and the run ends 16 cycles
  later (85,198).

A core reset in every cycle of a context register access was also tried in ``resets`` (36 resets
instead of 12, three kinds of register at each offset). It passed on the RTL but answers no
survivor, since mutant 23 is not the bridge's state, so it was left out. The same holds for a
check that no tributary gets rx blocks while all lines are down after their overflow in
``rx_stall``. It passed on the RTL, and the hand-made change it was aimed at (``lost[1]`` ignored
after the opening, line 66) already fails the existing run with block 4,111 where 4,159 was
expected (trib 7, cycle 86,052).

Single-mutant runs
------------------

The bench was built on sign-off's mutated netlist of ``top_mutants_base`` with the command of
``mutants/bench0/build.log.cmd`` and another output folder, and the two changed runs were started
with the arguments that sign-off gives (``+verilator+seed+1 +verilator+rand+reset+1``) and
``+signoff_mutant=N``. N = 150 is the netlist with no mutant on.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench of f2bf469 (``top_mutants_base``)
     - ``jc_errors`` now
     - ``skew`` now
   * - none (150)
     -
     - pass
     - pass
   * - 19
     - all 12 runs pass
     - fails: trib 70, word 1 reads 5a10000a000..., cycle 51,565
     - pass
   * - 13
     - all 12 runs pass
     - pass
     - pass
   * - 5, 6, 9, 11, 14, 17, 20, 22, 23, 24, 26
     - all 12 runs pass
     - pass
     - pass
   * - 91, 98, 99, 100, 105, 107
     - all 12 runs pass
     - pass
     - pass

Hand-made changes in a copy of the RTL in the build folder, each chosen by a plusarg, built with
``make -f tb/bench.mk bench-build`` and ``BENCH_DESIGN`` pointing at the copy (not committed):

.. list-table::
   :header-rows: 1

   * - Change
     - Bench of f2bf469
     - This bench
   * - ``held_cm`` bit 6 stuck at 0 for slice 0 only
     - ``jc_errors`` passes
     - ``jc_errors`` fails (trib 52, cycle 51,582)
   * - ``held_cm`` bit 6 stuck at 0 for slice 3 only
     - ``jc_errors`` passes
     - ``jc_errors`` fails (trib 70, cycle 51,565)
   * - rx monitor's limit moved up by 8,192 (bit 13 of the constant)
     - not run
     - ``skew`` fails, no alarm 146 cycles into the multiframe (cycle 74,622)
   * - bridge ``state`` not reset
     - ``resets`` fails at once (access to 0x0000 unanswered, cycle 831)
     - same
   * - tx index count wraps from 0
     - 
     - ``tx_skew`` passes

Bench check
-----------

Sign-off's bench check passed at both levels on the bench of this run:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time of the runs
   * - ``signoff run signoff/odtu_top.toml --only bench -j 2 --out build/signoff/top_bench``
     - PASS, 16 of 16 items
     - 163 s
   * - ``signoff run signoff/odtu_slice.toml --only bench -j 2 --out build/signoff/slice_bench``
     - PASS, 15 of 15 items
     - 144 s

The twelve runs take 1,518,510 cycles against 1,518,494.

What was not run
----------------

* The top's mutant check was not rerun with this bench, because at -j 4 it takes about 53
  minutes. If nothing else moves, mutant 19 raises the top to 18 of 30 over all modules, but
  that score is not measured, and ``signoff/pending`` keeps the measured 17 of 30.
* Only ``skew`` and ``jc_errors`` were run against the survivors. The other ten runs did not
  change.
* The slice's mutants, coverage and gatesim were not run with this bench.
* Survivors 13, 20 and 24 need stimulus that places an event on one cycle (a line missing from a
  round for 8,192 cycles, a slow framer, a staging drop in the window's opening cycle), and none
  was written.
* The hand-made bench builds and the ``jc_errors`` and ``resets`` runs shared the machine with
  the mutant run, which used four threads.
