# Trial global route of a placed level, to judge a floorplan before its tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt
