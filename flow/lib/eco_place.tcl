# Timing ECO on a routed level: edits, repair and legalization on extracted parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE).odb
set block [ord::get_db_block]

# Parasitics and constraints
# The SDC's port delays count from the mean clock arrival found when it is
# read, so the SPEF goes in ahead of it, and again after it, because its
# set_load is timed wrongly until the SPEF is read once more.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(ECO_SOURCE).spef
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
  report_worst_slack -max
  report_tns -max
  foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only
  }
}
report_slack "routed"

# Each instance's master and place, and each net's pins, to find what changed
proc layout_state {block} {
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}
lassign [layout_state $block] insts_before nets_before

# The stored guides of the routed database are dropped, since the global
# route after the repair makes them afresh.
remove_fillers
grt::clear_route_guides
set_dont_use $::env(DONT_USE_CELLS)

# Input port buffers
# A store-side input may be registered far from its pin. Its input buffer was
# placed beside the register, so the port's own driver carried the whole wire
# (27 fF and 106 ps at SS on txr_rdata[98]). Where setup is short, the buffer
# moves to the pin and is upsized to drive the wire.
set port_buffer_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set port_margin $::env(ECO_PORT_MARGIN)
set core [$block getCoreArea]
set port_nets {}
foreach port [get_ports -filter "direction == input"] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set buffer [$iterm getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins [$buffer getName]/[[$iterm getMTerm] getName]] slack_max]
  if {$slack > $port_margin} {
    continue
  }
  lassign [lrange [$bterm getFirstPinLocation] 1 2] pin_x pin_y
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  replace_cell [$buffer getName] [$port_buffer_master getName]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_nets [$net getName] [[[$buffer findITerm Y] getNet] getName]
}
utl::info FLW 960 "[expr {[llength $port_nets] / 2}] input buffers moved to their pins"

# Output registers
# An output whose setup is short is launched by a register that may sit far
# from its pin (the last flop of scan chain 3 drives about 160 um to the east
# edge). Scan flops are on the dont-use list, so no repair resizes them, and
# each such register is swapped here for the strongest flop of its kind.
set output_registers {}
foreach port [all_outputs] {
  set ends [find_timing_paths -to $port -path_delay max]
  if {![llength $ends] || [get_property [lindex $ends 0] slack] > $port_margin} {
    continue
  }
  set start [get_property [lindex $ends 0] startpoint]
  set register [get_cells -quiet -of_objects $start]
  if {![llength $register]} {
    continue
  }
  set master [get_property $register ref_name]
  if {![regexp {^SDFHx\d(_ASAP7_75t_\w+)$} $master -> flavor]} {
    continue
  }
  dict set output_registers [get_full_name $register] SDFHx4$flavor
}
dict for {name master} $output_registers {
  replace_cell $name $master
}
utl::info FLW 964 "[dict size $output_registers] output registers upsized"

# Slew drivers
# The detailed route left a few nets over the slew limit at SS (the scan
# enable of 74 clock gates, one NAND2 with six loads). Each such net's driver
# takes the strongest cell of its family.
sta::redirect_string_begin
report_check_types -max_slew -violators -scene slow
set slew_report [sta::redirect_string_end]
set slew_drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    dict set slew_drivers [get_full_name $inst] [get_property $inst ref_name]
  }
}
dict for {name master} $slew_drivers {
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> family drive strong flavor]} {
    continue
  }
  set best $master
  foreach cell [get_lib_cells -quiet ${family}*${flavor}] {
    set cell_name [get_name $cell]
    if {[regexp "^$family\(\\d+)$strong$flavor\$" $cell_name -> size] && $size > $drive} {
      set drive $size
      set best $cell_name
    }
  }
  if {$best ne $master} {
    replace_cell $name $best
    utl::info FLW 965 "slew driver $name: $master to $best"
  }
}

# Estimates for the repair
# The estimator is set up by one estimate of every net, and the SPEF then
# replaces it, except on the nets of the moved buffers. Reading a SPEF marks
# the parasitics as routed, which sends the resizer to global routes for its
# buffer trees, so the source is set back to placement. The repair estimates
# the nets that it changes itself. The layout is edited outside the repair
# only before this, because the estimator refuses the repair after edits that
# it has not seen.
estimate_parasitics -placement
read_parasitics $spef
est::set_parasitics_src placement
foreach name $port_nets {
  est::estimate_parasitic_net [sta::find_net $name]
}
report_slack "port buffers"
# The ports whose paths are printed here are the level's own (ECO_REPORT_INPUTS
# and ECO_REPORT_OUTPUTS, the slice's store inputs and scan outputs by default).
set report_inputs [expr {[info exists ::env(ECO_REPORT_INPUTS)] ? $::env(ECO_REPORT_INPUTS) : "txr_rdata*"}]
set report_outputs [expr {[info exists ::env(ECO_REPORT_OUTPUTS)] ? $::env(ECO_REPORT_OUTPUTS) : "scan_out*"}]
report_checks -through [get_ports $report_inputs] -scenes slow -fields {slew cap} -format full_clock_expanded
report_checks -to [get_ports $report_outputs] -scenes slow -fields {slew cap} -format full_clock_expanded
report_check_types -max_slew -violators -scene slow

# Setup and hold repair
# Setup repair neither adds nor removes buffers. After the SPEF is read, both
# moves build their buffer trees from global routes, and on the routed slice
# they crashed in getPinGridPositions (RSZ-0074 after an incremental global
# route), with or without stored guides and with the source set to placement.
# Hold is repaired at the typical corner as well, which sign-off times and the
# flow does not.
#
# grt::have_routes loads the stored guides into the router. Without that call
# the router's database callbacks crashed in addDirtyNet at the first resize.
utl::info FLW 963 "global routes held before the repair: [grt::have_routes]"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -max_iterations $::env(ECO_SETUP_ITERATIONS) -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_slack "repaired"

# Legalization
# Untouched cells are locked, so that only new, resized and moved cells move.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name]
      && [dict get $insts_before $name] eq $state} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets
# A net is routed again when its pins changed or one of its cells was moved
# or resized.
lassign [layout_state $block] insts_after nets_after
set changed_insts {}
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
    dict set changed_insts $name 1
  }
}
set changed_nets {}
dict for {name pins} $nets_after {
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach pin $pins {
    if {$changed} {
      break
    }
    set changed [dict exists $changed_insts [file dirname $pin]]
  }
  if {$changed} {
    lappend changed_nets $name
  }
}

# Nets of the route's own violations
# Where the source's detailed route left violations (ECO_DRC_REPORT), their
# nets lose their wires with the changed ones, so that the ECO's detailed
# route takes them afresh.
set drc_nets {}
if {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""} {
  set stream [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach token [lrange [split [string trim $line] " "] 1 end] {
      if {[regexp {^net:(.+)$} $token -> name] && [$block findNet $name] ne "NULL"} {
        dict set drc_nets $name 1
      }
    }
  }
  close $stream
  foreach name [dict keys $drc_nets] {
    if {$name ni $changed_nets} {
      lappend changed_nets $name
    }
  }
  utl::info FLW 966 "[dict size $drc_nets] nets of the route's violations are routed again"
}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "[dict size $changed_insts] cells and [llength $changed_nets] nets changed"

global_connect
write_db $::env(RESULTS_DIR)/6_eco.odb
