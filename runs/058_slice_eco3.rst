Run 58: a third slice ECO on named cells
=========================================

The slice of run 53 (flow variant ``eco2``, RTL of 5b1a046) missed setup at SS at 25 endpoints,
``scan_out[3]`` by 2.1 ps and hold at FF by 0.3 ps. Sign-off's per-endpoint slacks of that run
show that the 25 endpoints were 9 ``txr_rdata`` input registers and 16 paths from
``u_tx_fetch.scan_slot[4]`` into ``parked`` and ``follow_entry_q``, which the trim had not reached,
and not 25 input registers as the pending row said. Every missing input register had at least
21 ps of hold at every corner, so there was room to delay their clocks. What blocked the two
delay chains was one register on each that already sat at the top of the port skew limit:
``txr_rdata_q[13]`` (45.2 ps after the mean at SS, third stage of leaf 236) and ``txr_rdata_q[20]``
(about 43 ps, third stage of leaf 237).

This run wrote the flow variant ``eco3`` (``make slice-eco3``, ``flow/lib/eco_close.tcl``). It
starts from the finished ``eco2`` database and changes only the cells named in the rule. It was
run at 4 threads and judged by sign-off's layout and timing checks.

The stage
---------

``eco_close.tcl`` takes four buffers out and joins their loads to their input nets:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Why it goes
   * - ``hold19724``, ``hold19725``
     - the two hold buffers on the input of ``txr_rdata_q[13]``, put in by eco2's hold repair
       before its trim made that register's chain faster; they cost about 45 ps of setup
   * - ``clkskew19620``
     - the third stage of leaf 236; ``txr_rdata_q[13]`` now takes the second stage's net
   * - ``clkskew19617``
     - the third stage of leaf 237; ``txr_rdata_q[20]`` now takes the second stage's net

It then swaps flavours in place, where no wire moves:

.. list-table::
   :header-rows: 1

   * - Cell
     - Swap
     - For
   * - ``clkskew19618``
     - SLVT to RVT
     - the registers of leaf 236's chain (``txr_rdata_q[43]``, ``[6]``, ``[34]``, ``[57]``, ``[18]``)
   * - ``clkskew19615``, ``clkskew19616``
     - SLVT to RVT, SLVT to LVT
     - leaf 237's chain (``txr_rdata_q[12]``, ``[26]``, ``[42]``)
   * - ``clkskew19625``
     - RVT to LVT
     - hold of ``txr_rdata_q[108]``, whose clock comes about 2 ps earlier at FF
   * - ``clkbuf_leaf_342_clk_regs``
     - LVT to SLVT
     - the launch of ``scan_slot[4]``
   * - ``clkbuf_leaf_239``, ``_249``, ``_240``, ``_363_clk_regs``
     - LVT to RVT
     - the capture of the ``parked`` and ``follow_entry_q`` registers
   * - ``clkbuf_leaf_245_clk_regs``
     - LVT to SLVT
     - the launch of ``u_tx_fetch.dead[68]`` into ``scan_out[3]``

Each swap was first timed on eco2 in a session outside the flow, on the flow's own SPEF
(``6_final.spef``), which read within 0.3 ps of sign-off on the paths above. Leaf 248, which
clocks four more ``parked`` registers, was left alone, because its RVT flavour broke hold on the
scan input of ``parked[9]`` at FF (-1.3 ps). The SDC is read after the edits, so that its
reference pin for the port budgets is picked on the edited tree. Only 4 nets lost their wires.

.. code-block:: text

   [INFO FLW-0991] 4 buffers bypassed: hold19724 hold19725 clkskew19620 clkskew19617
   [INFO FLW-0993] 4 nets unrouted: {txr_rdata[13]} net833 clkskew_net19618 clkskew_net19615
   [INFO FLW-0966] 0 pins with new access points, 0 routed nets unrouted
   [INFO GRT-0014] Routed nets: 4

The three DRT-1231 pins of runs 46 and 53 were listed ahead (``flow/odtu_slice/eco_stopped_pins.txt``),
so the first try unrouted and routed 7 nets and finished clean in 9 minutes. The access stage took
7.5 minutes before it.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:34:21, elapsed time = 00:09:15, memory = 2133.02 (MB), peak = 10503.75 (MB)
   [INFO ANT-0002] Found 0 net violations.

The extraction step of eco2 stopped at once with ORD-0013, since it read no Liberty before
``setRC.tcl``, and now reads it. The trim of eco2 then ran unchanged. It found no delayed register
over 45 ps and swapped 6 cells to SLVT, on ``txr_rdata_q[125]``, which its session read at
-12.0 ps after the route. Its multi-corner session picks one reference pin for all corners and
read the port paths 2 to 3 ps worse than sign-off, which picks one a corner (``txr_rdata_q[29]``
at -2.3 ps against +0.8 ps, hold of ``txr_rdata_q[61]`` at SS -1.6 ps against +1.0 ps).

The route made the joined input of ``txr_rdata_q[13]`` much faster than the placement estimate
had said. The estimate gave +26 ps of setup and 29 ps of hold at SS, and sign-off reads +35.2 ps
and 4.3 ps.

Results
-------

Sign-off judged the layout with ``signoff run signoff/odtu_slice.toml -D
layout=build/odtu_slice/results/asap7/odtu_slice/eco3 --only
size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
-j 4 --out build/signoff/slice_eco3``, after a run of the timing checks alone (``--out
build/signoff/slice_eco3_timing``) had reported nothing failing but the four pending rows.

.. code-block:: text

   fail pending/setup/func/SS: nothing fails under the pending row odtu_slice:slack:setup/func/SS: remove the row
   fail pending/output_setup/func/SS: nothing fails under the pending row odtu_slice:slack:output_setup/func/SS: remove the row
   fail pending/hold/func/FF: nothing fails under the pending row odtu_slice:slack:hold/func/FF: remove the row
   fail pending/hold/shift/FF: nothing fails under the pending row odtu_slice:slack:hold/shift/FF: remove the row
   figures: period_ns=1 setup_slack_ns=0.000802 hold_slack_ns=0.000243 timed_endpoints=56322 exceptions=4 excepted_endpoints=0

Those four rows are removed from ``signoff/pending``.

With the rows removed, the run of all layout and timing checks passed every one it ran.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 461 s
   PASS  drc          3 of 3 items passed, 1059 s
   PASS  lvs          7 of 7 items passed, 151 s
   figures: synth_cells=65315 die_area_um2=22709 core_area_um2=22060 cell_area_um2=11055 wire_length_um=5.0558e+05 power_mw=34.368 period_ns=1 setup_slack_ns=0.000802 hold_slack_ns=0.000243 timed_endpoints=56322 exceptions=4 excepted_endpoints=0
   SIGNOFF PARTIAL odtu_slice (not signed off): 20 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rtl, frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 53, ECO ``eco2``
     - Run 58, ECO ``eco3``
   * - setup WNS at SS, func
     - -14.0 ps (``txr_rdata[13]``), 25 endpoints, 0.125 ns in all
     - +0.8 ps (``txr_rdata_q[29]``, untouched)
   * - ``txr_rdata_q[13]`` setup at SS, hold at SS / TT / FF
     - -14.0 ps, 51.1 / 38.0 / 32.5 ps
     - +35.2 ps, 4.3 / 2.2 / 2.5 ps
   * - worst ``parked`` path at SS
     - -9.2 ps (``parked[77]``)
     - +1.5 ps (``parked[57]``, leaf 248)
   * - output setup at SS
     - -2.1 ps (``scan_out[3]``)
     - +3.0 ps (``rxw_data[78]``), ``scan_out[3]`` +5.1 ps
   * - hold WNS at SS / TT / FF
     - +1.0 / +0.004 / -0.3 ps
     - +1.0 / +1.9 / +0.2 ps (``txr_rdata_q[61]``, ``[61]``, ``cfg_wdata_q[27]``)
   * - ``txr_rdata_q[108]`` hold at TT / FF
     - +0.004 / -0.3 ps
     - +3.5 / +1.9 ps
   * - register skew on port paths at SS
     - 45.2 ps (``txr_rdata_q[13]``, limit 50)
     - 42.5 ps (``txr_rdata_q[84]``)
   * - slew at SS
     - none over, worst 318 ps (``place11879/A``)
     - the same
   * - failed slack and electrical items
     - 4, and 6 pending rows with nothing under them
     - none
   * - DRC violations (sign-off deck), LVS
     - 0, pass
     - 0, pass
   * - IR drop, VSS / VDD
     - 0.97% / 0.92%
     - 0.97% / 0.92%
   * - power at TT, workload
     - 34.4 mW
     - 34.4 mW
   * - placed cells, utilization
     - 70,493, 55.7%
     - 70,489, 55.7%
   * - SLVT share (cells of the final netlist)
     - 11.7%
     - 11.7% (8,269 of 70,489)
   * - routed wire length
     - 505,628 um
     - 505,577 um

The ECO closes every slack item, but with little to spare. The worst setup and hold paths are
ones that no ECO touched and that eco2 already held at these figures (``txr_rdata_q[29]``
+0.8 ps, ``txr_rdata_q[61]`` +1.0 ps at SS, ``cfg_wdata_q[27]`` +0.2 ps at FF). The hold of
``txr_rdata_q[13]`` fell to 2.2 ps at TT, because its routed input came out faster than its
estimate, and the four ``parked`` paths of leaf 248 keep only 1.5 ps.

What was not done
-----------------

The sign-off run left out lock, design, bench, coverage, mutants, gatesim and rtl, since the RTL
and bench are those of run 38, so the final netlist of this ECO was not simulated. The own checks
(scan shift simulation, targets) were not run on this layout. ``SLICE_LAYOUT_VARIANT`` and the
sign-off file's ``layout`` now name ``eco3``, but the slice views and the top were not rebuilt from
it in this run. The rule was run with ``make -o`` on eco2's final database, because the copied build
was older than the checkout and make would otherwise have rebuilt eco2. The swap list of the run
also named leaf 248 with the flavour it already had, which changed nothing and was dropped from
the rule afterwards. The trim still times all corners in one session, so its port figures stay
2 to 3 ps off sign-off's.
