# After the clock tree: SRAM leaves, budgets to the tree's mean arrival, timing repair

# Leaf nets of the tree under a root net, with the location of each leaf's driver.
# A leaf net drives at least one flip-flop. The walk goes through buffers only, so
# it never crosses a clock gate.
proc register_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^S?DFF|^SDF} $master_name]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set xy [lrange [[lindex [$net getBTerms] 0] getFirstPinLocation] 1 2]
      } else {
        set xy [lrange [$driver getAvgXY] 1 2]
      }
      lappend leaves [list $net {*}$xy]
    }
  }
  return $leaves
}

# Half-perimeter in microns of the box around some pins
proc pin_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([ord::microns_to_dbu 1])}]
}

# Small gated branches
# The tree builder gives every clock gate's output a root buffer and a level of
# sink buffers, all BUFx24, even for a gate of ten flops. In the slice of run 79
# that made 964 BUFx24 (421 um2) under 320 gates, most of them among the tx
# fetch entries, where they filled the spot that the detailed route stalled in.
# A gate of at most ODTU_GATE_DIRECT_MAX flops, whose clock pins and its own
# output lie within ODTU_GATE_DIRECT_SPAN um (half-perimeter; 0 sets no bound),
# drives them itself, taking ODTU_GATE_DIRECT_CELL, and its branch buffers are
# removed. The span bounds the wire that the gate drives, and so the slew at
# the farthest flop. The gated flops
# then arrive earlier, which the level's balance chain before the gates takes
# back, and a scan hop between two gates no longer runs through three buffers
# of its own on each side.
set block [ord::get_db_block]
if {[info exists ::env(ODTU_GATE_DIRECT_MAX)]} {
  set direct_master [[ord::get_db] findMaster $::env(ODTU_GATE_DIRECT_CELL)]
  set direct_gates 0
  set direct_buffers 0
  set spread_gates 0
  set direct_span [expr {[info exists ::env(ODTU_GATE_DIRECT_SPAN)] ? $::env(ODTU_GATE_DIRECT_SPAN) : 0}]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gate_net [[$inst findITerm GCLK] getNet]
    if {$gate_net eq "NULL" || [llength [$gate_net getBTerms]]} {
      continue
    }
    set buffers {}
    set sinks {}
    set nets [list $gate_net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          lappend buffers $load
          lappend nets [[$load findITerm Y] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $buffers] == 0 || [llength $sinks] > $::env(ODTU_GATE_DIRECT_MAX)} {
      continue
    }
    if {$direct_span > 0 && [pin_span [concat [list [$inst findITerm GCLK]] $sinks]] > $direct_span} {
      incr spread_gates
      continue
    }

    foreach sink $sinks {
      $sink disconnect
    }
    foreach buffer $buffers {
      set output_net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0} {
        odb::dbNet_destroy $output_net
      }
    }
    foreach sink $sinks {
      $sink connect $gate_net
    }
    $inst swapMaster $direct_master
    incr direct_gates
    incr direct_buffers [llength $buffers]
  }
  utl::info FLW 948 "$direct_gates clock gates drive their flops directly, $direct_buffers branch buffers removed"
  utl::info FLW 949 "$spread_gates clock gates keep their branch buffers, their flops spread over more than $direct_span um"
}

# Scan chains reordered on the built tree
if {[info exists ::env(ODTU_CHAIN_RESTITCH)] && $::env(ODTU_CHAIN_RESTITCH)} {
  source $::env(ODTU_SRC)/scripts/flow/scan_restitch.tcl
}

# SRAM clock pins
# Each SRAM clock pin gets a leaf buffer of its own, driven from the same net as
# the nearest register leaf, so it arrives with that leaf. A pin is 25 fF, about
# the load of a whole leaf. Hung straight on a leaf that the tree builder had
# sized for flip-flops only, the two pins of a macro pushed its far flip-flops to
# 61 ps of slew at the typical corner.
set sram_pins {}
foreach entry $::odtu_sram_clocks {
  lassign $entry inst_name pin_name root_name
  dict lappend sram_pins [list $inst_name $root_name] $pin_name
}

set sram_index 0
dict for {key pin_names} $sram_pins {
  lassign $key inst_name root_name
  set inst [$block findInst $inst_name]
  set iterms {}
  foreach pin_name $pin_names {
    lappend iterms [$inst findITerm $pin_name]
  }
  lassign [lrange [[lindex $iterms 0] getAvgXY] 1 2] pin_x pin_y

  set best {}
  set best_distance {}
  foreach leaf [register_leaves $root_name] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # A clock gate that drives only SRAMs has no tree below it.
  if {$best eq ""} {
    foreach iterm $iterms {
      $iterm connect [$block findNet $root_name]
    }
    utl::info FLW 942 "$inst_name clock pins on $root_name"
    continue
  }

  set leaf_driver [[$best getFirstOutput] getInst]
  foreach iterm $iterms {
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_sram_$sram_index]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    $buffer setLocation [expr {$x - [ord::microns_to_dbu 2]}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$sram_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    utl::info FLW 942 [format "%s/%s on clkbuf_sram_%d, beside %s" $inst_name \
      [[$iterm getMTerm] getName] $sram_index [$leaf_driver getName]]
    incr sram_index
  }
}
global_connect

# Budgets and repair
# The SDC's port delays follow the built tree, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(ODTU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Level's own tree work, such as the balance of a second clock
if {[info exists ::env(ODTU_CLOCK_TCL)]} {
  source $::env(ODTU_CLOCK_TCL)
}
report_clock_latency -include_internal_latency

# Setup repair is held to 200 iterations. On the RTL of ccb1da6 it had not ended
# after 700, with the worst slack standing at -280 ps on u_tx_fetch.parked.
# A level may replace both repairs with ODTU_CTS_REPAIR_ARGS, for example hold
# alone, or leave both to a later stage with the value none.
if {[info exists ::env(ODTU_CTS_REPAIR_ARGS)]} {
  if {$::env(ODTU_CTS_REPAIR_ARGS) ne "none"} {
    repair_timing_helper {*}$::env(ODTU_CTS_REPAIR_ARGS)
  }
} else {
  repair_timing_helper -setup -max_iterations 200
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
