Run 36: a timing ECO on the routed slice
========================================

The slice of 434b391 (flow of 82bd810 and f16f9b1) was routed to GDS by ``make slice-finish``
with no DRC violation, and its full sign-off run failed only in ``slack`` among the layout and
timing checks. This run wrote a scripted ECO stage for that database (``make slice-eco``,
``flow/lib/eco_place.tcl`` and ``flow/lib/eco_route.tcl``) and took it through its placement
half at 4 threads (eleven tries). The detailed route, fill, GDS and a sign-off run of the ECO were not done, so
sign-off still reads the base layout and the misses below stand in ``signoff/pending``.

Misses in the full sign-off run
-------------------------------

.. code-block:: text

   output_setup/func/SS  -0.047046 ns  u_tx_fetch.scan_slot[1]$_SDFF_PP0_/QN to scan_out[3]; 7 of 375 endpoints miss
   setup/func/SS         -0.037864 ns  txr_rdata[98] to txr_rdata_q[98]$_DFF_P_/D; 152 of 27492 endpoints miss, by 2.044 ns in all
   hold/func/SS          -0.00581 ns   rst_n to rst_pin_q$_DFF_P_/D; 5 of 27492 endpoints miss
   hold/func/TT          -0.006581 ns  rst_n to rst_pin_q$_DFF_P_/D; 34 of 27492 endpoints miss
   hold/func/FF          -0.010755 ns  cfg_addr[4] to cfg_addr_q[4]$_DFF_P_/D; 136 of 27492 endpoints miss, by 0.4774 ns in all

The shift mode has the same hold misses. The same run showed that the pending rows for the
clock slew at TT, gatesim, power and IR drop had nothing left to hold, so they were removed.

The txr_rdata inputs are registered about 95 um west of their pins on the east edge, beside the
tx staging pair. Placement put each input buffer beside its register, so the port's own driver
(BUFx2 in the SDC) carries the whole wire. On txr_rdata[98] that is 27 fF and 106 ps at SS,
with a slew of 223 ps, before a 44 ps buffer. The register is also clocked at 315.6 ps against a
mean of 378 ps, and the input budget counts from the mean. The scan_out[3] path leaves the last
flop of chain 3 at (86, 137) and crosses about 160 um to the east edge through six buffers
(170 ps at SS). The same flop starts the worst internal paths into ``u_tx_fetch.parked``
(-28 ps). The hold misses are input paths whose registers are clocked after the mean. The flow
repaired them on global-route parasitics at SS and FF with a margin of 3 ps, and never at TT.

The ECO stage
-------------

``eco_place.tcl`` reads the routed database with three corners (SS, TT and FF, the last two
through ``TYPICAL_LIB_FILES`` in the slice's ``config.mk``) and the flow's own extraction
(``6_final.spef``) for each corner. The SPEF is read ahead of the SDC and again after it. Read
the other way round, the port delays took a different mean arrival and every port path read
about 5 ps (SS) and 3.4 ps (FF) away from sign-off. In that order the session gives sign-off's
figures within 0.3 ps on hold (-10.56 ps at FF against -10.76 ps) and 3.7 ps on the worst setup
path.

The stage then moves each input buffer whose setup slack is under ``ECO_PORT_MARGIN`` (20 ps)
to its pin and makes it a BUFx6f, repairs setup and hold on the extracted parasitics with
placement estimates for the changed nets, legalizes with every untouched cell locked, destroys
the wires of every net whose pins or cells changed, and routes globally afresh. ``eco_route.tcl``
then runs the detailed route, checks antennas and the route, fills and writes ``6_1_fill.odb``
of the flow variant ``eco``, from which ``do-6_report do-gds`` makes its ``6_final`` files.

Tool faults met
---------------

Several ways of running the resizer on the routed database failed before one ran:

.. list-table::
   :header-rows: 1

   * - Try
     - Set-up
     - Result
   * - 1
     - ``est::set_parasitics_src placement`` after the SPEF, then ``est::estimate_parasitic_net``
     - crash in ``computeAverageCutResistance`` (the estimator was not set up)
   * - 2
     - edits of the port buffers after ``estimate_parasitics -placement``
     - ``EST-0104 inconsistent parasitics state`` at the first repair
   * - 3
     - edits before the estimator is set up, ``global_route -start_incremental`` before the repair
     - 42 setup iterations (WNS from -50.7 ps to -14.3 ps at best, -20.3 ps at the end), then
       ``RSZ-0074`` in a buffer tree
   * - 4, 5, 7, 9
     - no incremental route; guides cleared by ``grt::clear_route_guides`` and by
       ``dbNet::clearGuides``; parasitics source set back to placement
     - crash in ``getPinGridPositions`` from ``makeBufferedNetGroute`` at the first buffer removal
   * - 8
     - setup repair without buffering or buffer removal
     - ran, but stood at -36.8 ps for 600 iterations (TNS -1.2 to -2.7 ns), and was stopped
   * - 10
     - as try 8, without the call of ``grt::have_routes`` that try 8 made for its log
     - crash in ``GlobalRouter::addDirtyNet`` at the first resize
   * - 11
     - as try 8, with 150 setup iterations (the committed script)
     - ran to ``6_eco.odb``

Try 6 was lost to an edit of the script while it ran. In every crash the resizer built its buffer tree from global routes although
``grt::have_routes`` read 0 and the source had been set to placement. Reading a SPEF appears to
mark the parasitics as routed for the resizer. The committed stage therefore edits the layout
outside the repair only before the estimator is set up, and its setup repair neither adds nor
removes buffers.

Results
-------

The placement half (try 11, the committed script) was judged by the session's own timing at the
three corners, with extracted parasitics on every unchanged net and placement estimates on the
changed ones. None of these is a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Stage (run 36, try 11)
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at SS / TT / FF
   * - routed slice, as read
     - -50.7 ps
     - -2.01 ns
     - -2.4 / -3.7 / -10.6 ps
   * - 100 input buffers moved to their pins
     - -50.7 ps
     - -1.58 ns
     - -3.0 / -3.7 / -10.6 ps
   * - setup repair (150 iterations) and hold repair
     - -44.4 ps
     - -1.48 ns
     - -2.4 / -3.7 / -8.7 ps

.. code-block:: text

   final |  0 | 276 |  0 | 11 | 39 | +0.0% | -44.382 | -3658.2 | -1431.1 | 99 | u_tx_fetch.parked\[92\]$_SDFFE_PP0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 135 hold buffers.
   [INFO FLW-0961] 1340 cells and 2769 nets changed
   [INFO GRT-0014] Routed nets: 2795

Moving the buffers took the setup TNS from 2.01 to 1.58 ns. The sizing-only repair resized 276
cells (206 of them to a faster Vt) and cloned 11, and left 99 of 140 endpoints failing. The
worst path (scan_out[3]) needs a buffer moved or removed, which that repair cannot do. Hold
repair added 135 buffers and stopped on rst_pin_q (-8.7 ps against its margin of 5 ps), and it
did not move the TT and SS figures. Legalization moved 1,340 cells by at most 12.5 um, and the
global route of the 2,795 unrouted nets had no overflow. The timing read after that global route
was discarded, because the router's estimate replaced the SPEF of every net.

Detailed route
--------------

``eco_route.tcl`` was started on the ``6_eco.odb`` of try 11 with jemalloc and 4 threads. It
stopped about 8 minutes in, during the first iteration, on a pin whose cell the ECO did not
touch:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_tx_gmp.cm_cur\[85\]$_DFFE_PP_/SE does not have access point
   Error: eco_route_run.tcl, 9 DRT-1231

The known cure is to destroy the wires of the nets named by DRT-1231 as well and route again.
Here the pin is a scan enable, so that net reaches most of the flip-flops. This was not tried.

Not done
--------

No ECO layout was finished, so its DRC count, its fill, final report and GDS (the last two rules
of ``make slice-eco``, which have never run) and its sign-off figures are unknown.
``signoff/odtu_slice.toml`` still reads the base variant, and no ``signoff run`` judged an ECO
layout. The next attempt should first get past DRT-1231, for example by destroying the wires of
every net on the cells that border the changed ones. It should then give the scan_out[3] path
and the ``u_tx_fetch.parked`` fan-out their own edits (buffers placed by hand with
``insert_buffer``, or the two isolation buffers after ``scan_slot[1]`` removed), try useful skew
on the early txr_rdata registers with ``insert_buffer -load_pins`` on their clock pins, and find
why hold repair stops on rst_pin_q.
