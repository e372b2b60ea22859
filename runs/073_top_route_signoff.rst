Run 73: the top's detailed route to GDS, and its sign-off in parts
==================================================================

Run 71's repaired database after the global route was still in ``build/``. This run went on from
it with ``make top-finish DETAILED_ROUTE_END_ITERATION=8`` at d80a707 (inputs of ab32d95, 8
threads), so that the detailed route ends at a fixed iteration and leaves what is left to the ECO
route, since run 71's route had spent its last two hours on seven violations.

Detailed route
--------------

The router repeated run 71 exactly, iteration for iteration, and stopped after the 8th:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 74100.
   [INFO DRT-0199]   Number of violations = 15530.
   [INFO DRT-0199]   Number of violations = 13447.
   [INFO DRT-0199]   Number of violations = 375.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 16.
   Total wire length = 2705033 um.
   Total number of vias = 2336171.
   Elapsed time: 4:00:32[h:]min:sec. CPU time: user 94130.54 sys 4818.26 (685%). Peak memory: 47673604KB.

The first three iterations took 46, 78 and 66 minutes, longer than in run 71 (46, 63 and 56)
because a CI trial and a mutants run shared the machine for part of them. The router peaked at
46.6 GB of the machine's 47, and the kernel ended the other jobs' processes three times to keep it
alive. Antenna repair found no violation, and fill, the final report and the GDS merge took 24
minutes.

The 16 violations that stand (``5_route_drc.rpt``) are shorts, metal spacing and end-of-line
keep-outs on M4 to M6 at x = 171.6 to 171.8 um, the east edge of slices 2 and 3, on seven nets
(``net11615``, ``net55538``, ``cfg_rdata[119]``, ``jc_trib[26]``, ``net43230``, ``net43233``,
``net42883``). They are pin-access conflicts at the slices' store-side pins, which the ECO's route
takes again with those nets' wires destroyed.

Clock on the extracted layout
-----------------------------

Run 71's reading with placement parasitics had put the top's registers at 965 ps against the
clock aim's 751.7 ps. ``make clock-report`` on the routed top (its slow session only, see below)
reads them at 785.5 ps, so the root wire's repeaters cost far less on extracted wire than that
estimate said, and the hold that it predicted (-128.5 ps) does not follow:

.. code-block:: text

   sinks clk odtu_top 18043 751.7 785.5 825.4 18
   sinks clk u_slice0 13577 722.2 750.1 828.1 4
   sinks clk u_slice1 13577 724.9 752.8 830.8 4
   sinks clk u_slice2 13577 755.1 783.0 861.0 4
   sinks clk u_slice3 13577 776.1 804.0 882.0 4
   sinks axi_clk odtu_top 94 743.0 744.4 745.7 0
   own u_slice0 clk 503.7 13577 218.5 246.4 324.4
   own u_slice3 clk 558.0 13577 218.1 246.1 324.1

.. list-table:: Slice copies against the top's register mean at SS (ps)
   :header-rows: 1

   * - Copy
     - Clock pin
     - Register mean
     - Offset, run 73
     - Offset, run 62
   * - u_slice0
     - 503.7
     - 750.1
     - -35.4
     - +68.8
   * - u_slice1
     - 506.7
     - 752.8
     - -32.7
     - 
   * - u_slice2
     - 536.3
     - 783.0
     - -2.5
     - 
   * - u_slice3
     - 558.0
     - 804.0
     - +18.5
     - +108.2

Each copy's own tree still matches the slice view (mean 246 ps from its pin). The offsets came
down from 69 to 108 ps late in run 62 to within 36 ps either way, but the pins now spread by
54 ps from slice 0 to slice 3 on the extracted wire, where the clock aim saw them together, so
slices 0 and 1 sit just outside the 30 ps window. ``axi_clk``'s registers are 41 ps before
``clk``'s.

Scan ports in func
------------------

Run 71's repair had spent its passes on ``scan_in`` into the slices and ``scan_out`` from the
slices' chains, which sign-off's ``func`` mode timed against the 500 ps budgets at 1 ns. The scan
ports belong to ``clk`` in ``shift`` only, and in ``func`` ``scan_en`` is 0. From 30fed22 sign-off's
``func`` mode and flat timing read a second file, ``constraints/odtu_top_func.sdc``, which removes
the setup check to every SI pin, to the slices' ``scan_in`` pins and to the ``scan_out`` ports and
keeps their hold. The flow does not read it, so the layout was built against the tighter budget.
``make scan-func`` proves what the exception rests on, on this run's netlists:

.. code-block:: text

   scan-func PASS: 72411 scan flip-flops hold SE at 0 in func, and every scan_in port reaches only SI pins
   scan-func-case PASS: the enable on rst_n and scan_in[16] on a D pin were both found (2 failures)

Sign-off in parts
-----------------

Three parts ran side by side on the GDS and final netlist of this run, each with its own output
folder under ``build/signoff``, at 30fed22 (the func mode's second SDC included):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Part
   * - structure, equiv, crossings, placement, grid, macros, levels
     - pass
     - ``top73_l``
   * - power
     - pass, 215.0 mW with each slice at its own run's 34.37 mW (an estimate, since the SRAMs'
       power is only what their views state)
     - ``top73_l``
   * - size
     - open: 128,010 cells without buffers and ties, against 54,000 (pending ``odtu_top:size``)
     - ``top73_l``
   * - lvs
     - fail: one short, ``cfg_rdata[119]`` to ``net55538``, one of the router's 16 violations
       (pending ``odtu_top:lvs:shorts``)
     - ``top73_l``
   * - slack
     - fail: func setup -127.1 ps at SS (``u_tx_store.written_q[56]`` to
       ``u_tx_store.mark_valid_q[3]``, 1,157 of 21,065 ends, 27.3 ns in all), met at TT (+82.7 ps)
       and FF (+147.9 ps); shift setup met (+942.4 ps at SS); hold in both modes -12.4 ps at SS
       (42 ends), -21.1 ps at TT (82 ends) and -27.0 ps at FF (270 ends), all from ``u_slice0``'s
       ``rxw_data`` into ``u_rx_store.req_data_q``; no output misses setup in func any more, so
       the pending row for output setup was removed
     - ``top73_t``
   * - electrical
     - fail: slew over 0.32 ns at 109 pins at SS (worst ``wire55535/A``, 0.402 ns), 13 at TT and
       37 at FF, in both modes (run 62: 468 at SS)
     - ``top73_t``
   * - parasitics, corners
     - pass
     - ``top73_t``

At SS the extracted layout reads 36 ps worse than the router's estimate after run 71's repairs
(-91.3 ps), and the worst ends are now the top's own tx store paths, since the scan port paths no
longer count in func. The hold misses come from the two slices whose registers are clocked
33 to 35 ps before the top's, as the clock report shows. The clocks check, the routing check (the
sign-off router's own tiles) and the IR part had not finished when the session's time ran out,
and were stopped there.

What failed or was not run
--------------------------

* The detailed route stops after its 8th iteration with 16 violations, so the layout is not
  clean: LVS finds one short, and the DRC deck was not run.
* ``make flat-timing`` was started beside the sign-off parts, and the kernel ended both func
  sessions (8.4 GB each) when the machine's memory ran out. It was stopped, and no flat result of
  this layout exists. Only the slow session of ``make clock-report`` ran, so that report has no
  verdict either.
* The top's views (``make top-views``) and the IR part were queued behind the sign-off parts and
  did not run.
* The flow's own final report gave a static drop of 2.54% on VDD and 2.84% on VSS with its own
  supply model, not with the bumps that sign-off uses, so it is no measure of the 2% limit.
* The hold misses are all under 30 ps. The ECO (``make top-eco``) repairs
  hold at SS, TT and FF on the extracted layout and routes the 16 violations again, and is the
  next step on this database.
