# Slice pins: line side west, store side east, rx south and tx north

set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set south_end [expr {0.4 * $height}]
set north_start [expr {0.6 * $height}]
set middle [expr {0.5 * $height}]

proc slice_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# West edge
# The scan chains leave at the middle of the west edge, where the top's scan
# ports stand across its 6 um strip. On the east edge, with the top's ports on
# the west, the four scan_out nets of the top went round or over each slice,
# where no horizontal layer is free, and held the top's global route in
# overflow for 15 of its rounds (run 78).
set_io_pin_constraint -region left:0-[expr {$middle - 3}] -pin_names [slice_ports {ln_rx_*}]
set_io_pin_constraint -region left:[expr {$middle - 3}]-[expr {$middle + 3}] \
  -pin_names [slice_ports {scan_in* scan_out*}]
set_io_pin_constraint -region left:[expr {$middle + 3}]-$height -pin_names [slice_ports {ln_tx_*}]

# East edge
set_io_pin_constraint -region right:0-$south_end \
  -pin_names [slice_ports {rxw_* jc_* mf_rx_*}]
set_io_pin_constraint -region right:$south_end-$north_start \
  -pin_names [slice_ports {clk rst_n scan_en scan_mode cm_* cfg_* st_*}]
set_io_pin_constraint -region right:$north_start-$height \
  -pin_names [slice_ports {txr_* mf_tx_*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
