source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl
set ::clock_tree_built 1
read_design [stage_db droute] {slow fast}
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(BUILD_DIR)/eco

# ECO, first of two sessions: repair in the functional mode on the routed wires' parasitics at both
# corners. Nets that the repair creates have no parasitics here (EST-0027), hence the margins. The
# second session (eco_route.tcl) mends shift-mode hold and routes the design again.
read_spef -corner slow $::env(BUILD_DIR)/droute/dargaville_me.spef
read_spef -corner fast $::env(BUILD_DIR)/droute/dargaville_me.spef
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

set before [placement_snapshot]
# Run 010 left the scan_en tree 150 ps over the slew limit at SS and a setup miss of 27 ps; run 010's
# first ECO attempt found 71 slew violations and 42 setup endpoints on these parasitics.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
legalize_new_cells $before

puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $reports/repaired.odb
