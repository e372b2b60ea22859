# Store-side port buffers at their pins
#
# The store side gives a registered port 200 ps of the cycle. The placer is
# free to put a port's buffer anywhere between pin and register, and in run 82
# it stood up to 107 um from the pin, so the port's weak driver (the SDC's
# BUFx2) took 130 ps over that wire. Each buffer that hangs directly on a
# store-side pin is moved to the core edge at the pin's height. The resizer
# then sizes the buffer for the wire behind it.

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set edge_x [expr {[$core xMax] - [ord::microns_to_dbu 1.0]}]
set moved 0

foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set net [$bterm getNet]
  if {[$box xMax] < [$die xMax] - 1000 || $net eq "NULL"} {
    continue
  }
  if {[regexp {^(clk|rst_n|scan_)} [$bterm getName]]} {
    continue
  }

  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isFixed]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1} {
    continue
  }

  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  [lindex $buffers 0] setLocation $edge_x $y
  [lindex $buffers 0] setPlacementStatus PLACED
  incr moved
}
puts "port_buffers: $moved store-side port buffers moved to their pins"
