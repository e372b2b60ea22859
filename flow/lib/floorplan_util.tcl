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

  # Store SRAMs of the top
  # Lower edge of bank b, whose two halves stand one above the other in the
  # store's column (columns), or side by side in row b of a band of four (bands,
  # rx below mid-height and tx above, 10.8 um apart). Over a macro only M6 runs
  # across, and east-west wires also cross in the gaps between macros, which
  # carry no cells. Bands with gaps of 2.7, 8.1 and 16.2 um overflowed global
  # routing over their macro columns (runs 37 and 45).
  variable bank_gap 8.1

  proc store_bank_y {store bank} {
    set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
    set pitch [expr {$macro_height + $::odtu::bank_gap}]
    set gap 10.8
    set core [[ord::get_db_block] getCoreArea]
    set middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
    if {$::env(ODTU_STORE_LAYOUT) eq "columns"} {
      set column [expr {8 * $macro_height + 7 * $::odtu::bank_gap}]
      return [expr {$middle - $column / 2 + 2 * $bank * $pitch}]
    }
    if {$::env(ODTU_STORE_LAYOUT) in {rows rows2}} {
      return [store_row_y $store]
    }
    if {$::env(ODTU_STORE_LAYOUT) eq "spread"} {
      set slice [[ord::get_db] findMaster odtu_slice]
      set slice_pitch [expr {[ord::dbu_to_microns [$slice getHeight]] + $::env(ODTU_SLICE_CHANNEL)}]
      set slice_middle [expr {[ord::dbu_to_microns [$core yMin]] + ($bank + 0.5) * $slice_pitch}]
      return [expr {$slice_middle - $macro_height - $::odtu::bank_gap / 2}]
    }
    if {$store eq "rx"} {
      return [expr {$middle - $gap / 2 - $macro_height + ($bank - 3) * $pitch}]
    }
    return [expr {$middle + $gap / 2 + $bank * $pitch}]
  }

  # Layout rows: each store's eight SRAMs side by side in one row across the
  # region, so that they stand in the way of north-south wires only, which
  # have M5 and M7 over a macro, while the east-west traffic from the slices
  # to the fabric passes above and below the row on every layer. The row's
  # centre lies at a fraction of the core height, ODTU_STORE_ROWS giving rx
  # then tx.
  proc store_row_y {store} {
    set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
    set core [[ord::get_db_block] getCoreArea]
    set y0 [ord::dbu_to_microns [$core yMin]]
    set height [ord::dbu_to_microns [$core dy]]
    set fraction [lindex $::env(ODTU_STORE_ROWS) [expr {$store eq "rx" ? 0 : 1}]]
    return [expr {$y0 + $fraction * $height - $macro_height / 2}]
  }

  # Lower left x of macro index (bank 2 * b and 2 * b + 1) in a row centred in
  # the region from x0 to x1
  # Layout rows2: two rows of four a store, banks 0 and 1 in the lower row, with
  # row_pitch between the macros of a row, so that each pin side has room.
  variable row_pitch 24.3

  proc store_row2_xy {store index x0 x1} {
    set master [[ord::get_db] findMaster fakeregfile_128x64]
    set macro_width [ord::dbu_to_microns [$master getWidth]]
    set macro_height [ord::dbu_to_microns [$master getHeight]]
    set pitch [expr {$macro_width + $::odtu::row_pitch}]
    set row [expr {4 * $macro_width + 3 * $::odtu::row_pitch}]
    set centre [expr {[store_row_y $store] + $macro_height / 2}]
    set x [expr {$x0 + ($x1 - $x0 - $row) / 2 + ($index % 4) * $pitch}]
    if {$index < 4} {
      set y [expr {$centre - $::odtu::bank_gap / 2 - $macro_height}]
    } else {
      set y [expr {$centre + $::odtu::bank_gap / 2}]
    }
    return [list $x $y]
  }

  proc store_row_x {index x0 x1} {
    set macro_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
    set pitch [expr {$macro_width + $::odtu::bank_gap}]
    set row [expr {8 * $macro_width + 7 * $::odtu::bank_gap}]
    return [expr {$x0 + ($x1 - $x0 - $row) / 2 + $index * $pitch}]
  }

}
