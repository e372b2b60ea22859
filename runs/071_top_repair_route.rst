Run 71: the top's repairs after the global route, and its detailed route
=========================================================================

Run 70 left the top's database after the global route and the clock aim in ``build/``. This run
goes on from it with ``make top-finish`` at c61d403 (8 threads, the same machine), whose inputs
equal ab32d95's, so nothing before the repair session ran again.

Repair session
--------------

SS figures on the router's parasitics, with the flow's SDC (``scan_en`` free, ``scan_mode`` and
the SI pins on the shift clock's 10 ns):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``repair_design``
     - 2 min
     - 438 slew violations, 558 buffers in 414 nets, 32 cells resized (710 violations and 1,068
       buffers in run 69)
   * - setup repair (200 iterations, 5% of the failing ends)
     - 50.5 min
     - 1,105 failing ends with an endpoint TNS of -40.7 ns and WNS -161.3 ps, after it 498 ends,
       -8.0 ns and -91.3 ps (``u_slice1/scan_in[1]``); 100 buffers and 697 cells resized (688 of
       them to another Vt, most in its last pass). From the 18th pass to the 213th the worst end
       stayed ``scan_out[11]`` at -112.0 ps
   * - SLVT round (``vt_round.tcl``)
     - under 1 min
     - 743 ends under 10 ps, 2,431 cells to SLVT in four rounds, SLVT share 12.7% of 165,863
       cells (15.6% in run 69); TNS -1.02 ns
   * - hold repair (500 iterations)
     - 16 min
     - 1,031 ends, 22 hold buffers, worst -31.2 ps at ``u_rx_store.req_data_q[157]`` (TNS -3.8
       ns), "Unable to repair all hold checks within margin" (RSZ-0064)
   * - detailed placement and incremental global route
     - a few minutes
     - no cell failed to place, largest move 2.8 um; the route with ``-allow_congestion`` wrote
       no congestion report, and the database was written

.. code-block:: text

   wns max -91.32
   tns max -3609.10
   worst slack min -31.24

The setup repair spent most of its passes on the two scan port paths, which no sizing can fix:
``scan_out[11]`` from the last flop of a slice chain to the top's pin, and ``scan_in[1]`` into
slice 1. In sign-off's ``func`` mode both are timed against the scan ports' 500 ps budgets at
1 ns (``[[timing.port]]`` of ``signoff/odtu_top.toml``), so they are real misses there as well.

Hold after the repair
---------------------

The hold repair inserted only 22 buffers for 1,031 failing ends. A separate reading of the saved
database with placement parasitics (a study script, not committed) lists the failing hold ends by
group: 394 of ``u_rx_store.req_data_q``, 103 of ``cfg_rdata_kept_q``, 36 of ``jc_cm_q`` and 33 of
``ln0_tx_data``, most of them inputs from the slice copies. In that reading the worst is -128.5 ps
at SS and -146.7 ps at FF (``u_slice0/rxw_data`` into ``u_rx_store.req_data_q[20]``), because the
clock to the top's registers comes to 965 ps there against the aim of 751.7 ps on the router's
parasitics. The difference lies on the clock's root wire, which runs about 250 um from the
``clk`` pin on the south edge to the tree's root in the top region. The tree stage had put four
SLVT wire repeaters on it (``wire56424`` to ``wire56427``, BUFx6f and BUFx10), and the placement
estimate sees that wire far slower than the router does. Which of the two the extracted layout
agrees with decides whether the slice inputs miss hold at the top, so the first reading of the
routed top must be of that root.

Detailed route
--------------

The detailed route started at 10:27 with 8 threads and jemalloc preloaded. Its 0th iteration
took 46 min at a peak of 42.6 GB, near the machine's 47 GB, and left more violations than run
62's, which then fell more slowly over the first three iterations.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Run 62
   * - 0th (46 min)
     - 74,100
     - 52,170
   * - 1st (about 55 min)
     - 15,530
     - 8,161
   * - 2nd (about 45 min)
     - 13,447
     - 5,618
   * - 3rd
     - 375
     - 128
   * - 4th
     - 55
     - 17
   * - 7th
     - 16
     - 1 (0 after the 10th)
   * - 19th
     - 9
     -
   * - 42nd to 50th
     - 7
     -

From the 19th iteration on, 9 and then 7 violations stood. The late iterations ran on one
thread for minutes at a time (the 51st took 10 min of elapsed time for 10.5 min of CPU), and the
router's peak memory over the run reached 46.6 GB. At 14:36, in the 52nd of its 64 iterations
with 7 violations, the route was stopped before the landing, since the session had no time left
for its fill, GDS or sign-off. The router writes its database only at the end, so the detailed
route is lost, and the repaired database after the global route (``5_1_grt.odb`` with its
``.repaired`` marker) is where ``make top-finish`` goes on. Which rules the seven violations break
was not reported, since the router writes its report only at the end.

What failed or was not checked
------------------------------

* No detailed route, fill, GDS, extraction or sign-off of the top came out of this run.
* The root wire's delay on the extracted layout is not known, so the hold reading above rests on
  two estimates that disagree by about 200 ps.
* The next detailed route of the top should end at a fixed iteration (the flow's
  ``DETAILED_ROUTE_END_ITERATION``) and leave a few violations to the top's ECO route, which routes
  again anyway, instead of spending an hour or more on seven.
