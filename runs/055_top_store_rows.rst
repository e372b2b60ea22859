Run 55: the store SRAMs in rows at the top
==========================================

The column layout of run 47 still overflowed global routing along the rx column, where M6 is the
only horizontal layer over the macros, and bands of four rows had done the same in runs 37 and 45.
In both, each store's macros formed a wall up to 325 um high across the traffic between the
slices in the west and the fabric in the east. A ``fakeregfile_128x64`` is 8.36 um wide and
33.6 um high, so eight of them side by side make a row 124 um long and only 33.6 um high. Over a
row the north-south wires still have M5 and M7, and the east-west wires pass above and below it
on every layer.

Changes
-------

* ``ODTU_STORE_LAYOUT = rows`` (now the default): each store's eight macros side by side across
  the region with 8.1 um gaps, bank 0 in the west, rx in R0 with its pins west and tx in MY with
  its pins east, each row's centre at a fraction of the core height given by
  ``ODTU_STORE_ROWS``. The contexts sit between the rows, 6 um either side of the middle, and soft
  blockages keep cells out of the gaps, which carry the pin wires north and south.
* The fabric data pins of bank b lie in a 28 um window about its store's row, bank 0 lowest.
* The hold repair after global routing stops at 500 passes (``ODTU_GRT_HOLD_ITERATIONS``, see
  below).

Two variants were run side by side from run 45's synthesis (main's RTL, 136,506 cells) at 7
threads each, then a trial global route without the tree (``flow/lib/trial_route.tcl``).
``rowsA`` puts the rows at 33% and 67% of the core height, ``rowsB`` at 38% and 62%. The
floorplan check of ``rowsB``'s placement passes (pins, macro orientations, keep-outs, channels,
chains).

Placement and trial global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 47, one column a store
     - rowsA, rows at 33% and 67%
     - rowsB, rows at 38% and 62%
   * - placed WNS / TNS at SS (placement parasitics)
     - -382.2 ps / -367.4 ns
     - -244.2 ps / -130.6 ns
     - -185.6 ps / -134.6 ns
   * - worst endpoint
     - ``u_rx_store.push_row_q``
     - ``u_tx_store.missed_q[85]``
     - ``u_rx_store.cleared_q[1]``
   * - trial route, overflowed edges at the 5th extra iteration
     - 3,016
     - 113
     - 5
   * - at the 10th, and at the end
     - 1,493, total overflow 1,961
     - 1, then 0
     - 0 (no report written at the 10th)
   * - trial route wire length, runtime
     - 3.44 m, 18 min 43 s
     - 2.79 m, 22 min 12 s
     - 2.87 m, 5 min 38 s
   * - design area after placement
     - 117,232 um2
     - 116,312 um2
     - 116,461 um2 (64%)

.. code-block:: text

   rowsB, trial global route
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             2406906        732601           30.44%             0 /  0 /  0
   M6             2010453        298121           14.83%             0 /  0 /  0
   Total         13296680       4411290           33.18%             0 /  0 /  0

The rows end the overflow and halve the worst path. Each store's row logic now gathers against
its row, the rx store's south of the rx row and the tx store's north of the tx row (placement
picture in ``runs/pictures/odtu_top_place.png``), and a row spans 124 um where the column spanned
325 um. The worst paths of ``rowsB`` are the rx store's ``cleared_q`` and ``push_row_q`` (-185.6
and -182.4 ps, behind the fanout of ``enable_q``), ``scan_out[19]`` (-183.1 ps, 13 wire buffers
from the last flop of its chain) and ``fab_tx_trib``. ``rowsB`` was taken on.

Tree and global route
---------------------

The tree took 36 minutes at 8 threads, 22 of them in hold repair, which added 6,468 buffers.

.. code-block:: text

   [INFO FLW-0961] slice insertion delay 281.0 ps (221.5 to 340.5)
   [INFO FLW-0967] 2 buffers before the clk tree, top registers at 722.7 ps, slice pins due at 441.7
   [INFO FLW-0964] u_slice3: 9 trunk buffers and 2 pads, pin at 437.9 ps for a target of 441.7
   [INFO FLW-0950] axi_clk arrives 574.5 ps before clk at the slow corner
   [INFO FLW-0951] 33 buffers of 17.5 ps on axi_clk leave 4.6 ps

The flow's global route reached no overflow after four extra iterations, in 5 minutes.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             2406906        759183           31.54%             0 /  0 /  0
   M6             2010453        316752           15.76%             0 /  0 /  0
   Total         13295732       4506701           33.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2938607 um

The repair hook then fixed 64 slew violations (128 buffers) and repaired hold. The first try of
that hold repair took the TNS from -3.69 ns to -0.29 ns in about 480 passes, and then added one
buffer a pass for more than 300 passes with no gain while ``u_tx_store.lines_q[251]/SI`` stayed at
-26.3 ps. We stopped it, capped the passes at 500 and ran the stage again, which inserted 984 hold
buffers and ended at the same place.

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 984 hold buffers.
   wns max -232.74
   tns max -554769.38
   worst slack min -26.26

Setup after the global route reads -232.7 ps with a TNS of -554.8 ns, against -134.6 ns at
placement. The tree and the hold buffers are in these figures and not in the placed ones.

Detailed route
--------------

The detailed route was started twice from the global route, with jemalloc as for the slice, and
both times the kernel's out-of-memory killer ended it in the 0th iteration: at 11 threads with a
peak of 37.5 GB, and at 8 threads with 38.3 GB, while sign-off runs and a slice ECO shared the
48 GB machine. The router's memory did not follow the thread count. It rose and fell from one
batch of workers to the next:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 4942 violations.
       elapsed time = 00:03:51, memory = 15367.68 (MB).
       Completing 30% with 14070 violations.
       elapsed time = 00:06:25, memory = 6289.15 (MB).
       Completing 50% with 16531 violations.
       elapsed time = 00:17:13, memory = 33317.59 (MB).
       Completing 60% with 22946 violations.
       elapsed time = 00:17:43, memory = 5267.23 (MB).
       Completing 70% with 27953 violations.
       elapsed time = 00:26:39, memory = 16711.82 (MB).
   Command terminated by signal 9

The slow, large batches and most of the new violations come between 40% and 70%, and we read
them as the heights of the two SRAM rows, though the router does not name its workers' boxes, so
this is not confirmed. Each ``fakeregfile_128x64`` has 210 signal pins on M4 at a 0.144 um pitch
down its pin side, and in a row every pin side faces the back of the next macro across the
8.1 um gap, of which 5.9 um lie outside the two keep-outs. That strip holds about 123 M5 tracks
for 210 pins, so the pins must also escape on M3 and through M4 stubs, which the global route,
at its coarser grid, did not count as overflow. The detailed route of this layout was not
completed.

Next
----

The pin sides need room: with the region 140 um wide, one row of eight allows gaps of at most
10.4 um, so the next layout to judge puts each store's macros in two rows of four with gaps of
about 24 um between them (still R0 for rx and MY for tx), or widens the region. Either is to be
judged at global placement and by a detailed route of the SRAM area alone before a full route,
with nothing else large on the machine.

Not done in this record
-----------------------

No setup repair ran after the tree (``ODTU_CTS_REPAIR_ARGS = -hold`` and
``ODTU_GRT_SETUP_ITERATIONS = 0``, as in runs 45 and 47). The hold miss at
``u_tx_store.lines_q[251]/SI`` was not diagnosed. There is no detailed route, GDS or sign-off of
the top.
