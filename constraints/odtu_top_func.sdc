# odtu_top, func mode additions read after odtu_top.sdc by sign-off and flat timing

# Scan data in func
# scan_en is held at 0, so every scan flip-flop loads D and an SI pin, or a
# slice's scan_in pin, whose fanout ends only on SI pins, reaches no register.
# scan_out carries chain data that is sampled only in shift. Their setup is
# therefore not checked at the functional period. Hold stays checked, and shift
# times all of them at 10 ns. make scan-func proves the first two statements on
# the final netlists of both levels.
set scan_data_pins [get_pins -quiet -hierarchical */SI]
set slice_scan_pins [get_pins -quiet -filter "is_hierarchical == 0" u_slice*/scan_in*]
set scan_data_ends [concat $scan_data_pins $slice_scan_pins]
if {[llength $scan_data_ends]} {
    set_false_path -setup -to $scan_data_ends
}
set_false_path -setup -to [get_ports scan_out*]
