Run 50: mutant scores on the current RTL, and the slice's survivors
==================================================================

Run 42 measured the top's mutants on older RTL (d54ed12) with run 30's bench, and the slice's
last score was taken on the merged RTL with run 42's bench (25 of 30 over all modules, bar 26).
This run gives both levels a figure on main's RTL of 147ace9, which is unchanged throughout, and
answers one of the slice's survivors with a test inside ``tx_starve``.

Top on the current RTL
----------------------

``signoff run signoff/odtu_top.toml --only mutants -j 2 --out build/signoff/top_mutants`` ran
first, on the RTL and bench of 147ace9 (run 42's bench, before the change below):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 6122 s
         fail all: 56.667 % (at least 85), 17 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for differences that no output uses: the design is too large

The top catches 17 of 30 over all modules (19 in run 42) and 14 of 20 in control logic, the
same as before. ``skew`` catches 14 of the 31, ``rx_stall`` 8, ``jc_errors`` 6, ``tx_starve`` 2
and ``wrap`` 1. The RTL of the top changed in run 44 (the tx store, scanner and contexts), so
the draw moved, and five survivors are new: the tx arbiter's owner mask
(``odtu_bank_arbiter.sv`` 42), the reset of the register bridge's access state
(``odtu_reg_bridge.sv`` 127), the rx Cm divider's busy flag (``odtu_muldiv.sv`` 74), the rx
context's clear (``odtu_context.sv`` 513) and slice 3's other-bank choice in the tx fetch
(``odtu_tx_fetch.sv`` 527). The tx context's flush order now survives at lines 263 and 267. Slice
2's follow request (``odtu_tx_fetch.sv`` 918, 887 in run 42) is now caught by ``tx_starve``, as
run 42's single-mutant check had found, and the dead flag was not drawn. The full list stands
in ``signoff/pending``. The top's own survivors were not worked on in this run.

Slice survivors
---------------

We worked on the survivors before the slice's own run could start, since the two mutant runs
would not fit the machine together. Each was rebuilt by hand in a copy of
``odtu_tx_fetch.sv`` in the build folder, with the change of the surviving place chosen by a
plusarg, and the bench was built on that copy with ``make -f tb/bench.mk bench-build`` and
``BENCH_DESIGN`` pointing at it. Like sign-off's mutants, the change sits in the module, so all
four slices carry it. A probe in the same copy printed each line miss of one ring entry with its
bank, and the cycle its consume settled. Neither the copy nor the probe is committed. The
slice's full mutant run below then tried the committed bench on sign-off's own draw.

.. list-table::
   :header-rows: 1
   :widths: 12 30 42 16

   * - Place
     - Change
     - What the specification says
     - Now
   * - ``odtu_tx_fetch.sv`` 709
     - bank of ring entry 83 (slot 13) with bit 1 stuck at 1 when a parked word is missed at the
       line
     - The consume of a missed word must go to that word's own row and bank, so that the row
       empties as the line passes it (*Interface of odtu_top and odtu_slice*, Store and fabric
       rules). In ``tx_starve`` tributary 27 had two slots, so every ring entry of a slot always
       met the same bank: all 307 misses of entry 83 in slice 0 went to bank 2, which the stuck
       bit leaves alone. With a third slot each entry meets two banks on alternate laps, and 128
       of its 284 misses are on bank 0. The wrongly sent consume leaves the missed word's row
       unemptied, the fabric's row pointer falls behind the line, and the fabric's first beats
       after the release go into rows the line has passed.
     - caught by the new late-write bound (below)
   * - ``odtu_tx_fetch.sv`` 708
     - ``check_parked`` of one ring entry stuck at 0, tried as entry 105 (slot 17), which run 42
       found for the same mutant
     - The missed word is consumed at the scanner's next visit of the slot instead of at once.
       In slice 2 the probe measured 8 to 29 cycles from the miss to the settled consume on the
       real RTL (most often 8) and 8 to 47 with the change (most often 24), over 310 misses. Both
       empty the row before the fabric can write it, except when the release falls inside those
       few cycles. The specification gives the consume no bound in cycles.
     - stays
   * - ``odtu_tx_fetch.sv`` 911
     - the stale test of the follow-up request
     - The follow-up then also asks for a stale word, and a stale word is always sent as a
       consume. The interface lets a stale word be consumed at any time up to its line position.
       With the test removed for every entry, the follow-up never met a stale word in
       ``tx_skew``, ``line_loss``, ``core_reset`` or ``resets``, and met one four times in
       ``tx_skew`` with framer 0 stopped 150 or 300 cycles later, where the run passes.
     - stays
   * - ``odtu_tx_fetch.sv`` 475 and 476
     - the score of the banks that the slice does not own
     - The score only orders requests for banks that the slice does not own, and the
       specification leaves that order free.
     - stays
   * - ``odtu_gmp.sv`` 453
     - the ``cm_cur`` load of a slot at another slot's first read (tx), or at every slot's (rx)
     - The loads differ only if a Cm write lands in the first round of a multiframe, and the top
       writes only inside its window.
     - stays

The check
---------

``tx_starve`` now gives tributary 27 slot 11 of line 0 as well as slots 9 and 13. The one-slot
tributary that held slot 11 is dropped from the plan, as for tributary 33's fifth slot. At the
end of the run every starved tributary must have at most (ts + 2) / 4 + 2 late writes since its
fabric source was held. At the release the fabric holds every credit, and because each row of a
starved tributary empties as the line passes it, the fabric's row pointer has followed the line.
A late beat can then only go into a row that one round of the tributary spans, or into the row
the line has just left while its last consume is on its way. For tributary 27 (3 slots) and
tributary 33 (5 slots) that is 3.

Against the hand-made change at 709, in ``tx_starve`` with the starving moved by ``+phase_delay``:

.. list-table::
   :header-rows: 1

   * - Case
     - Late writes, trib 27
     - Late writes, trib 33
     - Result
   * - real RTL, delay 0 (the committed run)
     - 2
     - 2
     - pass
   * - real RTL, delays 50 to 550 (8 phases)
     - 0 to 2
     - 0 to 3
     - pass
   * - entry 83, delay 0
     - 5
     - 2
     - fail, also realigned twice
   * - entry 83, delay 50
     - 5
     - 1
     - fail
   * - entry 57 (slot 9), delay 100
     - 5
     - 2
     - fail
   * - entry 69 (slot 11), delay 0
     - 5
     - 2
     - fail

The bound is close to the real RTL: tributary 33 reached 3 at delays 250 and 400, so a change in
the consume timing of the slices or in the fabric model's order can bring a false failure at
other phases. The inverted ``check_parked`` of entry 53 (run 42's mutant 94) and of entry 105
still fail the run with the new plan, by underruns of running tributaries on lines 3 and 2.

Slice mutants and bench after
-----------------------------

``signoff run signoff/odtu_slice.toml --only mutants -j 3 --out build/signoff/slice_mutants`` on
the bench of 36e2fc1, with every run passing with no mutant on:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1820 s
         fail pending/*: nothing fails under the pending row odtu_slice:mutants: remove the row
         note: survivor 0 (all): rtl/slice/odtu_gmp.sv:453: bit 1 of a constant inverted in 'in_slot == 5'(slot)', ...
         note: survivor 18 (all): rtl/slice/odtu_tx_fetch.sv:708: 'check_parked | parked[entry]' stuck at 0, ...
         note: survivor 19 (all): rtl/slice/odtu_tx_fetch.sv:476: bit 1 of a constant inverted in 'other_score[step] != 3'd7', ...
         note: survivor 26 (all): rtl/slice/odtu_tx_fetch.sv:911: '!stale[entry]' inverted in 'parked[entry] && !stale[entry]', ...
         note: survivor 92 (control): rtl/slice/odtu_tx_fetch.sv:475: 'other_pipe[5] == 2'(step)' stuck at 0, ...
         note: survivor 99 (control): rtl/slice/odtu_gmp.sv:453: 'in_slot == 5'(slot)' stuck at 1, ...

The only failure is the pending row, which the run asks to remove, and it is gone from
``signoff/pending``. Mutant 21 (``odtu_tx_fetch.sv`` 709) is caught by ``tx_starve``, with the
same figures as the hand-made change at entry 83 (trib 27 realigned twice, 5 late writes and
5,784 zero words against 5,674). Its log in ``mutants/runs/21.log`` is the single-mutant run in
sign-off's own netlist. Mutants 8 and 25 were proved to change no output, as in run 42.
``rx_stall`` catches 31 of the 44, ``tx_starve`` 7, ``jc_errors`` 2 and ``wrap``, ``tx_skew``,
``aligned`` and ``cm_change`` one each. Survivor 26 removes the stale test for every entry, which
is the hand-made change above that passed ``tx_skew`` with the stale follow-ups.

.. list-table::
   :header-rows: 1

   * - Level, RTL and bench
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Time
   * - odtu_slice, RTL of fc68285, run 42's bench
     - 25 of 30
     - 18 of 20
     - 1,494 s (-j 4)
   * - odtu_slice, RTL of 147ace9, bench of 36e2fc1
     - 26 of 30
     - 18 of 20
     - 1,820 s (-j 3)
   * - odtu_top, RTL of d54ed12, run 30's bench (run 42)
     - 19 of 30
     - 14 of 20
     - 8,146 s (-j 2)
   * - odtu_top, RTL and bench of 147ace9
     - 17 of 30
     - 14 of 20
     - 6,122 s (-j 2)

Sign-off's bench check passed at both levels on this bench (``signoff run ... --only bench -j 1``,
folders ``bench_slice`` and ``bench_top``, 15 of 15 and 16 of 16 items). Its runs took 166 s at
the slice and 200 s at the top on a shared machine. ``tx_starve`` ends at cycle 141,596 against
141,736, and the twelve runs take 1,518,494 cycles against 1,518,634. ``make -f tb/bench.mk
bench-known`` passed both of its cases (``tx_starve`` at +50 with 1 late write for each starved
tributary).

What was not run
----------------

* The top's mutants were not run with this bench, since its run had started before the change.
  Only ``tx_starve`` changed, and its new plan can lose catches there as well as add them.
* The change at 708 was tried only as a hand-made copy at entry 105. Sign-off's text does not
  name the entry, so the delays measured above may belong to another slot.
* The late-write bound was not tried at other phases on the final bench. The phases 50 to 550 in
  the table come from the hand-built bench before the bound was added, which printed the same
  late-write counts.
* Coverage and gatesim were not run with the new bench.
* No top survivor was answered with a test of its own.
