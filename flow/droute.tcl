source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_design [stage_db groute]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(BUILD_DIR)/droute
detailed_route -output_drc $reports/route_drc.rpt \
  -or_seed 1 -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1

# antenna repair, then a second routing pass over the diodes
if {[repair_antennas]} {
  detailed_route -output_drc $reports/route_drc.rpt \
    -or_seed 1 -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
}
check_antennas -report_file $reports/antennas.rpt
if {![design_is_routed]} {
  error "droute: the design has unrouted nets"
}
report_design_area
global_connect
write_db [stage_db droute]

# Parasitics for the ECO stage come last, because extraction drops the router's patches from the
# session's database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/dargaville_me.spef
