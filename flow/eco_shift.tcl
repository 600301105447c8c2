source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl

# ECO round, shift-mode session. Only the shift constraints time scan_en, which the functional mode holds
# at 0, so its buffer tree to every scan flop and clock gate is repaired here. Hold is mended too, because
# clk and cfg_clk come from one tester clock in shift; run 010 missed shift hold by 14.8 ps at FF from the
# register port to the configuration crossing after the placement-stage repair had met it.
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/shift.sdc
set from $::env(ECO_FROM)
set reports $::env(BUILD_DIR)/$::env(ECO_STAGE)
read_design $reports/repaired.odb {slow fast}
# With ECO_ESTIMATE set (the release 1.2.1 ECO), placement estimates go under the extracted parasitics, so
# that the buffers this session adds have parasitics of their own; the release's round runs without.
if {[info exists ::env(ECO_ESTIMATE)]} {
  estimate_parasitics -placement
}
prepare_repair $from

puts "eco: shift mode before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

set before [placement_snapshot]
set functional [read_changed $reports/changed.txt]
global_route -start_incremental

# scan_en port buffer
# buffer_ports leaves out inputs under case analysis, and the functional constraints hold scan_en, so
# its port drove the tree directly. It gets a buffer beside the pin here, unless a round before gave it one:
# the port then drives one buffer and nothing else. The test is by that connection, since insert_buffer
# numbers the name that it is given (scan_en_port_buffer10497 in release 1.1); see scan_en_port_buffered.
if {![scan_en_port_buffered]} {
  puts "eco: scan_en port buffer at [insert_scan_en_port_buffer]"
}
repair_design -slew_margin 10
split_slew_violations $reports $functional
repair_timing -hold -hold_margin 5
legalize_new_cells $before
global_route -end_incremental -congestion_report_file $reports/congestion_shift.rpt

puts "eco: shift mode after repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
set changed [changed_instances $before]
puts "eco: [llength $changed] instances new or changed in the shift mode"
write_changed $reports/changed.txt [concat $functional $changed]
write_db $reports/placed.odb
