# Macro queries and placement shared by both levels

namespace eval odtu {

  # Instances of a master whose hierarchical name matches a pattern, in name order
  proc macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
        lappend found [list [$inst getName] $inst]
      }
    }
    if {$found eq ""} {
      utl::error FLW 901 "no $master_name instance matches $pattern"
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
  }

  # Lower left corners step along x (row) or y (column) from x y
  proc place_row {insts x y step orientation} {
    foreach inst $insts {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      set x [expr {$x + $step}]
    }
  }

  proc place_column {insts x y step orientation} {
    foreach inst $insts {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      set y [expr {$y + $step}]
    }
  }

  # Store bands of the top
  # Lower edge of bank b's row in the rx or tx band. The bands meet at the core's
  # mid-height, rx below and tx above, 10.8 um apart. Over a macro only M6 runs
  # across, so most east-west wires of a band cross its two macro columns in the
  # gaps between banks. With gaps of 2.7 um (run 37) and 8.1 um (run 45) global
  # routing overflowed over the tx store's west column, by one or two tracks in
  # most of its rows, so the gaps are 16.2 um.
  variable bank_gap 16.2

  proc store_bank_y {store bank} {
    set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
    set pitch [expr {$macro_height + $::odtu::bank_gap}]
    set gap 10.8
    set core [[ord::get_db_block] getCoreArea]
    set middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
    if {$store eq "rx"} {
      return [expr {$middle - $gap / 2 - $macro_height + ($bank - 3) * $pitch}]
    }
    return [expr {$middle + $gap / 2 + $bank * $pitch}]
  }

}
