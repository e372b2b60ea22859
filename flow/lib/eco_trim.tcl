# Vt swaps on the routed ECO, timed on its own extraction

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_routed.odb

# Parasitics of eco_extract.tcl
set spef $::env(RESULTS_DIR)/6_eco_routed.spef
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(ODTU_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spef

proc report_slack {stage} {
  puts "== $stage"
  report_tns -max
  foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5
  }
  report_check_types -max_slew -violators -scene slow
}
report_slack "routed"

# Cells on paths under a margin
# A later search frees the path ends of an earlier one, so each list of paths
# is read out before anything else is timed.
proc cells_on_paths {delay corner margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $cells]
}

proc flavour_master {master flavour} {
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavour" other]
      && $other ne $master && [llength [get_lib_cells -quiet */$other]]} {
    return $other
  }
  return ""
}

# Port registers near the mean
# A port register must be clocked within 50 ps of the mean arrival at every
# corner, and three stages in front of a register that was 25 ps early put it
# about 60 ps late at SS. Where a delayed register is clocked later than the
# mean by more than ECO_PORT_SKEW (ps), the deepest stage of its chain that is
# not yet SLVT takes a faster flavour (RVT to LVT to SLVT), and the arrivals
# are measured again. The helper is the one the SDC reads for its budgets.
set skew_limit [expr {$::env(ECO_PORT_SKEW) * 1e-12}]
set faster {R L L SL}
for {set round 0} {$round < 6} {incr round} {
  lassign [::clock_arrival::measure clk] clock_name arrivals means
  set late {}
  dict for {pin corners} $arrivals {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![string match clkskew* [get_full_name [get_cells -of_objects $driver]]]} {
      continue
    }
    dict for {corner time} $corners {
      if {$time - [dict get $means $corner] > $skew_limit} {
        lappend late $pin
        break
      }
    }
  }
  set swapped {}
  foreach pin $late {
    set stage [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    while {[string match clkskew* [get_full_name $stage]]} {
      set master [get_property $stage ref_name]
      regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
      if {$flavour ne "SL"} {
        if {[get_full_name $stage] ni $swapped} {
          replace_cell $stage [flavour_master $master [dict get $faster $flavour]]
          lappend swapped [get_full_name $stage]
        }
        break
      }
      set input [get_pins -of_objects $stage -filter "direction == input"]
      set stage [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    }
  }
  utl::info FLW 983 "port skew round $round: [llength $late] delayed registers late, [llength $swapped] stages faster"
  if {![llength $swapped]} {
    break
  }
}

# Setup
set setup_margin $::env(ECO_SETUP_MARGIN)
for {set round 0} {$round < 6} {incr round} {
  set swapped 0
  foreach name [cells_on_paths max slow $setup_margin] {
    set fast [flavour_master [get_property [get_cells $name] ref_name] SL]
    if {$fast ne ""} {
      replace_cell $name $fast
      incr swapped
    }
  }
  utl::info FLW 980 "setup round $round: $swapped cells to SLVT"
  if {$swapped == 0} {
    break
  }
}

# Hold
# A combinational cell on a short path takes a slower flavour (SLVT to LVT,
# LVT to RVT) where its own setup slack at SS stays above the spare margin.
# Flops keep theirs.
set hold_margin $::env(ECO_HOLD_MARGIN)
set spare $::env(ECO_TRIM_SPARE)
set slower {SL L L R}
for {set round 0} {$round < 4} {incr round} {
  set candidates {}
  foreach corner $::env(CORNERS) {
    lappend candidates {*}[cells_on_paths min $corner $hold_margin]
  }
  set swapped 0
  foreach name [lsort -unique $candidates] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]
        || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] || $flavour eq "R"} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength $output] || [get_property [lindex $output 0] slack_max] < $spare} {
      continue
    }
    replace_cell $name [flavour_master $master [dict get $slower $flavour]]
    incr swapped
  }
  utl::info FLW 981 "hold round $round: $swapped cells to a slower flavour"
  if {$swapped == 0} {
    break
  }
}

# Slew drivers
sta::redirect_string_begin
report_check_types -max_slew -violators -scene slow
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] \
      -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set fast [flavour_master [get_property $inst ref_name] SL]
    if {$fast ne ""} {
      replace_cell $inst $fast
      utl::info FLW 982 "slew driver [get_full_name $inst] to $fast"
    }
  }
}
report_slack "trimmed"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
