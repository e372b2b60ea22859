# Last timing ECO on a routed level: named buffers taken out and Vt swaps in place

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE).odb
set block [ord::get_db_block]

remove_fillers
grt::clear_route_guides

# Bypassed buffers
# Each named buffer is taken out and its loads join its input net. Only these
# nets lose their wires, and the router joins them afresh.
proc bypass {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "no instance $name to bypass"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [$input getName]
}
set changed_nets {}
foreach name $::env(ECO_BYPASS) {
  lappend changed_nets [bypass $block $name]
}
utl::info FLW 991 "[llength $::env(ECO_BYPASS)] buffers bypassed: $::env(ECO_BYPASS)"

# Vt swaps
# The flavours share one layout but for the implant layer, so no wire moves.
foreach {name flavour} $::env(ECO_VT_SWAPS) {
  set master [get_property [get_cells $name] ref_name]
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavour" other
  replace_cell $name $other
  utl::info FLW 992 "$name: $master to $other"
}

# Timing with estimates for the joined nets
# The SDC comes after the edits, so that its reference pin for the port
# budgets is picked on the edited clock tree, as sign-off picks it. The SPEF
# still names the removed nets, which is reported and skipped.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(ECO_SOURCE).spef
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
suppress_message STA 1648
suppress_message STA 1650
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(ODTU_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spef
estimate_parasitics -placement
read_parasitics $spef
est::set_parasitics_src placement
foreach name $changed_nets {
  est::estimate_parasitic_net [sta::find_net $name]
}

# Report
report_tns -max
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 12
}
report_check_types -max_slew -violators -scene slow
foreach name $changed_nets {
  report_checks -through [get_nets $name] -scenes slow -fields {slew cap} -format full_clock_expanded
}

# Port registers furthest from the mean
lassign [::clock_arrival::measure clk] clock_name arrivals means
foreach corner $::env(CORNERS) {
  set offsets {}
  dict for {pin corners} $arrivals {
    lappend offsets [list [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}] \
      [get_full_name $pin]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $offsets] 0 4] {
    puts [format "latest at %s: %.1f ps %s" $corner {*}$entry]
  }
}

# Wires of the joined nets
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 993 "[llength $changed_nets] nets unrouted: $changed_nets"

global_connect
write_db $::env(RESULTS_DIR)/6_eco.odb
