source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl

# ECO round, functional session: repair on the routed parasitics of the stage that ECO_FROM names. The
# changes are routed globally in increments, so that the wires of untouched nets stay as they are.
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set reports $::env(BUILD_DIR)/$::env(ECO_STAGE)
read_design [stage_db $from] {slow fast}
prepare_repair $from

puts "eco: functional mode before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Nets that the repair creates have no parasitics here (EST-0027), hence the margins. In run 026 a
# buffer that setup repair put on the fanout of u_column_rotator.rotate_select_q[1] came out 28 ps
# slower once routed than estimated, so setup is repaired by sizing alone, whose nets keep their
# parasitics, to 25 ps for the specification's 10 ps.
set before [placement_snapshot]
global_route -start_incremental
repair_design -slew_margin 10
split_slew_violations $reports
repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 5
legalize_new_cells $before
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

puts "eco: functional mode after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
set changed [changed_instances $before]
puts "eco: [llength $changed] instances new or changed"
write_changed $reports/changed.txt $changed
write_db $reports/repaired.odb
