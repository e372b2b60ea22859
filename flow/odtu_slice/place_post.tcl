# After global placement: port buffers to their pins, then scan stitching

source $::env(ODTU_FLOW)/lib/port_buffers.tcl
source $::env(ODTU_SRC)/scripts/flow/scan_stitch.tcl
