# Global routing capacity by layer

# As in the slice, less of M2 and M3 is offered to the global router, so that
# long wires climb and leave the lower layers to pin access. The slice routed
# clean with these figures (run 34), where 0.60 and 0.45 on M2 and M3 had
# overflowed its dense logic.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15
