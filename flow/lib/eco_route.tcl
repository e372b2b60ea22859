# Detailed route and fill after a timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/6_eco_grt.odb
set block [ord::get_db_block]

# Pins that stopped an earlier try
# A try that stops with DRT-1231 adds its pin to this list, and the next try
# unroutes that pin's net and routes it globally afresh (run 46).
set stopped_pins $::env(RESULTS_DIR)/6_eco_stopped_pins.txt
if {[file exists $stopped_pins]} {
  set stream [open $stopped_pins]
  set names [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
  foreach name $names {
    set inst [$block findInst [file dirname $name]]
    set net [[$inst findITerm [file tail $name]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 967 "[$net getName] unrouted for $name"
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 30 -allow_congestion -verbose
}

# The access stored by the access stage is computed again here. With
# -no_pin_access, the route of run 46 stopped with DRT-1231 in its third
# iteration on an untouched scan input.
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
  -droute_end_iter 64 -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 962 "nets are left unrouted after the ECO's detailed route"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set output 6_1_fill.odb
if {[info exists ::env(ECO_ROUTE_OUTPUT)]} {
  set output $::env(ECO_ROUTE_OUTPUT)
}
write_db $::env(RESULTS_DIR)/$output
