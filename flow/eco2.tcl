source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl

# Second ECO round, first session: functional repair on the first round's extracted parasitics, with
# the changes routed globally in increments, so that the wires of untouched nets stay as they are. The
# first round routed everything again, which moved slack by up to 25 ps; this round changes little.
set ::clock_tree_built 1
read_design [stage_db eco] {slow fast}
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15
set reports $::env(BUILD_DIR)/eco2

read_spef -corner slow $::env(BUILD_DIR)/eco/dargaville_me.spef
read_spef -corner fast $::env(BUILD_DIR)/eco/dargaville_me.spef
puts "eco2: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# repair_design sizes nets on its own estimates, which a session with read SPEF lacks (EST-0027), so a
# long routed net keeps its slew. On the first round's parasitics, ten pins of one 36-load select net of
# the window file still saw up to 344 ps against the 320 ps limit after it. Each net that still has
# pins over the limit gets a buffer at the centre of those pins, which then drives them.
proc split_slew_violations {reports} {
  set report $reports/slew_violations.rpt
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set loads {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      puts "eco2: slew over the limit at the driver pin $name, left to repair_design"
      continue
    }
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $name
  }
  set count 0
  dict for {net names} $loads {
    set x 0.0
    set y 0.0
    foreach name $names {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] -> px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set n [llength $names]
    set location [list [ord::dbu_to_microns [expr {round($x / $n)}]] [ord::dbu_to_microns [expr {round($y / $n)}]]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $net] -load_pins [get_pins $names] \
      -location $location -buffer_name slew_split_$count -net_name slew_split_net_$count
    puts "eco2: $n loads of $net over the slew limit, buffer slew_split_$count at $location"
    incr count
  }
  return $count
}

set before [placement_snapshot]
global_route -start_incremental
repair_design -slew_margin 10
split_slew_violations $reports
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
legalize_new_cells $before
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

puts "eco2: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
set changed [changed_instances $before]
puts "eco2: [llength $changed] instances new or changed"
set file [open $reports/changed.txt w]
puts $file [join $changed \n]
close $file
write_db $reports/placed.odb
