source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl

# ECO round, detailed routing of what changed. ECO_RADIUS (um) sets which wires are taken up: those of
# every net on a new or changed cell and the signal nets of every cell within that distance of one, or all
# wires below zero. An untouched pin without access point (DRT-1231) stops the router, and the stage then
# starts again from the placed database with every wire taken up.
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
set reports $::env(BUILD_DIR)/$stage
read_design $reports/placed.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set changed [read_changed $reports/changed.txt]
set taken 0
foreach net [nets_to_reroute $changed $::env(ECO_RADIUS)] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "eco: radius $::env(ECO_RADIUS) um, [llength $changed] changed instances, wires of $taken nets taken up"

# The route check and its repairs follow in sessions of their own (route_check.tcl, route_repair.tcl).
route_design $reports
