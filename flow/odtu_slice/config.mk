# odtu_slice flow settings

export DESIGN_NAME = odtu_slice
export DESIGN_NICKNAME = odtu_slice
export PLATFORM = asap7
# The project's make hands the flow a copy of the inputs (ODTU_SRC), and a direct
# call of the flow reads the checkout.
export ODTU_SRC ?= $(ODTU_ROOT)
export ODTU_FLOW = $(ODTU_SRC)/flow

# Sources and constraints
SLICE_SOURCES ?= $(ODTU_SRC)/rtl/slice
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(ODTU_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(SLICE_SOURCES)/*.sv))
export SDC_FILE = $(ODTU_SRC)/constraints/odtu_slice.sdc
export ODTU_SDC = $(SDC_FILE)

# Libraries
# The SRAM views are run-time copies of the kit's typical view, scaled to each corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ODTU_VIEWS)/fakeregfile_128x64_SS.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ODTU_VIEWS)/fakeregfile_128x64_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ODTU_VIEWS)/fakeregfile_128x64_FF.lib
# The typical corner is used only for the slice's timing view, which the top's
# sign-off reads.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ODTU_VIEWS)/fakeregfile_128x64_TT.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_SCRIPT = $(ODTU_FLOW)/lib/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ODTU_ICG_MIN_FLOPS = 8

# After the tree of the RTL of 892a388, the worst clock gate enables missed by 40
# to 150 ps, where the gate's clock came about 140 ps before that of the
# registers launching the enable. These groups take a data enable instead: the
# retry FIFO entries (enable from this cycle's arbitration), the tx follow-up
# request and the rx Cm of the current multiframe.
export ODTU_ICG_EXCLUDE = *u_retry.entry_* u_tx_fetch.follow_* u_rx_gmp.cm_cur*

# Floorplan
# The core is sized for 56% after the clock tree. The slice of 16018f5 reads 41.7%
# at global placement on the 176.904 x 147.96 um core of 37a464a, and the tree and
# its repair added 6 to 8 points on earlier RTL. Aiming at 49.5% at global placement
# asks for 0.843 times that core: 162.432 x 135.81 um (3,008 sites by 503 rows,
# 1.196:1) with 1.08 um of margin.
export DIE_AREA = 0 0 164.592 137.97
export CORE_AREA = 1.08 1.08 163.512 136.89
export FOOTPRINT_TCL = $(ODTU_FLOW)/odtu_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(ODTU_SRC)/scripts/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ODTU_FLOW)/odtu_slice/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(ODTU_FLOW)/odtu_slice/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
# After global placement the store-side port buffers go to their pins
# (flow/lib/port_buffers.tcl) and the scan chains are stitched by location.
export POST_GLOBAL_PLACE_TCL = $(ODTU_FLOW)/odtu_slice/place_post.tcl
export ODTU_CHAINS = clk:0:4
export ODTU_PORT_BUFFER = $(word 1,$(MIN_BUF_CELL_AND_PORTS))

# Timing repair
# Setup repair at the floorplan stalled for over 20 minutes on the reset fanout
# without gain, so synthesis buffers are only removed there and setup is
# repaired once the tree is built.
export REMOVE_ABC_BUFFERS = 1
export TNS_END_PERCENT = 5
# Sign-off already holds 8 ps of hold uncertainty. With 10 ps more here, every
# scan hop needed a buffer (4,023 of the 6,656 hold buffers were on scan inputs,
# since the scan input's hold at FF reaches 12.7 ps against a clock-to-output of
# about 25 ps), and the buffers crowded the tx fetch logic into overflow.
export HOLD_SLACK_MARGIN = 3
export SKIP_CTS_REPAIR_TIMING = 1

# Clock tree
# The tree builder clusters the clock gates as macro sinks, by default in groups
# of four up to 67 um across, and the wire inside such a cluster set the gated
# flip-flops apart by up to 83 ps. Clusters of at most 15 um and BUFx12 below the
# root kept every flip-flop within 12 ps of the mean before timing repair.
#
# The clock nets take no double-spacing rule. A third of the 320 gates sit among
# the tx fetch queues, and with the rule their 420 tree buffers' nets overflowed
# global routing there (gcells with 15 to 22 tracks carrying 210).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
  -macro_clustering_max_diameter 15 -apply_ndr none

# SRAM clock pins leave the clock nets before the tree and get leaf buffers of
# their own after it.
export ODTU_SRAM_MASTERS = fakeregfile_128x64
export PRE_CTS_TCL = $(ODTU_FLOW)/lib/clock_pre.tcl
export POST_CTS_TCL = $(ODTU_FLOW)/lib/clock.tcl

# The clock gates' tree is held back to the register tree's mean arrival.
export ODTU_CLOCK_TCL = $(ODTU_FLOW)/odtu_slice/clock_balance.tcl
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
export SKIP_REPORT_METRICS = 1

# Routing
# Layer capacities are set before global routing only, so that placement keeps
# the platform's figures.
export PRE_GLOBAL_ROUTE_TCL = $(ODTU_FLOW)/odtu_slice/route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(ODTU_FLOW)/lib/route_repair.tcl
export ODTU_GRT_SETUP_ITERATIONS = 200

# ECO
# The ECO on the routed slice times hold at the typical corner as well
# (TYPICAL_LIB_FILES above), since sign-off holds it there and the stages above
# repair at slow and fast only.
export ECO_PORT_BUFFER = BUFx6f_ASAP7_75t_SL
export ECO_PORT_MARGIN = 20
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
export ECO_SETUP_ITERATIONS = 150
# The ECO of variant eco2 (eco_skew.tcl) delays the clock of each input
# register with less setup than ECO_SKEW_MARGIN (ps) at SS by stages of
# ECO_SKEW_CELL, and its hold repair may add at most ECO_HOLD_BUFFER_PERCENT
# of the cells as buffers. After the route, eco_trim.tcl holds each delayed
# port register within ECO_PORT_SKEW (ps) after the mean, and slows a cell on
# a short hold path only where its setup slack at SS stays above ECO_TRIM_SPARE (ps).
export ECO_SKEW_CELL = BUFx2_ASAP7_75t_R
export ECO_SKEW_MARGIN = 10
export ECO_HOLD_BUFFER_PERCENT = 0.5
export ECO_PORT_SKEW = 45
export ECO_TRIM_SPARE = 40
