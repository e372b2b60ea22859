# Clock chains of the top: slice trunks, pads and delays before a tree

# Midway between the early and late arrival, as the registers' mean is taken
proc pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk slow]} {
    utl::error FLW 962 "no slow clk arrival at $pin_name ([dict keys $found])"
  }
  return [expr {[dict get $found clk slow] * 1e12}]
}

proc add_clock_buffer {block master name input_net output_net x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Pads go between the port and the chain's first buffer. They are of the
# trunk's and the tree's own cell, so that the pin moves with the top's
# registers from corner to corner. With BUFx2 pads, u_slice0's 19 pads made its
# pin 1.78 times as late at SS as at FF, against 1.56 for the top's registers
# (run 62), and the slices ran from 69 to 108 ps late at SS but 2 to 69 ps at FF.
proc add_trunk_pad {block master slice index clk_net x y} {
  set first ""
  foreach iterm [$clk_net getITerms] {
    if {[string match "${slice}_*" [[$iterm getInst] getName]]} {
      set first $iterm
    }
  }
  if {$first eq ""} {
    utl::error FLW 965 "no trunk of $slice on the clk port"
  }
  set net [clock_net $block ${slice}_pad_net_$index]
  $first disconnect
  $first connect $net
  add_clock_buffer $block $master ${slice}_pad_$index $clk_net $net $x $y
}

# Placement parasitics in the tree stage, the router's after global routing
set ::odtu_clock_parasitics -placement

proc slice_arrivals {slices} {
  estimate_parasitics $::odtu_clock_parasitics
  set arrivals {}
  foreach slice_name $slices {
    dict set arrivals $slice_name [pin_arrival $slice_name/$::env(ODTU_BLOCK_CLOCK_PIN)]
  }
  return $arrivals
}

# The top's own tree is held back when a trunk cannot arrive in time. A chain
# between the port and the tree's roots does that, sized like the pads below.
proc add_root_delay {block master index clk_net x y} {
  set net [clock_net $block clk_root_delay_net_$index]
  foreach iterm [$clk_net getITerms] {
    if {![regexp {^u_slice[0-9]+_(trunk|pad)_} [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  add_clock_buffer $block $master clk_root_delay_$index $clk_net $net $x [expr {$y + 1.0}]
}

proc add_chain_buffer {block port_net master index x y} {
  set buffer [odb::dbInst_create $block $master axi_clk_delay_$index]
  set net [odb::dbNet_create $block axi_clk_delay_net_$index]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 3.0]}]
  $buffer setPlacementStatus PLACED
}
