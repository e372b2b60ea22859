Run 65: the new store RTL with paired M9 straps, west-edge scan ports and a second clock aim
==========================================================================================

Run 62 routed the top and its sign-off (run 64) showed four causes behind its misses: the slices'
registers ran 69 to 108 ps behind the top's at SS, the stores' deep paths missed at placement
already, the scan outputs of the northern slices crossed 500 um of the top to the south edge,
and the grid dropped 9.3% on VSS, mostly along the 1.6 um M8 straps. This run puts a fix for each
into one layout (flow variant ``r65``, commits f07a592 to 60ac814 of main):

* RTL: run 61's rx and tx store steps (f07a592), 142,427 cells synthesized.
* Grid: a 2 um M8 strap of each rail every 8 um, and a pair of 2 um M9 straps under each bump
  column (dad6d0d). pdngen left out every second strap of a column when four were asked for 1.2 or
  2 um apart, so the pair stands 4.4 um apart; a grid built from the two-strap script equals the
  one this run placed on, shape for shape. The bump file gives each bump a feed point on each
  strap of its pair (a3063e8).
* Scan: each slice's four chains enter and leave the top on the west edge at the slice's middle,
  and the top's own chains run in west-to-east bands that end in their southern row, next to the
  south-edge scan ports (dad6d0d).
* Clock: the slice pins are aimed by the slice's mean register clock arrival at SS (254.2 ps,
  ``flow/lib/latency.tcl``) instead of the view's midpoint (281.4 ps), the pads and the
  ``axi_clk`` chain are BUFx12 like the tree, and the aim is taken again after the global route
  (41a1452, 65cb46e, e18f41f, 60ac814).
* Repair: setup repair after the global route, held to 200 iterations, and ``repair_design``
  with 25% slew and 10% capacitance margins.

Placement
---------

The placement (4 threads, 27 min) was timed at SS with placement parasitics and ideal clocks by a
script of our own that is not committed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 61 (s10, same RTL)
     - Run 65
   * - WNS / TNS
     - -213.1 ps (``scan_out[19]``) / -18.0 ns
     - -163.9 ps / -29.8 ns
   * - worst register end
     - ``u_rx_store.sel_onehot_q[54]``, -115.8 ps
     - ``u_rx_store.sel_onehot_q[85]``, -163.9 ps
   * - rx / tx request paths (through the slices' bank pins)
     - not listed
     - +121.1 / +17.9 ps

The request path that failed run 62's flat timing by 326 ps places with slack here, since at
placement the slice and top clocks are ideal and the request's second crossing of the top only
appears once buffers are added. We tried moving each arbiter's grant registers, state and input
logic (209 and 227 cells) after global placement into the gap between the store bands, at the
middle of the slice stack (variant ``r65a``). The rest of the design did not follow them, and
the placement then timed at -395.7 ps and -420.4 ns, with the requests at -178.6 and -233.1 ps,
so that change was dropped. A fence in global placement made the placer diverge (GPL-0304).

Grid
----

We estimated the drop of the placed design with a script of our own (not committed): OpenROAD's
``analyze_power_grid`` with the sheet resistances that sign-off uses, feed points at the bump
sites, the flow's default activity for the standard cells, 34.4 mW for each slice and the
specified SRAM power. On run 62's placement with the old grid it gave 45.9 mV on VDD and 76.1 mV
on VSS, against sign-off's 46.8 and 65.0 mV on the routed layout of the same grid. On this run's
placement with the new grid it gives 23.5 mV on VDD and 30.7 mV on VSS, that is 3.4% and 4.4%,
still over the top's 2%. The standard cells draw 2.4 times sign-off's power in this estimate.
The worst spot lies between the tx store's SRAMs (285, 360 um); over the slices it is 14 mV on
VDD and 6 mV on VSS.
The same estimate was also split by layer: with no resistance on M8 the drop over the slices falls from 14.6 to 6.7 mV
on VDD, and with none on M9 to 11.4 mV, so M8's lateral path dominates there. Setting M7 and the
lower layers to no resistance in the same session changed nothing, which we do not trust, so the
split below M8 is not known.

Tree
----

The tree stage (8 threads, 49 min, peak 5.2 GB) inserted 7,196 hold buffers and aimed the slice
pins on placement parasitics:

.. code-block:: text

   [INFO FLW-0961] slice insertion delay 254.2 ps
   [INFO FLW-0967] 2 buffers before the clk tree, top registers at 725.1 ps, slice pins due at 470.9
   [INFO FLW-0964] u_slice0: 1 trunk buffers and 17 pads, pin at 458.1 ps for a target of 470.9
   [INFO FLW-0964] u_slice3: 9 trunk buffers and 4 pads, pin at 471.7 ps for a target of 470.9
   [INFO FLW-0951] 27 buffers of 22.2 ps on axi_clk leave 8.9 ps

Aim after the global route
--------------------------

On run 62's layout we compared the router's estimate with the extracted SPEF at SS, pin by pin
along two trunks. The router's estimate put the top's mean register arrival 38.8 ps late
(686.2 against 647.4 ps), made each 54 um M5 segment of a trunk about 7 ps too fast (39 against
46 ps), and each BUFx2 pad about 0.5 ps too slow. Per trunk buffer that is 3.5 ps, which fits both
trunks measured (u_slice0 +2.4 ps, u_slice3 +29.7 ps at the pin). ``clock_rebalance.tcl`` adds
these two offsets (``ODTU_GRT_TREE_BIAS``, ``ODTU_GRT_TRUNK_BIAS``) and aims again:

.. code-block:: text

   [INFO FLW-0971] u_slice0: pin at 474.0 ps, due at 414.0 (top registers at 668.2)
   [INFO FLW-0971] u_slice3: pin at 529.9 ps, due at 414.0 (top registers at 668.2)
   [INFO FLW-0973] 5 root delays of 22.5 ps, top registers at 781.1 ps
   [INFO FLW-0975] u_slice0: 19 pads, pin at 523.1 ps for a target of 526.5
   [INFO FLW-0975] u_slice1: 14 pads, pin at 537.2 ps for a target of 526.5
   [INFO FLW-0975] u_slice2: 9 pads, pin at 518.7 ps for a target of 526.5
   [INFO FLW-0975] u_slice3: 4 pads, pin at 529.7 ps for a target of 526.5
   [INFO FLW-0978] 4 more axi_clk buffers of 20.5 ps leave 0.0 ps

So on the router's parasitics the tree stage had again left the slices 60 to 116 ps late, much as
in run 62, and the second aim brings them within 11 ps of the target. Whether extraction agrees is
known only after the detailed route.

The first two global routes of this run were lost. In both, ``repair_design`` stopped with
EST-0104 (inconsistent parasitics state) right after the aim, the second time because the hook
that ran was the old one: a checkout in the run's worktree put the old ``route_repair.tcl`` back
while the router ran. The aim's database edits leave the estimator in a state that the repairs
refuse, so the repairs now run in a session of their own on the saved database
(``flow/lib/route_repair_session.tcl``, and ``make`` runs it between the global and detailed
route). The third global route took 26 min (peak 8.8 GB) and the repairs 28 min (8.8 GB).

Global route
------------

No overflow (after the extra iterations), 3.15 m of wire against 2.80 m in run 62. After the aim,
``repair_design`` (25% slew margin) found 1,007 slew and 6 capacitance violations and inserted
1,696 buffers. Setup repair (200 iterations, 827 s) took the TNS from -194.5 to -67.8 ns over
3,271 to 1,857 ends; hold repair added 1,448 buffers and stopped at -52.6 ps (RSZ-0064).

Our own report on the repaired database at SS, on the router's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 62 after its global route
     - Run 65
   * - WNS / TNS (flow SDC, ``scan_en`` free)
     - -262.4 ps / -304.8 ns
     - -303.9 ps / -71.3 ns
   * - worst end in functional timing
     - ``u_rx_store`` paths and the rx request
     - ``u_tx_store.mark_valid_q[0]``, -176.7 ps
   * - rx / tx request into the arbiters
     - -326.0 ps (flat timing after the route)
     - +3.8 / -31.6 ps
   * - scan outputs of the slices
     - -252.1 ps (sign-off, ``scan_out[15]``)
     - -110.1 ps (``scan_out[5]``)
   * - line inputs, hold
     - -57.6 ps (sign-off)
     - +54.6 ps
   * - worst hold
     - -10.7 ps
     - -52.5 ps (``u_rx_store.req_data_q[263]``, slice data into the top)
   * - slew over 0.32 ns
     - 468 pins in sign-off
     - 15 pins (up to 0.56 ns on repair buffers)

The WNS of -303.9 ps is ``u_slice3/scan_in[3]``, a shift path that the flow's own mode times at
the functional period because it leaves ``scan_en`` free; sign-off times shift paths in ``shift``.
The worst functional paths are the tx store's mark and answer flags, which start at
``written_q[90]`` 880.7 ps into the tree and end at registers clocked at 757.4 ps: the top's own
tree skew costs 123 ps there (73 ps back by reconvergence), on top of ten buffers across the row
array and six levels of OR. The slices' scan outputs still miss, because the top's 0.5 ns budget
for a scan output has to cover the slice's own output time and the wire across the slice.

Not done
--------

No detailed route: it takes about 2 h 40 min at 8 threads, which did not fit before this
session's end after the global route was lost twice. The layout has not been judged by sign-off.
With the request and line inputs met at the global route, the next misses are the top tree's own
skew between store registers, the tx store's mark and answer paths, the slices' scan outputs,
the hold of slice data into the top after the second aim, and the grid.

.. image:: pictures/odtu_top_grt_run65.png
   :width: 250
