# Top pins: each line at its slice's height on the west edge, each bank's fabric
# data at that bank's row of its store band on the east edge, AXI4-Lite and the
# rest south

source $::env(ODTU_FLOW)/lib/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set slice [[ord::get_db] findMaster odtu_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set slice_pitch [expr {$slice_height + $::env(ODTU_SLICE_CHANNEL)}]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]

proc top_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Line side, in the same halves as the slice's own pins
# Each slice's four scan chains leave at its middle. On the south edge, the
# northern slices' scan outputs crossed 500 um of the top and missed their
# functional-mode budget by up to 252 ps (run 62).
for {set line 0} {$line < 4} {incr line} {
  set bottom [expr {$core_y0 + $line * $slice_pitch}]
  set middle [expr {$bottom + $slice_height / 2}]
  set top [expr {$bottom + $slice_height}]
  set_io_pin_constraint -region left:$bottom-[expr {$middle - 3}] -pin_names [top_ports "ln${line}_rx_*"]
  set_io_pin_constraint -region left:[expr {$middle + 3}]-$top -pin_names [top_ports "ln${line}_tx_*"]
  set chains {}
  for {set chain [expr {4 * $line}]} {$chain < 4 * $line + 4} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -region left:[expr {$middle - 3}]-[expr {$middle + 3}] -pin_names $chains
}

# Fabric side: each bank's word at its row of the store band
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
for {set bank 0} {$bank < 4} {incr bank} {
  set low [expr {128 * $bank}]
  set rx_bits {}
  set tx_bits {}
  for {set bit $low} {$bit < $low + 128} {incr bit} {
    lappend rx_bits "fab_rx_data\[$bit\]"
    lappend tx_bits "fab_tx_data\[$bit\]"
  }
  if {$::env(ODTU_STORE_LAYOUT) in {rows rows2}} {
    # The banks stand side by side, so their words take 28 um each, in bank
    # order from south to north, about the row's centre.
    foreach store {rx tx} {
      set low_y [expr {[odtu::store_row_y $store] + $bank_height / 2 + ($bank - 2) * 28.0}]
      set_io_pin_constraint -region right:$low_y-[expr {$low_y + 28.0}] -pin_names [set ${store}_bits]
    }
    continue
  }
  set rx_y [odtu::store_bank_y rx $bank]
  set tx_y [odtu::store_bank_y tx $bank]
  set_io_pin_constraint -region right:$rx_y-[expr {$rx_y + $bank_height}] -pin_names $rx_bits
  set_io_pin_constraint -region right:$tx_y-[expr {$tx_y + $bank_height}] -pin_names $tx_bits
}

# Each direction's fabric controls at the middle of its band, since fab_tx_trib is
# compared with every tx row and fab_rx_ready steers every rx output register.
foreach {store patterns} {rx {fab_rx_trib* fab_rx_valid fab_rx_ready} tx {fab_tx_trib* fab_tx_valid fab_tx_ready fab_tx_credit*}} {
  set middle [expr {([odtu::store_bank_y $store 0] + [odtu::store_bank_y $store 3] + $bank_height) / 2}]
  set_io_pin_constraint -region right:[expr {$middle - 10}]-[expr {$middle + 10}] -pin_names [top_ports $patterns]
}

# South edge, east of the slices: clocks, resets and the top's scan nearest the slices,
# then AXI4-Lite. Pins under the slices could only leave over them on M7, and
# their wires overflowed the slice rows at global routing.
set slice_east [expr {[ord::dbu_to_microns [$core xMin]] + $::env(ODTU_SLICE_STRIP) + $slice_width}]
set split [expr {$slice_east + 30}]
set south [top_ports {clk rst_n scan_en scan_mode}]
for {set chain 16} {$chain <= 20} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region bottom:[expr {$slice_east + 2}]-$split -pin_names $south
set_io_pin_constraint -region bottom:[expr {$split + 2}]-[expr {$width - 4}] \
  -pin_names [top_ports {s_axi_* irq axi_clk axi_rst_n}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
