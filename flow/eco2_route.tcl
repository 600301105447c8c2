source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl

# Second ECO round, detailed routing. ECO_RADIUS (um) sets which wires are taken up: those of every net
# on a new or changed cell and the signal nets of every cell within that distance of one, or all wires
# below zero. The stage tries a small radius first; an untouched pin without access point (DRT-1231)
# stops the router, and the stage then starts again from the placed database with a wider one.
set ::clock_tree_built 1
read_design $::env(BUILD_DIR)/eco2/placed.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(BUILD_DIR)/eco2

set file [open $reports/changed.txt]
set changed [split [string trim [read $file]] \n]
close $file
set nets [nets_to_reroute $changed $::env(ECO_RADIUS)]
set taken 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "eco2: radius $::env(ECO_RADIUS) um, [llength $changed] changed instances, wires of $taken nets taken up"

detailed_route -output_drc $reports/route_drc.rpt \
  -or_seed 1 -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $reports/route_drc.rpt \
    -or_seed 1 -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
}
check_antennas -report_file $reports/antennas.rpt
if {![design_is_routed]} {
  error "eco2: the design has unrouted nets"
}
report_design_area
global_connect
write_db [stage_db eco2]

# Parasitics come last, because extraction drops the router's patches from the session's database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/dargaville_me.spef
