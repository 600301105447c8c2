source [file dirname [info script]]/setup.tcl

# Route check of a routed stage (ROUTE_STAGE, droute or eco), pass ROUTE_PASS.
#
# The router's count covers its own passes, and the patches that its last pass adds are not checked
# again. In run 011 a corner-spacing patch on net5857 ended 6 nm from a VDD via pad on M4, and in run
# 025 a line-end patch of net4491 ended 12 nm below a VSS via landing on M4; both routes had ended at 0.
# The routed design is therefore checked by a routing pass that stops after its first iteration, which
# judges every wire as it stands. The check is the first routing command of its session: the router
# keeps its own copy of the design between commands of one session, and in run 025 wires taken up and
# blockages added after a first command were not seen by the next one.
#
# With no violation, the session writes the stage's database and its parasitics. Otherwise it writes the
# design as the check left it to routed.odb, with the markers in route_check_PASS.rpt, for a repair
# session (route_repair.tcl), and writes no stage database.
set ::clock_tree_built 1
set stage $::env(ROUTE_STAGE)
set pass $::env(ROUTE_PASS)
set reports $::env(BUILD_DIR)/$stage
read_design $reports/routed.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set report $reports/route_check_$pass.rpt
file delete -force $report
detailed_route -output_drc $report -or_seed 1 -droute_end_iter 1 -verbose 1
if {![file exists $report]} {
  error "$stage: the route check wrote no report ($report)"
}
set file [open $report]
set count [regexp -all -line {^violation type:} [read $file]]
close $file
puts "$stage: route check $pass, $count violations"
if {$count > 0} {
  write_db $reports/routed.odb
  exit
}

check_antennas -report_file $reports/antennas.rpt
if {![design_is_routed]} {
  error "$stage: the design has unrouted nets"
}
report_design_area
global_connect
write_db [stage_db $stage]

# Parasitics come last, because extraction drops the router's patches from the session's database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/dargaville_me.spef
