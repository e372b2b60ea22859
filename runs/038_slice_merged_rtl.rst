Run 38: the slice of the tx fixes, routed and through sign-off
==============================================================

Run 40 changed the slice's tx generator and fetch side, so the slice of run 35 no longer matched
its RTL. This run laid out the slice again from the RTL of 5b1a046 with the unchanged flow
(``make slice-route``, ``slice-finish`` and ``slice-views`` at 6 threads in a build of its own,
then moved into place), and judged it with a full ``signoff run signoff/odtu_slice.toml -j 6``.
The views now include the typical corner, which the top's sign-off reads.

The detailed route took 78 minutes (the machine was shared with the top's tree and route and
the CI trial) and peaked at 11.3 GB with jemalloc.

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 637517 um      (no overflow)
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF FAIL odtu_slice (not signed off): 24 passed; failed: electrical; open: mutants, slack, record

``electrical`` failed because it had no pending row when the run started. Its items now have one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35 (RTL of 434b391)
     - Run 38 (RTL of 5b1a046)
   * - synthesized cells
     - 63,992
     - 65,315
   * - utilization (own targets check)
     - 54.3%
     - 55.5%
   * - SLVT share
     -
     - 10.5% of 69,927 cells
   * - routed wire length (sign-off)
     - 476,523 um
     - 503,440 um
   * - DRC violations (sign-off deck)
     - 0
     - 0
   * - setup WNS at SS, func
     - -37.9 ps (152 endpoints)
     - -61.5 ps (294 endpoints, 5.20 ns in all), ``txr_rdata`` inputs
   * - output setup at SS
     - -47.0 ps
     - -22.3 ps (``scan_out[3]``)
   * - hold WNS at SS / TT / FF
     - -5.8 / -6.6 / -10.8 ps
     - -5.6 / -7.1 / -11.5 ps (169 endpoints at FF, now mostly scan inputs)
   * - slew at SS
     - met
     - 22 pins over 320 ps, worst 352 ps
   * - register skew on port paths at SS
     -
     - 27.4 ps (limit 50)
   * - power at TT, workload
     - 33.9 mW
     - 34.2 mW (clock 12.5, macros 6.1, leakage 0.16)
   * - static IR drop, VSS / VDD
     - 0.94% / 0.57%
     - 0.97% / 0.92% (limit 1%)
   * - mutants, all / control
     - 25 of 30 / 16 of 20
     - 25 of 30 / 18 of 20 (bench of run 42)
   * - coverage, lines / branches
     -
     - 99.7% / 99.4%

Every other check passes: lock, design, size, placement, structure, equivalence, grid, LVS,
parasitics, corners, crossings, macros, bench, exceptions, constrained, clocks, sdc, power,
coverage, IR, routing, DRC, gatesim and rtl.

The setup misses are the same input registers as in run 35, now with more of them, and the
hold misses have moved from the input ports to scan hops, where the flow repaired on global
route parasitics with 3 ps of margin. The slew misses come after the detailed route, which no
repair follows. The ECO of run 36 is meant for all three, and its detailed route still stops on
DRT-1231. The IR drop of both rails now lies within 0.1 point of the slice's 1% share.

Not done here: the ECO, flat timing with the top, and the sign-off record row, which only a
passing full run writes.
