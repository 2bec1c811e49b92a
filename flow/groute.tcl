# ============================================================================
# groute.tcl  Global routing layer adjustments
# ============================================================================

# Set here, ahead of global routing alone, because the placer reads the
# platform's adjustments too. M2 is crowded by the follow-pin rails and pin
# access, so it keeps half of its tracks in reserve. The upper layers carry
# the long spine and lane nets and keep little.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Slew margin of the repair after global routing. The routed wires of a long
# net of many loads read about 1.28 times the slew of this estimate (0.366 ns
# at FF against 0.287 ns on the lane 3 net of flow run 41), so the repair
# aims 25 % under the limit.
set ::env(SLEW_MARGIN) 25
