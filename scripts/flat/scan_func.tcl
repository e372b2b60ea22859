# Scan data in func: no SI value reaches a register, at both levels

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design odtu_top

set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLAT_SDC)
foreach sdc $::env(FLAT_SDC_FUNC) {
  read_sdc $sdc
}

set out [open $::env(FLAT_OUT) w]
set failures 0

proc fail {message} {
  global out failures
  incr failures
  if {$failures <= 20} {
    puts $out "FAIL $message"
  }
}

# Scan enables
# With SE at 0 the scan flip-flop's next state is that of D alone (Liberty's
# next_state), so each enable must be held at 0 by the mode's case analysis.
set flops 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
  incr flops
  set enable [get_pins [get_full_name $cell]/SE]
  set value [sta::pin_sim_logic_value $enable]
  if {$value ne "0"} {
    fail "enable [get_full_name $enable] is $value in func"
  }
}
puts $out "flops $flops"
if {$flops == 0} {
  fail "no scan flip-flop found"
}

# Scan inputs
# Each scan_in port is followed through buffers, other gates and the slices'
# pins up to the first register pin or port, which must be an SI pin of a
# scan flip-flop or a scan_out port.
proc loads_of {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {[llength $inner]} {
        lappend loads {*}[loads_of $inner]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

foreach port [get_ports scan_in*] {
  set name [get_full_name $port]
  set data_pins 0
  set seen [dict create]
  set nets [get_nets -quiet $name]
  if {![llength $nets]} {
    fail "$name has no net"
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach output [get_ports -quiet -of_objects $net] {
      if {[get_property $output direction] eq "output"} {
        if {![string match scan_out* [get_full_name $output]]} {
          fail "$name reaches port [get_full_name $output]"
        }
      }
    }
    foreach pin [loads_of $net] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      if {[string match SDF* $master]} {
        if {$pin_name eq "SI"} {
          incr data_pins
        } else {
          fail "$name reaches [get_full_name $pin] ($master)"
        }
      } elseif {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
        set cell_name [get_full_name $cell]
        if {[dict exists $seen $cell_name]} {
          continue
        }
        dict set seen $cell_name 1
        foreach driven [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets {*}[get_nets -quiet -of_objects $driven]
        }
      } else {
        fail "$name reaches [get_full_name $pin] ($master)"
      }
    }
  }
  puts $out "port $name si_pins $data_pins buffers [dict size $seen]"
  if {$data_pins == 0} {
    fail "$name reaches no SI pin"
  }
}

puts $out "failures $failures"
close $out
