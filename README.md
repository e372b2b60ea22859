# maitland-odtu

The ODUC4 tributary multiplexer and demultiplexer of an OTN switching chip, in ASAP7 at
1.0 GHz. Between four OTUC framers and the ODU switch fabric, it maps up to 80 lower-order
ODU tributaries by GMP into the 80 tributary slots of an ODUC4 and back. One slice partition
(`odtu_slice`, one OPUC each way) is placed four times on the west edge of the top level
(`odtu_top`), which joins the slices through a four-bank elastic store per direction and holds
the tributary contexts, the Cm computation, the 512-bit fabric interface and the AXI4-Lite
registers. The block has 34 SRAM macros.

<img src="runs/pictures/odtu_slice_routed.png" alt="routed slice (run 84, eco2 of 38249ae)" width="300"> <img src="runs/pictures/odtu_top_routed.png" alt="routed top (run 73, of d615ae0)" width="170"> <img src="runs/pictures/odtu_top_place_run80.png" alt="the top placed (run 80)" width="170">

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the
protocol models in `doc/models.rst` and the review table in `doc/design_review.rst`.

## Status

The design is not signed off as a whole, and every open item stands in `signoff/pending`.

Main's RTL mends the faults that a simulation of d615ae0's RTL at its ports found (runs 76 and
77). The JC codec follows G.709 Table D.3 both ways. The slice's tx fetch side no longer restarts
on an underflow, consumes a word that a read could not bring back in time, and keeps a spare entry
busy until its consume leaves. The tx rows return every credit they owe, and a consume for one of
a row's next two laps marks its word when the row reaches that lap. A tributary enabled while its
lines run, and every enabled tributary when RX_EN or TX_EN is set, restarts at its place. An rx
line that relocks at a wrong phase is kept out alone, and one that goes silent loses its lock
after 384 cycles. A late rx word that meets its row's fill is counted, and after an AXI reset every
access gets its own result. The hand-off carries one SDC per level and sign-off mode.

Run 83 mended two more faults found at the ports, and each has a known case that fails on
03e455d's RTL and passes on main:

- tx restarts. A slot marks its old words stale at its multiframe start, consumes the old words
  that it fetches after a restart write at once, and flags every such consume with `txr_stale`.
  The tx store marks no row for a flagged consume and counts it as an underrun only where the
  interface says so, so TX_TRIB_UNDERRUNS and each slice's TX_UNDERRUN_COUNT equal the zeros that
  a running line sends. The region opens at the slice's multiframe start, with no fixed wait.
  `tx_enable_running:3000` and `:15000`, `tx_enable_idle`, `tx_skew:150` and `fetch_stall_order`
  pass, and so do `tx_line_restart` and `tx_early_start`, which check every count and the first
  words of a line restart.
- A silent rx line. A line that sends no word for 64 cycles after any word but the last of its
  frame is reported on `st_alarm[4]`, and the top takes it as out of lock for its stores until the
  next window opening, so the other slices' words of its spanning tributaries are discarded and
  never hold a staging list. `mf_rx_lock` still drops after 384 cycles. `rx_line_silent` passes,
  and the guards `rx_full_rate`, `rx_ready_share` and `rx_stall_limit` pass as on 03e455d.

Run 84 mended two more faults found at the ports, and each has a known case that fails on
38249ae's RTL and passes on main:

- The tx Cm follows a constant-rate client. The engine aims each region's fill at its room and
  takes a quarter of the fill error a multiframe, and a region too small to show its fill follows
  a running mean of its arrivals with an eighth of a word for the sign of its fill (plan, Cm and
  position timing). After a start the line runs at CM_MAX for three payload multiframes, then
  the engine measures the client, builds a lead once and settles. `cm_client_rate:0:share93`,
  `:share89` and `:share905` pass, with one-slot tributaries at 884 to 887, 845 to 848 and 860 to
  862 for clients of 885.4, 847.3 and 861.6 words, and no block lost.
- A line that locks and stops inside a frame before the slice's first rx multiframe start now
  gives its `st_alarm[4]` pulse, since the alarm needs only the multiframe lock.
  `rx_silent_early:1..3` of the slice's known cases pass.

The tx request port under load, the rx staging beside a back-to-back framer or a line that stops
after the last word of a frame, and `cm_client` stay open (the table below). For the rx staging a
mend exists that passes every case: one pool of 128 entries in which the refused words of
spanning tributaries wait aside until the top reports that their row turned (new slice inputs
`rxw_wait`, `rxw_turn` and `rxw_turn_row`). It is not in main's RTL, because it grows the slice
from 68,482 to 86,112 synthesized cells, above sign-off's ceiling of 75,000 and 18.5% more cell
area than the core was sized for, and its tree stage read -141.2 ps on the new links
(`runs/patches/084_rx_staging_pool_trial.patch`). A cheaper form of it (74,659 cells) still
overflows in `rx_back_to_back`. By run 84's models, two of the open tx fetch cases ask for more
than the plan's sizes give: `fetch_back_to_back`'s spanning tributaries would need about twice
the rows of the region check, and `bench-slice` about twice the lead that the 128-word staging
allows.

No layout of main's RTL exists. Main's RTL differs from 38249ae's in the slice only in the rx
frame's alarm (one term of one flip-flop's input), and in the top in the tx Cm engine. Run 84 laid
out the slice of 38249ae's RTL again, with the store-side port buffers at their pins
(`flow/lib/port_buffers.tcl`), and ran both timing ECOs on it. The second, eco2
(`SLICE_LAYOUT_VARIANT` = `eco2`), is the slice's layout. Sign-off's whole run of it, in a
checkout of 38249ae, passed every check that it finished but slack, which is OPEN: setup misses by
54.4 ps at SS on 129 ends (2.90 ns in all) and hold by 10.3 ps at FF on 15 ends, and both stand in
`signoff/pending`, while every output and every slew pin is met. That run was stopped in its
gate-level simulations, before gatesim, mutants, rtl, routing, drc, power and ir. A second run with
run 84's pending list (`--only routing,drc,power,ir,slack,electrical`) gives routing, drc, power
(34.7 mW) and ir (0.85% on VSS, 0.55% on VDD) PASS and slack OPEN. gatesim, mutants and rtl were
not run on this layout. `runs/signoff.csv` holds that second run's setup, hold, power and wire
length, and its other rows (cells, areas and bench figures) are still run 82's. eco3, which
repeats eco2's repair on the extracted layout, made setup (-61.1 ps) and slew (5 pins over)
worse. Against run 79's eco3 of d615ae0's RTL (-46.5 ps, hold -6.3 ps at FF) the outputs are now
met, but setup and hold are still short. The worst setup paths run from the tx fetch's slot
scanner into its parked entries (`u_tx_fetch.scan_slot` to `parked`), and the global route's
repair already left -58.9 ps there (run 82: -45.4 ps). The top's last routed layout is run 73's,
of d615ae0's RTL. Run 84 synthesized the top of 38249ae (181,586 cells) and laid out nothing of
it, and no top has passed sign-off. `make signoff` on this tree builds both levels anew from
main's RTL, which has not been run, and no hand-off SDC has been written for run 84's layout.

The top's RTL holds run 78's timing trial. Its flow repairs nothing after the tree, and repairs
hold after the global route, once the slice pins are aimed again on the router's parasitics; its
global placement does not time `scan_en` and `scan_mode`. Placed in run 80 on run 79's slice
views, it read -226.1 ps and TNS -118.7 ns at SS with ideal clocks, and its global route ended with
2 overflowed edges after 1 h 48 min; the repair session after it stopped with GRT-0228 at -368.5 ps
and TNS -500.4 ns on the router's parasitics (`make top-grt-resume` takes the route up again from
its saved full route).

The named-cell ECO that closed d615ae0's slice (`ECO3_BYPASS`, `ECO3_VT_SWAPS` and
`flow/odtu_slice/eco_stopped_pins.txt` with `flow/lib/eco_close.tcl`) runs at d615ae0 with
`make slice-eco3` there; this tree keeps its script and pin list but no longer builds it.

Six known case runs and the slice-alone bench still fail on main's RTL, as listed misses:

| Case | What fails on main | Cause as far as traced |
|---|---|---|
| `fetch_full_line` | tributary 3 (all 20 slots of line 0 in 7 rows) underruns | reads overtake the earlier lap of their own row: a row's four words sit in four bank lists that drain at different rates, so a word of the next lap is asked before the earlier lap's words are gone, and it is refused (49 of the first 59 refusals). A refused word waits 20 cycles for the slot scanner, and words that reach the line unread are consumed at line time, so rows turn late and the request port fills within about 1,000 cycles (999 requests in 1,000 cycles, 570 to 679 of them consumes). The region is 28 words, 34 cycles of line, for a row to be read, emptied, credited and written again. A row report from the top with its lap (run 84) left one zero here and mended `fetch_framer_away`, but broke `fetch_stall_order`, `fetch_restart:108` and `tx_starve:50` and grew the tx fetch by about 8,400 cells, so it is not in main's RTL |
| `fetch_back_to_back` | tributaries 12, 44, 58 and 68 (line 0 alone) and 1, 28 and 70 (spanning) send zeros | line 0 ends its burst about 203 words ahead of line 2, and a row of a spanning tributary turns only when the lagging slices have read their words, which they do at most 96 words ahead of their lines. A model of the rows (run 84) leaves tributaries 1, 28 and 70 short by 106, 195 and 244 words whatever order the slice asks in; they would need 8, 18 and 24 rows against the region check's 5, 9 and 14. The overload of `fetch_full_line` then takes the request slots of line 0's own tributaries |
| `fetch_framer_away` | tributary 8 underruns while framer 1 is away | as `fetch_full_line`; the slot scanner's 20-cycle round is what fails here, and a faster scanner alone broke the recovery after a stall in `fetch_stall_order` (run 84) |
| `bench-slice` | underruns with a back-to-back framer and 74% grants (71,584 zero words) | a queue model of four bank lists with the bench's grants and random ownership misses 200 to 292 of 19,120 words with a lead of 96 words, and none only with a lead of about 200 cycles, twice what the 128-word staging allows (run 84). With every request granted the bench passes |
| `cm_client` | tributary 37's 90.6% client backs up to 66 words at Cm 952 in its first payload multiframe | the tx fetch drops a word that finds neither its ring entry free nor a spare (the 8 spares taken by another tributary's starved slots), with no read and no consume, so its row keeps three of four words marked and returns no credit until the line's consume four laps later matches it (716 cycles here). 13 words are dropped so in this case and 29 in `fetch_full_line`. A list of four for such words (`runs/patches/084_tx_fetch_lost_words_trial.patch`, 100 flip-flops a slice) removed them here but not in `fetch_full_line`, and then lines 1 to 3 still sent zeros once the Cm had settled, from cycle 163,571, which is not traced |
| `rx_back_to_back` | slice 3's staging overflows in the first frame of traffic and line 3 is taken down | a refused word stays at the head of its bank list, so every later word of its bank waits behind it. Beside a back-to-back framer slice 3 must send a word a cycle, and tributary 61's words a lap ahead are refused (52 refusals of 31 words, each offered again every 8 cycles) while its staged words grow from 20 to 96. A pool of 128 entries in which such words wait aside for their row's turn passes (run 84) but is not in main's RTL (above) |
| `rx_line_silent_last` | line 3 stops right after the last word of a frame; slices 0 to 2 count staging overflows (RX_STATUS_COUNT 2 1 3 0) and their tributaries lose rows (tributary 10, on line 0 alone, 748), while line 3's lock goes 392 cycles after its last word as it should | such a stop cannot be told from a framer's idle part, so the line is taken out only when its lock goes, and until then the refused words of tributary 78 (five slots on every line) hold a bank list in each other slice until it overflows, the cause of `rx_back_to_back`. The pool trial passes it, with at most 39 words waiting in a slice |

Known weaknesses that no run shows yet, or that only a probe showed:

- A newly enabled or restarted tributary runs at CM_MAX for its first three payload multiframes,
  before the engine has measured its client, so the first words of a slower client go out as
  zeros.
- While the fabric holds words back for a region of one to three rows, its Cm moves by at most an
  eighth of a word a multiframe, so an error in the measured rate drains slowly. The clients held
  at most 23 words in the cases run, but no bound is proved.
- None of the 12 runs has a client slower than CM_MAX, so the Cm engine's lead and small-region
  branches are exercised only by the known cases.
- The plan's example of a 20-slot client at 93.4% comes out of its start at 888 and reaches 889
  only slowly (888 to 889 in the fifth to ninth multiframes), with its client holding up to 91
  words; a one-slot tributary in the same run held 886 for a client of 889.2 (run 84, a scratch
  copy of the bench).
- With TX_EN clear, each slice's TX_UNDERRUN_COUNT grows by about 24,000 a multiframe for its
  enabled slots, and saturates.
- An rx multiframe start that comes within SKEW_LIMIT before a round is due opens that round
  early. No run of the 12 produces a stray start or an RX_EN rise in traffic, so mutants there
  are caught only by the known cases.
- With a good CRC-6 and II alone, C bits that match neither the +1 nor the +2 pattern are read as
  +1 and not counted.
- The tx side runs with thin margins: the credit scanner is busy about 90% of the time at full
  load, and some words reach staging 1 to 3 cycles before the line needs them.
- At a tx restart, a word of the old stream that the line reaches after its slice has started the
  restart multiframe is still consumed. If its row, bank and lap match an unread word of the new
  stream, that word goes out as zeros.
- A consume is sent without an answer that says whether it marked its word.
- The tx store keeps a two-bit lap, so a read or consume exactly four laps ahead matches the row's
  old word. On 38249ae `bench-slice` sent block 303 where 367 was due (run 84).
- After a full fabric stall the RTL sometimes loses a whole row of a tributary that had already
  resumed, so it realigns twice; a bench check for one realignment failed on the clean RTL at
  most start phases and was not kept (run 77).
- The tx store drops a consume three laps ahead of its row, which it cannot tell from one a lap
  behind. When the slice drops a request, the early marks let a row retire several laps in a few
  cycles once the missing consume comes, and the row then runs a lap behind its stream for a time.
- Slice mutant 27 (the stale flag of a parked entry inverted in the tx fetch's follow-up) survives
  sign-off's mutants check (runs 83 and 84), which runs the 12 runs. Whether the known restart cases
  (`tx_enable_running`, `tx_line_restart`) kill it was not tried.
- No tx or rx request has a bound on its wait. The scheduler can keep a slice's short bank list
  from its bank while other slices hold more work for it.

The slice's layout figures in this table are of run 84's eco2 of 38249ae's RTL, from sign-off's
two runs on it, except where a row names another run. The top's layout, timing, IR and clock figures are of
d615ae0's RTL (run 73) or earlier, as named. Cell counts, bench figures, coverage and mutants
name their run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | slice: -54.4 ps at SS (`u_tx_fetch.scan_slot[0]` to `u_tx_fetch.parked[42]`, 129 ends, TNS -2.90 ns), every output met (run 84, eco2 of 38249ae); top of d615ae0 routed and extracted: -127.1 ps at SS (`u_tx_store.written_q[56]` to `mark_valid_q[3]`, TNS -27.3 ns), met at TT (+82.7 ps) and FF (+147.9 ps) in sign-off's `func` (run 73); top of main placed in a study with views from the slice's global route, before any repair: -237.4 ps, TNS -182.8 ns (run 77) | runs 84, 73 and 77 |
| hold at FF | no violation | slice: -10.3 ps at FF (15 ends, `rst_n` into `rst_pin_q`), -1.6 ps at SS (1 end) and -3.8 ps at TT (4 ends) (run 84, eco2 of 38249ae); top of d615ae0 routed: -12.4, -21.1 and -27.0 ps at SS, TT and FF in both modes (run 73) | runs 84 and 73 |
| AXI4-Lite clock | 2.0 ns | met after placement with 115 ps to spare (`u_axi_slave.s_axi_arready`) | run 44 |
| slice cells | about 25,000 (sign-off ceiling 75,000) | 38249ae: 68,482 synthesized (run 84); d615ae0: 65,315, `RETRY_DEPTH` 4 (run 63); the rx staging pool trial 86,112 (run 84) | runs 84 and 63 |
| top cells of its own | about 18,000 (sign-off ceiling 54,000) | 38249ae: 181,586 synthesized (run 84); 181,353 (run 77); 170,054 at 014429a (run 76); 148,386 for d615ae0; 136,506 from the RTL of 6b3bb51 (122,260 without buffers and ties in sign-off's size check) | runs 84, 77, 76, 75 and 45 |
| SRAM macros | 34 | 34 (4 in each slice, 18 in the top) | runs 20 and 23 |
| slice utilization | 56% after the tree | 55.6% routed (sign-off's figure, run 82; 55.7% for d615ae0's slice) | runs 82 and 63 |
| top channels | at most 8 um | 7.83 um between slices; die 320.76 x 577.8 um | runs 2 and 47 |
| SLVT share | at most 32% | slice not counted on run 77's layout (11.7% on d615ae0's after its third ECO, from its netlist, not by the targets check); top 10.0% after the tree (slice copies counted, run 37) | runs 58 and 37 |
| static IR drop | 1% slice, 2% top | slice 0.85% on VSS and 0.55% on VDD (sign-off, run 84, eco2 of 38249ae); top 9.29% on VSS and 6.69% on VDD in sign-off (fails, run 62); both levels added 10.25% and 7.61% against 3% (own IR sum of runs 63 and 62); the grid of run 67 gives 2.15% on VSS and 2.60% on VDD in our own estimate of a placement at the default activity (not sign-off) | runs 84, 62 and 67 |
| flat timing of both levels | setup and hold met in both modes at SS and FF | func: setup -334.6 ps at SS and -10.4 ps at FF, hold -67.2 ps and -39.0 ps; shift: setup met, hold -67.2 and -42.4 ps (routed top, eco3 slice) | run 62 |
| slice and top registers clocked together | each slice copy within 30 ps of the top's mean | at SS, u_slice0 35.4 ps and u_slice1 32.7 ps early, u_slice2 2.5 ps early, u_slice3 18.5 ps late, `axi_clk` 41.1 ps early (routed top, eco3 slice, slow session only, no verdict, run 73); copies 68.8 to 108.3 ps late at SS in run 62 | runs 62 and 73 |
| throughput | `rx_gbps` and `tx_gbps` at least 400 | rx 414.59 Gb/s, tx 418.84 Gb/s (workload, in sign-off's bench check of main's RTL) | run 84 |
| testbench | 12 runs pass, under 40 s together | 12 pass on main (run 84); sign-off's bench check of main's RTL took 715 s at the slice and 293 s at the top beside layout runs (run 84), and 169 s and 164 s on two cores in run 72 (fails); 95% of the time is the design's own evaluation and about 2% the bench's code, so no change to the bench reaches 40 s | runs 84 and 72 |
| coverage | 90% of lines and branches | slice 99.2% and 98.9%, top 98.97% and 97.83% (sign-off's coverage check of main's RTL) | run 84 |
| mutants | 26 of 30 and 14 of 20 | slice 26 and 16 (survivors 0, 19, 20 and 27, and 91, 95, 98 and 109 in control logic, all in the tx fetch and the GMP Cm registers); top 26 and 17 (survivors 6, 17, 22 and 24, and 91, 101 and 106 in control logic) (sign-off's mutants check of main's RTL, the same survivors as in run 83) | run 84 |
| protocol models | no error, under 5 minutes each | no error, 161 s and 88 s | `make model` at a3b4fa5 |

Closed: the specification, interface and review table, the protocol models, the full RTL of both
levels, the bench with its reference model and coverage above 90%, constraints for both modes,
the flow to GDS at both levels with scan swap and stitching, the own checks (floorplan and scan,
scan shift simulation, four-state reset, targets, flat timing and the clock report across the
levels), the slice's layout of 38249ae's RTL with every check of sign-off that ran but slack
passing (run 84, eco2), and, for d615ae0's RTL, the slice's sign-off (runs 63 and 69) and the top's
detailed route without violations (run 62).

Open: the faults of the known cases above, the rx staging mend's cost (run 84), the slice's
layout from main's RTL and its last 54.4 ps of setup and 10.3 ps of hold (run 84's eco2 of
38249ae), the top's layout from main's RTL and its sign-off, the top's timing
(run 80's placement reads -226.1 ps and TNS -118.7 ns at SS, and its global route -368.5 ps and TNS -500.4 ns on the router's parasitics where its repair stopped; run 73's routed top of d615ae0's RTL
missed setup by 127.1 ps at SS and hold by up to 27 ps; run 78's tree needed 8,025 hold buffers), the top's cell count (more than three
times its ceiling; run 19 shows where the cells go), bench time (the design's RTL, not the
bench, takes 95% of it, run 72), the top's IR drop and the combined one, flat timing and the
slices' clock offsets in the top with the one rebudget after them, and `make signoff` from a
clean checkout.

## Building and testing

Tools the project needs: `signoff` (the project's sign-off command, which judges every level),
OpenROAD with ORFS (`$FLOW_HOME`), Yosys with its built-in slang frontend, Verilator, Icarus,
KLayout, and `rumur` (Debian package) for the protocol models. The route stages preload jemalloc
(Debian package `libjemalloc2`) when it is installed, which keeps the detailed router's memory
under 11 GB on the slice.

| Command | What it does |
|---|---|
| `make ci` | the test command, in three lanes side by side: sign-off's lock, design, bench, coverage and mutants checks at both levels, the slice through global placement with its gate, the floorplan and scan check and its damaged case, sign-off's early check at both levels, and the four-state reset check with its damaged case; the last line counts the steps (60 minutes in a clean-clone trial of d584499 with an empty HOME, 9 of 9 steps passed, beside the slice's ECO and sign-off runs; 31 minutes at 9b46ef9 beside lighter work; most of it the mutants of both levels) |
| `make model` | both protocol models (about 3 minutes, outside CI) |
| `make -f tb/bench.mk bench` | the testbench's 12 runs outside sign-off |
| `make -f tb/bench.mk bench-known` | the known cases outside the 12 runs, by group (phases of `tx_skew` and `tx_starve`, the tx fetch side, the tx contexts and store, and the rx side, JC codec and register access), `BENCH_JOBS` at a time, each under 310,000 cycles, with a count in the last line; every case written for the faults found at the ports of d615ae0 fails on that RTL, and the cases of the table under Status fail on main's; `BENCH_KNOWN="tx_skew:300 tx_starve:200"` runs other cases or phases |
| `make -f tb/bench.mk bench-slice` | the slice alone with a back-to-back framer, its store side answered by a model of the top that grants its own bank always and other banks 74% of the time, ownership moving every 1 to 12 cycles; no word may go out as zeros, and TX_UNDERRUN_COUNT must equal the zeros sent (about one second); it fails on main's RTL |
| `make -f tb/bench.mk bench-slice-known` | the slice alone with its rx line, which locks and then stops inside a frame, before (`rx_silent_early`) or a frame after (`rx_silent_frame`) the slice's first rx multiframe start after the lock, at a word from 54 to 850 drawn from the seed; `st_alarm[4]` must give exactly one one-cycle pulse 64 to 80 cycles after the last word and `mf_rx_lock` must fall 384 to 400 cycles after it (well under a second); `SLICE_KNOWN` lists the cases as TEST:SEED; `rx_silent_early` fails on 38249ae's RTL and every case passes on main's |
| `make slice-place`, `make top-place` | each level through placement; `make cells` prints the synthesized cell counts |
| `make top-netlist`, `make top-logic-timing` | the top's synthesized netlist, then its timing at SS before placement with the slices cut out: the 20 worst distinct register-group paths with arrival, slack and depth (`LOGIC_TIMING_PATHS` sets the count), in `build/odtu_top/logic_timing.txt` |
| `make slice-finish`, `make slice-views` | the slice to GDS (through `make slice-route`, so that the detailed router runs with jemalloc), then its LEF and Liberty for the top, one corner a session |
| `make top-route`, `make top-finish` | the top through the global route (resistance-aware, the 30% least-slack nets first, since run 70), the repairs in their own session on the saved database, and the detailed route with jemalloc, then to GDS; before run 68 `make top-finish` went from the global route straight to the detailed route and left the repairs out |
| `make top-eco` | on the finished top, in the flow variant `eco`: an SLVT round on its extraction at SS (`flow/odtu_top/eco_vt.tcl`, paths under 10 ps), then the ECO scripts of `make slice-eco` at SS, TT and FF with the func mode's setup exceptions on the scan data paths (`constraints/odtu_top_eco.sdc`), with the nets of the detailed route's own violations routed again (`make top-eco-place` stops after the edits and repairs); the SLVT stage was tried on the routed slice (run 75), the rest is not run yet |
| `make slice-eco` | the timing ECO on the routed slice at 8 threads, in the flow variant `eco`: input buffers moved to their pins, short outputs' registers and slew drivers upsized, setup and hold repair on the extracted parasitics at SS, TT and FF, legalization of the changed cells only, unrouting of nets whose pins got new access points, global and detailed route (tried again on a DRT-1231 pin), fill, final report and GDS; in run 46 it reached GDS with no DRC violation, but its setup at SS was worse than the base, and the project does not read that variant |
| `make slice-eco2` | the second timing ECO on the routed slice at 8 threads, in the flow variant `eco2`: SLVT swaps in place on short paths, delayed clocks for late input registers with delay stages in front of their scan inputs, hold repair, legalization of the new cells only, the route of `slice-eco`, then Vt swaps on its own extraction that hold the delayed port registers within 45 ps of the mean; in run 53 it reached GDS with no DRC violation and LVS passing, with setup -14.0 ps at SS; on run 84's routed slice of 38249ae it left -54.4 ps and met every output and slew pin, and it is the slice's layout (`SLICE_LAYOUT_VARIANT`) |
| `make slice-eco3` | the third timing ECO at 8 threads, in the flow variant `eco3`, from the finished `eco2`: the repair of `make slice-eco` (port buffers, short outputs' registers and slew drivers upsized, setup by sizing, hold at SS, TT and FF on the extracted parasitics), its route, then the extraction and Vt trim of `slice-eco2`; in run 77 it changed 787 cells and 1,607 nets, routed with one DRT-1231 retry, and left -38.9 ps of setup; on run 79's routed slice it read -46.5 ps; after run 84's eco2 it read -61.1 ps with 5 slew pins over, so it is not the slice's layout |
| `make slice-eco4` | two delay stages in front of the scan inputs in `ECO4_DELAY_PINS` (`flow/lib/eco_delay.tcl`), then eco3's repair on the finished `eco3`; in run 77 it came out worse than eco3 (-71.1 ps) and was not adopted |
| `make top-trial-route` | a trial global route of the top's placement without its tree, 10 extra iterations, to judge a floorplan (about 20 minutes); `scripts/check/column_crossings.tcl` counts the nets across an SRAM column |
| `make slice-clock-slew` | a report of the clock-pin slew under each clock gate of a saved slice stage (`CLOCK_SLEW_SOURCE`, default `4_cts`) at TT with placement parasitics, with the count of register and macro clock pins over 60 ps in its last line (`flow/lib/clock_slew.tcl`; sign-off judges the routed layout) |
| `make slice-report REPORT_SOURCE=6_final` | slack, area and Vt mix of a saved stage at both corners |
| `make check`, `make pictures` | the own floorplan and scan check of the placed levels, and the placement pictures |
| `make scan-sim`, `make xcheck`, `make targets-check` | the own checks, one verdict line each: a scan shift simulation through every chain of both levels' latest placed or routed database, a four-state simulation of both levels' RTL in which no control output may be unknown after reset, and the targets that sign-off does not measure (slice utilization, top channels, SLVT share, SRAM count, and the IR drops of both levels added per rail); `CHECK_SLICE_RESULTS` and `CHECK_TOP_RESULTS` may name another build's results; the top's shift simulation takes about 50 minutes, so these run outside CI |
| `make scan-sim-case`, `make xcheck-case`, `make targets-check-case` | each own check on its damaged input from `tests/cases/`; each passes only when the check fails |
| `make flat-timing`, `make clock-report` | the top linked flat with its four slice copies and each level's SPEF: slack in both modes at SS and FF with the worst slack through every slice port, and the clock arrivals of each level and across the levels; the inputs are make variables (`FLAT_TOP_NETLIST`, `FLAT_SLICE_NETLIST`, `FLAT_TOP_SPEF`, `FLAT_SLICE_SPEF`, `FLAT_SLICE_VIEW`) that default to the routed results; reports in `build/flat`, one verdict line each |
| `make flat-timing-case`, `make clock-report-case` | both on their bad inputs from `tests/cases/flat_cases.mk`; each passes only when the check fails |
| `make scan-func`, `make scan-func-case` | the proof behind the func mode's scan exceptions (`constraints/odtu_top_func.sdc`): on both levels' final netlists linked flat, every scan flip-flop's SE pin holds 0 under func's case analysis, and every `scan_in` port reaches only SI pins through buffers and inverters; the case damages one enable and one D pin in a copy of the top's netlist and passes only when both are found |
| `make signoff` | every level built to GDS, `signoff run` at both levels and the own scripts; from a clean checkout with an empty `build/` that rebuilds everything, and over a kept `build/` it goes on from the last saved stage, since a stage is redone only when its inputs' content changed; it takes longer than a working day (run 68 gives the time of each stage), and its last lines give one verdict per level and one for the own scripts |
| `make handoff` | GDS, LEF, Liberty per corner, netlist and SPEF of each level in `build/handoff`, and one SDC for each level and sign-off mode, written by the timer from the files that the level's sign-off configuration names for that mode, on the final layout (`scripts/flow/handoff_sdc.tcl`; its SDC step was tried by hand on run 77's routed eco3 slice, where func and shift differ in the clock period and the port budgets' reference register; the whole target needs the top's layout) |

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
