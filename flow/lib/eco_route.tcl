# Detailed route and fill after a timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/6_eco_grt.odb

detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
  -droute_end_iter 64 -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 962 "nets are left unrouted after the ECO's detailed route"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
