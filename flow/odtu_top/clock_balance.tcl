# Slice clock trunks, then the axi_clk tree held back to the clk tree

# Each slice's clock pin left the tree before it was built. A chain of its own
# from the clk port feeds it, so that the slice's registers, which sit the
# slice's insertion delay behind its pin, are clocked with the top's. The
# insertion delay is the mean clock arrival at the slice's registers at the
# slow corner, from its pin (flow/lib/latency.tcl). The midpoint of the view's
# shortest and longest tree paths, which run 62 aimed with, lay 34 ps above
# that mean. The chain is padded at the port end until the pin arrives that
# much before the top's mean.
source $::env(ODTU_FLOW)/odtu_top/clock_procs.tcl

set block [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]
lassign [lrange [[lindex [$clk_net getBTerms] 0] getFirstPinLocation] 1 2] clk_x clk_y

set latency_file [open $::env(ODTU_SLICE_LATENCY)]
set latency_text [read $latency_file]
close $latency_file
if {![regexp {^clk ([0-9.]+)} $latency_text -> insertion]} {
  utl::error FLW 960 "no clk latency in $::env(ODTU_SLICE_LATENCY)"
}
utl::info FLW 961 [format "slice insertion delay %.1f ps" $insertion]

set top_mean [mean_clock_arrival clk slow]
set target [expr {$top_mean - $insertion}]
set line_master [[ord::get_db] findMaster $::env(ODTU_TRUNK_CELL)]
set pad_master [[ord::get_db] findMaster $::env(ODTU_CLOCK_CHAIN_CELL)]
set spacing $::env(ODTU_TRUNK_SPACING)
set start_x [ord::dbu_to_microns $clk_x]
set start_y [expr {[ord::dbu_to_microns $clk_y] + 2.0}]
set slices {}
foreach entry $::odtu_block_clocks {
  lassign $entry slice_name
  lappend slices $slice_name
  set slice [$block findInst $slice_name]
  set pin [$slice findITerm $::env(ODTU_BLOCK_CLOCK_PIN)]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set end_x [expr {[ord::dbu_to_microns $pin_x] + 3.0}]
  set end_y [ord::dbu_to_microns $pin_y]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set input_net $clk_net
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {($index + 1.0) / $count}]
    set x [expr {$start_x + ($end_x - $start_x) * $fraction}]
    set y [expr {$start_y + ($end_y - $start_y) * $fraction}]
    set output_net [clock_net $block ${slice_name}_trunk_net_$index]
    add_clock_buffer $block $line_master ${slice_name}_trunk_$index $input_net $output_net $x $y
    set input_net $output_net
  }
  $pin connect $input_net
  set trunk($slice_name) $count
  set pads($slice_name) 0
}

set arrivals [slice_arrivals $slices]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set root_delays 0
if {$latest > $target} {
  add_root_delay $block $line_master 0 $clk_net $start_x $start_y
  estimate_parasitics -placement
  set first_mean [mean_clock_arrival clk slow]
  add_root_delay $block $line_master 1 $clk_net $start_x $start_y
  estimate_parasitics -placement
  set top_mean [mean_clock_arrival clk slow]
  set step [expr {$top_mean - $first_mean}]
  if {$step < 1.0} {
    utl::error FLW 966 [format "a %s before the clk tree added only %.1f ps" [$line_master getName] $step]
  }
  set more [expr {max(0, int(ceil(($latest - ($top_mean - $insertion)) / $step)))}]
  for {set index 2} {$index < $more + 2} {incr index} {
    add_root_delay $block $line_master $index $clk_net $start_x $start_y
  }
  set root_delays [expr {$more + 2}]
  estimate_parasitics -placement
  set top_mean [mean_clock_arrival clk slow]
  set target [expr {$top_mean - $insertion}]
  set arrivals [slice_arrivals $slices]
}
utl::info FLW 967 [format "%d buffers before the clk tree, top registers at %.1f ps, slice pins due at %.1f" \
  $root_delays $top_mean $target]

# All four trunks are padded together. The first pad also takes the port's
# wire, so the pad step is measured on the second.
foreach round {0 1} {
  foreach slice_name $slices {
    if {[dict get $arrivals $slice_name] < $target} {
      add_trunk_pad $block $pad_master $slice_name $round $clk_net $start_x $start_y
      incr pads($slice_name)
    }
  }
  set before($round) $arrivals
  set arrivals [slice_arrivals $slices]
}
set added 0
foreach slice_name $slices {
  if {$pads($slice_name) < 2} {
    continue
  }
  set step [expr {[dict get $arrivals $slice_name] - [dict get $before(1) $slice_name]}]
  if {$step < 1.0} {
    utl::error FLW 963 [format "a %s on the %s trunk added only %.1f ps" [$pad_master getName] $slice_name $step]
  }
  set more [expr {int(round(($target - [dict get $arrivals $slice_name]) / $step))}]
  for {set index 0} {$index < $more} {incr index} {
    add_trunk_pad $block $pad_master $slice_name $pads($slice_name) $clk_net $start_x $start_y
    incr pads($slice_name)
    incr added
  }
}
if {$added} {
  set arrivals [slice_arrivals $slices]
}
foreach slice_name $slices {
  utl::info FLW 964 [format "%s: %d trunk buffers and %d pads, pin at %.1f ps for a target of %.1f" \
    $slice_name $trunk($slice_name) $pads($slice_name) [dict get $arrivals $slice_name] $target]
}

# axi_clk chain
# Paths between the two clocks are timed, and the tree builder makes the small
# axi_clk tree far shallower than the clk tree. A chain of buffers at the
# axi_clk port makes up the difference at the slow corner. The chain is built
# in the database, because insert_buffer on the port's net stopped the session
# with a segmentation fault.
set port_net [[$block findBTerm axi_clk] getNet]
lassign [lrange [[lindex [$port_net getBTerms] 0] getFirstPinLocation] 1 2] pin_x pin_y
set chain_master [[ord::get_db] findMaster $::env(ODTU_CLOCK_CHAIN_CELL)]

set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
utl::info FLW 950 [format "axi_clk arrives %.1f ps before clk at the slow corner" $gap]

# The first buffer only takes the load off the port's driving cell, so the
# step is measured on the second.
if {$gap > 0} {
  add_chain_buffer $block $port_net $chain_master 0 $pin_x $pin_y
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  add_chain_buffer $block $port_net $chain_master 1 $pin_x $pin_y
  estimate_parasitics -placement
  set step [expr {$gap - [mean_clock_arrival clk slow] + [mean_clock_arrival axi_clk slow]}]
  if {$step < 1.0} {
    utl::error FLW 952 [format "a %s on axi_clk added only %.1f ps" [$chain_master getName] $step]
  }
  set count [expr {int(round($gap / $step))}]
  for {set index 2} {$index <= $count} {incr index} {
    add_chain_buffer $block $port_net $chain_master $index $pin_x $pin_y
  }
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  utl::info FLW 951 [format "%d buffers of %.1f ps on axi_clk leave %.1f ps" [expr {$count + 1}] $step $gap]
}
