# Mean clock arrival at a routed block's registers, for the one corner in CORNERS
#
# The level above aims each copy's clock pin this far ahead of its own
# registers. The view's clock tree paths give only the shortest and longest.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set ::clock_tree_built 1
read_sdc $::env(ODTU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set mean [mean_clock_arrival clk $corner]
utl::info FLW 970 [format "mean clk arrival at the registers: %.1f ps (%s)" $mean $corner]
file mkdir $::env(VIEW_DIR)
set out [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.latency w]
puts $out [format "clk %.1f" $mean]
close $out
