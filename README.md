# maitland-odtu

The ODUC4 tributary multiplexer and demultiplexer of an OTN switching chip, in ASAP7 at
1.0 GHz. Between four OTUC framers and the ODU switch fabric, it maps up to 80 lower-order
ODU tributaries by GMP into the 80 tributary slots of an ODUC4 and back. One slice partition
(`odtu_slice`, one OPUC each way) is placed four times on the west edge of the top level
(`odtu_top`), which joins the slices through a four-bank elastic store per direction and holds
the tributary contexts, the Cm computation, the 512-bit fabric interface and the AXI4-Lite
registers. The block has 34 SRAM macros.

<img src="runs/pictures/odtu_slice_routed.png" alt="routed slice" width="300"> <img src="runs/pictures/odtu_top_routed.png" alt="routed top (run 73)" width="170">

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the
protocol models in `doc/models.rst` and the review table in `doc/design_review.rst`.

## Status

The design is not signed off as a whole, and every open item stands in `signoff/pending`.

The slice signs off. A full `signoff run` of its layout after the third timing ECO (flow variant
`eco3`, run 58) ended `SIGNOFF PASS odtu_slice: 28 passed` at 40cb236 (run 63), and again on
the same layout rebuilt from an empty `build/` at 6b3a38c (run 69), with setup
+0.8 ps at SS, hold +0.2 ps at FF, outputs +3.0 ps, port register skew 42.5 ps, DRC 0, LVS
passing, IR 0.97%, 34.4 mW, and mutants 26 of 30 and 18 of 20. Its margins are thin: under 2 ps
at SS setup and at every hold corner.

The top is routed for the first time (run 62). In two rows of four SRAMs a store (layout
`rows2`, run 59) its tree, global route (no overflow, 2.80 m) and detailed route (no violation
after 10 iterations, 2 h 36 min, 42.4 GB at 8 threads) ran through to fill and GDS from main's
RTL. Its setup misses at SS by about a quarter of the period (-262.4 ps after the global route
in the flow's report), so the top stays open on timing. Sign-off has judged it in parts only
(see below), since its whole run needs more memory than the machine had free beside other runs.

Run 65 takes the top's new store RTL (see the next paragraph), a wider grid, west-edge scan ports
for the slices and a second aim of the slice clock pins after the global route. Its layout was lost
with the machine it was built on before its detailed route, so run 68 rebuilt both levels from an
empty `build/` with `make`: the slice's layout with its two ECOs in 3 h 57 min, exactly run 58's
(the same routed picture), then the top with the denser grid of run 67 (M5 pairs each 2.7 um, M8
straps each 6 um and three M9 straps a bump column), which in our own estimate on one placement
halves the worst drop. Run 69 signed off the rebuilt slice in full again (`SIGNOFF PASS
odtu_slice`, every figure of run 63) and took the top through its global route, the clock aim and
the repairs, where the SLVT round after the setup repair (`flow/lib/vt_round.tcl`, 7,374 cells,
15.6% SLVT) took the TNS from -69.3 to -1.7 ns on the router's parasitics. The incremental route
after the repairs then stopped with GRT-0116 (congestion), and the repaired database was lost.
The route itself had sent nets in the tx store's logic on detours of three to four times their
span. With the router's resistance-aware layer choice and the 30% least-slack nets routed first,
the same tree database routed at -114.5 ps and -18.3 ns before any repair, against -335.6 ps and
-158.0 ns (run 69's study). Run 70 rebuilds the top from synthesis with those settings, with the
incremental routes allowed congestion, and with the flow's own mode giving `scan_mode` and the scan
flops' SI pins the shift clock's 10 ns for setup as it gave `scan_en`. In run 70 the top's global route
left no overflow with 3.05 m of wire, and after the clock aim, before any repair, it read -123.4 ps
and -38.4 ns at SS on the router's parasitics (our own reading). Run 71 went on from that
database: the repair session left -91.3 ps, an endpoint TNS of -3.6 ns and a hold miss of -31.2 ps
on the router's parasitics, with 12.7% SLVT, and its worst ends are the scan port paths
(`scan_in[1]` into slice 1, `scan_out[11]`), which the top's `func` mode times against their
500 ps budgets. Run 73 went on from run 71's repaired database with the detailed route ended after its 8th
iteration (16 violations left at the east edge of slices 2 and 3, 4 h at 8 threads), then fill
and GDS. On the extracted layout the top's registers are clocked at 785.5 ps at SS against the
aim's 751.7 ps, and the slice copies within 36 ps of them either way (69 to 108 ps late in run
62). Sign-off in parts found `func` setup at -127.1 ps at SS (the top's tx store paths, 1,157 ends,
27.3 ns in all) and met at TT (+82.7 ps) and FF (+147.9 ps), hold at -12.4, -21.1 and -27.0 ps at
SS, TT and FF (slice 0's outputs into the rx store), 109 slew pins at SS, and one short in LVS
from the router's violations. From 30fed22 the top's `func` mode no longer
checks setup on the scan data paths, since the scan ports belong to `clk` in `shift` only, and
`make scan-func` proves on the final netlists that `scan_en` holds every scan flip-flop on D in
`func` and that the scan inputs reach only SI pins.

Run 75 found the machine without `build/` and rebuilt from synthesis. The slice's layout with its
ECOs came out as run 58's again (sign-off's slack, electrical and clocks checks pass, setup
+0.802 ps at SS and hold +0.243 ps, as in run 69). Before the top was laid out anew, its RTL
took wider pending counters in the tx and rx contexts (6 and 5 bits), because a full fabric stall
saturated the 4-bit tx counter of a 20-slot tributary and lost 17 of its 1,477 underruns. The
bench now ends `tx_starve` with such a stall, and two faults that the new checks find stay in as
failing known cases (below). The top's clock aim after the global route takes run 73's
extraction offsets, its SLVT round covers paths under 40 ps, and its ECO gained a first SLVT
stage on the extracted layout and reroutes the nets of the route's own violations. The new top
placed at -283.5 ps and -32.1 ns at SS, where the previous RTL placed at -97.8 ps and -19.9 ns
with the same flow, so the counter fix must be made cheaper before the top is routed on it. No
routed top figure here is of the new RTL.

The RTL was frozen at c611396, whose RTL equals that of 6b3bb51, which every layout above was
built from. Later RTL changes need a reason from a report, a review or a failing test. The top's
placed and routed timing gave one: at f07a592 the top's rx and tx stores took the steps of run 61,
which placed at a worst register path of -115.8 ps and a TNS of -18.0 ns, against -199.4 ps and
-64.5 ns for the frozen RTL in run 59. The slice's RTL is unchanged. Run 65 lays out the new top
RTL; the top's figures below are still those of the frozen RTL unless a row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | slice: met, WNS +0.8 ps (`txr_rdata_q[29]`), outputs +3.0 ps, signed off; top: -199.4 ps placed (run 59), -262.4 ps and TNS -304.8 ns after the tree and global route in the flow's report (run 62); new store RTL after the global route: -176.7 ps functional, TNS -71.3 ns in the flow's mode (run 65); -123.4 ps and TNS -38.4 ns after the resistance-aware global route and the clock aim, before the repairs (run 70, our own reading); -91.3 ps (`scan_in[1]` into slice 1) and endpoint TNS -3.6 ns after the repairs, in the flow's mode on the router's parasitics (run 71); routed and extracted: -127.1 ps at SS (`u_tx_store.written_q[56]` to `mark_valid_q[3]`, TNS -27.3 ns), met at TT (+82.7 ps) and FF (+147.9 ps) in sign-off's `func` (run 73) | runs 63, 59, 62, 65, 70, 71 and 73 |
| hold at FF | no violation | slice: met, +0.2 ps (+1.0 ps at SS, +1.9 ps at TT), signed off; top routed: -12.4, -21.1 and -27.0 ps at SS, TT and FF in both modes (42, 82 and 270 ends, slice 0's outputs into the rx store) | runs 63 and 73 |
| AXI4-Lite clock | 2.0 ns | met after placement with 115 ps to spare (`u_axi_slave.s_axi_arready`) | run 44 |
| slice cells | about 25,000 (sign-off ceiling 75,000) | 65,315 synthesized, `RETRY_DEPTH` 4 | run 63 |
| top cells of its own | about 18,000 (sign-off ceiling 54,000) | 136,506 synthesized from the frozen RTL (122,260 without buffers and ties in sign-off's size check); 142,427 for run 61's RTL; 148,386 with the wider pending counters of 438f5aa | runs 45, 62, 61 and 75 |
| SRAM macros | 34 | 34 (4 in each slice, 18 in the top) | runs 20 and 23 |
| slice utilization | 56% after the tree | 55.7% routed (sign-off's figure) | run 63 |
| top channels | at most 8 um | 7.83 um between slices; die 320.76 x 577.8 um | runs 2 and 47 |
| SLVT share | at most 32% | slice 11.7% after its third ECO (counted from its netlist, not by the targets check), top 10.0% after the tree (slice copies counted) | runs 58 and 37 |
| static IR drop | 1% slice, 2% top | slice 0.97% (sign-off); top 9.29% on VSS and 6.69% on VDD in sign-off (fails); both levels added 10.25% and 7.61% against 3% (own IR sum); the grid of run 67 gives 2.15% on VSS and 2.60% on VDD in our own estimate of a placement at the default activity (not sign-off) | runs 63, 62 and 67 |
| flat timing of both levels | setup and hold met in both modes at SS and FF | func: setup -334.6 ps at SS and -10.4 ps at FF, hold -67.2 ps and -39.0 ps; shift: setup met, hold -67.2 and -42.4 ps (routed top, eco3 slice) | run 62 |
| slice and top registers clocked together | each slice copy within 30 ps of the top's mean | at SS, u_slice0 35.4 ps and u_slice1 32.7 ps early, u_slice2 2.5 ps early, u_slice3 18.5 ps late, `axi_clk` 41.1 ps early (routed top, eco3 slice, slow session only, no verdict, run 73); copies 68.8 to 108.3 ps late at SS in run 62 | runs 62 and 73 |
| throughput | `rx_gbps` and `tx_gbps` at least 400 | rx 414.59 Gb/s, tx 418.84 Gb/s (workload) | bench at 00ba1ea, run 40 |
| testbench | 12 runs pass, under 40 s together | 12 pass, 1,640,268 cycles (run 75); 188 s of RTL simulation in the top's sign-off and 216 s in the slice's beside layout runs, 169 s and 164 s on two cores in run 72 (fails); 95% of the time is the design's own evaluation and about 2% the bench's code, so no change to the bench reaches 40 s; the frame-phase cases outside them pass | runs 69 and 72 |
| coverage | 90% of lines and branches | slice 99.7% and 99.4%; top 99.2% and 98.3% | runs 69 and 74 |
| mutants | 26 of 30 and 14 of 20 | slice 26 and 18 (met); top 26 and 18 (met, but mutant 14 is caught only through the timing of a stall in `rx_stall`; survivors 6, 17, 22 and 23, and 91 (equivalent) and 105 in control logic) | runs 66 and 74 |
| protocol models | no error, under 5 minutes each | no error, 161 s and 88 s | `make model` at a3b4fa5 |

Closed: the specification, interface and review table, the protocol models, the full RTL of both
levels (frozen), the bench with its reference model and coverage above 90%, constraints for both
modes, the flow to GDS at both levels with scan swap and stitching, the slice's sign-off (run 63),
the top's detailed route without violations (run 62), and the own checks (floorplan and scan, scan
shift simulation, four-state reset, targets, flat timing and the clock report across the levels).

Open: the top's timing (run 73's routed top misses setup by 127.1 ps at SS and meets it at TT
and FF, misses hold by up to 27 ps and slew at 109 pins), the 16 router violations and the LVS short they
cause, the top's ECO, the top's cell count (more than twice its ceiling, run 19 shows where the
cells go), a top mutant score that does not rest on a stall's timing, bench time (the design's RTL,
not the bench, takes 95% of it, run 72), the two RTL faults of the known cases (the underrun
counts per tributary after a full fabric stall, and zeros counted before a late tx restart, run
75), the top's whole sign-off
(run 73 judged it in parts: structure, equivalence, crossings, placement, grid, power, macros and
levels pass, size is open, LVS fails on the short; run 62's layout failed on slack, slew and IR,
9.29% on VSS against 2%), flat timing of run 73's layout (ended by the out-of-memory killer), the
slices' clock offsets in the top and the one rebudget after them, the combined IR drop, and
`make signoff` from a clean checkout.

Two tx failures that depended on where in the frame an event falls (run 30) were RTL faults and
are fixed (run 40). A restarted tributary's slots now start afresh in every slice, and a lost tx
read waits for its own bank's turn. `make -f tb/bench.mk bench-known` repeats both cases, and
the phases 0, 50, 100, 150, 200, 300 and 600 pass in both runs. With the wider starving of run 42,
`tx_starve` failed at +50, 200, 400 and 550 on the RTL before those fixes, and passes at all of
them on the merged RTL of fc68285.

Two faults of the unmutated RTL stand as listed misses in `bench-known` (run 75):

- After `tx_starve`'s full fabric stall of 1,500 cycles, 18 tributaries' TX_TRIB_UNDERRUNS differ
  from the zeros that the lines carried for them by up to 9 words (tributary 5 counts 1,817 for
  1,826), while every slice's TX_UNDERRUN_COUNT and the sum over all tributaries are exact. A
  word that finds its slot's ring entry still taken is consumed through one of the tx fetch's 8
  spare entries, and these are reused in turn with no check that the last consume listed through
  one has left. Under the stall up to 20 such consumes wait in one slice, so a consume can leave
  with a newer owner's row and tributary, and the rows that lost their consume empty late. A fix
  (a busy flag per spare, 32 spares and one more bit in the entry number) passes the known case
  and the 12 runs in a copy of the RTL. It needs the signed-off slice laid out and closed again,
  so main keeps the frozen slice for now. The 12 runs compare the stall's counts per slice and in
  total.
- With framer 0 stopped 150 cycles later in `tx_skew`, the restart comes one multiframe after
  line 0 runs again, and slice 0 counts 19,038 of the 22,815 zeros that line 0 carries before it,
  which the interface says are not underruns. At the run's own phase none of the 7,616 is counted.

Known weaknesses that no run shows yet:

- In the rx store, a written flag that lands on the selected row in the cycle that row is dropped
  from the selected stage is lost, and the row is later completed with fill. Only an aged, partly
  written row can meet this.
- The tx side runs with thin margins: the credit scanner is busy about 90% of the time at full
  load, and some words reach staging 1 to 3 cycles before the line needs them.
- The interface leaves a configuration change of an enabled tributary undefined, but the region
  check clears its flag on a LINES write, which only matters while the tributary is enabled.
- At a tx restart, a word of the old stream that the line reaches after its slice has started the
  restart multiframe is still consumed. If its row, bank and lap match an unread word of the new
  stream, that word goes out as zeros.
- In the slice's tx fetch, a consume listed through a spare entry that loses arbitration while
  the retry FIFO is full is dropped, so its row would empty only on a later lap. No run has
  reached this (run 75 traced 18 such losses, all taken by the FIFO).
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
| `make ci` | the test command, in three lanes side by side: sign-off's lock, design, bench, coverage and mutants checks at both levels, the slice through global placement with its gate, the floorplan and scan check and its damaged case, sign-off's early check at both levels, and the four-state reset check with its damaged case; the last line counts the steps (44 minutes in a clean-clone trial of ab32d95 with an empty HOME, 9 of 9 steps passed, beside the top's tree stage; 31 minutes at 9b46ef9 beside lighter work; most of it the top's mutants) |
| `make model` | both protocol models (about 3 minutes, outside CI) |
| `make -f tb/bench.mk bench` | the testbench's 12 runs outside sign-off |
| `make -f tb/bench.mk bench-known` | known cases outside the 12 runs: `tx_skew` with framer 0 stopped 150 cycles later and `tx_starve` with starving started 50 cycles later (with the starving of run 42), both failing on the RTL before run 40, and `tx_starve`'s full fabric stall compared per tributary (`+stall_exact=1`); the first and the last fail on main's RTL and are listed misses (run 75); `BENCH_KNOWN="tx_skew:300 tx_starve:200"` runs other phases |
| `make slice-place`, `make top-place` | each level through placement; `make cells` prints the synthesized cell counts |
| `make top-netlist`, `make top-logic-timing` | the top's synthesized netlist, then its timing at SS before placement with the slices cut out: the 20 worst distinct register-group paths with arrival, slack and depth (`LOGIC_TIMING_PATHS` sets the count), in `build/odtu_top/logic_timing.txt` |
| `make slice-finish`, `make slice-views` | the slice to GDS (through `make slice-route`, so that the detailed router runs with jemalloc), then its LEF and Liberty for the top, one corner a session |
| `make top-route`, `make top-finish` | the top through the global route (resistance-aware, the 30% least-slack nets first, since run 70), the repairs in their own session on the saved database, and the detailed route with jemalloc, then to GDS; before run 68 `make top-finish` went from the global route straight to the detailed route and left the repairs out |
| `make top-eco` | on the finished top, in the flow variant `eco`: an SLVT round on its extraction at SS (`flow/odtu_top/eco_vt.tcl`, paths under 10 ps), then the ECO scripts of `make slice-eco` at SS, TT and FF with the func mode's setup exceptions on the scan data paths (`constraints/odtu_top_eco.sdc`), with the nets of the detailed route's own violations routed again (`make top-eco-place` stops after the edits and repairs); the SLVT stage was tried on the routed slice (run 75), the rest is not run yet |
| `make slice-eco` | the timing ECO on the routed slice at 4 threads, in the flow variant `eco`: input buffers moved to their pins, short outputs' registers and slew drivers upsized, setup and hold repair on the extracted parasitics at SS, TT and FF, legalization of the changed cells only, unrouting of nets whose pins got new access points, global and detailed route (tried again on a DRT-1231 pin), fill, final report and GDS; in run 46 it reached GDS with no DRC violation, but its setup at SS was worse than the base, so the project reads the base layout (`SLICE_LAYOUT_VARIANT`) |
| `make slice-eco2` | the second timing ECO on the routed slice at 4 threads, in the flow variant `eco2`: SLVT swaps in place on short paths, delayed clocks for late input registers with delay stages in front of their scan inputs, hold repair, legalization of the new cells only, the route of `slice-eco`, then Vt swaps on its own extraction that hold the delayed port registers within 45 ps of the mean; in run 53 it reached GDS with no DRC violation and LVS passing, with setup -14.0 ps at SS |
| `make slice-eco3` | the third timing ECO at 4 threads, in the flow variant `eco3`, from the finished `eco2`: buffers named in `ECO3_BYPASS` taken out with their loads joined to their inputs, Vt swaps in place from `ECO3_VT_SWAPS`, the joined nets routed again with the known DRT-1231 pins listed ahead, then the extraction, trim and finish of `slice-eco2`; in run 58 it routed 7 nets clean on the first try and sign-off's layout and timing checks all passed |
| `make top-trial-route` | a trial global route of the top's placement without its tree, 10 extra iterations, to judge a floorplan (about 20 minutes); `scripts/check/column_crossings.tcl` counts the nets across an SRAM column |
| `make slice-report REPORT_SOURCE=6_final` | slack, area and Vt mix of a saved stage at both corners |
| `make check`, `make pictures` | the own floorplan and scan check of the placed levels, and the placement pictures |
| `make scan-sim`, `make xcheck`, `make targets-check` | the own checks, one verdict line each: a scan shift simulation through every chain of both levels' latest placed or routed database, a four-state simulation of both levels' RTL in which no control output may be unknown after reset, and the targets that sign-off does not measure (slice utilization, top channels, SLVT share, SRAM count, and the IR drops of both levels added per rail); `CHECK_SLICE_RESULTS` and `CHECK_TOP_RESULTS` may name another build's results; the top's shift simulation takes about 50 minutes, so these run outside CI |
| `make scan-sim-case`, `make xcheck-case`, `make targets-check-case` | each own check on its damaged input from `tests/cases/`; each passes only when the check fails |
| `make flat-timing`, `make clock-report` | the top linked flat with its four slice copies and each level's SPEF: slack in both modes at SS and FF with the worst slack through every slice port, and the clock arrivals of each level and across the levels; the inputs are make variables (`FLAT_TOP_NETLIST`, `FLAT_SLICE_NETLIST`, `FLAT_TOP_SPEF`, `FLAT_SLICE_SPEF`, `FLAT_SLICE_VIEW`) that default to the routed results; reports in `build/flat`, one verdict line each |
| `make flat-timing-case`, `make clock-report-case` | both on their bad inputs from `tests/cases/flat_cases.mk`; each passes only when the check fails |
| `make scan-func`, `make scan-func-case` | the proof behind the func mode's scan exceptions (`constraints/odtu_top_func.sdc`): on both levels' final netlists linked flat, every scan flip-flop's SE pin holds 0 under func's case analysis, and every `scan_in` port reaches only SI pins through buffers and inverters; the case damages one enable and one D pin in a copy of the top's netlist and passes only when both are found |
| `make signoff` | every level built to GDS, `signoff run` at both levels and the own scripts; from a clean checkout with an empty `build/` that rebuilds everything, and over a kept `build/` it goes on from the last saved stage, since a stage is redone only when its inputs' content changed; it takes longer than a working day (run 68 gives the time of each stage), and its last lines give one verdict per level and one for the own scripts |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in `build/handoff` |

Build results go to `build/`, which may be a link to a cache folder.

Every make command first brings `build/src` up to date, a copy of `constraints/`, `designs/`,
`flow/`, `model/`, `rtl/`, `scripts/`, `tb/` and `tests/` that the flow and every rule with file
prerequisites read. rsync compares the files by checksum and writes a changed file with the
current time, so a copy keeps its date until its content changes, and a fresh checkout over a kept
`build/` rebuilds nothing. A new copy takes the checkout's dates instead, so the first command in
a `build/` made before the copy existed rebuilds only what the dates already called for. A removed file dates every file left in its top folder anew, because a
wildcard then loses a file without any date changing, so a removal rebuilds more than it needs to.
The copy is updated under `make -n` as well, whose output then names the changed files, and for the
stage targets the dry run is passed on to the flow. `make ODTU_SRC=$PWD` reads the checkout and
compares its dates as before, and so does `make -f tb/bench.mk`.

We tested this at 38c310f with `make slice-synth SLICE_CORES=2`, `make xcheck` and
`make bench-build` built from an empty `build/`. A fresh clone over the same `build/` had nothing
to do in `make -n` of those targets, while with `ODTU_SRC=$PWD` it listed all of them again. On
copies of that `build/`, a comment added to `rtl/slice/odtu_slice.sv` listed the slice's synthesis,
both netlists and simulation builds of `xcheck` and the Verilator build, one added to
`constraints/odtu_slice.sdc` only the slice's synthesis, and one added to `tb/reset_x_tb.sv` only
the two simulation builds. Once rebuilt, the slice's `1_synth.odb` had the same checksum as when
synthesized straight from the checkout, and nothing was left to do. With empty stand-ins for the
routed slice and the `eco2` and `eco3` results, dated after the copy and before the clone,
`make -n slice-eco3` listed nothing, with `ODTU_SRC=$PWD` both ECO chains, and after a change to
`flow/lib/eco_close.tcl` only the `eco3` chain.
