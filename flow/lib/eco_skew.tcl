# Timing ECO on a routed level with little disturbance: Vt swaps in place,
# delayed clocks for late input registers, and hold buffers

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE).odb
set block [ord::get_db_block]

# Parasitics and constraints
# The SPEF goes in ahead of the SDC, whose port delays count from the mean
# clock arrival, and again after it, as in eco_place.tcl.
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
  report_tns -max
  foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_checks -path_delay min_max -scenes $corner -format end
  }
  report_check_types -max_slew -violators -scene slow
}
report_slack "routed"

# Each instance's footprint and place, and each net's pins
# The kit's Vt flavours of a cell share one layout but for the implant layer,
# so a swap between them keeps every pin and wire where it was. The flavour
# is left out of the footprint, and such a swap changes no net.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
proc layout_state {block} {
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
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

remove_fillers
grt::clear_route_guides
set_dont_use $::env(DONT_USE_CELLS)

# Vt swaps for setup
# Every LVT or RVT cell on a path under the margin at SS, the launching flop
# included, takes the SLVT flavour of its cell. Rounds repeat while paths stay
# short and cells are left to swap.
proc faster_master {master} {
  if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast]
      && [llength [get_lib_cells -quiet */$fast]]} {
    return $fast
  }
  return ""
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set swaps 0
for {set round 0} {$round < 8} {incr round} {
  # A later search frees the path ends of an earlier one, so each list of
  # paths is read out before anything else is timed.
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  set on_paths {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        dict set on_paths [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $on_paths] {
    set fast [faster_master [get_property [get_cells $name] ref_name]]
    if {$fast ne ""} {
      replace_cell $name $fast
      incr swapped
    }
  }
  utl::info FLW 970 "Vt round $round: [llength $paths] endpoints under $setup_margin ps at SS, $swapped cells to SLVT"
  incr swaps $swapped
  if {$swapped == 0} {
    break
  }
}
utl::info FLW 971 "$swaps cells swapped to SLVT for setup"

# Slew drivers
# The driver of each net over the slew limit at SS takes SLVT first. One still
# over the limit takes the strongest cell of its family, which changes its
# footprint and its nets.
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene slow
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] [get_property $inst ref_name]
    }
  }
  return $drivers
}
dict for {name master} [slew_drivers] {
  set fast [faster_master $master]
  if {$fast ne ""} {
    replace_cell $name $fast
    utl::info FLW 972 "slew driver $name: $master to $fast"
  }
}
dict for {name master} [slew_drivers] {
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

# Delayed clocks for input registers
# The store-side input registers sit about 120 um west of their pins, and the
# port's own driver carries that wire (138 ps at SS on txr_rdata[20]), while
# their leaves clock them about 60 ps before the mean that the input budget
# counts from. Each such register whose setup stays short gets its clock
# through k stages of BUFx2_R (k up to 3), tapped from one chain per leaf.
# The hold of its own input shrinks by more than setup gains, because of the
# derates, so k is the one that leaves the most of the smaller of the two at
# every corner. Per stage, on the routed slice: setup +26 ps at SS, hold -32,
# -22 and -15.6 ps at SS, TT and FF.
set skew_cell $::env(ECO_SKEW_CELL)
set stage_setup 26.0
set stage_hold {slow 32.0 typical 22.0 fast 15.6}
set skew_margin $::env(ECO_SKEW_MARGIN)
set late_inputs {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max $skew_margin] {
  set data_pin [get_property $path endpoint]
  if {![$data_pin is_top_level_port] && [[get_property $path startpoint] is_top_level_port]} {
    lappend late_inputs [get_full_name $data_pin] [get_property $path slack]
  }
}
set stages {}
foreach {data_name setup} $late_inputs {
  set data_pin [get_pins $data_name]
  set register [get_cells -of_objects $data_pin]
  set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
  set best_k 0
  set best_worst -1e9
  for {set k 0} {$k <= 3} {incr k} {
    set worst [expr {$setup + $k * $stage_setup}]
    foreach corner $::env(CORNERS) {
      set hold_path [find_timing_paths -to $data_pin -scenes $corner -path_delay min]
      set hold [expr {[llength $hold_path] ? [get_property $hold_path slack] : 1e9}]
      set worst [expr {min($worst, $hold - $k * [dict get $stage_hold $corner])}]
    }
    if {$worst > $best_worst} {
      set best_worst $worst
      set best_k $k
    }
  }
  if {$best_k > 0} {
    dict lappend stages [get_name [get_nets -of_objects $clock_pin]] [list $clock_pin $best_k]
  }
}

set skew_cells 0
set new_nets {}
set dbu [$block getDbUnitsPerMicron]
dict for {leaf taps} $stages {
  set net $leaf
  for {set stage 1} {$stage <= 3} {incr stage} {
    set loads {}
    set x 0
    set y 0
    foreach tap $taps {
      lassign $tap pin k
      if {$k >= $stage} {
        lappend loads $pin
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
    }
    if {![llength $loads]} {
      break
    }
    set count [llength $loads]
    set place [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
    insert_buffer -buffer_cell $skew_cell -net $net -load_pins $loads -location $place \
      -buffer_name clkskew -net_name clkskew_net
    set net [get_name [get_nets -of_objects [lindex $loads 0]]]
    lappend new_nets $net
    incr skew_cells
  }
  lappend new_nets $leaf
}
utl::info FLW 973 "[dict size $stages] leaves, $skew_cells delay stages for input registers"

# Scan inputs of the delayed registers
# A delayed register loses hold on its scan input where the register before
# it in the chain is clocked on time (-67 ps at SS on txr_rdata_q[20]). The
# hold repair stalled on such pins, so each gets stages of the same cell in
# front of its scan input, enough for the hold margin at every corner. Per
# stage: +24, +17 and +12 ps of hold at SS, TT and FF.
set stage_gain {slow 24.0 typical 17.0 fast 12.0}
set hold_margin $::env(ECO_HOLD_MARGIN)
set scan_cells 0
dict for {leaf taps} $stages {
  foreach tap $taps {
    set register [get_cells -of_objects [lindex $tap 0]]
    set scan_pin [get_pins -of_objects $register -filter "name == SI"]
    set count 0
    foreach corner $::env(CORNERS) {
      set hold_path [find_timing_paths -to $scan_pin -scenes $corner -path_delay min]
      if {![llength $hold_path]} {
        continue
      }
      set short [expr {$hold_margin - [get_property $hold_path slack]}]
      set count [expr {max($count, int(ceil($short / [dict get $stage_gain $corner])))}]
    }
    for {set stage 0} {$stage < min($count, 4)} {incr stage} {
      lassign [[sta::sta_to_db_inst $register] getLocation] x y
      insert_buffer -buffer_cell $skew_cell -net [get_name [get_nets -of_objects $scan_pin]] \
        -load_pins $scan_pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name scandelay -net_name scandelay_net
      set net [get_nets -of_objects $scan_pin]
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      lappend new_nets [get_name $net] \
        [get_name [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]]
      incr scan_cells
    }
  }
}
utl::info FLW 975 "$scan_cells delay stages in front of scan inputs"

# Estimates for the hold repair
# As in eco_place.tcl, the estimator is set up once, the SPEF then replaces
# its figures, and the source goes back to placement. Only the nets changed
# above are estimated.
estimate_parasitics -placement
read_parasitics $spef
est::set_parasitics_src placement
foreach name [lsort -unique $new_nets] {
  est::estimate_parasitic_net [sta::find_net $name]
}
report_slack "swaps and delayed clocks"
report_checks -through [get_ports txr_rdata*] -scenes slow -fields {slew cap} -format full_clock_expanded

# Setup and hold repair
# A few paths in the tx fetch logic stay short with every cell in SLVT. Setup
# repair only resizes, as in eco_place.tcl, since its buffering crashed on the
# routed slice, and clones nothing, to keep new cells out of that crowded
# logic. The hold margin covers the placement estimates of the new, short nets.
utl::info FLW 963 "global routes held before the repair: [grt::have_routes]"
repair_timing -setup -setup_margin 0 -max_iterations $::env(ECO_SETUP_ITERATIONS) \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
# Registers whose input leaves no window for both checks (txr_rdata_q[20])
# keep the repair busy to its buffer limit, and that limit ends the repair
# with RSZ-0060, which is caught.
if {[catch {repair_timing -hold -hold_margin $hold_margin \
      -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 976 "hold repair stopped: $message"
}
report_slack "hold repair"

# Legalization
# Untouched cells and Vt swaps are locked, so that only new and resized cells move.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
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
report_slack "legalized"

# Wires of changed nets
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

# Vt mix
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
utl::info FLW 974 "SLVT share [format %.1f [expr {100.0 * $slvt / $cells}]]% of $cells cells"

global_connect
write_db $::env(RESULTS_DIR)/6_eco.odb
