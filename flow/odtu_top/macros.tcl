# Slices on the west edge, then the rx and tx store rows and the contexts

source $::env(ODTU_FLOW)/lib/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

# Slices, u_slice0 in the south, all R0
set slice [[ord::get_db] findMaster odtu_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set slice_pitch [expr {$slice_height + $::env(ODTU_SLICE_CHANNEL)}]
set slice_x [expr {$core_x0 + $::env(ODTU_SLICE_STRIP)}]
odtu::place_column [odtu::macros odtu_slice u_slice*] $slice_x $core_y0 $slice_pitch R0

# Store SRAMs
# A store looks its 128 rows up and updates them every cycle, and spread over the
# region's full height those paths missed by 720 ps (run 24), mostly in buffered
# wire. Each store's SRAMs are therefore kept together, in one row across the
# region (ODTU_STORE_LAYOUT rows, the default), one column at mid-height
# (columns) or a band of four rows with the halves of a bank side by side
# (bands). The layout spread puts each bank's pair beside its slice, as the plan
# first had it. rx macros face west towards the slices and tx
# macros face east towards the fabric.
set region_x0 [expr {$slice_x + $slice_width + $::env(ODTU_SLICE_CHANNEL)}]
set region_width [expr {$core_x1 - $region_x0}]
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [ord::dbu_to_microns [$regfile getWidth]]
set columns [list [expr {$region_x0 + 0.22 * $region_width}] [expr {$region_x0 + 0.58 * $region_width}]]

set regfile_height [ord::dbu_to_microns [$regfile getHeight]]
if {$::env(ODTU_STORE_LAYOUT) eq "rows2"} {
  foreach {store orientation} {rx R0 tx MY} {
    set index 0
    foreach inst [odtu::macros fakeregfile_128x64 *${store}*] {
      place_macro -macro_name [$inst getName] -location [odtu::store_row2_xy $store $index $region_x0 $core_x1] \
        -orientation $orientation
      incr index
    }
  }
} elseif {$::env(ODTU_STORE_LAYOUT) eq "rows"} {
  # Banks 0 to 3 from west to east, a bank's halves side by side
  foreach {store orientation} {rx R0 tx MY} {
    set index 0
    foreach inst [odtu::macros fakeregfile_128x64 *${store}*] {
      set x [odtu::store_row_x $index $region_x0 $core_x1]
      place_macro -macro_name [$inst getName] -location [list $x [odtu::store_row_y $store]] \
        -orientation $orientation
      incr index
    }
  }
} elseif {$::env(ODTU_STORE_LAYOUT) in {columns spread}} {
  # rx a quarter of the way across the region and tx three quarters
  foreach {store orientation fraction} {rx R0 0.25 tx MY 0.75} {
    set x [expr {$region_x0 + $fraction * $region_width}]
    if {$orientation eq "MY"} {
      set x [expr {$x - $macro_width}]
    }
    set index 0
    foreach inst [odtu::macros fakeregfile_128x64 *${store}*] {
      set y [expr {[odtu::store_bank_y $store [expr {$index / 2}]]
        + ($index % 2) * ($regfile_height + $odtu::bank_gap)}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      incr index
    }
  }
} else {
  foreach {store orientation} {rx R0 tx MY} {
    set index 0
    foreach inst [odtu::macros fakeregfile_128x64 *${store}*] {
      set bank [expr {$index / 2}]
      set x [lindex $columns [expr {$index % 2}]]
      if {$orientation eq "MY"} {
        set x [expr {2 * $region_x0 + $region_width - $x - $macro_width}]
      }
      place_macro -macro_name [$inst getName] -location [list $x [odtu::store_bank_y $store $bank]] \
        -orientation $orientation
      incr index
    }
  }
}

# Gaps between banks
# The gaps carry the bands' east-west wires past the macro columns, so cells are
# kept out of them by soft blockages over each column's width and halo.
set halo $::env(MACRO_ROWS_HALO_X)
if {$::env(ODTU_STORE_LAYOUT) eq "rows2"} {
  # 10 um in front of each pin side are kept for the pins' wires, and the gap
  # between a store's two rows for east-west wires.
  foreach {store side} {rx west tx east} {
    set boxes {}
    foreach inst [odtu::macros fakeregfile_128x64 *${store}_store*g_half*] {
      set box [$inst getBBox]
      if {$side eq "west"} {
        set x0 [expr {[$box xMin] - [ord::microns_to_dbu 10.0]}]
        set x1 [$box xMin]
      } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + [ord::microns_to_dbu 10.0]}]
      }
      [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]] setSoft
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set low [lsort -integer -index 1 $boxes]
    foreach box [lrange $low 0 3] {
      lassign $box x0 y0 x1 y1
      set gap [ord::microns_to_dbu $odtu::bank_gap]
      [odb::dbBlockage_create $block [expr {$x0 - [ord::microns_to_dbu $halo]}] $y1 \
        [expr {$x1 + [ord::microns_to_dbu $halo]}] [expr {$y1 + $gap}]] setSoft
    }
  }
} elseif {$::env(ODTU_STORE_LAYOUT) eq "rows"} {
  # In a row the gaps carry the macros' pin wires north and south.
  foreach store {rx tx} {
    set boxes {}
    foreach inst [odtu::macros fakeregfile_128x64 *${store}_store*g_half*] {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set boxes [lsort -integer -index 0 $boxes]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
      set blockage [odb::dbBlockage_create $block [lindex $left 2] [lindex $left 1] \
        [lindex $right 0] [lindex $left 3]]
      $blockage setSoft
    }
  }
} else {
foreach store {rx tx} {
  set store_top 0
  foreach inst [odtu::macros fakeregfile_128x64 *${store}_store*g_half*] {
    set store_top [expr {max($store_top, [[$inst getBBox] yMax])}]
  }
  foreach inst [odtu::macros fakeregfile_128x64 *${store}_store*g_half*] {
    set box [$inst getBBox]
    if {[$box yMax] == $store_top} {
      continue
    }
    set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
    set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
    set top [ord::dbu_to_microns [$box yMax]]
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $top] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$top + $odtu::bank_gap}]]]
    $blockage setSoft
  }
}
}

# Contexts just outside the bands, rx below and tx above, each 12 um clear of its band
set context [[ord::get_db] findMaster fakeram7_128x64]
set context_width [ord::dbu_to_microns [$context getWidth]]
set context_height [ord::dbu_to_microns [$context getHeight]]
set context_x [expr {$region_x0 + ($region_width - $context_width) / 2}]
if {$::env(ODTU_STORE_LAYOUT) in {rows rows2}} {
  # Between the rows, at mid-height
  set middle [expr {([odtu::store_row_y rx] + [odtu::store_row_y tx] + $regfile_height) / 2}]
  odtu::place_row [odtu::macros fakeram7_128x64 {*rx*}] $context_x [expr {$middle - 6.0 - $context_height}] 0 R0
  odtu::place_row [odtu::macros fakeram7_128x64 {*tx*}] $context_x [expr {$middle + 6.0}] 0 R0
} elseif {$::env(ODTU_STORE_LAYOUT) in {columns spread}} {
  set middle [expr {([odtu::store_bank_y rx 0] + [odtu::store_bank_y rx 3] + 2 * $regfile_height + $odtu::bank_gap) / 2}]
  odtu::place_row [odtu::macros fakeram7_128x64 {*rx*}] $context_x [expr {$middle - 6.0 - $context_height}] 0 R0
  odtu::place_row [odtu::macros fakeram7_128x64 {*tx*}] $context_x [expr {$middle + 6.0}] 0 R0
} else {
  odtu::place_row [odtu::macros fakeram7_128x64 {*rx*}] $context_x \
    [expr {[odtu::store_bank_y rx 0] - 12.0 - $context_height}] 0 R0
  odtu::place_row [odtu::macros fakeram7_128x64 {*tx*}] $context_x \
    [expr {[odtu::store_bank_y tx 3] + $regfile_height + 12.0}] 0 R0
}

# Channels between the slices
# The placer spilled top cells up to 170 um west into these channels, far from the
# logic they serve. Their rows are cut back to start at the slices' east edge, so
# that the channels hold wires only. A placement blockage there left its tap cells
# outside any row and failed the detailed placement check.
set slice_east [ord::microns_to_dbu [expr {$slice_x + $slice_width}]]
set channels {}
foreach inst [odtu::macros odtu_slice u_slice*] {
  set box [$inst getBBox]
  lappend channels [$box yMax]
}
set channels [lrange [lsort -integer $channels] 0 2]
set channel [ord::microns_to_dbu $::env(ODTU_SLICE_CHANNEL)]
set trimmed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach bottom $channels {
    if {[$box yMax] > $bottom && [$box yMin] < $bottom + $channel && [$box xMin] < $slice_east} {
      lappend trimmed $row
    }
  }
}
foreach row $trimmed {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set skip [expr {($slice_east - [$box xMin] + $site_width - 1) / $site_width}]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set count [expr {[$row getSiteCount] - $skip}]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$x + $skip * $site_width}] $y $orient HORIZONTAL $count $spacing
}
