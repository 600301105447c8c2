source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_design [stage_db droute] {slow fast}
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(BUILD_DIR)/eco

# parasitics of the routed wires at both corners
read_spef -corner slow $::env(BUILD_DIR)/droute/dargaville_me.spef
read_spef -corner fast $::env(BUILD_DIR)/droute/dargaville_me.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Where each cell stood, so that the nets of every moved or new cell are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 2

# Cells that kept their master are locked while the new and resized ones are legalized, so that the
# routed neighbourhood stays where it is.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: wires of $touched nets taken up"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

detailed_route -output_drc $reports/route_drc.rpt \
  -or_seed 1 -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antennas.rpt
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
report_design_area
global_connect
write_db [stage_db eco]
