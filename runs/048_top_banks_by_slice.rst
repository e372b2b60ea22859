Run 48: each store bank beside its slice
========================================

The plan first put bank b of each store at the height of slice b. Run 47 showed that the nets
across the rx column crowd its lower half, so this run tried the plan's layout
(``ODTU_STORE_LAYOUT=spread``): the same two columns as run 47, with bank b's two macros
centred on slice b's height, which leaves about 70 um between banks for the crossing wires.
It used run 45's synthesis as the flow variant ``spread`` at 6 threads, then
``flow/lib/trial_route.tcl`` (no tree).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 47, one column at mid-height
     - Run 48, banks beside their slices
   * - placed WNS / TNS at SS (placement parasitics)
     - -382.2 ps / -367.4 ns
     - -1,164.9 ps / -1,434.6 ns
   * - worst endpoint
     - ``u_rx_store.push_row_q[2]``
     - ``u_rx_store.awaited_q[90]``
   * - overflowed edges at the 5th extra iteration (trial)
     - 3,016
     - 20,000 or more (the report's limit in each direction), total overflow 52,212

.. code-block:: text

   u_rx_store.awaited_q[90]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  927.49 2092.39 -1164.91 (VIOLATED)

As in run 24, the store's per-row logic, which every bank's state feeds each cycle, spread over
the whole height, and its paths tripled. The route was worse too, with the overflow now in the
middle of the region (x = 200 to 260 um, y = 140 to 180 um), where the row logic's wires meet.
We stopped the trial after its fifth iteration. Spreading the banks is therefore not the way
to the crossing room that run 47 needs, and the column at mid-height stays the default.
