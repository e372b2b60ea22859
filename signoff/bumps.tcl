# M9 bump sites of odtu_top, as sign-off's feed points for the IR-drop check
#
#   tclsh signoff/bumps.tcl WIDTH HEIGHT [FIRST_VSS_X] > signoff/odtu_top.bumps.toml
#
# The M9 straps of each rail stand 80 um apart (flow/odtu_top/pdn.tcl), VDD
# 40 um east of VSS, and the first VSS strap's centre is FIRST_VSS_X (11.08 um,
# read from run 62's routed top, where that strap spans 10.28 to 11.88 um).
# Every strap carries a bump each 40 um.

lassign $argv width height first
if {$first eq ""} {
    set first 11.08
}
set strap_pitch 80.0
set bump_pitch 40.0

set sites(VDD) {}
set sites(VSS) {}
foreach net {VSS VDD} shift {0.0 40.0} {
    for {set x [expr {$first + $shift}]} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
        for {set y 20.0} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
            lappend sites($net) [format {["M9", %.2f, %.2f]} $x $y]
        }
    }
}

puts "# Bump sites on M9 for a die of $width x $height um, written by signoff/bumps.tcl"
puts ""
puts "\[power.sources\]"
foreach net {VDD VSS} {
    puts "$net = \["
    puts "  [join $sites($net) ",\n  "],"
    puts "\]"
}
