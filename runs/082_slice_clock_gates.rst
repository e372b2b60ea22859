Run 82: the slice's clock gates held to sign-off's clock slew, and its layout rebuilt and recorded
====================================================================================================

A clean checkout of 719e3a8 failed ``make signoff`` at the slice on two items that no pending row
covered: register clock pins over sign-off's 60 ps slew limit at TT, and the record's cell area
and wire length. This run traced both to the flow's clock gate setting, changed it, rebuilt the
slice from an empty ``build/`` with main's RTL, and renewed the record from sign-off's run of the
result. The RTL and the bench did not change. The top was not laid out.

Clock gates that drive their own flops
--------------------------------------

The flow of 719e3a8 let a clock gate of up to 16 flops drive them itself as ICGx3, however far
apart the flops stood. Sign-off on the routed slice of that flow (reported with the failure):

.. code-block:: text

   odtu_slice:clocks:slew/func/TT: 122.7 ps (at most 60), u_tx_fetch.entry_bank[172]$_DFFE_PP_/CLK; 1456 of 13676 pins over
   odtu_slice:record:cell_area_um2: 10893, recorded as 11313 (within 226)
   odtu_slice:record:wire_length_um: 5.2456e+05, recorded as 5.3713e+05 (within 1.07e+04)

The record held the figures of run 77's eco3 layout, made before the direct gates existed, and
no layout of the flow with direct gates had been judged by sign-off.

The tree stage of that flow, rebuilt here on this run's placement (scratch build, same settings),
gives 204 direct gates and 612 branch buffers removed, and ``make slice-clock-slew`` (placement
parasitics at TT) reads 1,198 of 13,676 register and macro clock pins over 60 ps, worst 104.6 ps
at ``u_tx_fetch.entry_row[289]``. ICGx3 gives 71 ps of output slew into 23 fF at TT, and ICGx5,
of the same input capacitance and 10% more area, 46 ps. With ICGx5, the worst pin under each
direct gate rose with the half-perimeter of the gate's and its flops' clock pins (the tree of a
scratch trial that let gates within 50 um drive directly):

.. code-block:: text

   span (um)   gates   worst slew at TT (ps, placement parasitics)
   10-15       12      25.0
   15-20       26      33.8
   20-25        7      35.9
   25-30       11      40.5
   30-35       16      38.6
   35-40       14      44.4
   40-45       27      49.6
   45-50       33      55.3
   50          1       49.7

Sign-off's figure was 1.17 times the placement estimate on the same flow (122.7 against
104.6 ps), so gates now drive their flops directly only within 30 um (``ODTU_GATE_DIRECT_SPAN``),
as ICGx5, and the others keep the tree builder's branch. The top's configuration takes the same
setting; no top tree has been built with it.

.. list-table:: Tree stage on this run's placement
   :header-rows: 1

   * - Setting
     - Direct gates
     - Clock pins over 60 ps (worst, placement parasitics at TT)
     - Setup after the tree's repair
     - Hold buffers
   * - ICGx3, no span limit (719e3a8)
     - 204
     - 1,198 (104.6 ps)
     - -28.9 ps
     - 2,159
   * - ICGx5 within 50 um (scratch)
     - 147
     - 0 (55.3 ps)
     - -35.1 ps
     - 2,626
   * - ICGx5 within 30 um (adopted)
     - 56
     - 0 (40.5 ps)
     - -41.4 ps
     - 2,303

The slice's layout
------------------

``make slice-finish`` from an empty ``build/`` at six threads, with the CI trial beside it:
tree 7 min, global route 16 min (-45.4 ps and TNS -7.23 ns at SS after its repair, 241 hold
buffers, hold -9.2 ps), detailed route 58 min with 0 violations. The timing ECOs ``eco2`` and
``eco3`` were started on it but did not finish in this run, so the slice's layout is now the
routed base (``SLICE_LAYOUT_VARIANT`` = ``base``); ``make signoff`` builds and judges that.

Sign-off's whole run of it (``signoff run -j 13 --record``, 47 minutes beside the niced ECOs)
passed 26 checks and left only slack open, under the pending rows:

.. code-block:: text

   SIGNOFF OPEN odtu_slice (not signed off): 26 passed; open: slack
   pass slew/func/TT: 42.813 ps (at most 60), u_rx_stage.meta[9][5]$_DFFE_PP_/CLK; 0 of 13676 pins over
   fail setup/func/SS: -0.06184 ns, txr_rdata[10] to txr_rdata_q[10]$_DFF_P_/D; 410 of 27992 endpoints miss, by 7.989 ns in all
   fail output_setup/func/SS: -0.027261 ns, u_rx_stage.req_data[99]$_DFF_P_/QN to rxw_data[99]; 18 of 375 endpoints miss
   fail hold/func/FF: -0.011922 ns, cm_value[2] to cm_value_q[2]$_DFF_P_/D; 39 of 27992 endpoints miss, by 0.07877 ns in all
   hold -2.0 ps at SS and -2.9 ps at TT (one end each); setup met at TT (+21.5 ps) and FF (+51.2 ps)
   mutants 26 of 30 (survivors 0, 18, 19, 26) and 17 of 20 (91, 98, 108); coverage, bench, gatesim pass
   DRC 0 judged markers, LVS, routing 0 violations, IR 0.856% (VSS) and 0.552% (VDD), 34.58 mW at TT
   utilization 55.6%, 58,927 cells without buffers and ties, clock skew 124.0 ps, port skew 20.5 ps

The record (``runs/signoff.csv``) now holds this layout's figures: cell area 11,038.8 um2 and wire
length 528,320 um (run 77's eco3 gave 11,312.7 and 537,132), setup -61.8 ps and hold -11.9 ps.
The clock slew item passes with 17 ps to spare; the setup, output setup and hold misses are
listed in ``signoff/pending`` with these figures, and the electrical slew row is gone, since no
pin of this layout is over its limit.

CI
--

A clean clone of 4df0d3d with an empty HOME ran ``.ci/run`` in 76 minutes beside the slice's
detailed route: 9 of 9 steps passed.

On the committed state with the renewed record, ``signoff run --only
size,placement,routing,slack,power,record`` passed the record check, 10 of 10 figures within their
bounds, with slack open on the pending rows.
