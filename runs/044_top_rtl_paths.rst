Run 44: the top's long paths in the RTL
=======================================

Run 26 left the top of 16d22d7 at a placed WNS of -255.8 ps and a TNS of -93.0 ns on ``clk`` at
SS. Its worst paths were in the tx store, the tx credit scanner, the register bridge's fields
into the contexts and the contexts' counter flush. We reworked those paths in the RTL without
moving a cycle at any port, timed each step on the synthesized netlist before placement
(``make top-netlist top-logic-timing``, 200 groups), ran the 12 bench runs after every step, and
then placed the top twice, from 452904d and from 5de4b69.

Both placements used ``flow/odtu_top`` and the floorplan of main unchanged, at 3 threads, with
the ORFS stages run directly as the Makefile's ``orfs`` macro runs them, since ``make top-place``
would have rebuilt the slice. The slice views are those that run 26 used, written from an older
slice layout with the same footprint, so every slice port figure is an estimate, and the SRAM
timing rests on the scaled typical views as before.

Cause and fix
-------------

tx store. A granted read or consume set its word's done flag in the cycle of its check, so the
decision (a 128-row lookup, the bank's slice pick and the access check) then fanned out again
to all 128 rows. The mark is now registered per bank (row and valid) and applied to ``done_q``
a cycle later. Meanwhile the lookups compare each slice's registered row with the four marked
rows, and the fabric write check and the row retire OR the decoded marks into ``done_q``, so
every access and every retire happens in the same cycle as before. A mark on a row that is
assigned or released in the check cycle is dropped. A restarting row cannot take a mark, since
the lookup finds it frozen or the store disabled, and a temporary check in all 12 runs found
none. The first version also dropped marks on restarting rows, which put the lines' multiframe
starts in front of the marks' clear (-171 ps in the first placement), and 5de4b69 takes that
out.

tx credit scanner. The round robin decoded ``scan_row_q`` into a 128-row mask at the start of
its loop, so the seven row bits fanned out to every row. The mask now has a register of its own
(``scan_after_q``), loaded from a new ``above`` output of the pickers, which is the prefix OR of
each picker's own request and so is ready with its one-hot result. A temporary check in all 12
runs found the register equal to the decode of ``scan_row_q`` in every cycle. A row's release on
a configuration write now compares against ``cfg_trib`` a cycle ahead (``config_same_q``, as
``beat_same_q`` does for the beat), so the wrap's comparators no longer stand in front of every
row's update.

Contexts. The bridge sits by the AXI4-Lite pins, and the contexts read its held ``ctx_`` fields
two cycles into each access. Each context now takes them into its own flops at ``reg_valid``.
The flush counts were loaded on ``issue_flush``, which waits on the same counts, so they are now
taken in every cycle and kept when the flush reaches s1. ``flush_wanted`` reads the row's busy
flag, and the next flush row is searched for both outcomes of ``issue_flush``, which selects at
the end. None of these makes an access longer, unlike the register stage tried in run 25.

Every step kept the 12 bench runs passing with ``FIGURE rx_gbps 414.59`` and
``FIGURE tx_gbps 418.70``, as on main.

Logic timing before placement
-----------------------------

Arrival at SS in ps of the worst path into each group, from ``make top-logic-timing`` on
d54ed12 (the top RTL of 16d22d7) and on 5de4b69. ABC maps the same RTL differently once the
rest of the netlist changes, so differences under about 50 ps say little (run 17).

.. list-table::
   :header-rows: 1

   * - Group
     - d54ed12
     - 5de4b69
   * - tx ``done_q``
     - 635 (from ``req_onehot_q``)
     - 509 (from ``pending_q``)
   * - tx ``mark_valid_q``, ``mark_cleared_q``
     - 
     - 556, 566
   * - tx ``scan_row_q`` -> ``scan_row_q``
     - 634
     - gone (``scan_row_q`` only feeds ``fab_tx_credit_trib``)
   * - tx ``scan_mask_q``, ``scan_after_q`` (scanner loop)
     - 641
     - 616 to 622
   * - tx ``written_q``
     - not among the 40 worst groups (under about 630)
     - 537
   * - bridge -> context ``reg_rdata``
     - 650 (tx), 627 (rx)
     - 618 (tx, from an unnamed register)
   * - context flush counts (``snap_``, now ``taken_``)
     - 634 to 635
     - 577
   * - context SRAM ``addr_in``
     - 646 (tx), 644 (rx), from ``flush_row``
     - 626 (tx), 602 (rx), from ``pending_a``
   * - tx context SRAM ``wd_in`` from ``rdata_q``
     - 583
     - 598
   * - ``fab_tx_trib`` -> ``beat_same`` (500 ps input delay)
     - 842
     - 810

The synthesized top grew from 127,230 cells (run 26, the same top RTL) to 131,358.

Placed timing
-------------

Both placements ran ``place`` of ORFS and then ``make top-report``. Synthesis gave 131,418 cells
at 452904d and 131,358 at 5de4b69, and global placement ended at a weighted congestion of 1.369
and 1.364 (1.33 in run 26). The report of 5de4b69, which times the flow's own mode:

.. code-block:: text

   corner slow
   wns max -166.10
   tns max -244383.47
   u_tx_context.g_tx_lines.lines_table[66][2]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)  946.18 1112.28 -166.10 (VIOLATED)
   corner fast
   wns max 0.00
   wns min -10.28

In the flow's own mode ``scan_mode`` is left free with an input delay of 0, and it reaches the
synchronous reset of every top register through the OR that holds the core reset released.
Those paths lead the flow's report and make most of its total. In the placement of 5de4b69 the
pin's net reached that gate at 415 ps, and run 26 listed no such path into a register's reset.
Both sign-off modes hold the pin by case analysis. We therefore also timed
both placements in sign-off's ``func`` mode (``SIGNOFF_MODE=func``) with a scratch OpenSTA
script on the same database and parasitics.

.. list-table:: Placed setup at SS on ``clk``, placement parasitics
   :header-rows: 1

   * - Figure
     - Run 26 (16d22d7)
     - 452904d
     - 5de4b69
   * - WNS / TNS, flow's own mode (``make top-report``)
     - -255.8 ps / -93.0 ns
     - -258.9 ps / -194.3 ns
     - -166.1 ps / -244.4 ns
   * - WNS / TNS and failing ends, ``func``
     - not measured
     - -258.9 ps / -71.7 ns, 966
     - -163.8 ps / -29.9 ns, 741
   * - hold WNS at FF
     - -10.3 ps
     - -9.4 ps
     - -10.3 ps
   * - ``axi_clk``
     - +33 ps
     - met
     - met

The worst path into each group that this run aimed at, in ``func``. Run 26's figures were taken
in the flow's own mode, which times these paths in the same way. A blank means that the group
did not fail there.

.. list-table:: Worst slack in ps (logic and buffers, wire) per group
   :header-rows: 1

   * - Group
     - Run 26
     - 452904d
     - 5de4b69
   * - tx ``assigned_q`` -> ``done_q``
     - -256 (923, 197)
     - ``done_q`` +4, from ``core_rst_q``
     - ``done_q`` +29, from ``mf_tx_start_q``
   * - tx lookup -> ``mark_valid_q``, ``answer_hit_q``
     - -3 (``answer_hit_q``)
     - +22, +17
     - +57, +42
   * - tx ``mark_cleared_q``
     - 
     - -171 (897, 154), from ``mf_tx_start_q``
     - -6 (746, 142), from ``cfg_valid_q``
   * - tx scanner loop into ``scan_row_q``, ``scan_mask_q``
     - -131 (893, 112), -117
     - -116, -119 (894, 100)
     - -102 (874, 95), -81
   * - tx scanner into ``scan_after_q``
     - 
     - -96
     - -68
   * - tx ``scan_mask_q`` -> ``written_q``
     - -94 (860, 86)
     - ``written_q`` +9
     - ``written_q`` -3, from ``mf_tx_start_q``
   * - tx ``scan_mask_q`` -> ``fnext_q`` (wrap)
     - -79
     - -125 (902, 101)
     - -60 (765, 138)
   * - bridge -> rx context ``reg_rdata``
     - -145 (736, 273)
     - +66
     - +90
   * - bridge -> tx context ``reg_rdata``
     - -106 (746, 230)
     - -35, from ``u_tx_cm.eng_trib``
     - -57 (785, 134), from ``u_tx_cm.eng_trib``
   * - rx ``flush_row`` -> flush counts
     - -128 (842, 141)
     - +442
     - +181
   * - tx context ``rdata_q`` -> SRAM ``wd_in``
     - -127 (746, 191)
     - +204
     - +226
   * - ``fab_tx_trib`` -> ``beat_same`` (500 ps input delay)
     - 
     - -259 (591, 108)
     - -164 (518, 75)
   * - rx ``req_onehot_q`` -> ``awaited_q``
     - 
     - -134 (887, 119)
     - -47
   * - ``core_rst_q`` -> rx ``full_q``
     - -31
     - -93
     - met

Every group that the changes aimed at improved in the placement of 5de4b69, and the scanner's
loop gained least, from about -130 ps to -102 ps. The tx context's ``reg_rdata`` now starts at the tx Cm engine's
``eng_trib``, which selects the tributary's LINES in ``lines_table``, and the same selection
also reaches ``check_span`` (-81 ps) and ``cfg_lines`` (-74 ps). Its logic did not change here.

The placements did not reach the goal of about -50 ps. The worst ``func`` path is now the
fabric's ``fab_tx_trib`` into the 128 row compares of ``beat_same_q``, which met timing in
run 26. Its RTL did not change, and its unplaced arrival was 842 ps on d54ed12 and 810 ps on
5de4b69, so the loss comes from the placement, which we did not trace further. The rx store's ``req_onehot_q`` -> ``awaited_q`` varies in the same way
between the two placements of this run (-134 and -47 ps) without any change to the rx store.

What is left
------------

* ``fab_tx_trib`` -> ``beat_same_q``. The 500 ps input delay leaves 470 ps for the fanout of
  seven bits to 128 comparators and the row's update. The next step is to keep the compare off
  the port, for example with a per-row match on a decoded tributary, or to hold the rows'
  tributary registers near the fabric pins.
* The tx scanner's loop through ``scan_mask_q`` and the pickers (-102 ps, 874 ps of logic and
  buffers). The mask on the picked row is needed only because its flag clears a cycle later.
* The tx context's LINES selection by ``eng_trib`` (-81 ps).
* The flow's own mode times ``scan_mode`` into every synchronous reset (-166 ps, most of the
  flow's TNS), a path that neither sign-off mode has.

Not run or not checked here: the clock tree, routing and sign-off timing of the top, a trial
global route of these placements, and the mutants, coverage and gate simulation of the changed
RTL. ``make -f tb/bench.mk bench-known`` still fails both of its cases as in run 30 (``tx_skew``
+150 underruns on line 1 from cycle 139,880, ``tx_starve`` +100 has tributary 68 underrun once at
cycle 106,616).

Sign-off's function checks were run on 5de4b69 with ``signoff run signoff/odtu_top.toml --only
lock,design,bench -j 3``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 106 s
           note: the runs took 171 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_rx_gbps=414.59 bench_tx_gbps=418.7
   SIGNOFF PARTIAL odtu_top (not signed off): 2 passed; not applicable: lock; not run: coverage, ...

The runs took 171 s against 119 s in run 30 on a machine that other long runs shared, and the
bench itself did not change. The lock check reported N/A, since this build has no locked
limits to compare with.
