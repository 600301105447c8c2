source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/spares.tcl
read_design [stage_db global_place]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# electrical repair
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
estimate_parasitics -placement
repair_design

# spare cell islands, fixed before legalization so that the logic makes room around them
place_spare_islands

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
set report $::env(BUILD_DIR)/place/timing.rpt
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_cell_usage -verbose -file $::env(BUILD_DIR)/place/cell_usage.rpt
global_connect
write_db [stage_db place]
