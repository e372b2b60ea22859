# SLVT round on the extracted top, ahead of the ECO's repairs

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE).odb

# Parasitics and constraints, read as the ECO reads them
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(ECO_SOURCE).spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(ODTU_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_wns
report_tns

# A flavour swap moves no pin and changes no wire, so the extracted
# parasitics stay valid and nothing is routed again for it.
set ::env(ODTU_GRT_VT_MARGIN) $::env(ECO_VT_MARGIN)
source $::env(ODTU_FLOW)/lib/vt_round.tcl
write_db $::env(RESULTS_DIR)/6_vt.odb
