Run 63: full sign-off of the slice after its third ECO
======================================================

Run 58 judged the slice's eco3 layout with sign-off's layout and timing checks only. This run
gives it two whole ``signoff run`` passes, the first with ``--record`` (fa376ae,
``slice_full3``, -j 4, 88 minutes) and the second without (40cb236, ``slice_full4``, -j 3, about
98 minutes beside the top's detailed route). RTL, bench and layout are the same in both: the RTL of
c611396, the bench of fa376ae and the eco3 layout of run 58.

The first run passed 27 checks and failed only ``record``, because the pending row
``odtu_slice:record`` still stood while that run wrote ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row odtu_slice:record: remove the row
         note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL odtu_slice (not signed off): 27 passed; failed: record

With the row gone, the second run was ended once by the kernel's OOM killer (its process had a
raised OOM score beside the top's route) and passed when started again:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1667 s
   PASS  rtl          6 of 6 items passed, 3420 s
   PASS  drc          3 of 3 items passed, 4266 s
   PASS  gatesim      24 of 24 items passed, 4335 s
   PASS  mutants      2 of 2 items passed, 5865 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS odtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures of ``slice_full4``
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +0.8 / +48.3 / +64.1 ps
   * - hold slack, func, SS / TT / FF
     - +1.0 / +1.9 / +0.2 ps
   * - clock latency, skew, port register skew (SS)
     - 334.0 ps, 106.1 ps, 42.5 ps
   * - synthesized cells, registers
     - 65,315, 13,573
   * - die, utilization
     - 164.6 x 138.0 um, 55.7%
   * - wire, vias, router violations, DRC
     - 0.506 m, 837,784, 0, 0
   * - power on the workload
     - 34.4 mW (12.5 mW of it clock)
   * - static IR drop
     - 0.97% (6.8 mV)
   * - coverage of lines and branches
     - 99.7%, 99.4%
   * - mutants over all modules, control
     - 86.7% (26 of 30), 90.0% (18 of 20)
   * - bench, rx and tx
     - 414.59 and 418.84 Gb/s, 161 s of RTL simulation

The DRC deck ran on 48 of the die's 238 windows, as sign-off draws them, and its 23,936 markers of
rules that stock blocks break too are not judged. ASAP7 has no LVS deck, so sign-off traced the
GDS's metal and vias to the cells' pins. Both are sign-off's own notes.

The slack margins are under 2 ps at SS setup and at every hold corner, on paths no ECO touched.
Flat timing inside the top can be 4 to 6 ps worse than the slice alone, so the slice has no room
for that. The flat timing of run 62 is where it shows.
