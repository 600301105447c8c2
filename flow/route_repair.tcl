source [file dirname [info script]]/setup.tcl

# Repair of the violations that route check ROUTE_PASS found on a routed stage (ROUTE_STAGE).
#
# Each marker's spot is blocked on its layer, ROUTE_REPAIR_MARGIN (um, 0.2 unless told) wider on every
# side, and the wires of the signal nets that the markers name are taken up. A full routing pass then
# routes them around the blockages, and moves every other wire that the blockages hit. The blockages are
# removed before the design is written back to routed.odb for the next check.
#
# This is the first routing command of its session, as it must be for the router to see the blockages
# and the wires taken up (route_check.tcl). In run 025 net4491 was routed again in the session of its
# check, with and without a blockage, and came back with the same line end beside the same VSS via
# landing each time; in a session of its own, with its spot blocked 0.2 um wide, it routed clean.
set ::clock_tree_built 1
set stage $::env(ROUTE_STAGE)
set pass $::env(ROUTE_PASS)
set margin [expr {[info exists ::env(ROUTE_REPAIR_MARGIN)] ? $::env(ROUTE_REPAIR_MARGIN) : 0.2}]
set reports $::env(BUILD_DIR)/$stage
read_design $reports/routed.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# A check that stopped on pins without access point (DRT-1231, ROUTE_ACCESS_LOG is its log) wrote no
# markers. The nets of those pins are taken up instead, as the ECO round does (eco_reroute.tcl).
set text ""
set access_nets {}
if {[info exists ::env(ROUTE_ACCESS_LOG)]} {
  set file [open $::env(ROUTE_ACCESS_LOG)]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$pins eq ""} {
    error "$stage: repair $pass: no pin without access point in $::env(ROUTE_ACCESS_LOG)"
  }
  foreach {match pin} $pins {
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
      error "$stage: repair $pass: no instance of pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$stage: repair $pass: no net on pin $pin"
    }
    dict set access_nets [[$iterm getNet] getName] [$iterm getNet]
    puts "$stage: repair $pass: [[$iterm getNet] getName] taken up for pin $pin without access point"
  }
} else {
  set file [open $reports/route_check_$pass.rpt]
  set text [read $file]
  close $file
}

# Each marker is a block of three lines: its type, its sources and its box with the layer.
set markers [regexp -all -inline -line \
  {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
  $text]
set count [regexp -all -line {^violation type:} $text]
if {($count == 0 && [dict size $access_nets] == 0) || [llength $markers] != 8 * $count} {
  error "$stage: route check $pass: [llength $markers] / 8 markers read of $count violations"
}
set nets $access_nets
set blockages {}
set grow [ord::microns_to_dbu $margin]
foreach {match type sources x0 y0 x1 y1 layer_name} $markers {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "$stage: route check $pass: no layer $layer_name"
  }
  set box [list [expr {[ord::microns_to_dbu $x0] - $grow}] [expr {[ord::microns_to_dbu $y0] - $grow}] \
    [expr {[ord::microns_to_dbu $x1] + $grow}] [expr {[ord::microns_to_dbu $y1] + $grow}]]
  lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  puts "$stage: repair $pass: $type on $layer_name at ($x0, $y0), blocked [format %.3f $margin] um around;\
    nets $sources"
}
set taken {}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend taken [$net getName]
  }
}
puts "$stage: repair $pass: [llength $blockages] spots blocked, wires of [llength $taken] nets taken up:\
  [lsort $taken]"

detailed_route -output_drc $reports/route_repair_$pass.rpt -or_seed 1 -droute_end_iter 64 \
  -drc_report_iter_step 1 -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {![design_is_routed]} {
  error "$stage: repair $pass left unrouted nets"
}
write_db $reports/routed.odb
