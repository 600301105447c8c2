source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl

# ECO, second session: hold in the shift mode, where clk and cfg_clk come from one tester clock, then
# the design is routed again. Run 010 missed shift hold by 14.8 ps at FF from the register port to the
# configuration crossing, after the placement-stage repair (shift_hold.tcl) had met it.
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/shift.sdc
read_design $::env(BUILD_DIR)/eco/repaired.odb {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(BUILD_DIR)/eco

read_spef -corner slow $::env(BUILD_DIR)/droute/dargaville_me.spef
read_spef -corner fast $::env(BUILD_DIR)/droute/dargaville_me.spef
puts "eco: shift mode before repair"
report_worst_slack -min
set before [placement_snapshot]
repair_timing -hold -hold_margin 5
legalize_new_cells $before
puts "eco: shift mode after repair"
report_worst_slack -min

# Every signal and clock wire is taken up and the design is routed again, globally and in detail, with
# the global-route stage's layer adjustments (groute.tcl). Keeping the untouched wires stopped run 010's
# first ECO attempt with DRT-1231, a pin without access point on a net that had not been taken up.
set taken 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "eco: wires of $taken nets taken up"
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

detailed_route -output_drc $reports/route_drc.rpt \
  -or_seed 1 -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $reports/route_drc.rpt \
    -or_seed 1 -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
}
check_antennas -report_file $reports/antennas.rpt
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
report_design_area
global_connect
write_db [stage_db eco]

# Parasitics come last, because extraction drops the router's patches from the session's database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/dargaville_me.spef
