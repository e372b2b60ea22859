# Slice clock pins and axi_clk aimed again on the router's parasitics

# The tree stage aims on placement parasitics. Against the extracted layout of
# run 62 those put the top's registers 71 ps late and the slice pins 32 to
# 72 ps early, so the slices' registers ran 69 to 108 ps behind the top's at
# SS. After global routing each trunk has its layers, so the aim is taken
# again here: root delays hold the top's tree back when a slice is late, pads
# hold back an early slice, and the axi_clk chain follows the clk tree.
#
# The router's parasitics still differ from extraction, by the offsets in the
# level's settings: one for the top's register mean (ODTU_GRT_TREE_BIAS), one
# for each trunk buffer of a slice pin (ODTU_GRT_TRUNK_BIAS) and one for every
# slice pin (ODTU_GRT_PIN_BIAS, zero where unset). All are added here.
source $::env(ODTU_FLOW)/odtu_top/clock_procs.tcl
set ::odtu_clock_parasitics -global_routing

# mean_clock_arrival comes from the helper that the SDC sources. Reading the
# SDC itself again here left the parasitics in a state that repair_design
# refused (EST-0104). The port budgets count from a register near the mean,
# so they move with the tree without it.
set sdc_file [open $::env(ODTU_SDC)]
regexp -line {^source\s+(\S+)} [read $sdc_file] -> helper
close $sdc_file
source $helper

proc count_insts {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Clock arrivals as extraction will give them
proc top_mean {} {
  return [expr {[mean_clock_arrival clk slow] + $::env(ODTU_GRT_TREE_BIAS)}]
}

proc pin_arrivals {slices} {
  set pin_bias 0.0
  if {[info exists ::env(ODTU_GRT_PIN_BIAS)] && $::env(ODTU_GRT_PIN_BIAS) ne ""} {
    set pin_bias $::env(ODTU_GRT_PIN_BIAS)
  }
  set arrivals {}
  dict for {slice_name arrival} [slice_arrivals $slices] {
    set trunk [count_insts ${slice_name}_trunk_*]
    dict set arrivals $slice_name [expr {$arrival + $trunk * $::env(ODTU_GRT_TRUNK_BIAS) + $pin_bias}]
  }
  return $arrivals
}

# The newest pad of a trunk, next to the port, is taken out again.
proc remove_trunk_pad {block slice_name clk_net} {
  set index [expr {[count_insts ${slice_name}_pad_*] - 1}]
  set pad [$block findInst ${slice_name}_pad_$index]
  set net [[$pad findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $clk_net
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}

# Edits go between the two: new cells are legalized and routed, and the
# parasitics estimated again, before the next measurement.
proc begin_edit {} {
  global_route -start_incremental
}

proc route_new_cells {} {
  detailed_placement
  if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) eq "1"} {
    global_route -end_incremental -resistance_aware
  } else {
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
}

set latency_file [open $::env(ODTU_SLICE_LATENCY)]
regexp {^clk ([0-9.]+)} [read $latency_file] -> insertion
close $latency_file

set block [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]
lassign [lrange [[lindex [$clk_net getBTerms] 0] getFirstPinLocation] 1 2] clk_x clk_y
set start_x [ord::dbu_to_microns $clk_x]
set start_y [expr {[ord::dbu_to_microns $clk_y] + 2.0}]
set master [[ord::get_db] findMaster $::env(ODTU_CLOCK_CHAIN_CELL)]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(ODTU_BLOCK_MASTERS)} {
    lappend slices [$inst getName]
  }
}
set slices [lsort $slices]

estimate_parasitics -global_routing
set top_mean [top_mean]
set arrivals [pin_arrivals $slices]
foreach slice_name $slices {
  utl::info FLW 971 [format "%s: pin at %.1f ps, due at %.1f (top registers at %.1f)" \
    $slice_name [dict get $arrivals $slice_name] [expr {$top_mean - $insertion}] $top_mean]
}

# Root delays
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set late [expr {$latest - ($top_mean - $insertion)}]
if {$late > 5.0} {
  set index [count_insts clk_root_delay_*]
  begin_edit
  add_root_delay $block $master $index $clk_net $start_x $start_y
  route_new_cells
  set step [expr {[top_mean] - $top_mean}]
  if {$step < 1.0} {
    utl::error FLW 972 [format "a root delay added only %.1f ps" $step]
  }
  set more [expr {int(round($late / $step)) - 1}]
  begin_edit
  for {set added 0} {$added < $more} {incr added} {
    incr index
    add_root_delay $block $master $index $clk_net $start_x $start_y
  }
  route_new_cells
  set top_mean [top_mean]
  set arrivals [pin_arrivals $slices]
  utl::info FLW 973 [format "%d root delays of %.1f ps, top registers at %.1f ps" \
    [expr {$more + 1}] $step $top_mean]
}

# Pads: one round measures each trunk's step, the next adds the rest, and a
# last one trims each pin to within half a step of the target.
set target [expr {$top_mean - $insertion}]
set padded {}
begin_edit
foreach slice_name $slices {
  if {[dict get $arrivals $slice_name] < $target - 5.0} {
    add_trunk_pad $block $master $slice_name [count_insts ${slice_name}_pad_*] $clk_net $start_x $start_y
    lappend padded $slice_name
  }
}
set before $arrivals
route_new_cells
if {[llength $padded]} {
  set top_mean [top_mean]
  set target [expr {$top_mean - $insertion}]
  set arrivals [pin_arrivals $slices]
  begin_edit
  foreach slice_name $padded {
    set pad_step($slice_name) [expr {[dict get $arrivals $slice_name] - [dict get $before $slice_name]}]
    if {$pad_step($slice_name) < 1.0} {
      utl::error FLW 974 [format "a pad on the %s trunk added only %.1f ps" $slice_name $pad_step($slice_name)]
    }
    set more [expr {int(round(($target - [dict get $arrivals $slice_name]) / $pad_step($slice_name)))}]
    for {set added 0} {$added < $more} {incr added} {
      add_trunk_pad $block $master $slice_name [count_insts ${slice_name}_pad_*] $clk_net $start_x $start_y
    }
  }
  route_new_cells
  set top_mean [top_mean]
  set target [expr {$top_mean - $insertion}]
  set arrivals [pin_arrivals $slices]
  set trimmed 0
  begin_edit
  foreach slice_name $padded {
    set error [expr {[dict get $arrivals $slice_name] - $target}]
    if {$error < -0.5 * $pad_step($slice_name)} {
      add_trunk_pad $block $master $slice_name [count_insts ${slice_name}_pad_*] $clk_net $start_x $start_y
      incr trimmed
    } elseif {$error > 0.5 * $pad_step($slice_name) && [count_insts ${slice_name}_pad_*] > 0} {
      remove_trunk_pad $block $slice_name $clk_net
      incr trimmed
    }
  }
  route_new_cells
  if {$trimmed} {
    set top_mean [top_mean]
    set target [expr {$top_mean - $insertion}]
    set arrivals [pin_arrivals $slices]
  }
}
foreach slice_name $slices {
  utl::info FLW 975 [format "%s: %d pads, pin at %.1f ps for a target of %.1f" $slice_name \
    [count_insts ${slice_name}_pad_*] [dict get $arrivals $slice_name] $target]
}

# axi_clk chain
set port_net [[$block findBTerm axi_clk] getNet]
lassign [lrange [[lindex [$port_net getBTerms] 0] getFirstPinLocation] 1 2] pin_x pin_y
set gap [expr {[top_mean] - [mean_clock_arrival axi_clk slow]}]
utl::info FLW 976 [format "axi_clk arrives %.1f ps before clk" $gap]
if {$gap > 5.0} {
  set index [count_insts axi_clk_delay_*]
  begin_edit
  add_chain_buffer $block $port_net $master $index $pin_x $pin_y
  route_new_cells
  set step [expr {$gap - [top_mean] + [mean_clock_arrival axi_clk slow]}]
  if {$step < 1.0} {
    utl::error FLW 977 [format "an axi_clk chain buffer added only %.1f ps" $step]
  }
  set more [expr {int(round($gap / $step)) - 1}]
  begin_edit
  for {set added 0} {$added < $more} {incr added} {
    incr index
    add_chain_buffer $block $port_net $master $index $pin_x $pin_y
  }
  route_new_cells
  utl::info FLW 978 [format "%d more axi_clk buffers of %.1f ps leave %.1f ps" [expr {$more + 1}] $step \
    [expr {[top_mean] - [mean_clock_arrival axi_clk slow]}]]
}
