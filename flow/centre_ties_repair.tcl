source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl

# Repair of the ECO's routed database on its own extraction, in the functional mode, as a finishing step.
# Placement estimates are no guide here: on run 023's routes they put the tree path 200 ps early, with half
# the routed capacitance on the lane capture registers' outputs. Repair therefore times on the extraction,
# and the nets that it changes are timed on their global routes inside an incremental global route. It
# resizes and swaps threshold voltages only: every move that builds buffer trees from the global routes
# (rebuffering, and with -skip_buffering still a clone or a load split) stopped on a net of the patch whose
# route reached 1 of its 10 pins (RSZ-0074), also after a fresh global route, or crashed without the
# incremental route (signal 11). The session first routes the whole design globally again, from the cells
# and pins as they are; the detailed wires stay, and only the nets on changed cells are routed again after.
# It aims 30 ps over zero. The shift session (eco_shift.tcl) follows, then the route.
set ::clock_tree_built 1
set reports $::env(BUILD_DIR)/repair
read_design [stage_db route] {slow fast}
prepare_repair route

puts "centre_ties repair: before"
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -congestion_report_file $reports/congestion_start.rpt
set before [placement_snapshot]
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100 -sequence "vt_swap,sizeup"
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
