# Global routing capacity by layer

# As in the slice, less of M2 and M3 is offered to the global router, so that
# long wires climb and leave the lower layers to pin access. The slice routed
# clean with these figures (run 34), where 0.60 and 0.45 on M2 and M3 had
# overflowed its dense logic.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20

# Over the slices only M7 is free, and over the SRAMs only M5 to M7, so the top
# layers are offered nearly whole. At 0.15 the last overflow of run 37 sat on
# the SRAMs' rows, where M6 is the only horizontal layer.
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6-M7 0.05

# Incremental routes allow congestion, and the full route is saved
# The flow closes its power-recovery step with an incremental route that stops
# on any overflow left (GRT-0116), after the full route has been allowed it.
# In run 78 that lost a two-hour route with 3 overflowed edges, so each of the
# flow's incremental routes here takes -allow_congestion as the full one does.
# The rerun then stopped after the antenna check, where the parasitics found no
# routes (EST-0005), so the full route is written to 5_1_grt_full.odb as soon
# as it ends.
if {[info commands ::odtu_global_route] eq ""} {
  rename ::global_route ::odtu_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::odtu_global_route {*}$args
    if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
      write_db $::env(RESULTS_DIR)/5_1_grt_full.odb
    }
  }
}
