# Routing settings shared by the global route and the ECO

# Leave tracks to the detailed router
# M2 and M3 carry the pin access and keep a quarter back. M4 to M7 are a
# quarter used and keep 15%: at 25% there, single-track overflows in gcells
# beside the M6 power straps stayed after 50 congestion passes. The global
# route and the ECO's incremental route use the same values, so that both
# judge congestion alike.
proc set_layer_adjustments {} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M3 0.25
    set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
}
