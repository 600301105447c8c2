source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl

# Repair of the ECO's routed database on its own extraction, in the functional mode. The patch session
# repaired the new logic without parasitics on its own nets, and the buffers and clones that repair adds
# here have none until they are routed either. In run 021 repairs aiming 10, 40 and 80 ps over zero came
# out at -20.0, -3.3 and -8.4 ps after their routes, on the same paths from the lane capture registers
# through two levels of the new compare to the tree registers, so this one aims 40 ps over. A second
# round on that route stopped with RSZ-0074 on a net the first round had split.
set ::clock_tree_built 1
set reports $::env(BUILD_DIR)/repair
read_design [stage_db route] {slow fast}
prepare_repair route

puts "centre_ties repair: before"
report_worst_slack -max
report_worst_slack -min
report_tns

set before [placement_snapshot]
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 40 -repair_tns 100
repair_timing -hold -hold_margin 5
legalize_new_cells $before
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

puts "centre_ties repair: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
set changed [changed_instances $before]
puts "centre_ties repair: [llength $changed] instances new or changed"
write_changed $reports/changed_placed.txt $changed
write_db $reports/placed.odb
