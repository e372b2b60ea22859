# Clock-pin slew under each clock gate, at the one corner in CORNERS
#
# A report, not a check: sign-off's clocks check judges the routed layout on its
# own extraction. This reads a saved stage with placement parasitics, so that the
# flow's clock gate settings can be judged right after the tree. Each line gives
# a gate, its cell, its loads, how many of them are buffers, the half-perimeter
# of its clock pins in um and the worst slew among its loads in ps. The last
# line counts the register and macro clock pins over CLOCK_SLEW_LIMIT ps.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(ODTU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set out [open $::env(CLOCK_SLEW_REPORT) w]
puts $out "# gate cell loads buffers span_um worst_slew_ps worst_pin ($::env(CORNERS))"
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ICG* $master_name]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set net [$gclk getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [lrange [$gclk getAvgXY] 1 2] x y
  set xs [list $x]
  set ys [list $y]
  set loads 0
  set buffers 0
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
    incr loads
    if {[string match BUF* [[$load getMaster] getName]]} {
      incr buffers
    }
    set pin_name "[$load getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([ord::microns_to_dbu 1])}]
  puts $out [format "%s %s %d %d %.1f %.1f %s" [$inst getName] $master_name $loads $buffers $span $worst $worst_pin]
}

# Register and macro clock pins: every sink of the clock that is not a gate or
# a buffer
set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $::env(CLOCK_SLEW_LIMIT)} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "clock pins %d, over %s ps %d, worst %.1f ps at %s (%s, placement parasitics)" \
  $pins $::env(CLOCK_SLEW_LIMIT) $over $worst $worst_pin $::env(CORNERS)]
puts $out "# $line"
close $out
utl::info FLW 975 $line
