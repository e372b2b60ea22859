# odtu_slice constraints, in ps and fF

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow sets none and leaves the scan controls
# free, so that shift paths get hold repair at the functional period.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clock
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging SRAMs are timed by the kit's typical view scaled to each corner,
# so they carry twice the margin of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan controls
if {$mode eq "func"} {
    # Functional mode: scan muxes pass functional data and resets act.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes its chain and resets stay released.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# Ports by edge
set line_inputs [get_ports {ln_rx_data ln_rx_valid ln_rx_sof ln_tx_req ln_tx_sof}]
set line_outputs [get_ports {ln_tx_data ln_tx_valid}]
set store_inputs [get_ports {rxw_owner rxw_grant rxw_refuse txr_owner txr_grant txr_rvalid txr_rhit txr_rdata cm_* mf_tx_index cfg_valid cfg_write cfg_addr cfg_wdata}]
set store_outputs [get_ports {rxw_trib rxw_data rxw_backlog txr_trib txr_backlog jc_* mf_rx_start mf_rx_lock mf_tx_start mf_tx_timing mf_tx_sof cfg_rvalid cfg_rdata st_alarm}]
set requests [get_ports {rxw_valid rxw_bank rxw_row rxw_lap txr_valid txr_consume txr_stale txr_bank txr_row txr_lap}]

# Drivers and loads
# ODTU_TIMING_VIEW=1 leaves out the drivers, because write_timing_model would
# otherwise fold the clock port's driver into every arc of the slice's views.
if {!([info exists ::env(ODTU_TIMING_VIEW)] && $::env(ODTU_TIMING_VIEW))} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 $line_outputs
set_load 10 $store_outputs
set_load 10 $requests
set_load 10 [get_ports scan_out]

set core [at_mean_arrival clk]

# Line side, west edge
# 400 ps belong to the framers and 50 ps to the top's west strip buffers.
set_input_delay {*}$core -max 450 $line_inputs
set_input_delay {*}$core -min 0 $line_inputs
set_output_delay {*}$core -max 450 $line_outputs
set_output_delay {*}$core -min 0 $line_outputs

# Store side, east edge
# Every port is registered here and keeps 200 ps of the cycle less uncertainty.
set_input_delay {*}$core -max 770 $store_inputs
set_input_delay {*}$core -min 0 $store_inputs
set_output_delay {*}$core -max 770 $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# Requests to the bank arbiter
# The top arbitrates these straight from the pins. Outside the slice, 150 ps
# cover the channel wire of an outer slice and 620 ps the arbiter and grant register.
set_output_delay {*}$core -max 770 $requests
set_output_delay {*}$core -min 0 $requests

# Reset and scan
set_input_delay {*}$core -max 770 [get_ports {rst_n scan_in}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_in}]
set_output_delay {*}$core -max 770 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# scan_en and scan_mode change only between patterns, so they get the whole cycle.
set_input_delay {*}$core -max 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
