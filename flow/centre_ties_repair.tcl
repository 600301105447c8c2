source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl

# Repair of the ECO's routed database on its own extraction, in the functional mode, as a finishing step.
# Placement estimates go under the extracted parasitics, so that every net that repair creates or changes
# is timed with an estimate of its own wire; in run 021, without them, repairs aiming 10, 40 and 80 ps over
# zero came out at -20.0, -3.3 and -8.4 ps after their routes. The shift session (eco_shift.tcl) follows,
# then the route.
set ::clock_tree_built 1
set reports $::env(BUILD_DIR)/repair
read_design [stage_db route] {slow fast}
estimate_parasitics -placement
prepare_repair route

puts "centre_ties repair: before"
report_worst_slack -max
report_worst_slack -min
report_tns

set before [placement_snapshot]
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100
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
write_changed $reports/changed.txt $changed
write_db $reports/repaired.odb
