Run 62: the top's tree, global and detailed route in two rows of four SRAMs
==========================================================================

Run 59 placed the top with each store's SRAMs in two rows of four (layout ``rows2``), which left
24.3 um in front of every pin side instead of the 5.9 um that ended run 55's detailed route in the
out-of-memory killer. This run takes that placement (flow variant ``rows2``, run 45's synthesis,
main's RTL of 6b3bb51, the flow of 8b26d36) through the tree, the global route with its
repairs, and the detailed route, at 8 threads with jemalloc preloaded for the route, and logs the
machine's memory every 30 seconds.

Tree
----

The tree stage read the slice views of eco2. They were written again from eco3 while it ran
(the LEF is the same; in the slow view the constraints of 24 other ``txr_rdata`` inputs and the
delay of ``scan_out[3]`` moved by 1 to 18 ps, and those of ``txr_rdata[13]``, whose hold buffers
eco3 bypassed, by 74 ps), and the later stages read
those, with the eco3 slice going into the GDS (56fbb13).

The tree stage took 44 min 22 s (peak 4.6 GB). The slices' clock pins are balanced to the slice
view's insertion delay, and ``axi_clk`` is padded to meet ``clk``:

.. code-block:: text

   [INFO FLW-0961] slice insertion delay 281.4 ps (221.5 to 341.3)
   [INFO FLW-0967] 2 buffers before the clk tree, top registers at 718.1 ps, slice pins due at 436.7
   [INFO FLW-0964] u_slice3: 9 trunk buffers and 2 pads, pin at 437.9 ps for a target of 436.7
   [INFO FLW-0950] axi_clk arrives 570.1 ps before clk at the slow corner
   [INFO FLW-0951] 33 buffers of 17.5 ps on axi_clk leave 0.2 ps
   [INFO RSZ-0032] Inserted 6841 hold buffers.

Global route
------------

The global route after the tree ended with no overflow after 5 extra iterations, as in run 55.
Hold repair was capped at 500 iterations (``ODTU_GRT_HOLD_ITERATIONS``) and setup repair is off at
this stage (``ODTU_GRT_SETUP_ITERATIONS`` 0). The stage took 43 min 53 s (peak 7.9 GB).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2601655       1217238           46.79%             0 /  0 /  0
   M4             2405939        674941           28.05%             0 /  0 /  0
   Total         13291607       4278100           32.19%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2801960 um
   [INFO RSZ-0046] Found 923 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 986 hold buffers.
   wns max -262.38
   tns max -304757.69
   worst slack min -10.71

.. list-table::
   :header-rows: 1

   * - Figure (flow's report at SS)
     - Run 55, one row of eight
     - Run 60, two rows of four
   * - hold buffers in the tree stage
     - 6,468
     - 6,841
   * - global route overflow
     - 0 after 4 extra iterations
     - 0 after 5 extra iterations
   * - wire length
     - 2.94 m
     - 2.80 m
   * - setup WNS / TNS after the global route
     - -232.7 ps / -554.8 ns
     - -262.4 ps / -304.8 ns
   * - worst hold after the global route
     - -26.3 ps
     - -10.7 ps

Detailed route
--------------

The detailed route ended clean: no violation after the 10th guides-tiles iteration (one violation stood through three iterations before it), in 2 h 35 min
at 8 threads (688% CPU), with 2.48 m of wire and 2.02 million vias. Its memory rose in steps with
the batches, as in run 55, but the pin sides' room got it through the 0th iteration: the router
peaked at 42.4 GB, with under 1 GB left on the machine at 11:17, and the kernel ended two other
jobs with a higher OOM score (a slice sign-off run among them) to keep it alive. Eight threads
are the most this layout can take on a 48 GB machine, and six would leave room for anything
beside it.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52170.
   [INFO DRT-0199]   Number of violations = 8161.
   [INFO DRT-0199]   Number of violations = 5618.
   [INFO DRT-0199]   Number of violations = 128.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2476109 um.
   Total number of vias = 2023081.
   Elapsed time: 2:35:43[h:]min:sec. CPU time: user 60554.39 sys 3815.01 (688%). Peak memory: 42352156KB.

Flat timing
-----------

``make flat-timing`` linked the routed top with its four eco3 slice copies, each with the slice's
SPEF by ``-path``, in both modes at SS and FF (``build/flat/flat-timing.txt``):

.. code-block:: text

   mode   corner   setup (ps)     TNS (ns)    hold (ps)
   func   slow         -334.6     -357.996        -67.2
   func   fast          -10.4       -0.010        -39.0
   shift  slow          933.0        0.000        -67.2
   shift  fast          964.9        0.000        -42.4

   Budget groups in func, worst over the four copies and both corners
   group          setup (ps) port           copy       hold (ps) port           copy
   line_inputs         270.8 ln_rx_data     u_slice0       -39.0 ln_rx_data     u_slice3
   requests           -326.0 rxw_bank       u_slice3        14.3 rxw_row        u_slice0
   store_inputs        251.1 cfg_wdata      u_slice3       -67.2 txr_rdata      u_slice2

   mode   corner level       sinks      min     mean      max      pin   offset setup (ps)  hold (ps)
   func   slow   odtu_top    17514    608.7    647.4    698.7        -        -          -          -
   func   slow   u_slice0    13577    688.3    716.2    794.2    469.3     68.8     -149.7       -5.2
   func   slow   u_slice3    13577    727.7    755.7    833.6    509.3    108.2     -326.0      -47.8

The slices' registers sit 69 to 108 ps after the top's mean at SS, although the tree put each
slice's clock pin at its target. The target took the slice view's insertion delay (281.4 ps) and
the top's registers at 718.1 ps, as the tree stage saw them, while the flat run reads 247 ps
inside the slice (716.2 less 469.3 for u_slice0) and the top's registers at 647.4 ps on the
extracted wire. Which of the two estimates moved more, and why, was not traced. The late slices cost the requests
their setup (R9: ``rxw_bank`` of u_slice3 -326.0 ps into the arbiter's grant) and the inputs
their hold (``txr_rdata`` of u_slice2, -67.2 ps). The next layout has to aim the slices' pins
about 70 to 100 ps earlier, which is the first step before the rebudget.

``make clock-report`` on the same inputs fails on 8 items against its 30 ps window:

.. code-block:: text

   corner copy           pin      min     mean      max   view min   view max
   slow   u_slice0     469.3    219.0    247.0    325.0      221.5      341.3
   slow   u_slice3     509.3    218.4    246.3    324.3      221.5      341.3

   FAIL  slow: u_slice0 registers 68.8 ps from the top's on clk
   FAIL  slow: u_slice3 registers 108.3 ps from the top's on clk
   FAIL  slow: axi_clk registers 31.2 ps from the top's clk registers
   FAIL  fast: u_slice3 registers 69.2 ps from the top's on clk
   FAIL  fast: axi_clk registers -33.8 ps from the top's clk registers

Each copy's own tree agrees with the slice view, but its mean (247 ps at SS) lies 34 ps under
the view's midpoint of 281.4 ps that the tree aimed with. The pins also spread by 40 ps from
u_slice0 to u_slice3 on the routed wire, where the tree stage saw 5.4 ps. Both belong in the
next tree's targets.

Sign-off of the top, in parts
-----------------------------

A whole ``signoff run`` of the top did not fit beside the route and the slice's sign-off: its
first try (``--only lock,design,logic,layout,timing,lvs,levels``) was ended by the OOM killer at
15 GB after its logic checks, and its DRC run was stopped to make room. The parts that ran, on
the GDS and final netlist of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - lock, design, placement, equiv
     - pass
     - ``odtu_top`` (first try)
   * - size
     - open: 122,260 cells without buffers and ties, against 54,000 (pending ``odtu_top:size``)
     - ``odtu_top`` (first try)
   * - structure
     - pass once the two constant AXI response bits and the 14 ignored AXI inputs are listed with
       their reason (``[[allow]]`` in ``signoff/odtu_top.toml``)
     - ``top_structure``
   * - crossings
     - pass once the shift-mode reset entry, which sign-off never searches, is taken out
     - ``top_crossings``
   * - grid, power, macros, parasitics, corners
     - pass
     - ``odtu_top`` (second try, ``--only timing,layout,lvs,levels``)
   * - slack
     - fail: setup -347.0 ps at SS (3,902 ends), -69.1 ps at TT, met at FF; outputs -252.1 ps
       at SS (``scan_out[15]``); hold -57.6 ps at SS, -51.3 ps at TT, -53.3 ps at FF (line inputs
       into the slices), in both modes
     - ``odtu_top`` (second try)
   * - electrical
     - fail: slew over 0.32 ns at 468 pins at SS (worst 0.492 ns), 19 at TT, 16 at FF
     - ``odtu_top`` (second try)
   * - lvs
     - pass (sign-off's notes: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to
       the cells' pins; the SRAMs are taken as their LEF pins and the slices are traced to their
       pins, not inside)
     - ``odtu_top`` (second try)
   * - ir
     - error: every bump site of ``signoff/odtu_top.bumps.toml`` lay on no wire of its rail,
       because its generator still assumed M9 straps 40 um apart; the generator now follows
       ``flow/odtu_top/pdn.tcl``
     - ``odtu_top`` (second try)
   * - ir, with the corrected sites
     - fail: 9.29% on VSS (65 mV at ``u_rx_store.fab_data[323]``) and 6.69% on VDD (46.8 mV over
       ``u_slice3``), against 2%; the flow's own estimate was 10.6% and 6.8%
     - ``top_ir``

.. code-block:: text

   FAIL  slack        25 of 36 items passed, 1655 s
         fail setup/func/SS: -0.34702 ns (at least 0), u_slice3/rxw_bank[0] to u_rx_store.u_arbiter.grant[3]$_SDFF_PN0_/D; 3902 of 38142 endpoints miss, by 280.3 ns in all
         fail hold/func/SS: -0.057553 ns (at least 0), ln2_tx_req to u_slice2/ln_tx_req; 688 of 38140 endpoints miss, by 17.9 ns in all
   ERROR ir           0 of 2 items passed, 1402 s
         error drop/VDD: power.sources: ['M9', 11.88, 20.0] lies on no wire of VDD

The checks that had not run or not finished were run on the same layout in the next session, each
in a run of its own, with the tree, global and detailed route of run 65 beside them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - drc
     - pass, on 383 of the die's 1,914 windows of 10 um; 185,499 markers in 17 rules that stock
       blocks break too are not judged; the SRAMs are black boxes taken as their LEF pins
     - ``top_drc`` (6,787 s at 3 jobs)
   * - gatesim, rtl
     - pass (24 and 6 items); the RTL match compared the outputs with ``scan_en`` and
       ``scan_mode`` at 0 and left the 21 scan outputs out
     - ``top_rest``
   * - exceptions, clocks, constrained, sdc, levels
     - pass; ``rst_n`` and ``axi_rst_n`` are timed by ``set_max_delay`` alone
     - ``top_rest``
   * - routing
     - pass (6 items); nets with a non-default rule were held to the LEF's spacing. The first
       two tries were ended by the OOM killer at about 13 to 15 GB while other runs shared the
       machine
     - ``top_routing`` (2,386 s)
   * - goals
     - not judged in these partial runs, which had no bench to measure ``rx_gbps`` and
       ``tx_gbps`` (the bench gives 414.59 and 418.84)
     - ``top_rest``

With these, every check of the top has now run on this layout. It fails on slack, electrical
(slew) and IR, and is open on size and mutants (23 of 30 in CI); the rest pass or do not apply
(frozen, antenna, rebuilt, faults).

