# Clock arrivals of odtu_top with its four slices, one corner a session

set corner $::env(FLAT_CORNER)
set script_dir [file dirname [info script]]
source $script_dir/read_flat.tcl
source $script_dir/arrivals.tcl

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLAT_SDC)
foreach sdc $::env(FLAT_SDC_FUNC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set out [open $::env(FLAT_OUT) w]
puts $out "session func $corner"

# Sinks of each level, and of all levels together
set sinks [clock_sinks]
dict for {clock levels} $sinks {
  set everything {}
  dict for {level entries} $levels {
    set srams 0
    foreach entry $entries {
      incr srams [lindex $entry 2]
    }
    puts $out [format "sinks %s %s %d %.1f %.1f %.1f %d" $clock $level {*}[arrival_figures $entries] $srams]
    lappend everything {*}$entries
  }
  puts $out [format "sinks %s all %d %.1f %.1f %.1f" $clock {*}[arrival_figures $everything]]
}

# Each copy's own tree, from its clock pin
foreach instance $slice_instances {
  set pin [slice_pin_arrival $instance clk]
  if {$pin eq "" || ![dict exists $sinks clk $instance]} {
    puts $out "own $instance clk none"
    continue
  }
  set own {}
  foreach entry [dict get $sinks clk $instance] {
    lassign $entry name arrival
    lappend own [list $name [expr {$arrival - $pin}]]
  }
  puts $out [format "own %s clk %.1f %d %.1f %.1f %.1f" $instance $pin {*}[arrival_figures $own]]
}

puts $out "end"
close $out
