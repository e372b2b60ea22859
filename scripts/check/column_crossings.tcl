# Signal nets that cross an SRAM column of the top, by name and by height
#
#   CROSS_DB=3_place.odb CROSS_X0=214.6 CROSS_X1=223.0 openroad -no_init -exit column_crossings.tcl
#
# A net crosses when its pins lie on both sides of the column. Names are folded
# into groups by replacing indices and numbers.

read_db $::env(CROSS_DB)
set block [ord::get_db_block]
set x0 [ord::microns_to_dbu $::env(CROSS_X0)]
set x1 [ord::microns_to_dbu $::env(CROSS_X1)]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

array set groups {}
array set heights {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  if {[llength $xs] < 2 || [lindex $xs 0] >= $x0 || [lindex $xs end] <= $x1} {
    continue
  }
  set ys [lsort -integer $ys]
  set band [expr {int(([lindex $ys 0] + [lindex $ys end]) / 2.0 / [ord::microns_to_dbu 20]) * 20}]
  incr heights($band)
  regsub -all {\\?\[[0-9]+\\?\]} [$net getName] {[]} group
  regsub -all {[0-9]+} $group {N} group
  incr groups($group)
}

puts "crossing nets by group"
foreach {group count} [lrange [lsort -stride 2 -index 1 -integer -decreasing [array get groups]] 0 39] {
  puts [format "  %6d %s" $count $group]
}
puts "crossing nets by the middle of their span (um)"
foreach band [lsort -integer [array names heights]] {
  puts [format "  %4d %6d" $band $heights($band)]
}
