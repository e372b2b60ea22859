Run 47: one SRAM column a store at the top
==========================================

Run 45 found the top's global-route overflow over the store macros, where M6 is the only
horizontal layer, and wider gaps between the banks did not move it. In a band of four rows each
store has two macro columns, so about 512 data bits cross each column within half the height
that one column of eight would give them. This run goes back to the plan's layout, one column of
eight ``fakeregfile_128x64`` a store: rx a quarter of the way across the region with its pins
west, tx three quarters across with its pins east, both centred at mid-height with 8.1 um gaps
(soft blockages), and the two context SRAMs between the columns, 6 um either side of the middle.
Bank b's halves stand one above the other, and the fabric pins of bank b face its lower half.

The run used run 45's synthesis (136,506 cells) as the flow variant ``cols`` with
``ODTU_STORE_LAYOUT=columns``, at 8 threads, then a trial global route of the placed database (``make top-trial-route``, which runs
``global_route -congestion_iterations 10 -allow_congestion`` after the committed layer
capacities, with no clock tree and no hold buffers).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 45, bands, 8.1 um gaps
     - Run 45, bands, 16.2 um gaps
     - Run 47, columns
   * - global placement
     - reverted to overflow 0.193
     - reverted to overflow 0.158
     - reverted to overflow 0.163
   * - HPWL after global placement
     - 2.88 m
     - 2.68 m
     - 2.58 m
   * - placed WNS / TNS at SS (placement parasitics)
     - -301.9 ps / -190.4 ns
     - -375.4 ps / -429.8 ns
     - -382.2 ps / -367.4 ns
   * - overflowed edges at the 5th extra iteration
     - 4,356 (after the tree)
     - 10,574 (after the tree)
     - 3,016 (trial, no tree)
   * - at the 10th
     - 2,099 (after the tree)
     - not run
     - 1,493 (trial, no tree), total overflow 1,961

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             2404692        820343           34.11%             4 /  0 / 978
   M6             2010453        444957           22.13%             3 /  0 / 900
   Total         13292795       5286507           39.77%             9 /  7 / 1961
   [INFO GRT-0018] Total wirelength: 3440058 um
   [INFO GRT-0303] Global routing runtime = 00:18:43

The columns shortened the wire and the route, but the overflow has only moved. Nearly all of
it is horizontal, on M4 and M6, between x = 200 and 240 um and y = 120 and 240 um, that is along
the pin side and over the lower half of the rx column (x = 214.6 to 223.0 um), beside slices 0
and 1. The worst placed paths are now the rx store's ``push_row_q`` and ``cleared_q``. The trial
has no tree and no hold buffers, which added about 7,600 cells in run 45, so its figures are
better than a full global route would give.

What crosses the rx column
--------------------------

``scripts/check/column_crossings.tcl`` counted, on the placed database, the signal nets whose
pins lie on both sides of the rx column (x = 214.6 to 223.0 um), at any height. Of 4,672 such
nets, 3,020 are nets of the resizer's buffers, 1,056 other synthesized nets, and 494 the rx SRAMs'
read data on their way to the fabric. By the middle of their span they crowd the column's lower half:

.. list-table::
   :header-rows: 1

   * - y (um)
     - 40 to 120
     - 120 to 260
     - 260 to 340
     - 340 to 460
     - 460 to 540
   * - nets crossing, per 20 um
     - 91 to 171
     - 233 to 384
     - 123 to 210
     - 38 to 97
     - 111 to 302

A 20 um stretch over a macro carries 35 routing rows of 8 horizontal tracks (280), so the
crossings at 120 to 260 um exceed it, as the route showed, while the column's upper half has
tracks to spare. The rows at 460 to 540 um lie above the column.

The tree and the flow's global route
------------------------------------

The tree of this placement then took 25 minutes and added 6,359 hold buffers (7,598 in run 45),
with the top's registers at 725.5 ps against 774.7 ps in the bands. The flow's own global route
after it gave 3,129 overflowed edges at the 5th extra iteration and 1,864 at the 10th (1,823 of
them horizontal), against 4,356 and 2,099 for run 45's bands after their tree. It was still
running when this was written and was not judged further.

Not done
--------

Nothing here is detailed-routed. The next step is to give
the crossing traffic more height where it peaks: split each column with a wide gap at 120 to
260 um, or spread each bank towards its slice as the plan first had it, and judge each at a trial
global route (``make top-trial-route``) before the tree. Run 48 tried the second of these and
lost 780 ps of setup.
