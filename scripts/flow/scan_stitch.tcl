# Scan chains stitched by location after global placement

set block [ord::get_db_block]

# Clock port that a register pin is reached from, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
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
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Serpentine order inside a band: rows of about 5 um, alternate rows reversed,
# from south to north, or from north to south with south_last
proc serpentine {insts {south_last 0}} {
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / 5.0)}]
    dict lappend rows $row [list $x $inst]
  }
  set order {}
  set reverse 0
  set row_order [lsort -integer [dict keys $rows]]
  if {$south_last} {
    set row_order [lreverse $row_order]
  }
  foreach row $row_order {
    set entries [lsort -integer -index 0 [dict get $rows $row]]
    if {$reverse} {
      set entries [lreverse $entries]
    }
    foreach entry $entries {
      lappend order [lindex $entry 1]
    }
    set reverse [expr {!$reverse}]
  }
  return $order
}

# Flop whose clock comes from a clock gate
proc gated_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc first_stage {inst} {
  return [string match -nocase "*sync*stage1*" [$inst getName]]
}

# Port buffer placed at its pin, legalized later by detailed placement
proc port_buffer {bterm input_net output_net name} {
  set master [[ord::get_db] findMaster $::env(ODTU_PORT_BUFFER)]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Remove a net that drives nothing, with the tie cell or buffers behind it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

# Scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

# ODTU_CHAINS gives clock:first_port:count for each clock of the level, so a
# chain never mixes clocks.
set planned {}
foreach chain_set $::env(ODTU_CHAINS) {
  lassign [split $chain_set :] clock first_port count
  dict set planned $clock [list $first_port $count]
}
foreach clock [dict keys $domains] {
  if {![dict exists $planned $clock]} {
    utl::error FLW 920 "[llength [dict get $domains $clock]] scan flops on '$clock' have no chain"
  }
}

dict for {clock plan} $planned {
  lassign $plan first_port count
  if {![dict exists $domains $clock]} {
    utl::error FLW 921 "no scan flop on $clock"
  }

  # Bands of equal size from south to north, one chain each. With
  # ODTU_CHAIN_BANDS = columns the bands run from west to east instead, and each
  # chain ends in its band's southern row, next to the scan ports on the south
  # edge, since the last flop's output is timed to its port in functional mode.
  set columns [expr {[info exists ::env(ODTU_CHAIN_BANDS)] && $::env(ODTU_CHAIN_BANDS) eq "columns"}]
  set axis [expr {$columns ? 0 : 1}]
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] {list $inst [lindex [$inst getLocation] $axis]}]]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set band [lmap entry [lrange $flops $start $end] {lindex $entry 0}]
    if {[info exists ::env(ODTU_CHAIN_SPLIT_GATED)] && $::env(ODTU_CHAIN_SPLIT_GATED)} {
      # Gated and ungated flops apart
      # The OCV derate on the clock path that two flops do not share is what
      # fails a scan hop's hold, and a gated and an ungated flop share only the
      # clock port. On run 79's slice tree, 3,233 of the 3,300 scan-input hold
      # buffers sat on hops across gates, and stitching each band's gated and
      # ungated flops as two serpentines, the second back towards the chain's
      # end, cut the flow's repair from 3,289 to 2,364 buffers.
      set gated {}
      set ungated {}
      foreach inst $band {
        if {[gated_flop $inst]} {
          lappend gated $inst
        } else {
          lappend ungated $inst
        }
      }
      set order [concat [serpentine $ungated [expr {!$columns}]] [serpentine $gated $columns]]
    } else {
      set order [serpentine $band $columns]
    }

    # A chain must not end on a synchronizer's first stage, or the scan output
    # would be timed from that stage.
    if {[first_stage [lindex $order end]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set port [expr {$first_port + $chain}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]

    # Chain input
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $in_net
    }
    set net [odb::dbNet_create $block "scan_chain${port}_in"]
    port_buffer $scan_in $in_net $net "scan_in_buffer$port"

    # Flops, each QN into the next SI
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
      }
    }

    # Chain output, in place of the RTL's constant
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      remove_unloaded $old_net
    }
    set out_net [odb::dbNet_create $block "scan_chain${port}_out"]
    $scan_out connect $out_net
    port_buffer $scan_out $net $out_net "scan_out_buffer$port"

    utl::info FLW 922 "scan chain $port on $clock: [llength $order] flops"
  }
}

# Supplies of the port buffers and of the cells that placement added
global_connect
