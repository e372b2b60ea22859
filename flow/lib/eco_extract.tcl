# Extraction of the routed ECO with the flow's rules

# OpenRCX rewrites the wires that it extracts and drops the router's patches
# (138,720 RECT shapes on this slice), so the extraction runs in a session of
# its own, whose database is never written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_routed.spef
