# odtu_top flow settings

export DESIGN_NAME = odtu_top
export DESIGN_NICKNAME = odtu_top
export PLATFORM = asap7
# The project's make hands the flow a copy of the inputs (ODTU_SRC), and a direct
# call of the flow reads the checkout.
export ODTU_SRC ?= $(ODTU_ROOT)
export ODTU_FLOW = $(ODTU_SRC)/flow

# Sources and constraints
# The slice is a hardened block here. Its RTL gives synthesis the ports only.
TOP_SOURCES ?= $(ODTU_SRC)/rtl/top
SLICE_SOURCES ?= $(ODTU_SRC)/rtl/slice
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(ODTU_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(SLICE_SOURCES)/*.sv)) $(sort $(wildcard $(TOP_SOURCES)/*.sv))
export SYNTH_BLACKBOXES = odtu_slice
export SDC_FILE = $(ODTU_SRC)/constraints/odtu_top.sdc
export ODTU_SDC = $(SDC_FILE)

# Libraries
SLICE_VIEWS ?= $(ODTU_ROOT)/build/odtu_slice/views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(SLICE_VIEWS)/odtu_slice.lef
export ADDITIONAL_LIBS = $(ODTU_VIEWS)/fakeregfile_128x64_SS.lib $(ODTU_VIEWS)/fakeram7_128x64_SS.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ODTU_VIEWS)/fakeregfile_128x64_SS.lib \
  $(ODTU_VIEWS)/fakeram7_128x64_SS.lib $(SLICE_VIEWS)/odtu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ODTU_VIEWS)/fakeregfile_128x64_FF.lib \
  $(ODTU_VIEWS)/fakeram7_128x64_FF.lib $(SLICE_VIEWS)/odtu_slice_fast.lib
# The typical corner is read only by the ECO on the routed top, which repairs
# hold there too, since sign-off times it.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ODTU_VIEWS)/fakeregfile_128x64_TT.lib \
  $(ODTU_VIEWS)/fakeram7_128x64_TT.lib $(SLICE_VIEWS)/odtu_slice_typical.lib
export GDS_ALLOW_EMPTY = fake.*

# The slices' layout goes into the top's GDS, so that the hand-off GDS is whole.
SLICE_LAYOUT_VARIANT ?= base
SLICE_GDS ?= $(ODTU_ROOT)/build/odtu_slice/results/asap7/odtu_slice/$(SLICE_LAYOUT_VARIANT)/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# Synthesis
export SYNTH_SCRIPT = $(ODTU_FLOW)/lib/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ODTU_ICG_MIN_FLOPS = 8

# After the tree of run 37's first pass, 62 of the 265 clock gates missed their
# enable check, by up to 614 ps, because a gate is clocked one gated branch
# before the registers that launch its enable, and these enables come from the
# stores' row lookups late in the cycle. These groups take a data enable: the rx
# store's selected row, landing tributary and fabric and spare data, and the tx
# store's per-row tributary, first and last flags.
export ODTU_ICG_EXCLUDE = u_rx_store.sel_onehot_q* u_rx_store.land_trib_q* u_rx_store.spare_data_q* \
  u_rx_store.fab_data* u_tx_store.trib_q* u_tx_store.first_q* u_tx_store.last_q*

# Floorplan
# Four slices of 164.592 x 137.97 um stacked with 7.83 um channels make 575.37 um
# of core height. Across, the core holds the 6.05 um strip, a slice, one channel
# and 140 um of top region. At 98 um the region's trial global routes overflowed,
# by 3,309 edges with the cells spread at density 0.45 (run 21) and by 54,000 or
# more with them gathered round the store bands at 0.60 (run 26), and the router
# then took the top's wires out over the slices, where only M7 is free. The 42 um
# more give the region three sevenths more tracks. One row more than the stack
# needs is added, because place_macro moves each slice up onto the track grid.
export DIE_AREA = 0 0 320.76 577.8
export CORE_AREA = 1.08 1.08 319.68 576.72
export ODTU_SLICE_STRIP = 6.048
export ODTU_SLICE_CHANNEL = 7.83
export FOOTPRINT_TCL = $(ODTU_FLOW)/odtu_top/pins.tcl
export POST_FLOORPLAN_TCL = $(ODTU_SRC)/scripts/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ODTU_FLOW)/odtu_top/macros.tcl
# Each store's eight SRAMs stand in two rows of four across the region, rx
# centred at 38% of the core height with pins west, tx at 62% with pins east,
# and the contexts between them. A column of eight, as the plan had it, left
# only M6 for the slices' east-west traffic over 325 um of height, and its
# trial global route kept 1,493 overflowed edges (run 47). One row of eight
# routed globally with no overflow and placed at -186 ps (run 55), but its pin
# sides faced the next macro across 5.9 um of free gap, and its detailed route
# was ended twice by the out-of-memory killer at about 38 GB. Two rows of four
# leave 24.3 um between macros and also route globally with no overflow.
export ODTU_STORE_LAYOUT ?= rows2
export ODTU_STORE_ROWS ?= 0.38 0.62
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(ODTU_FLOW)/odtu_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The top's own cells fill about a third of its region. At 0.45 they covered
# the region's full height, and each store's row logic spread over 300 um or
# more. At 0.60 they gathered round the store bands, which took the worst path
# from -723 to -256 ps, but that placement overflowed in global routing (run 26).
# 0.48 in the wider region keeps the bands' gathering with less local crowding.
export PLACE_DENSITY = 0.48
export PRE_GLOBAL_PLACE_TCL = $(ODTU_FLOW)/odtu_top/place_pre.tcl
export PRE_RESIZE_TCL = $(ODTU_FLOW)/odtu_top/resize_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(ODTU_SRC)/scripts/flow/scan_stitch.tcl
export ODTU_CHAINS = clk:16:4 axi_clk:20:1
export ODTU_CHAIN_BANDS = columns
export ODTU_CHAIN_SPLIT_GATED = 1
export ODTU_PORT_BUFFER = $(word 1,$(MIN_BUF_CELL_AND_PORTS))

# Timing repair
# Setup repair at the floorplan stalled for over 20 minutes on the reset fanout
# without gain, so synthesis buffers are only removed there and setup is
# repaired once the tree is built.
export REMOVE_ABC_BUFFERS = 1
export TNS_END_PERCENT = 5
# Sign-off holds 8 ps of hold uncertainty already. In the slice a margin of 10
# put a buffer on nearly every scan hop (run 34), and the top has 16,000 flops.
export HOLD_SLACK_MARGIN = 3
export SKIP_CTS_REPAIR_TIMING = 1

# Clock tree
# SRAM clock pins leave the clock nets before the tree and join its register
# leaves after it.
export ODTU_SRAM_MASTERS = fakeregfile_128x64 fakeram7_128x64

# The slices' clock pins leave the tree too and get trunks of their own from
# the clk port, a BUFx12 each 60 um, padded until each pin leads the top's
# registers by the slice's mean insertion delay. The pads and the axi_clk chain
# are BUFx12 too, the tree's own cell, since BUFx2 chains slowed down at SS
# against the tree by a tenth (run 62).
export ODTU_BLOCK_MASTERS = odtu_slice
export ODTU_BLOCK_CLOCK_PIN = clk
export ODTU_TRUNK_CELL = BUFx12_ASAP7_75t_L
export ODTU_TRUNK_SPACING = 60
export ODTU_SLICE_LATENCY = $(SLICE_VIEWS)/odtu_slice_slow.latency
export PRE_CTS_TCL = $(ODTU_FLOW)/lib/clock_pre.tcl
export POST_CTS_TCL = $(ODTU_FLOW)/lib/clock.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
  -macro_clustering_max_diameter 15
export ODTU_CLOCK_TCL = $(ODTU_FLOW)/odtu_top/clock_balance.tcl
export ODTU_CLOCK_CHAIN_CELL = BUFx12_ASAP7_75t_L

# Gates of at most 16 flops within 30 um (half-perimeter of the gate's and the
# flops' clock pins) drive them directly, as ICGx5, without the tree builder's
# branch of BUFx24 under each gate (flow/lib/clock.tcl), and the scan chains are
# then reordered on the built tree before its hold repair
# (scripts/flow/scan_restitch.tcl). Sign-off holds register clock pins to 60 ps
# of slew at TT. The wider a direct gate's flops stand, the slower its clock
# edge: on the slice (run 82) the worst pin under a gate of 30 um reads 40.5 ps
# with placement parasitics (make slice-clock-slew), and sign-off reads 42.8 ps
# at most on the routed slice.
export ODTU_GATE_DIRECT_MAX = 16
export ODTU_GATE_DIRECT_CELL = ICGx5_ASAP7_75t_R
export ODTU_GATE_DIRECT_SPAN = 30
export ODTU_CHAIN_RESTITCH = 1

# Nothing is repaired after the tree. Setup repair there ran 130 passes in 15
# minutes on paths 20 or more logic levels deep in the stores and left the
# worst slack where it was (-836 ps, then -821 ps). Hold repair there judged
# the slices against the tree's own aim, which read the top's registers about
# 100 ps earlier than the built tree clocks them, and put 8,025 buffers on the
# slices' rxw_data and fab_tx_data paths along the slices' east edge, where the
# global route then kept its overflow for two hours (run 78). Hold is repaired
# after the global route, once the slice pins are aimed again on the router's
# parasitics (flow/lib/route_repair.tcl).
export ODTU_CTS_REPAIR_ARGS = none
export SKIP_REPORT_METRICS = 1

# Routing
# Layer capacities are set before global routing only, so that placement keeps
# the platform's figures.
export PRE_GLOBAL_ROUTE_TCL = $(ODTU_FLOW)/odtu_top/route.tcl

# The router stops after its 30 extra rounds with any overflow left, which is
# judged before the detailed route is started. In run 37 a second round of 30
# followed the first and ran for over an hour without an end.
#
# The router also weighs resistance in its layer choice and routes the 30% of
# nets with the least slack first. On run 69's tree database, judged on the
# router's parasitics at SS before the clock aim, that took the worst path from
# -335.6 to -114.5 ps and the TNS from -158.0 to -18.3 ns, with 1.8% less wire.
# Without it the congestion rounds had sent nets in the tx store's logic on
# detours three to four times their pins' span (a 101 um net routed 377 um,
# mostly on M6 and M7 up and back). The route takes 30 instead of 16 minutes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion \
  -critical_nets_percentage 30
export ENABLE_RESISTANCE_AWARE = 1

# The flow's own repair at global routing is replaced by the hook, which aims
# the slice clock pins again and repairs slew, capacitance, setup and hold on
# the router's parasitics. Setup repair after the tree made no gain on the
# stores' deep paths of the older RTL.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(ODTU_FLOW)/lib/route_repair.tcl
export ODTU_GRT_CLOCK_TCL = $(ODTU_FLOW)/odtu_top/clock_rebalance.tcl
# Extraction less the router's estimate, in ps, on run 73's layout, the first
# extracted one with the route settings above: the top's mean clock arrival,
# then each slice pin per trunk buffer and once more at every pin. The aim put
# the pins within 492.6 to 506.6 ps of a 496.8 ps target, with run 62's offsets
# (-38.8 and 3.5), so the top's registers at 751.0 ps for the slice's 254.2 ps,
# and extraction read them at 785.5 ps. It read the pins at 503.7, 506.7, 536.3
# and 558.0 ps for slices 0 to 3, whose trunks have 1, 4, 6 and 9 buffers (the
# tree stage of run 68, on the same floorplan). A line through those errors
# gives 7.3 ps more a buffer and -6.9 ps at each pin. Each copy's registers also sit 246.4 ps behind its pin in the
# top, 7.8 ps less than the slice view's 254.2 ps, so the pin offset takes that
# too, to centre the slices on the top's registers.
export ODTU_GRT_TREE_BIAS = -4.3
export ODTU_GRT_TRUNK_BIAS = 10.8
export ODTU_GRT_PIN_BIAS = -14.7
# With the rx and tx store steps of run 61 the worst register path placed at
# -115.8 ps over 602 ends, so setup repair on the router's parasitics is
# worth a bounded try.
export ODTU_GRT_SETUP_ITERATIONS = 200
# After that repair the cells on paths still under 40 ps at SS take SLVT, up to
# a quarter of the top's own cells (the specification allows 32%). On run 67's
# placement with ideal clocks one such round took 1,546 cells to SLVT (11.0 to
# 12.0%) and the worst path from -125.7 ps to met, with hold unchanged. In run
# 71 a margin of 10 ps left a TNS of -1.0 ns on the router's parasitics, and
# the extracted layout of run 73 then read the tx store's paths 36 ps worse
# (-127.1 ps, TNS -27.3 ns), so the margin covers that gap.
export ODTU_GRT_VT_MARGIN = 40
export ODTU_GRT_VT_SHARE = 25
# The router's parasitics left 468 pins over the 0.32 ns slew limit in the
# extracted layout of run 62 (up to 0.49 ns), so repair_design aims lower.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10
# In run 55 the hold repair here took the TNS from -3.69 to -0.29 ns in about
# 480 passes and then added a buffer a pass for over 300 more with no gain,
# while u_tx_store.lines_q[251]/SI stayed at -26.3 ps, so it stops at 500.
export ODTU_GRT_HOLD_ITERATIONS = 500

# Final report
export PRE_FINAL_REPORT_TCL = $(ODTU_FLOW)/odtu_top/final_pre.tcl

# ECO on the routed top (make top-eco, flow variant eco, flow/lib/eco_place.tcl)
# It times the extracted layout at SS, TT and FF, with the func mode's setup
# exceptions on the scan data paths (constraints/odtu_top_eco.sdc). Input
# buffers of ports with less than ECO_PORT_MARGIN (ps) of setup move to their
# pins as ECO_PORT_BUFFER, drivers of nets over the slew limit at SS take the
# strongest cell of their family, setup is repaired by sizing and Vt only, to
# ECO_SETUP_MARGIN, and hold to ECO_HOLD_MARGIN at all three corners.
export ECO_PORT_BUFFER = BUFx6f_ASAP7_75t_SL
export ECO_PORT_MARGIN = 20
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
export ECO_SETUP_ITERATIONS = 150
# Before the repairs, every LVT or RVT cell on a path under ECO_VT_MARGIN (ps)
# at SS takes SLVT (flow/odtu_top/eco_vt.tcl), within ODTU_GRT_VT_SHARE.
export ECO_VT_MARGIN = 10
export ECO_REPORT_INPUTS = ln0_rx_data*
export ECO_REPORT_OUTPUTS = scan_out*
