Run 46: the slice's timing ECO routed to GDS
============================================

The ECO of run 36 stopped in its detailed route. This run took ``make slice-eco`` from the routed
slice of run 38 (RTL of 5b1a046) to a GDS of the flow variant ``eco`` with no DRC violation, at 4
threads, and judged that layout with sign-off. Its outputs meet setup and its hold misses shrink
to 7 endpoints of a few ps, but its worst setup at SS (-70.3 ps) and worst slew are worse than the
base's, so the project still reads the base layout.

The stage
---------

``eco_place.tcl`` now also swaps the register behind each output with less than 20 ps of setup for
an SDFHx4 of its flavour (22 registers, ``scan_out[3]`` among them), and gives the driver of each
net over the slew limit the strongest cell of its family (a NAND2 and the BUFx6f on the scan enable
of 74 clock gates). It no longer routes globally. We moved 203 input buffers to their pins, against
100 in run 36, because the slack of this RTL's inputs is lower.

DRT-1231 comes from ``FlexDRWorker::initNet_term_helper``: a worker takes a pin into a net when a
kept wire of that net ends on the pin inside its box, and then needs one of the pin's access points
in that box. When pin access gives an untouched cell new points, the kept wire lands elsewhere. The
new ``eco_access.tcl`` runs ``pin_access`` on the ECO database and unroutes every routed net whose
pins changed their preferred access point, then routes globally every net without wires. On the
unchanged base, ``pin_access`` gave all 263,290 pins their stored point (a check outside the flow,
11 minutes at 3 threads), so the comparison only finds what the ECO moved.

.. code-block:: text

   [INFO FLW-0966] 18 pins with new access points, 17 routed nets unrouted
   [INFO GRT-0014] Routed nets: 2909

The 17 nets include two clock leaves (``clknet_leaf_441_clk_regs`` and ``clknet_leaf_453_clk_regs``).
The first global route of that stage left 9 overflowed edges after 30 extra iterations and stopped
with GRT-0116, so it now allows that congestion.

The detailed route still stopped twice with DRT-1231, both times in its third iteration and both
times on a new net at an untouched register: the first try, which reused the stored access with
``-no_pin_access``, on ``u_tx_fetch.entry_row[841]/SI`` (``net16985``, a hold buffer's output), and
the second, with pin access computed again, on ``u_rx_stage.meta[120][6]/SE`` (``net14836``).
The route rule now reads the pin from the log, adds it to ``6_eco_stopped_pins.txt``, and tries
again with that pin's net unrouted, three tries at most. The third try routed clean.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6837.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 324.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:46:40, elapsed time = 00:32:31, memory = 2863.06 (MB), peak = 10527.98 (MB)
   [INFO ANT-0002] Found 0 net violations.

Each try costs about 25 minutes before its third iteration (9 for pin access, 7 and 6.5 for the
first two iterations), so the two stopped tries took most of the run. The whole stage took from
21:09 to 23:18 on the machine's clock, with the top's placement at 8 threads beside it.

Results
-------

Sign-off judged the ECO layout (``signoff run signoff/odtu_slice.toml -j 4 --out
build/signoff/slice_eco``, with ``layout`` at the ``eco`` folder, which is now given by
``-D layout=build/odtu_slice/results/asap7/odtu_slice/eco``), limited to the checks that a layout
change can move (size, equiv, structure, crossings, placement, macros, grid, routing, antenna,
power, ir, drc, lvs and the timing checks). Lock, design, bench, coverage and mutants were left
out because the RTL and bench are those of run 38, and gatesim and rtl because their 45 minutes
each did not fit the time left, so the final netlist of the ECO was not simulated. The
run ended ``SIGNOFF FAIL`` only because the pending row for output setup has nothing left to hold
on this layout. No full run judged this layout.

.. code-block:: text

   fail setup/func/SS: -0.070346 ns (at least 0), u_tx_fetch.scan_slot[4]$_SDFF_PP0_/QN to u_tx_fetch.parked[60]$_SDFFE_PP0P_/D; 152 of 27786 endpoints miss, by 6.481 ns in all
   fail hold/func/SS: -0.009012 ns (at least 0), txr_rdata[110] to txr_rdata_q[110]$_DFF_P_/D; 4 of 27786 endpoints miss, by 0.009906 ns in all
   fail slew/func/SS: 21 pins over; worst _066425_/B2 0.3756 ns (at most 0.32), _067726_/C1 0.3752 ns (at most 0.32)
   SIGNOFF FAIL odtu_slice (not signed off): 18 passed; failed: slack; open: electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rtl, frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 38, base
     - Run 46, ECO
   * - setup WNS at SS, func
     - -61.5 ps (``txr_rdata[20]``), 294 endpoints, 5.20 ns in all
     - -70.3 ps (``parked[60]``), 152 endpoints, 6.48 ns in all
   * - output setup at SS
     - -22.3 ps (``scan_out[3]``)
     - +8.8 ps (``rxw_data[73]``), ``scan_out[3]`` +12.2 ps
   * - hold WNS at SS / TT / FF
     - -5.6 / -7.1 / -11.5 ps (8, 18 and 169 endpoints)
     - -9.0 / -1.8 / -2.7 ps (4, 1 and 2 endpoints, all ``txr_rdata``)
   * - slew at SS
     - 22 pins, worst 352 ps
     - 21 pins, worst 376 ps (``_066425_/B2``)
   * - failed slack and electrical items
     - 10
     - 9
   * - DRC violations (sign-off deck), LVS
     - 0, pass
     - 0, pass
   * - IR drop, VSS / VDD
     - 0.97% / 0.92%
     - 0.97% / 0.82%
   * - power at TT, workload
     - 34.2 mW
     - 34.3 mW
   * - placed cells, utilization
     - 69,927, 55.5%
     - 70,822, 55.9%
   * - routed wire length
     - 503,440 um
     - 510,222 um
   * - register skew on port paths at SS
     - 27.4 ps
     - 28.0 ps

The input buffers at the pins did what they were meant to do. ``txr_rdata`` setup is no longer the
worst path, and no output misses setup. The internal paths into ``u_tx_fetch.parked`` got worse,
from about -31 ps to -70.3 ps (``scan_slot[4]`` to ``parked[60]``), with the same cells on the path.
The first iteration left 6,837 violations where the new wires met kept ones in the crowded tx
fetch logic, and the router ripped up and rerouted untouched nets there, which is also where the
new slew misses are (``_066425_``, ``_067726_``, ``_066623_``). The ECO session's own timing had
read -17.8 ps on those paths, so it cannot see what the reroute does.

The new hold misses at SS are the same ``txr_rdata`` inputs whose buffers moved. With the buffer at
the pin, the input is fast (34.4 ps from the port to ``txr_rdata_q[110]/D``), and its register is
clocked 35 ps after the reference pin of the hold budget. The ECO session estimated the new 95 um
wires from placement and read +5.1 ps of hold at SS, 14 ps better than sign-off.

What was not done
-----------------

Useful skew on the ``txr_rdata`` registers was not tried, since moving the buffers already took
those inputs to +12 ps in the session. The hold misses at SS on these inputs want a hold buffer
each, and the ``parked`` paths want a route that leaves their nets alone. Neither was run, so
``signoff/pending`` keeps the base layout's rows, and ``SLICE_LAYOUT_VARIANT`` and the sign-off
file's ``layout`` stay on ``base``.
