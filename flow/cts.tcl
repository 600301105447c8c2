source [file dirname [info script]]/setup.tcl
read_design [stage_db stitch] {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
unset_case_analysis [get_ports scan_en]

# The tree builder would give the SRAM clock pins a macro tree of their own, clocked well apart from
# the bank registers. They leave the tree here and join the register tree's leaves afterwards.
foreach bank [sram_banks] {
  [$bank findITerm clk] disconnect
}

# clock tree
# The tree is routed on M5 and above, whose resistance is well under the platform's default estimate.
set_wire_rc -clock -layer M5
# The row trees of the window and tile files share one shape, so their upper levels stack up at a few
# points. With the default double-spacing rule on those nets, detailed routing stalled there (run 008).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -balance_levels -repair_clock_nets -apply_ndr none

# Each SRAM takes the leaf net of the nearest register whose clock comes from the clk port through
# buffers alone, never through a clock gate.
proc ungated {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[ungated $net]} {
    lappend leaves [list $inst $net]
  }
}
foreach bank [sram_banks] {
  set pin [[$bank findITerm clk] getBBox]
  set x [$pin xMin]
  set y [$pin yMin]
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst net
    set gap [distance $inst $x $y]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  [$bank findITerm clk] connect $best
  puts "cts: [$bank getName] clocked from [$best getName], [ord::dbu_to_microns $best_gap] um away"
}

# The constraints are read again with the tree built, so that the port budgets count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# timing repair at both corners, scan paths included
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $::env(BUILD_DIR)/cts/timing.rpt
report_design_area
report_clock_skew
report_wns
report_tns
report_worst_slack -min
report_clock_skew > $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
global_connect
write_db [stage_db cts]
