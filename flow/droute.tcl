source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl

# Detailed routing of the globally routed design. The route check, and the repairs that it may ask for,
# follow in sessions of their own (route_check.tcl, route_repair.tcl), which write the stage's database.
set ::clock_tree_built 1
read_design [stage_db groute]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
route_design $::env(BUILD_DIR)/droute
