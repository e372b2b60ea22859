Run 79: the slice rebuilt on an empty machine, the top's timing RTL adopted
==========================================================================

This session started with an empty build folder, so the slice was laid out again from synthesis
at main's slice RTL, with one flow change: its scan chains now leave on the west edge. The top's
RTL of run 78's timing trial went into main, and the top's flow was changed in three places
before its next layout. The run stopped at the top's placement, which was started at the end of
the session.

RTL
---

The top's timing trial (``runs/patches/078_top_timing_trial.patch``) is now main's top RTL. The
12 runs pass (1,711,240 cycles), ``bench-known`` gives 17 of 25 as before, and sign-off's bench,
coverage and mutants checks pass at the top:

.. code-block:: text

   coverage   lines 98.96% (3,817 of 3,857), branches 97.81% (1,250 of 1,278)
   mutants    26 of 30, control 18 of 20; survivors 6, 17, 22, 24, 91 and 105, as in run 77

The slice's tx fetch trial (``078_tx_fetch_held_trial.patch``) was put in as well and laid out.
With it ``fetch_stall_order`` passes, ``bench-known`` gives 18 of 25, the slice's mutants were
26 of 30 and 16 of 20 (survivor 95, on the freed-entry check, is new), and coverage 98.80% and
98.58%. Its detailed route stalled, though:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1471.   (iteration 5)
   [INFO DRT-0199]   Number of violations = 1288.   (iteration 8)
   [INFO DRT-0199]   Number of violations = 1263.   (iteration 9, 8 minutes)

Every violation lay in a 12 x 7 um spot (x 119 to 131 um, y 112 to 118 um) among
``u_tx_fetch.entry_row``, ``entry_lap`` and ``entry_bank``. We stopped the route and put the
slice back to run 77's RTL. The tree database was then read in more detail:

- A 10 x 8 um bin there went from 0.69 fill after placement to 1.02 after the tree. In the fullest
  window, 37 of its 80 um2 are 99 BUFx24 under the entry registers' clock gates, 34 um2 are flops
  and 0.4 um2 hold buffers, so the bin stays at 0.99 with every hold buffer taken out.
- The tree's hold repair put in 4,575 buffers (3,180 ends). 3,297 of the 3,300 on scan inputs
  sit on hops whose two flops hang from different clock gates, or from a gate and the ungated
  tree, which meet only at the clock port. Those hops lose the 5% derate on their unshared
  clock path, a median 16.7 ps at FF between two gates and 28.6 ps between a gated and an
  ungated flop, against about 16 ps of room after the SI hold time, 8 ps of uncertainty and the
  3 ps margin. The tree itself is balanced (median skew 0.0 ps).
- Main's RTL gives the same spot 1.03 fill after its tree (3,892 hold buffers), and still routed
  clean in 41 minutes, so the trial's extra logic tips a spot that is already full.

Restitching the trial's tree in memory and running the flow's hold repair again gave 3,289 scan
buffers with the current order, 2,364 with each band's gated and ungated flops in two
serpentines, and 895 when the gated flops are also grouped by the tree buffer that drives their
gate, in 5 x 5 um windows. ``scripts/flow/scan_stitch.tcl`` now does the first with
``ODTU_CHAIN_SPLIT_GATED``, which the top sets and the slice does not yet, since its layout was
already under way. None of these orders has been legalized, routed or shifted in simulation, and
the grouping by tree buffer, which needs the built tree, is not in the flow.

Slice
-----

The scan pins ``scan_in`` and ``scan_out`` moved from the east edge to the middle of the west
edge, between the line's rx and tx pins, where the interface places them and where the top's scan
ports stand across the strip. In run 78 the top's four scan_out nets crossed the slices. The
flow from synthesis to GDS took about 72 minutes at six threads (detailed route 41 minutes, no
violations), and ``eco2`` and ``eco3`` followed as scripted stages.

.. code-block:: text

   tree         3,892 hold buffers (2,640 ends)
   global route wns -44.8 ps   tns -9.43 ns   hold -9.2 ps (after the route's repair)
   eco2         hold repair 381 buffers (397 ends)
   eco3         hold repair 561 buffers (586 ends)

.. list-table:: Sign-off's layout and timing checks on the slice (eco3 variant)
   :header-rows: 1

   * - Figure
     - Run 77 (scan pins east)
     - Run 79 (scan pins west)
   * - Setup at SS
     - -38.9 ps, 61 ends, TNS -0.85 ns
     - -46.5 ps, 115 ends, TNS -2.37 ns
   * - Setup at TT and FF
     - met
     - +20.2 ps and +43.9 ps
   * - Hold at SS, TT and FF
     - -11.1, -7.9 and -7.1 ps
     - -3.8, -0.02 and -6.3 ps
   * - Slew pins over 0.32 ns
     - 14 (0.406 ns)
     - 1 (0.338 ns)
   * - Utilization, power, IR (VSS)
     - 56.8%, 34.9 mW, 0.71%
     - 56.9%, 34.9 mW, 0.91%

.. code-block:: text

   fail setup/func/SS: -0.04647 ns (at least 0), u_tx_fetch.scan_slot[1]$_SDFF_PP0_/QN to
        u_tx_fetch.parked[45]$_SDFFE_PP0P_/D; 115 of 27992 endpoints miss, by 2.371 ns in all
   fail hold/func/FF: -0.006347 ns (at least 0), cfg_wdata[26] to cfg_wdata_q[26]$_DFF_P_/D;
        8 of 27992 endpoints miss, by 0.02583 ns in all
   fail slew/func/SS: 1 pins over; worst hold20358/A 0.3377 ns (at most 0.32)

DRC (0 violations), LVS, routing, equivalence, IR, power, placement, grid, clocks, SDC and the
other layout checks passed (``signoff run --only`` with every layout and timing group, 20 minutes
at six jobs). The worst setup ends are the tx fetch's parked and follow-up registers, as in run 77. The hold
and slew figures are better than run 77's, but no cause for that was traced. The top's views come from this layout.

Top
---

Three flow changes go into the top's next layout, none of them run yet beyond placement:

- No repair after the tree (``ODTU_CTS_REPAIR_ARGS = none``). Run 78's hold repair there judged
  the slices against the tree's own aim and put 8,025 buffers along the slices' east edge, where
  the global route then kept its overflow. Hold is repaired after the global route, once the
  slice pins are aimed again on the router's parasitics.
- The scan stitch with gated and ungated flops apart, as above.
- The slices' scan pins on their west edge, facing the top's scan ports.

The top was synthesized (181,126 cells) and placed on the eco3 slice's views with these
changes, in about 33 minutes at eight threads (global placement 24 minutes). The floorplan and
scan check passes, with all 23,883 scan flops on the five chains. The placed timing at SS, with
ideal clocks and placement parasitics:

.. code-block:: text

   wns max -688.74   tns max -248803.28   (fast corner: -27.36 and -239.14)
   u_rx_store.req_onehot_q[344] -> u_rx_store.compare_trib_q[0]   1617.0 ps arrival
     4 placement buffers, OA22, AND4, 4 long-wire repeaters, AND4 x2, 3 buffers, 10 more levels

Run 78's placement study of the same RTL read -249.9 ps and -31.9 ns with its worst path in the
tx store. Here the rx store's compare path stays in the region's south third (y 30 to 150 um) but
crosses its width twice (x 181 to 310 um) through an AND4 reduction over the request row mask,
with the repeaters between. Why this placement differs so much from the study's has not been
traced. That comes before the tree:
the study's settings were not kept, so the first step is to compare this placement's cell
spread for the rx store with the study's picture (``runs/pictures/odtu_top_place_run77.png``
shows run 77's) and read the path's cell locations.

Not run
-------

The top's tree, global route, repairs, detailed route, ECO and sign-off; flat timing and the
clock report; the slice's gate-level simulation, rtl, frozen and record checks, and its bench,
coverage and mutants on this layout's sign-off run (the bench, coverage and mutants ran on the
same RTL at the top, and at the slice on the trial RTL); the ICG setting that the tree study
suggested (``ODTU_ICG_MIN_FLOPS`` of 12, about 1,600 fewer hold buffers by estimate, not
synthesized).
