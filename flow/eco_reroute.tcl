source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl

# ECO round, detailed routing of what changed. ECO_RADIUS (um) sets which wires are taken up: those of
# every net on a new or changed cell and the signal nets of every cell within that distance of one, or all
# wires below zero. An untouched pin without access point (DRT-1231) stops the router. The stage then
# starts again from the placed database with the nets of the pins that the first log names
# (ECO_ACCESS_LOG) taken up as well, and with every wire taken up if that fails too.
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
set reports $::env(BUILD_DIR)/$stage
read_design $reports/placed.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set changed [read_changed $reports/changed.txt]
set nets [nets_to_reroute $changed $::env(ECO_RADIUS)]

# pins that a first attempt found without access point (DRT-1231)
# Their nets are taken up as well. An untouched net beside a moved cell kept its old wires there.
if {[info exists ::env(ECO_ACCESS_LOG)]} {
  set file [open $::env(ECO_ACCESS_LOG)]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$pins eq ""} {
    error "eco: no pin without access point in $::env(ECO_ACCESS_LOG)"
  }
  set block [ord::get_db_block]
  foreach {match pin} $pins {
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance of pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on pin $pin"
    }
    lappend nets [$iterm getNet]
    puts "eco: [[$iterm getNet] getName] taken up for pin $pin"
  }
}

set taken 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "eco: radius $::env(ECO_RADIUS) um, [llength $changed] changed instances, wires of $taken nets taken up"

# The route check and its repairs follow in sessions of their own (route_check.tcl, route_repair.tcl).
route_design $reports
