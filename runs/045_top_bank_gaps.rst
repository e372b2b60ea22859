Run 45: the top on the RTL of run 44, and the gaps between store banks
======================================================================

This run synthesized the top from main's RTL (the store, scanner and context rework of run 44)
and took it through the tree to global routing at 8 threads, with the slice views of run 38.
Run 37's global route had been left with about 100 overflowed edges after 30 extra iterations,
and its congestion reports placed them over the store macros. Over a ``fakeregfile_128x64``
only M5 to M7 are free (the macro blocks M1 to M4), so M6 is the only horizontal layer there,
and the east-west wires of a band must cross its two macro columns over M6 or through the gaps
between the banks, which were 2.7 um.

Changes
-------

* Gaps of 8.1 um between the banks of each store band, with soft placement blockages over each
  column's width and halo, so that the gaps carry wires only (``flow/odtu_top/macros.tcl``).
* M5 to M7 offered to the global router at 0.10, 0.05 and 0.05 instead of 0.15.
* The global route stops after its 30 extra iterations with whatever overflow is left
  (``-allow_congestion``), since run 37 started a second round of 30 that ran for over an hour.
* Slew, capacitance and hold are repaired on global-route parasitics (``flow/lib/route_repair.tcl``
  with ``ODTU_GRT_SETUP_ITERATIONS = 0``), and the slices' GDS is merged into the top's.

Results with 8.1 um gaps
------------------------

Synthesis gave 136,506 cells (``make cells``). Global placement reported a divergence and went
back to an earlier iteration (overflow 0.193). At SS with placement parasitics the worst path
was -301.9 ps (TNS -190.4 ns), at ``u_tx_store.scan_row_q[2]``, followed by the tx context's
``reg_rdata`` and ``check_span``. The tree step added 7,598 hold buffers in 22 minutes and ended
at +3.0 ps of hold in the flow. The top's registers sit at 783 to 817 ps (10th to 90th
percentile, 2,133 gated and 15,385 free), and setup after the tree read -369.8 ps.

.. code-block:: text

   [INFO FLW-0961] slice insertion delay 281.0 ps (221.5 to 340.5)
   [INFO FLW-0967] 2 buffers before the clk tree, top registers at 774.7 ps, slice pins due at 493.7
   [INFO FLW-0964] u_slice3: 9 trunk buffers and 5 pads, pin at 490.1 ps for a target of 493.7
   [INFO FLW-0951] 36 buffers of 17.5 ps on axi_clk leave 1.8 ps

The global route overflowed more than run 37's, and we stopped it after the 15th extra
iteration:

.. list-table::
   :header-rows: 1

   * - Extra iteration
     - Run 37 (2.7 um gaps)
     - Run 45 (8.1 um gaps)
   * - 5
     - 2,857
     - 4,356
   * - 10
     - 959
     - 2,099
   * - 15
     - 369
     - 1,683 (1,522 horizontal)

At the 15th iteration 1,406 of the 1,683 edges were horizontal ones between x = 228 and 239 um
and y = 300 and 460 um, over the west column of the tx band (x = 230.0 to 238.4 um), where the horizontal
capacity of a global-routing cell is 8 tracks (M6 alone). The macros of both tx columns face
east, so the read data of all eight (4 x 128 bits towards the slices) cross this column, and the
write data of the west column cross the east one. Each macro has its read and write pins on one
edge, so one of the two always crosses it, and the orientations we worked through all leave
about 512 data bits across each column. The cure is therefore more crossing room.
The overflow in most of the column's rows was one or two tracks, which the 8.1 um gaps did not
cover.

Gaps of 16.2 um
---------------

Gaps twice as wide (flow variant ``gap``, same synthesis) should have added about a thousand
horizontal tracks across each band. Placement read -375.4 ps (TNS -429.8 ns), since the taller
bands spread the row logic further, and the tree added 7,889 hold buffers. The global route was
worse again, and we stopped it after its fifth extra iteration:

.. code-block:: text

   congestion-5.rpt   10,574 edges (4,128 horizontal, 6,446 vertical), total overflow 17,284

The horizontal overflow was still over the tx band's west column, but only over its macros, one
or two tracks in every row of each macro, while the gaps between them had 20 or more tracks free.
Our reading, not checked net by net, is that wires ending on the macros' own pins cross them by the shortest way. The vertical
overflow had moved onto the slices' east halves (x = 140 to 200 um, y = 340 to 440 um), where
only M7 is free. Wider gaps do not help, so run 47 tries the column layout of the plan.
