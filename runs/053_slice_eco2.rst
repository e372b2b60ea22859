Run 53: an ECO of the routed slice that moves few wires
======================================================

The ECO of run 46 moved 203 input buffers to their pins, and the router, which had to route 2,909
nets through the crowded tx fetch logic, ripped up its neighbours there, so setup inside that logic
got worse. This run wrote a second ECO, the flow variant ``eco2`` (``make slice-eco2``,
``flow/lib/eco_skew.tcl`` and ``flow/lib/eco_trim.tcl``), which starts from the same routed slice
of run 38 (RTL of 5b1a046) and changes as little of the routing as it can. It was run at 4 threads
and judged with sign-off's layout and timing checks.

The stage
---------

Every ASAP7 cell has the same layout in its three Vt flavours but for the implant layer, so a swap
between them keeps every pin and every wire. ``eco_skew.tcl`` therefore swaps each LVT or RVT
cell on a path with less than 5 ps of setup at SS to SLVT, launching flops included, in rounds,
and leaves those nets routed. 890 cells were swapped, and the SLVT share rose from 10.5% to 11.7%.
The two slew drivers took SLVT too. The NAND2 was then within the limit, and the scan enable's
BUFx6f was upsized to a BUFx16f.

The ``txr_rdata`` registers cannot be helped that way, since their path is the port's own driver,
the port wire and one buffer. They are clocked about 25 ps before the mean, from 28 leaves that
they share with the tx fetch logic. Each register with less than 10 ps of setup gets one to three
BUFx2_R stages in front of its clock pin, tapped from one chain per leaf (44 stages in all). The
count is the one that leaves the most of setup and hold together, from the figures of one stage
measured on the routed slice: +26 ps of setup at SS, and -32, -22 and -15.6 ps of hold at SS, TT
and FF. Hold loses more than setup gains because the new stages carry the early and late derates
in full. A delayed register also loses hold on its scan input where the register before it in the
chain is clocked on time (-67 ps at SS on ``txr_rdata_q[20]``), and the hold repair stalled on
those pins with 294 buffers placed elsewhere, so each such scan input gets its own stages as well
(65 in all).

After that the stage repairs setup by resizing only (5 cells) and hold with a margin of 3 ps (139
buffers), legalizes the 570 new and resized cells with every other cell locked, and unroutes the
1,110 nets that touch them. Pin access gave no untouched pin a new access point, and the global
route of 1,108 nets left 2 overflowed edges on M6.

.. code-block:: text

   [INFO FLW-0971] 890 cells swapped to SLVT for setup
   [INFO FLW-0973] 28 leaves, 44 delay stages for input registers
   [INFO FLW-0975] 65 delay stages in front of scan inputs
   [INFO RSZ-0032] Inserted 139 hold buffers.
   [INFO FLW-0961] 570 cells and 1110 nets changed
   [INFO FLW-0966] 0 pins with new access points, 0 routed nets unrouted
   [INFO GRT-0014] Routed nets: 1108

The detailed route took three tries, as in run 46. The first two stopped in their third iteration
with DRT-1231 on untouched scan pins (``u_tx_fetch.entry_row[409]/SI``, then
``u_rx_stage.meta[120][6]/SE``, the pin that stopped run 46's second try as well), and the third
routed clean. Its first iteration left 2,174 violations where run 46's left 6,837.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2174.     (iteration 0, third try)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:43:03, elapsed time = 00:30:24, memory = 2756.45 (MB), peak = 10462.07 (MB)
   [INFO ANT-0002] Found 0 net violations.

The router still rerouted some untouched nets. On the flow's own extraction of the routed ECO the
delayed registers came out worse than the placement estimates had said, in both directions
(setup -37.2 ps at ``txr_rdata_q[13]``, hold -28.4 ps at SS at ``txr_rdata_q[20]``), and 24
delayed registers were clocked more than 45 ps after the mean, where sign-off allows 50 ps for a
port register. So a last step, ``eco_trim.tcl``, works on the routed database with no new wire. It
makes the deepest stage of each late register's chain faster by one flavour until every register
but one is within 45 ps of the mean (16 stage swaps), swaps the cells of paths still short at SS to
SLVT (34 cells), and gives 9 cells on short hold paths a slower flavour where their setup slack
stays above 40 ps. The extraction runs in a session of its own, because OpenRCX dropped the
router's 138,720 patch shapes from the database it had extracted. The first GDS, written from such
a database, failed sign-off's LVS with 18 M2 shapes of the database missing from the GDS, all at
scan inputs of untouched ``u_rx_stage.meta`` flops, and that sign-off run was stopped.

Results
-------

Sign-off judged the layout with ``signoff run signoff/odtu_slice.toml -D
layout=build/odtu_slice/results/asap7/odtu_slice/eco2 --only
size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
-j 4 --out build/signoff/slice_eco2b``.

.. code-block:: text

   fail setup/func/SS: -0.014018 ns (at least 0), txr_rdata[13] to txr_rdata_q[13]$_DFF_P_/D; 25 of 27786 endpoints miss, by 0.1253 ns in all
   fail output_setup/func/SS: -0.002085 ns (at least 0), u_tx_fetch.dead[68]$_SDFFE_PP0P_/QN to scan_out[3]; 1 of 375 endpoints miss, by 0.002085 ns in all
   fail hold/func/FF: -0.000285 ns (at least 0), txr_rdata[108] to txr_rdata_q[108]$_DFF_P_/D; 1 of 27786 endpoints miss, by 0.000285 ns in all
   fail pending/hold/func/SS: nothing fails under the pending row odtu_slice:slack:hold/func/SS: remove the row
   fail pending/slew/func/SS: nothing fails under the pending row odtu_slice:electrical:slew/func/SS: remove the row
   SIGNOFF FAIL odtu_slice (not signed off): 18 passed; failed: slack, electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rtl, frozen, rebuilt, levels, goals, faults, record

``electrical`` failed only on its two pending slew rows, under which nothing fails now, and
``slack`` on four such hold rows as well as on the misses above.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 38, base
     - Run 46, ECO
     - Run 53, ECO ``eco2``
   * - setup WNS at SS, func
     - -61.5 ps (``txr_rdata[20]``), 294 endpoints, 5.20 ns in all
     - -70.3 ps (``parked[60]``), 152 endpoints, 6.48 ns in all
     - -14.0 ps (``txr_rdata[13]``), 25 endpoints, 0.125 ns in all
   * - output setup at SS
     - -22.3 ps (``scan_out[3]``)
     - +8.8 ps
     - -2.1 ps (``scan_out[3]``)
   * - hold WNS at SS / TT / FF
     - -5.6 / -7.1 / -11.5 ps (8, 18 and 169 endpoints)
     - -9.0 / -1.8 / -2.7 ps (4, 1 and 2 endpoints)
     - +1.0 / +0.004 / -0.3 ps (FF: 1 endpoint, ``txr_rdata_q[108]``)
   * - slew at SS
     - 22 pins, worst 352 ps
     - 21 pins, worst 376 ps
     - none over, worst 318 ps (``place11879/A``)
   * - failed slack and electrical items
     - 10
     - 9
     - 4 (setup and output setup at SS, hold at FF in both modes)
   * - register skew on port paths at SS
     - 27.4 ps
     - 28.0 ps
     - 45.2 ps (``txr_rdata_q[13]``, limit 50)
   * - DRC violations (sign-off deck), LVS
     - 0, pass
     - 0, pass
     - 0, pass
   * - IR drop, VSS / VDD
     - 0.97% / 0.92%
     - 0.97% / 0.82%
     - 0.97% / 0.92%
   * - power at TT, workload
     - 34.2 mW
     - 34.3 mW
     - 34.4 mW
   * - placed cells, utilization
     - 69,927, 55.5%
     - 70,822, 55.9%
     - 70,493, 55.7%
   * - SLVT share (cells of the final netlist)
     - 10.5%
     -
     - 11.7%
   * - routed wire length
     - 503,440 um
     - 510,222 um
     - 505,628 um

The misses left are of two kinds. Ten ``txr_rdata`` inputs still miss setup by up to 14.0 ps, and
one misses hold at FF by 0.3 ps. For these registers the window between setup and hold is too
narrow for a delayed clock alone. On ``txr_rdata_q[13]`` the hold repair put two buffers into the
input path after the chain had cost it hold, and the trim then made its three stages SLVT to bring
it to 45.2 ps after the mean, so setup ends at -14.0 ps. Fifteen paths from
``u_tx_fetch.scan_slot[4]`` into ``u_tx_fetch.parked`` and ``follow_entry_q`` miss by up to
9.2 ps. They are 22 cells deep and every cell is SLVT already. The session read +0.1 ps there
before the route, so the route still moved some of their wires, though far less than in run 46
(-70.3 ps). ``scan_out[3]`` misses by 2.1 ps from ``u_tx_fetch.dead[68]``.

What was not done
-----------------

The last misses want changes that move wires again: the input buffers of the ten worst
``txr_rdata`` registers moved to their pins (run 46 did that for 203), and either a delayed clock
on the ``parked`` registers or upsizing on the ``scan_slot[4]`` paths. Neither was run, for lack
of time. The sign-off run left out lock, design, bench, coverage, mutants, gatesim and rtl, since
the RTL and bench are those of run 38, so the final netlist of this ECO was not simulated. The
DRC deck ran on 48 of the die's 238 windows, as sign-off chooses them. The own checks (scan shift
simulation, targets) were not run on this layout. ``signoff/pending`` and the layout that the
project reads (``SLICE_LAYOUT_VARIANT``, the sign-off file's ``layout``) were not changed, since
the slice still misses setup. The known DRT-1231 pins could be listed for the route's first try,
which would save the two stopped tries (about 30 minutes).
