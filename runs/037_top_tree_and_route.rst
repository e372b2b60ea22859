Run 37: the top in a wider region, slice clock trunks and global routing
========================================================================

Run 26's placement overflowed global routing, and its tree trials (runs 8 and 21) were 800 to
900 ps deep. This run widened the top region, built the top's tree with the slices on trunks of
their own, and took the top through global routing. It had two passes, both at 6 to 8 threads
with ``make top-place`` and then ORFS's ``do-cts`` and ``do-route`` on the placed database (the
RTL merged meanwhile is newer than the top's synthesis, and ``make top-cts`` would have
synthesized again). The slice views were those of run 35.

Floorplan
---------

The die grew from 278.64 to 320.76 um across, so the region is 140 um wide instead of 98, and the
placement density fell from 0.60 to 0.48. The global router's layer capacities became the
slice's (M2 0.50, M3 0.35, M4 0.20, M5 to M7 0.15) and the hold margin 3 ps, as in run 34. The
bump file was written again for the new width (``tclsh signoff/bumps.tcl 320.76 577.8``).

At 0.48 the cells spread over the region's full height again (picture), and placed timing
fell back: -387.4 ps and TNS -1,661 ns on the RTL of 16d22d7 in the flow's own mode, against
-255.8 ps and -93.0 ns at 0.60 in the narrow region. Routability was the aim of this run, so we
kept it.

First pass: the stock tree
--------------------------

With the slices on the tree builder's macro tree, the tree was as deep as before and the slices'
branches made it uneven:

.. code-block:: text

   clk   min 429.6 ps (u_tx_store.trib_q[372])   max 899.2 ps (u_tx_store.lines_q[493])
   [INFO FLW-0950] axi_clk arrives 720.2 ps before clk at the slow corner
   [INFO RSZ-0046] Found 5064 endpoints with hold violations.

Hold repair had added 11,789 buffers in 42 minutes when it ended. We also read every clock gate's
enable slack on that tree. 62 of the 265 gates missed, by up to 614 ps:

.. code-block:: text

   -614.1  136 flops  u_rx_store.sel_onehot_q
   -336.0   11 flops  u_rx_store.land_trib_q
   -321.2  519 flops  u_rx_store.spare_data_q
   -232.3  519 flops  u_rx_store.fab_data
   -122.5 .. -0.7   13 flops each  u_tx_store.trib_q, first_q, last_q (per row)

A gate is clocked one gated branch before the registers that launch its enable, and these enables
come from the stores' row lookups late in the cycle. The same paths through a data enable lose
neither the branch nor the gate's setup.

Second pass: fixes
------------------

* The groups above keep a data enable (``ODTU_ICG_EXCLUDE``), as the slice's late groups do.
* The slices' clock pins leave the clock net before the tree, as the SRAMs' do
  (``ODTU_BLOCK_MASTERS``). After the tree, ``flow/odtu_top/clock_balance.tcl`` feeds each slice
  from the ``clk`` port with a BUFx12 about every 60 um along the line to its pin, and pads the
  chain at the port with BUFx2 until the pin leads the top's mean register arrival by the slice's
  insertion delay (302.4 ps, midway between the view's clock tree paths of 252.9 and 351.8 ps).
  The trunk to slice 3 is about 500 um long and arrived later than that, so seven BUFx12 before
  the tree builder's roots held the top's own tree back first.
* The ``axi_clk`` chain follows as before.

.. code-block:: text

   [INFO FLW-0961] slice insertion delay 302.4 ps (252.9 to 351.8)
   [INFO FLW-0967] 7 buffers before the clk tree, top registers at 788.4 ps, slice pins due at 486.0
   [INFO FLW-0964] u_slice0: 1 trunk buffers and 20 pads, pin at 479.4 ps for a target of 486.0
   [INFO FLW-0964] u_slice1: 4 trunk buffers and 14 pads, pin at 477.9 ps for a target of 486.0
   [INFO FLW-0964] u_slice2: 6 trunk buffers and 9 pads, pin at 482.6 ps for a target of 486.0
   [INFO FLW-0964] u_slice3: 9 trunk buffers and 3 pads, pin at 482.4 ps for a target of 486.0
   [INFO FLW-0951] 37 buffers of 17.5 ps on axi_clk leave 6.0 ps
   [INFO RSZ-0046] Found 3092 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7147 hold buffers.

The pins were measured at their late arrival in this pass. Read midway between early and late,
as the registers' mean is, they stand at 462 to 519 ps (placement parasitics), so slice 0 is
about 50 ps early. The script now takes the midpoint (877bc97) for the next tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - First pass
     - Second pass
   * - RTL
     - 16d22d7
     - 16d22d7
     - 5b1a046 (tx restart fix of run 40)
   * - synthesized cells
     - 127,230
     - 127,230
     - 131,689 (data enables on 1,846 more flops)
   * - die
     - 278.64 x 577.8 um
     - 320.76 x 577.8 um
     - 320.76 x 577.8 um
   * - placed WNS / TNS at SS, flow's mode
     - -255.8 ps / -93.0 ns
     - -387.4 ps / -1,661 ns
     - -386.4 ps / -731 ns
   * - top registers' clock arrival at SS
     - no tree
     - 430 to 900 ps
     - 773 to 874 ps (gated mean 817, others 820)
   * - hold endpoints after the tree / hold buffers
     -
     - 5,064 / 11,789 or more
     - 3,092 / 7,147, hold then +3.0 ps
   * - clock gates missing their enable
     -
     - 62 of 265, worst -614 ps
     - not measured
   * - global route overflow (5th, 10th, 15th, 20th extra iteration)
     - 54,140 or more at the 10th (trial)
     - not run
     - 2,857, 959, 369, 123

The register figures of the second pass come from ``estimate_parasitics -placement`` on its
``4_1_cts.odb``, without hold buffers' effect on the tree.

Not done in this run
--------------------

After its 30 extra iterations global routing still held 98 or so overflowed edges (91 at the
25th, at the tx store's east pin edges and at rx bank 0's read data pins), took the double
spacing rule off a clock net (``GRT-0273``, the top's tree is still built with it) and started
another 30. It was still iterating at the time of this record, and the detailed route, GDS and
the top's sign-off were not run. Setup after the tree was not repaired or measured. The top RTL
of run 44 (placed WNS -166 ps in the narrow region) was merged after this placement and has not
been laid out.
