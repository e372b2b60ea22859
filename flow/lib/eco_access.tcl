# Pin access and global route after a timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/6_eco.odb
set block [ord::get_db_block]

# Preferred access point of every instance pin
proc access_points {block} {
  set points {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set pin_points {}
      foreach point [$iterm getPrefAccessPoints] {
        lappend pin_points {*}[$point getPoint] [[$point getLayer] getName]
      }
      if {[llength $pin_points]} {
        dict set points [$inst getName]/[[$iterm getMTerm] getName] $pin_points
      }
    }
  }
  return $points
}

# Pin access
# The detailed router computes pin access afresh, and an untouched cell can
# get access points away from where its kept wire lands. The router then
# stops with DRT-1231 on that pin (run 36, on the scan enable of
# u_tx_gmp.cm_cur[85]). Access is computed here as the router will compute
# it, and each routed net whose pins moved their access is unrouted. On the
# unchanged slice of run 38, pin_access gave every pin its stored point.
set routed_access [access_points $block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
set fresh_access [access_points $block]

set moved_nets 0
set moved_pins 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set moved 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set before [expr {[dict exists $routed_access $name] ? [dict get $routed_access $name] : {}}]
    set after [expr {[dict exists $fresh_access $name] ? [dict get $fresh_access $name] : {}}]
    if {$before ne $after} {
      incr moved_pins
      set moved 1
    }
  }
  if {$moved} {
    odb::dbWire_destroy [$net getWire]
    incr moved_nets
  }
}
utl::info FLW 966 "$moved_pins pins with new access points, $moved_nets routed nets unrouted"

# Global route of every net without wires
# The kept wires fill most of the capacity, and the first try of this stage
# left 9 overflowed edges of 2,909 nets after 30 extra iterations. The router
# is allowed that congestion, and the detailed route must then clear it.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
