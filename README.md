# maitland-odtu

The ODUC4 tributary multiplexer and demultiplexer of an OTN switching chip, in ASAP7 at
1.0 GHz. Between four OTUC framers and the ODU switch fabric, it maps up to 80 lower-order
ODU tributaries by GMP into the 80 tributary slots of an ODUC4 and back. One slice partition
(`odtu_slice`, one OPUC each way) is placed four times on the west edge of the top level
(`odtu_top`), which joins the slices through a four-bank elastic store per direction and holds
the tributary contexts, the Cm computation, the 512-bit fabric interface and the AXI4-Lite
registers. The block has 34 SRAM macros.

<img src="runs/pictures/odtu_slice_place.png" alt="placed slice" width="300"> <img src="runs/pictures/odtu_top_place.png" alt="placed top" width="140">

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the
protocol models in `doc/models.rst` and the review table in `doc/design_review.rst`.

## Status

The design is not signed off, and every open item stands in `signoff/pending`. The RTL passes all
12 bench runs. Both levels were placed from the reworked RTL (slice in run 23, top in run 44,
pictures above from runs 23 and 26). The slice's tx fetch and generator changed after its
placement (run 40), so the slice needs a new layout. The slice was last routed to GDS and judged by sign-off from the RTL of
commit 64e4b21 (runs 6 and 7), and its detailed route from the RTL of ccb1da6 did not finish
(run 11). The top has had a placement and a first clock tree, but no global route without
overflow (runs 20, 21 and 26).

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | placed: slice WNS -99.3 ps (`scan_out[2]`, functional -64.4 ps), top WNS -166.1 ps in the flow's own mode (`scan_mode` into the resets) and -163.8 ps in `func` (`fab_tx_trib` into the tx store's row compares) | runs 23 and 44 |
| hold at FF | no violation | placed: slice -8.3 ps, top -10.3 ps | runs 23 and 44 |
| AXI4-Lite clock | 2.0 ns | met after placement with 115 ps to spare (`u_axi_slave.s_axi_arready`) | run 44 |
| slice cells | about 25,000 (sign-off ceiling 75,000) | 63,588 synthesized, `RETRY_DEPTH` 4 | run 23 |
| top cells of its own | about 18,000 (sign-off ceiling 54,000) | 131,358 synthesized | run 44 |
| SRAM macros | 34 | 34 (4 in each slice, 18 in the top) | runs 20 and 23 |
| slice utilization | 56% after the tree | 49.4% placed on the resized core | run 23 |
| top channels | at most 8 um | 7.83 um between slices | runs 2 and 20 |
| SLVT share | at most 32% | slice 8.1%, top 10.5% placed | runs 23 and 44 |
| static IR drop | 1% slice, 2% top | not measured | |
| flat timing of both levels | setup and hold met in both modes at SS and FF | setup -699.9 ps, hold -738.4 ps, on the older slice and a tree trial of the older top (estimate) | run 9 |
| slice and top registers clocked together | each slice copy within 30 ps of the top's mean | copies 45 to 71 ps early at SS, 3 to 30 ps at FF (same inputs) | run 9 |
| throughput | `rx_gbps` and `tx_gbps` at least 400 | rx 414.59 Gb/s, tx 418.84 Gb/s (workload) | bench at 00ba1ea, run 40 |
| testbench | 12 runs pass, under 40 s together | 12 pass; 145 s together in sign-off at the top, 138 s at the slice (-j 2, shared machine); the two frame-phase cases outside them pass | run 40 |
| coverage | 90% of lines and branches | top 98.9% and 97.8%, slice 99.7% and 99.4% | run 22 |
| mutants | 26 of 30 and 14 of 20 | slice 28 and 17 (bench of 58cc30b); top 19 and 14 with the bench of run 30, not rerun with the new bench | run 42 |
| protocol models | no error, under 5 minutes each | no error, 161 s and 88 s | `make model` at a3b4fa5 |

Closed: the specification, interface and review table, the protocol models, the full RTL of both
levels, the bench with its reference model and coverage above 90%, constraints for both modes,
the flow through placement at both levels with scan swap and stitching, the slice's clock tree
(its gated branches within 12 ps of the mean before repair, run 10), and the own checks
(floorplan and scan, scan shift simulation, four-state reset, targets, flat timing and the clock
report across the levels).

Open: the top's cell count (more than twice its ceiling, run 19 shows where the cells go), the
placed timing of both levels (the top's fabric tributary compare in the tx store misses by about
165 ps and its tx credit scanner by about 100 ps, the slice's rx staging by 65 ps), mutant scores under the bars, bench time, the top's
global route (overflow in and above the tx store band and beside the rx context SRAM at density
0.60, run 26), the top's clock tree depth (about 900 ps to its registers), the slice's detailed
route memory (28 to 30 GB), and a routed layout and full sign-off of both levels from the
current RTL. The RTL is not frozen.

Two tx failures that depended on where in the frame an event falls (run 30) were RTL faults and
are fixed (run 40). A restarted tributary's slots now start afresh in every slice, and a lost tx
read waits for its own bank's turn. `make -f tb/bench.mk bench-known` repeats both cases, and
the phases 0, 50, 100, 150, 200, 300 and 600 pass in both runs. With the wider starving of run 42,
`tx_starve` failed at +50, 200, 400 and 550 on the RTL before those fixes, and passes at all of
them on the merged RTL of fc68285.

Known weaknesses that no run shows yet:

- In the rx store, a written flag that lands on the selected row in the cycle that row is dropped
  from the selected stage is lost, and the row is later completed with fill. Only an aged, partly
  written row can meet this.
- The tx side runs with thin margins: the credit scanner is busy about 90% of the time at full
  load, and some words reach staging 1 to 3 cycles before the line needs them.
- The tx context's 4-bit pending underrun count per tributary could saturate if a many-slot
  tributary starves at line rate while the context's SRAM port is busy. No run does this.
- The interface leaves a configuration change of an enabled tributary undefined, but the region
  check clears its flag on a LINES write, which only matters while the tributary is enabled.
- At a tx restart, a word of the old stream that the line reaches after its slice has started the
  restart multiframe is still consumed. If its row, bank and lap match an unread word of the new
  stream, that word goes out as zeros.
- No tx or rx request has a bound on its wait. The scheduler can keep a slice's short bank list
  from its bank while other slices hold more work for it. In `tx_starve`, slice 0 sends about 97 tx
  requests in 100 cycles and loses about one in six (run 40).

## Building and testing

Tools the project needs: `signoff` (the project's sign-off command, which judges every level),
OpenROAD with ORFS (`$FLOW_HOME`), Yosys with its built-in slang frontend, Verilator, Icarus,
KLayout, and `rumur` (Debian package) for the protocol models. The route stages preload jemalloc
(Debian package `libjemalloc2`) when it is installed, which keeps the detailed router's memory
under 11 GB on the slice.

| Command | What it does |
|---|---|
| `make ci` | the test command, in three lanes side by side: sign-off's lock, design, bench, coverage and mutants checks at both levels, the slice through global placement with its gate, the floorplan and scan check and its damaged case, sign-off's early check at both levels, and the four-state reset check with its damaged case; the last line counts the steps (55 minutes in a clean-clone trial of b23c02d, most of it the top's mutants) |
| `make model` | both protocol models (about 3 minutes, outside CI) |
| `make -f tb/bench.mk bench` | the testbench's 12 runs outside sign-off |
| `make -f tb/bench.mk bench-known` | two frame phases outside the 12 runs, `tx_skew` with framer 0 stopped 150 cycles later and `tx_starve` with starving started 50 cycles later (with the starving of run 42), both failing on the RTL before run 40; `BENCH_KNOWN="tx_skew:300 tx_starve:200"` runs other phases |
| `make slice-place`, `make top-place` | each level through placement; `make cells` prints the synthesized cell counts |
| `make top-netlist`, `make top-logic-timing` | the top's synthesized netlist, then its timing at SS before placement with the slices cut out: the 20 worst distinct register-group paths with arrival, slack and depth (`LOGIC_TIMING_PATHS` sets the count), in `build/odtu_top/logic_timing.txt` |
| `make slice-finish`, `make slice-views` | the slice to GDS, then its LEF and Liberty for the top, one corner a session |
| `make slice-eco` | the timing ECO on the routed slice at 4 threads, in the flow variant `eco`: input buffers moved to their pins, setup and hold repair on the extracted parasitics at SS, TT and FF, legalization of the changed cells only, new guides, detailed route and fill, then the final report and GDS; in run 36 its placement half ran and its detailed route stopped with DRT-1231, so sign-off still reads the base layout |
| `make slice-report REPORT_SOURCE=6_final` | slack, area and Vt mix of a saved stage at both corners |
| `make check`, `make pictures` | the own floorplan and scan check of the placed levels, and the placement pictures |
| `make scan-sim`, `make xcheck`, `make targets-check` | the own checks, one verdict line each: a scan shift simulation through every chain of both levels' latest placed or routed database, a four-state simulation of both levels' RTL in which no control output may be unknown after reset, and the targets that sign-off does not measure (slice utilization, top channels, SLVT share, SRAM count, and the IR drops of both levels added per rail); `CHECK_SLICE_RESULTS` and `CHECK_TOP_RESULTS` may name another build's results; the top's shift simulation takes about 50 minutes, so these run outside CI |
| `make scan-sim-case`, `make xcheck-case`, `make targets-check-case` | each own check on its damaged input from `tests/cases/`; each passes only when the check fails |
| `make flat-timing`, `make clock-report` | the top linked flat with its four slice copies and each level's SPEF: slack in both modes at SS and FF with the worst slack through every slice port, and the clock arrivals of each level and across the levels; the inputs are make variables (`FLAT_TOP_NETLIST`, `FLAT_SLICE_NETLIST`, `FLAT_TOP_SPEF`, `FLAT_SLICE_SPEF`, `FLAT_SLICE_VIEW`) that default to the routed results; reports in `build/flat`, one verdict line each |
| `make flat-timing-case`, `make clock-report-case` | both on their bad inputs from `tests/cases/flat_cases.mk`; each passes only when the check fails |
| `make signoff` | every level rebuilt from nothing to GDS, `signoff run` at both levels and the own scripts; it takes hours, and its last lines give one verdict per level and one for the own scripts |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in `build/handoff` |

Build results go to `build/`, which may be a link to a cache folder.
