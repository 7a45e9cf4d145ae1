# ============================================================================
# fastroute.tcl
# Global routing layers and capacity
# ============================================================================

# Metal2 carries most pin access, so less of it is offered to global
# routing. The two upper layers keep nearly all their tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# Corner capacitance and the repairs' limits for the repair at global route
source $::env(PROJECT_DIR)/flow/parasitics.tcl
