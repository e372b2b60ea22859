Run 61: RTL steps for the top, judged by placement in the rows2 layout
======================================================================

The RTL of this run is on the branch ``rtl6-work`` (head 13bee9d for the RTL of variant s10, 57c5ac3 for this record). Main keeps the frozen RTL of c611396 until that RTL has a layout of its own.

Run 59 placed main's RTL (run 45's synthesis, 136,506 cells) with each store's SRAMs in two rows
of four (layout ``rows2``) at a WNS of -199.4 ps and a TNS of -64.5 ns on ``clk`` at SS. We sorted
the failing endpoints of that placement by cause, took over the run-56 steps that do not need the
one-hot queue head of 6ac504f, wrote new steps for the worst causes, and placed each state of the
branch with run 59's floorplan and flow settings. Every variant was synthesized and placed in our
own build (``ODTU_STORE_LAYOUT=rows2``, ``ODTU_STORE_ROWS="0.38 0.62"``, the Makefile's
``DONT_USE_CELLS``, 2 or 3 threads) and timed with ``flow/lib/report.tcl`` at the slow corner with
placement parasitics, as run 59 was. Run 59's own synthesis placed again this way (variant
``b59``) gives -199.40 ps and -64,452.34 ps exactly, so the figures below compare directly with
run 59, and the thread count does not change the placement.

Placed paths of run 59
----------------------

The endpoints were listed from a copy of run 59's ``3_place.odb`` in an OpenSTA session of our
own, with the flow's SDC and placement parasitics, by a script that is not committed. The last
column splits the worst path into an endpoint, after its launch, into logic cells, buffers and
wire. All 1,625 failing endpoints were listed, and their slacks add up to the TNS of the report.

.. list-table:: Failing endpoints of run 59 by cause, flow SDC at SS
   :header-rows: 1

   * - Cause
     - In the 200 worst
     - All failing
     - Worst (ps)
     - Sum (ns)
     - Worst path
     - Cells, buffers, ps in cells / buffers / wire
   * - rx write check into ``awaited_q``
     - 96
     - 128
     - -199.4
     - -15.1
     - ``u_rx_store.req_onehot_q[117]`` to ``awaited_q[101]``
     - 15, 8, 530 / 339 / 211
   * - scan outputs
     - 1
     - 5
     - -192.9
     - -0.3
     - ``u_tx_store.scan_mask_q[12]`` to ``scan_out[19]``
     - 0, 14, 0 / 454 / 110
   * - rx refusals
     - 1
     - 17
     - -190.9
     - -0.7
     - ``u_rx_store.req_onehot_q[117]`` to ``refuse[3]``
     - 13, 7, 592 / 266 / 211
   * - tx beat compare
     - 100
     - 128
     - -173.1
     - -15.4
     - ``fab_tx_trib[3]`` to ``u_tx_store.beat_same[86]``
     - 5, 5, 210 / 269 / 127
   * - ``scan_mode`` into the slices
     - 1
     - 328
     - -145.6
     - -5.7
     - ``scan_mode`` to ``u_slice3/scan_mode``
     - 0, 5, 0 / 231 / 208
   * - rx read decision
     - 1
     - 607
     - -109.8
     - -21.3
     - ``u_rx_store.full_q[37]`` to ``lap_q[51]``
     - 15, 9, 503 / 313 / 147
   * - tx credit scanner
     - 0
     - 146
     - -92.2
     - -3.2
     - ``u_tx_store.first_q[46]`` to ``scan_row_q[2]``
     - 14, 7, 584 / 220 / 131
   * - ``fab_rx_ready`` into the rx spare entry
     - 0
     - 234
     - -14.4
     - -1.5
     - ``fab_rx_ready`` to ``u_rx_store.spare_data_q[109]``
     - 3, 4, 173 / 223 / 59
   * - others (rx line starts, tx marks, pick loop, contexts)
     - 0
     - 32
     - -63.3
     - -1.1
     - ``mf_rx_start_q[2]`` to ``u_rx_store.cleared_q[2]``
     - 12, 6, 585 / 199 / 138

The 200 worst endpoints are nearly all in two causes:

* rx write check. A row is marked awaited when it refuses a word while empty. The mark waited on
  the slice's lookups over all 128 rows (lap, written flags, lines and the row's own flags), then
  on the lap difference, the accept and the refusal, and the result went back to every row.
* tx beat compare. Synthesis had made the compare of the configuration's tributary with
  ``fab_tx_trib`` once (an XNOR and two OR4 after the 500 ps input delay) and sent it to all 128
  ``beat_same_q`` flops through four buffers (about 330 ps).

By sum, the largest cause is the rx read decision: the selected row's readiness is gathered over
the 128 rows, and the decision goes back to every row's state, to the queue and to the SRAM read
enable in the same cycle.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Commit
     - Step
   * - a27b860 (run 56's d9d2dd8)
     - rx enable, configuration and line starts after the cleared lookup, enable after the pick
   * - 15f5596 (c5ba9d3)
     - rx output buffer with a second spare entry, so ``fab_rx_ready`` leaves the spare data
   * - bbee47b (c43cc2f)
     - rx refusals per slice from its own grant
   * - 6842fb0 (1f694e5)
     - rx selected row's written flags over its one-hot; merged by hand, because the readiness
       stays the gathered ``sel_ready`` of main without 6ac504f's ``sel_ready_q``
   * - 2f79d72 (10e5c65)
     - tx credit's tributary over the scanned row held one-hot (reverted in 809e3d9)
   * - e8c5efc
     - rx refusals and awaited marks made per row and gathered afterwards (refusals back on the
       lookups in 9063813)
   * - e4d72e5
     - tx each row compares ``fab_tx_trib`` with its tributary as it will be after the
       configuration write
   * - 8be44d3
     - rx each row makes its own ``acted`` and ``dropped`` from ``sel_open`` and its bit of
       ``sel_onehot_q``
   * - 9063813
     - rx refusals back on the lookups, awaited marks per row only
   * - d772564
     - rx ``push_onehot_q`` qualified as it is registered, so ``push_mask`` is the register
   * - 809e3d9
     - tx back to ``scan_row_q``
   * - 638b26e
     - rx the pushed row's index encoded from ``push_onehot_q`` (reverted in 13bee9d)
   * - 13bee9d
     - rx back to the registered ``push_row_q``; the branch's RTL is that of 809e3d9

The new steps rest on the rows being one-hot. ``req_onehot_q`` and ``sel_onehot_q`` are loaded
from a decoder, so a gather over them equals the selected row's own term, and a term can be made
in every row and used there. An empty row refuses a word only if the word is one or two laps
ahead, so its mark needs the row's own lap and flags and the slice's grant, lap and wait flag. In
the beat compare, a row released by the configuration write is one whose ``config_same_q`` is set
in the cycle of ``cfg_valid_q``, which is what the compare with the configuration's tributary
stood for.

Placement
---------

.. list-table:: Placement at SS with placement parasitics, run 59's floorplan and settings
   :header-rows: 1

   * - Variant
     - RTL
     - Cells
     - Area (um2)
     - WNS / TNS
     - Failing ends
     - Worst endpoint
     - Worst register end
   * - ``b59`` (run 59)
     - main (run 45's synthesis)
     - 136,506
     - 116,248
     - -199.4 ps / -64.5 ns
     - 1,625
     - ``u_rx_store.awaited_q[101]``
     - -199.4 ps
   * - ``s5``
     - 2f79d72, the five run-56 steps
     - 138,089
     - 117,150
     - -349.5 ps / -445.0 ns
     - 2,743
     - ``u_tx_store.scan_mask_q[61]``
     - -349.5 ps
   * - ``s6``
     - 8be44d3
     - 142,930
     - 117,492
     - -392.0 ps / -206.1 ns
     - 2,294
     - ``u_rx_store.compare_trib_q[0]``
     - -392.0 ps
   * - ``s7``
     - 9063813
     - 140,372
     - 117,066
     - -213.8 ps / -59.8 ns
     - 1,328
     - ``u_rx_store.push_row_q[1]``
     - -213.8 ps
   * - ``s8``
     - 9063813 without 2f79d72
     - 142,868
     - 117,282
     - -167.2 ps / -27.7 ns
     - 746
     - ``scan_out[19]``
     - -100.7 ps (``u_rx_store.next_q[18]``)
   * - ``s9``
     - d772564
     - 140,426
     - 116,816
     - -187.3 ps / -60.2 ns
     - 793
     - ``u_tx_store.scan_mask_q[72]``
     - -187.3 ps
   * - ``s10``
     - 809e3d9
     - 142,427
     - 116,839
     - -213.1 ps / -18.0 ns
     - 602
     - ``scan_out[19]``
     - -115.8 ps (``u_rx_store.sel_onehot_q[54]``)
   * - ``s11``
     - 638b26e
     - 142,292
     - 117,212
     - -199.6 ps / -24.3 ns
     - 609
     - ``u_rx_store.compare_trib_q[3]``
     - -199.6 ps

.. code-block:: text

   s10 (809e3d9), report.tcl at the slow corner
   wns max -213.09
   tns max -17974.77
   scan_out[19] (output)                 470.00  683.09 -213.09 (VIOLATED)
   u_rx_store.sel_onehot_q[54]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  932.45 1048.26 -115.81 (VIOLATED)
   u_rx_store.sel_onehot_q[50]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  933.05 1047.08 -114.03 (VIOLATED)
   Design area 116839 um^2 64% utilization.

.. list-table:: Causes of run 59 in s10
   :header-rows: 1

   * - Cause
     - Run 59: worst, failing ends
     - s10: worst, failing ends
   * - rx write check into ``awaited_q``
     - -199.4 ps, 128
     - +7.1 ps, 0
   * - rx refusals
     - -190.9 ps, 17
     - -64.2 ps, 8
   * - tx beat compare
     - -173.1 ps, 128
     - -47.4 ps, 26
   * - rx read decision
     - -109.8 ps, 607 (-21.3 ns)
     - -115.8 ps, 192 (-10.7 ns)
   * - tx credit scanner
     - -92.2 ps, 146
     - -32.3 ps, 24
   * - ``fab_rx_ready`` into the rx spare entry
     - -14.4 ps, 234
     - none
   * - scan outputs
     - -192.9 ps, 5
     - -213.1 ps, 4
   * - ``scan_mode`` into the slices
     - -145.6 ps, 328
     - -84.0 ps, 179

In s10 the awaited marks, the row state behind the read decision (``lap_q`` from -109.8 to +84.9
ps, ``full_q`` from -74.9 to +1.1 ps) and the beat compare are no longer among the worst. What
is left of the read decision is the gathered readiness going to ``sel_onehot_q``, the queue and
``compare_trib_q``, which no row can make on its own. The WNS of s10 is ``scan_out[19]``,
whose last flop (``u_tx_store.scan_after_q[9]`` in s10) lies 15 buffers from its pin. The top's
chains are stitched after synthesis, so that path is set by the chain order and the placement,
not by the RTL, and it moved from -192.9 to -213.1 ps with the placement.

Besides the last step (below), two steps were taken back:

* Per-row refusals (e8c5efc). Gathering the rows' refusal terms put the request lap's fanout to
  all 128 rows in front of the gather, and ``refuse`` feeds the hunt for a passed row. In s6
  ``req_lap_q`` to ``compare_trib_q`` failed by 392.0 ps. 9063813 keeps the lookups for the
  refusals and makes only the awaited marks per row.
* The tx scanned row held one-hot (10e5c65 of run 56). The scanner's paths into
  ``scan_mask_q``, ``scan_after_q`` and ``scan_held_q`` failed by 136 to 350 ps over 535 to 642
  endpoints in all four placements with it (s5, s6, s7, s9), and by 32 to 92 ps over 24 to 407
  endpoints in the three without it (run 59, s8, s10).

The placement reacts strongly to small changes of the netlist. The pick loop
(``push_valid_q`` to ``push_row_q``) read -213.8 ps in s7 and -64.1 ps in s8, whose RTL differs
only in the tx scanner. A single placement is therefore a rough judge of one step. We kept a step
when the cause it aimed at improved in every placement that had it (the awaited marks, the beat
compare, the rx row state), and dropped 10e5c65 on the count above. Whether d772564 helps the
pick loop is not known from these placements: the loop failed by 213.8 ps in s7 before it and by
64.1 ps in s8 without it, and did not fail in s9 or by more than 98.5 ps in s10 with it.
The last step (638b26e, s11) encoded the pushed row's index from ``push_onehot_q`` to take the
encoder out of the pick loop. In s11 the loop no longer failed, but ``compare_trib_q`` failed by
199.6 ps and the TNS was -24.3 ns, against -101.6 ps and -18.0 ns in s10. The step is not shown to
help, so 13bee9d takes it back, and the branch's RTL is that of s10. The first placement of s11
was ended by the out-of-memory killer in global placement after 34 minutes (3.2 GB, beside the
top's detailed route on the machine) and was run again.

Checks
------

The 12 bench runs (``make -f tb/bench.mk bench``) passed on 2f79d72, e8c5efc, e4d72e5, 9063813,
809e3d9 and 638b26e, and on 8be44d3, d772564 and 638b26e with the temporary checks below. Every
run gave the figures of run 56 (``workload``: rx 414.59 Gb/s, tx 418.84 Gb/s). The four rx steps
taken over from run 56 were not run one by one here, and run 56 ran them on its own branch.

Temporary checks, not committed, compared each new form with the old one in every cycle of the 12
runs: the awaited marks, ``acted`` and ``dropped``, ``push_mask``, the pushed row's index and
``beat_same_q``, and ``config_same_q`` against the rows' tributaries in every cycle of
``cfg_valid_q`` (1,153 configuration writes). None fired. The runs acted on 463,628 rows and saw
refusals in 7,728 cycles and beats in 352,163, but no empty row refused, no selected row was
dropped, and no configuration write fell on the tributary of a beat in the same cycle. Those cases
were proven instead on copies of the old and new expressions with Yosys's ``sat -prove`` at 128
rows: the awaited marks, the first refusal form, ``acted`` and ``dropped`` with each row vector
one-hot as the assumption, and the beat compare with ``config_same_q`` equal to the row's
assigned flag and tributary compare in a cycle of ``cfg_valid_q``. Each proof found a
counterexample, as it must, when one term of the new copy was changed. ``config_same_q`` holds
that value because it is loaded in the cycle before from ``cfg_trib``, with that cycle's
assignment or release applied. The two push steps are equal by construction: the picker gives no
row without a request, and the queue takes the index only with ``push_valid_q``. The bench checks
compared them at all 463,644 pushes. The floorplan check of s10's
placement is clean (pins, macro orientations, keep-outs, channels, chains). The placement
picture of s10 is ``runs/pictures/odtu_top_place_run61.png``.

Not run
-------

No tree, routing or sign-off of these placements was run, and the fast corner was not reported.
The top's mutants, coverage, gate simulation, ``make xcheck``, ``make -f tb/bench.mk
bench-known`` and the unplaced logic timing were not run. The run-56 steps were placed together,
not one by one, and only 10e5c65 among them was judged on its own, by the count of placements
above.
