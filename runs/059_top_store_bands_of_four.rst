Run 59: two rows of four SRAMs a store
======================================

Run 55's single rows of eight routed globally with no overflow, but each macro's pin side faced
the back of the next macro across an 8.1 um gap, 5.9 um of it outside the keep-outs, for 210
signal pins on M4. The detailed route of that layout ran out of memory twice in its 0th
iteration. With the region 140 um wide, a row of eight cannot have gaps above 10.4 um, so this
run puts each store's macros in two rows of four (layout ``rows2``, now the default): 24.3 um
between the macros of a row, 8.1 um between the rows, the bands centred at 38% and 62% of the
core height as in run 55, and soft blockages over the 10 um in front of each pin side and over
the gap between the rows.

The run used run 45's synthesis (136,506 cells) as the flow variant ``rows2`` at 6 threads, with
a trial global route (``flow/lib/trial_route.tcl``) and a placed timing report at SS, beside a
CI trial.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 55, one row of eight (rowsB)
     - Run 59, two rows of four
   * - placed WNS / TNS at SS (placement parasitics)
     - -185.6 ps / -134.6 ns
     - -199.4 ps / -64.5 ns
   * - worst endpoint
     - ``u_rx_store.cleared_q[1]``
     - ``u_rx_store.awaited_q[101]``
   * - trial route, overflowed edges at the 5th extra iteration, at the end
     - 5, 0
     - 3, 0
   * - trial route wire length, runtime
     - 2.87 m, 5 min 38 s
     - 2.74 m, 14 min 5 s
   * - free width in front of a pin side
     - 5.9 um
     - 22.1 um (10 um of it kept free of cells)
   * - design area after placement
     - 116,461 um2
     - 116,248 um2

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             2405939        652612           27.13%             0 /  0 /  0
   M6             2010453        342325           17.03%             0 /  0 /  0
   Total         13292634       4183116           31.47%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2738817 um

The worst path is 14 ps worse, but the TNS is halved and the wire is shorter, and the pin sides
have four times the room. The floorplan check of this placement is clean (pins, macro orientations, keep-outs, channels, chains).

Not done
--------

No tree, global route after it, or detailed route of this layout was run, so whether the pin
room cures the detailed route's memory is not known. That is the next step, with nothing else
large on the machine and the route's memory logged by batch.
