# Floorplan and scan check of a placed level against the specification's targets

set block_db $::env(CHECK_DB)
set level $::env(DESIGN_NAME)
read_db $block_db
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}
proc pass {message} {
  puts "ok    $message"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Targets
# Utilization counts cells, taps and macros over the core, as sign-off does.
# The slice's 56% holds for the routed block. The tree and repair add about 8%
# of cell area after placement, so a placed slice must lie between 48% and 56%.
# From the clock tree on, the slice is held to 56% within 2 points, about half
# of what the tree and repair add, since the outline is fixed before either is known.
set targets {
  odtu_slice {
    utilization {48 56}
    routed_utilization {54 58}
    aspect {1.15 1.25}
    top_layer M6
    supply_pin_layer M6
    pins {
      {ln_rx_* west south}
      {ln_tx_* west north}
      {rxw_* east south}
      {jc_* east south}
      {txr_* east north}
      {cm_* east any}
      {cfg_* east any}
      {st_* east any}
      {mf_* east any}
      {scan_in* west any}
      {scan_out* west any}
      {scan_en east any}
      {scan_mode east any}
    }
    macros {
      {fakeregfile_128x64 *rx* R0 south 2}
      {fakeregfile_128x64 *tx* MY north 2}
    }
    chains {clk {0 4}}
  }
  odtu_top {
    top_layer M7
    supply_pin_layer M9
    channel 8.0
    pins {
      {ln* west any}
      {fab_* east any}
      {s_axi_* south any}
      {irq south any}
    }
    macros {
      {odtu_slice u_slice* R0 any 4}
      {fakeregfile_128x64 *rx* R0 any 8}
      {fakeregfile_128x64 *tx* MY any 8}
      {fakeram7_128x64 * R0 any 2}
    }
    chains {clk {16 4} axi_clk {20 1}}
  }
}
set target [dict get $targets $level]

set core [$block getCoreArea]
set die [$block getDieArea]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Utilization and shape
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Once the clock port drives a tree rather than the registers, the tree's
# buffers are in and the routed window applies.
set tree 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
    set tree 0
    break
  }
}
set window utilization
set stage placed
if {$tree && [dict exists $target routed_utilization]} {
  set window routed_utilization
  set stage "after the tree"
}
if {[dict exists $target $window]} {
  lassign [dict get $target $window] low high
  set text [format "utilization %.1f%% (target %s %s to %s)" $utilization $stage $low $high]
  if {$utilization < $low || $utilization > $high} { fail $text } else { pass $text }
} else {
  pass [format "utilization %.1f%% (not a target at this level)" $utilization]
}
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  set aspect [expr {double([$core dx]) / [$core dy]}]
  set text [format "core aspect %.3f (target %s to %s)" $aspect $low $high]
  if {$aspect < $low || $aspect > $high} { fail $text } else { pass $text }
}

# Routing layers
set top_layer [dict get $target top_layer]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
} else {
  pass "signal routing up to $top_layer"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_pin_layer]] getRoutingLevel]
set bad_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level_number [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level_number == $supply_level} {
          incr supply_pins
        }
      } elseif {$level_number > $top_level} {
        incr bad_pins
      }
    }
  }
}
if {$bad_pins > 0} { fail "$bad_pins signal pin shapes above $top_layer" } else { pass "no signal pin above $top_layer" }
if {$supply_pins == 0} {
  fail "no supply pin on [dict get $target supply_pin_layer]"
} else {
  pass "$supply_pins supply pin shapes on [dict get $target supply_pin_layer]"
}

# Pin sides
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
foreach rule [dict get $target pins] {
  lassign $rule pattern side half
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set y [[$bterm getBBox] yCenter]
    set in_half [expr {$half eq "any" || ($half eq "south" && $y < $core_mid_y) || ($half eq "north" && $y > $core_mid_y)}]
    if {[pin_side $bterm] ne $side || !$in_half} {
      lappend wrong [$bterm getName]
    }
  }
  if {$count == 0} {
    fail "no pin matches $pattern"
  } elseif {$wrong ne ""} {
    fail "[llength $wrong] of $count $pattern pins off the $side edge ($half): [lrange $wrong 0 4]"
  } else {
    pass "$count $pattern pins on the $side edge ($half)"
  }
}

# Macros and keep-outs
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set all_macros {}
foreach rule [dict get $target macros] {
  lassign $rule master_name pattern orientation half count
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set wrong {}
  foreach inst $found {
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set in_half [expr {$half eq "any" || ($half eq "south" && $y < $core_mid_y) || ($half eq "north" && $y > $core_mid_y)}]
    if {[$inst getOrient] ne $orientation || !$in_half} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    lappend all_macros $inst
  }
  if {[llength $found] != $count} {
    fail "[llength $found] $master_name instances match $pattern, not $count"
  } elseif {$wrong ne ""} {
    fail "$master_name $pattern not $orientation in the $half half: $wrong"
  } else {
    pass "$count $master_name $pattern placed $orientation ($half)"
  }
}
# Rows never enter a keep-out. Cells are held to it only once they are legalized,
# because global placement still lets them overlap the halo.
set row_intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $all_macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x
        && [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y} {
      incr row_intruders
      break
    }
  }
}
if {$row_intruders > 0} {
  fail "$row_intruders rows inside a macro keep-out"
} else {
  pass "no row inside a macro keep-out"
}

set legalized [expr {![info exists ::env(CHECK_GLOBAL_PLACEMENT)] || $::env(CHECK_GLOBAL_PLACEMENT) != 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {!$legalized} {
    break
  }
  if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $all_macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x
        && [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y} {
      incr intruders
      break
    }
  }
}
if {!$legalized} {
  puts "note  cells against keep-outs not judged before legalization"
} elseif {$intruders > 0} {
  fail "$intruders cells inside a macro keep-out of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
} else {
  pass "macro keep-outs of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um are clear"
}

# Slice stack and channels at the top
if {[dict exists $target channel]} {
  set limit [ord::microns_to_dbu [dict get $target channel]]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "odtu_slice"} {
      lappend slices [list [[$inst getBBox] yMin] $inst]
    }
  }
  set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
  set index 0
  set previous ""
  foreach inst $slices {
    if {[$inst getName] ne "u_slice$index"} {
      fail "slice $index from the south is [$inst getName]"
    }
    if {$previous ne ""} {
      set gap [expr {[[$inst getBBox] yMin] - [[$previous getBBox] yMax]}]
      if {$gap > $limit || $gap < 0} {
        fail [format "channel of %.2f um between %s and %s" [um $gap] [$previous getName] [$inst getName]]
      } else {
        pass [format "channel of %.2f um between %s and %s" [um $gap] [$previous getName] [$inst getName]]
      }
    }
    set previous $inst
    incr index
  }

  # The top region starts with the first row east of the slices.
  set slice_east [[[lindex $slices 0] getBBox] xMax]
  set region_west [$die xMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $slice_east && [$box xMin] < $region_west} {
      set region_west [$box xMin]
    }
  }
  set gap [expr {$region_west - $slice_east}]
  set text [format "channel of %.2f um between the slices and the top region" [um $gap]]
  if {$gap > $limit} { fail $text } else { pass $text }
}

# Scan chains, traced from each scan input
# The top's axi_clk passes a chain of about 40 delay buffers ahead of its tree.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 128} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan inputs and scan outputs that a net reaches through buffers and inverters
# Repair buffers a long wire about every 35 um, so the top's last chain reaches
# its south pin from the north end of the region through 17 buffers.
proc next_scan_input {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && $nets ne ""} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
dict for {clock plan} [dict get $target chains] {
  lassign $plan first count
  for {set port $first} {$port < $first + $count} {incr port} {
    set bterm [$block findBTerm "scan_in\[$port\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "scan_in\[$port\] is missing or unconnected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {1} {
      set next [next_scan_input $net]
      if {$next eq "" || [string match scan_out* $next]} {
        set end $next
        break
      }
      incr length
      set last $next
      dict set clocks [clock_root [$next findITerm CLK]] 1
      set net [[$next findITerm QN] getNet]
      if {$length > 100000} {
        break
      }
    }
    incr chained $length
    set problems {}
    if {$end ne "scan_out\[$port\]"} {
      lappend problems "ends at '$end'"
    }
    if {[dict keys $clocks] ne [list $clock]} {
      lappend problems "clocks [dict keys $clocks]"
    }
    if {$last ne "" && [string match -nocase "*sync*stage1*" [$last getName]]} {
      lappend problems "ends on the synchronizer stage [$last getName]"
    }
    if {$length == 0} {
      lappend problems "holds no flop"
    }
    if {$problems ne ""} {
      fail "chain $port on $clock: [join $problems {, }]"
    } else {
      pass "chain $port on $clock: $length flops"
    }
  }
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
} else {
  pass "all $scan_flops scan flops are on a chain"
}

if {$failures > 0} {
  puts "floorplan check of $level: $failures failures"
  exit 1
}
puts "floorplan check of $level: clean"
