Run 78: the top's tree and global route from main's RTL
=======================================================

This run took the top on from run 77's placement (181,353 cells, views of the eco3 slice, latency
265.2 ps) through its tree and global route, at 9e119fb's inputs and 8 threads. Both global routes
stopped in the flow's steps after the route, so it did not reach the repairs or the detailed route. The slice was not changed, so its views and layout stay those of run 77.

Tree
----

``make top-cts`` took 28 minutes. The trunks put the slice pins within 432.8 to 450.9 ps of a
440.5 ps target, for top registers at 705.7 ps on the aim's estimate. The hold repair after the
tree then found 3,948 failing ends at SS (-97.1 ps, TNS -61.4 ns) and inserted 8,025 buffers in
14 minutes, one a pass, to reach +3.0 ps on its own reading:

.. code-block:: text

   [INFO RSZ-0046] Found 3948 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -97.099 | -61353.441 | u_tx_store.beat_data_q[110]$_DFF_P_/D
       final |       1 |    8025 |            0 |    +0.5% |   3.001 |   0.000 | u_tx_store.beat_data_q[192]$_DFF_P_/D

A reading of the tree database (placement parasitics, propagated clocks, the flow's SDC at SS with
its derates) puts the top's register clock pins at 622.5 to 866.9 ps (5% at 777.0, median 803.9,
95% at 836.8), later than the aim's 705.7 ps by more than the 5% derate explains. The slices'
registers, aimed at that figure, are then early against the top's, which is where the hold
buffers went: the rx store's ``req_data_q`` behind the slices' ``rxw_data`` and the tx store's
``beat_data_q`` behind ``fab_tx_data``, whose budget is referred to a register of its own store.
The same reading still gave -46.2 ps of hold on ``u_rx_store.req_data_q[12]``, and setup at
-297.2 ps (``u_tx_context.check_span``), TNS -603.2 ns, against -236.4 ps and -179.1 ns at
placement with ideal clocks.

Global route
------------

The first global route took 2 h 7 min (run 69's took 16 minutes on an older machine) and ended
its 30 extra rounds with 3 overflowed edges:

.. code-block:: text

   congestion report   round 5   11,002 edges   1,831 nets
                       round 10   1,373 edges     205 nets
                       round 15     177 edges     144 nets
                       round 20      66 edges      61 nets
   Total               0 / 2 / 3   (after round 30)
   [INFO GRT-0018] Total wirelength: 4020084 um

At round 10 four nets carried 289 edges each: the top's ``scan_out`` ports of slices 0, 1 and 3
stand on the west edge at each slice's middle, the slices' own scan pins are on their east edge,
and the long-wire repeaters on those nets stood on both sides of a slice at one height, where no
horizontal layer is free. The router took them round through the channels by round 15. What was
left lay along the slices' east edge (x = 160 to 200 um), where the 8,025 hold buffers stand.

The stage then stopped in the flow's own power-recovery step, whose incremental route does not
allow congestion (GRT-0116), and its database was lost. ``flow/odtu_top/route.tcl`` now gives
each of the flow's incremental routes ``-allow_congestion`` as the full route has, and the stage
ran again from the tree database. The second route repeated the first (2 h 18 min, the same 3
edges and 4,020,084 um of wire), passed the power-recovery route, found no antenna violation, and
then stopped where the flow estimates parasitics from the global route:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO ANT-0002] Found 0 net violations.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Its database was lost too. The route hook now also writes ``5_1_grt_full.odb`` as soon as the
full route ends, so that the next attempt keeps the route whatever the later steps do. That write
has not run yet, and whether the saved database keeps the routes for the repair session is not
known. Leaving the overflow behind (fewer hold buffers along the slices' edge) is the other way.

Slice probes
------------

Two probes on copies of main's RTL, which are not in main's RTL, traced known cases further
(the table under Status in the README):

- ``fetch_stall_order`` and ``cm_client``: the tx fetch's ring lookup reads entry state a cycle
  old, so an entry freed in that cycle looks taken, and missed reads hold 14 to 33 ring entries
  while they wait in their bank lists. Counting the freed entry and queueing up to 16 words for
  the next free spare (298 flip-flops) passed ``fetch_stall_order`` and the 12 runs, and
  ``bench-known`` went from 17 to 18 of 25. ``cm_client`` then failed later, on the tx Cm's refill.
- ``rx_line_silent`` and ``rx_back_to_back``: a silent line's spanning tributary would need about
  58 entries in one bank list of each slice before the line loses its lock, and a back-to-back
  line loses a request slot with each refusal. Staging entries shared by the banks (about 1,030
  flip-flops) passed ``rx_line_silent`` but broke three of the 12 runs, where a word four laps
  ahead took a refused word's place.

Top RTL trial
-------------

A trial of the top's RTL outside main's (per-unit copies of the core reset, the swept tributary and
the marked row held one-hot, the stores' pointer wraps applied a cycle later behind a registered
next row, a registered ready flag per rx row) kept every port and register cycle for cycle. The 12
runs passed with the same cycle count and throughput, ``bench-known`` gave the same 17 of 25, and
``xcheck`` passed at both levels. Placed on the eco3 views with the same flow, before any repair:

.. list-table:: Top placement at SS, ideal clocks, placement parasitics
   :header-rows: 1

   * - RTL
     - WNS
     - TNS
     - Failing ends
     - Cells
   * - main (run 77)
     - -236.4 ps
     - -179.1 ns
     - 3,369
     - 181,353
   * - trial
     - -249.9 ps
     - -31.9 ns
     - 725
     - 181,126

The rx store's ``next_q`` and the tx store's arrival counters, ``fnext_q`` and ``last_q`` met. The
worst ends moved to the tx store's slice lookup (``answer_hit_q`` and the lap marks, -249.9 ps,
-75.5 ps on main's RTL), which has not been traced, and the credit scanner's ``scan_mask_q`` and
``scan_after_q`` stay at -97 to -122 ps. Mutants, coverage and sign-off did not run on the trial.

The three trials' RTL changes stand in ``runs/patches/`` as patches against 361cdc0 (``git apply``),
outside the build: ``078_top_timing_trial.patch``, ``078_tx_fetch_held_trial.patch`` and
``078_rx_shared_staging_trial.patch``.

Not run
-------

The repairs after the global route, the detailed route, the ECO, the top's sign-off, flat timing
and the clock report. Next: the hold repair after the tree against the aim's own estimate, which
the global route's clock aim corrects later, is the first thing to judge, since its buffers
crowd the region where the route's overflow stayed.
