# Flat timing of odtu_top with its four slices, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set script_dir [file dirname [info script]]
source $script_dir/read_flat.tcl
source $script_dir/arrivals.tcl

# Constraints of the mode on the built trees
# The SDC takes its mode from SIGNOFF_MODE, and with clock_tree_built set it
# counts the port delays from the mean register arrival.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_SDC)
if {$mode eq "func"} {
  foreach sdc $::env(FLAT_SDC_FUNC) {
    read_sdc $sdc
  }
}
set_propagated_clock [all_clocks]

# Test enables in shift
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which leaves every gated register untimed. In shift the constant is
# therefore moved from the scan_en port to the scan flip-flops' own enables, and
# the gates see scan_en as data.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend enables $pin
      }
    }
  }
  set_case_analysis 1 $enables
}

set out [open $::env(FLAT_OUT) w]
set paths_file $::env(FLAT_OUT).paths
file delete $paths_file
puts $out "session $mode $corner"

# Parasitics
# A tree's dummy loads and unread inputs drive no load, so only drivers that
# have a load count as missing.
set annotation_file $::env(FLAT_OUT).annotation
sta::redirect_file_begin $annotation_file
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set missing [dict create odtu_top 0]
foreach instance $slice_instances {
  dict set missing $instance 0
}
set listing [open $annotation_file]
foreach line [split [read $listing] "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set nets [get_nets -quiet -of_objects $driver]
  } else {
    set nets [get_nets -quiet $name]
  }
  set loads 0
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        incr loads
      }
    }
  }
  if {$loads} {
    dict incr missing [level_of $name]
  }
}
close $listing
dict for {level count} $missing {
  puts $out "unannotated $level $count"
}

# Whole design
set ps 1e12
puts $out [format "setup_slack_ps %.1f" [expr {[sta::worst_slack_cmd max] * $ps}]]
puts $out [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $out [format "hold_slack_ps %.1f" [expr {[sta::worst_slack_cmd min] * $ps}]]
sta::redirect_file_append_begin $paths_file
puts "== worst setup path, $mode $corner"
report_checks -path_delay max -format full_clock_expanded
puts "== worst hold path, $mode $corner"
report_checks -path_delay min -format full_clock_expanded
sta::redirect_file_end

# Slice ports
# The worst slack through a port is read at the leaf pins beyond it: the top's
# loads of an output, and the slice's own loads of an input.
proc pin_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc beyond_port {instance port} {
  if {[get_property $port direction] eq "output"} {
    set net [get_nets -of_objects $port]
  } else {
    set net [get_nets -quiet $instance/[get_property $port lib_pin_name]]
  }
  set loads {}
  if {![llength $net]} {
    return $loads
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

set boundary_worst {}
foreach instance $slice_instances {
  foreach port [get_pins $instance/*] {
    set bit [get_property $port lib_pin_name]
    if {$bit eq "clk"} {
      continue
    }
    set loads [beyond_port $instance $port]
    set setup [pin_slack $loads max]
    set hold [pin_slack $loads min]
    puts $out [format "port %s %s %s %s %s" $instance $bit [get_property $port direction] \
      [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
    foreach side {max min} slack [list $setup $hold] {
      if {$slack ne "" && (![dict exists $boundary_worst $instance $side] || $slack < [lindex [dict get $boundary_worst $instance $side] 0])} {
        dict set boundary_worst $instance $side [list $slack $port]
      }
    }
  }
}

# Requests to the bank arbiters
# The top's arbiters take these fields straight from the pins, so each copy's
# worst one is reported by name in both directions.
set request_fields {
  rxw {rxw_valid rxw_bank* rxw_row* rxw_lap*}
  txr {txr_valid txr_consume txr_stale txr_bank* txr_row* txr_lap*}
}
foreach instance $slice_instances {
  dict for {direction fields} $request_fields {
    set ports {}
    foreach field $fields {
      lappend ports {*}[get_pins $instance/$field]
    }
    foreach side {max min} {
      set worst ""
      foreach port $ports {
        set slack [pin_slack [beyond_port $instance $port] $side]
        if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
          set worst [list $slack $port]
        }
      }
      if {$worst eq ""} {
        puts $out "request $instance $direction $side none"
        continue
      }
      lassign $worst slack port
      set path [lindex [find_timing_paths -through $port -path_delay $side] 0]
      puts $out [format "request %s %s %s %.1f %s %s %s" $instance $direction $side $slack [get_full_name $port] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      sta::redirect_file_append_begin $paths_file
      puts "== R9 request $direction of $instance, $side, $mode $corner"
      report_checks -through $port -path_delay $side -format full_clock_expanded
      sta::redirect_file_end
    }
  }
}

# Clocking across the levels
# Each copy's clock pin arrival, its own tree, and its register mean against the
# top's, with the copy's worst boundary path in each direction of time.
set sinks [clock_sinks]
if {![dict exists $sinks clk odtu_top]} {
  error "no top register is clocked by clk"
}
lassign [arrival_figures [dict get $sinks clk odtu_top]] count low top_mean high
puts $out [format "clock top clk %d %.1f %.1f %.1f" $count $low $top_mean $high]
foreach instance $slice_instances {
  lassign [arrival_figures [dict get $sinks clk $instance]] count low mean high
  set pin [slice_pin_arrival $instance clk]
  puts $out [format "clock %s clk %d %.1f %.1f %.1f pin %.1f offset %.1f" $instance $count $low $mean $high \
    $pin [expr {$mean - $top_mean}]]
  foreach side {max min} {
    lassign [dict get $boundary_worst $instance $side] slack port
    puts $out [format "boundary %s %s %.1f %s" $instance $side $slack [get_full_name $port]]
    sta::redirect_file_append_begin $paths_file
    puts "== R10 worst boundary path of $instance, $side, $mode $corner"
    report_checks -through $port -path_delay $side -format full_clock_expanded
    sta::redirect_file_end
  }
}

puts $out "end"
close $out
