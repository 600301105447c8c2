source [file dirname [info script]]/simulation.tcl
set root [file normalize [file dirname [info script]]/..]

set work [file normalize $::env(WORK_DIR)]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set libraries [simulation_models $work]

# design sources, the RTL unless a netlist is given
if {$netlist eq ""} {
  set design [lsort [glob [expr {[info exists ::env(RTL_DIR)] ? [file normalize $::env(RTL_DIR)] : "$root/rtl"}]/*.sv]]
  set sync_output dut.u_reset_sync_clk.stage2_q
} else {
  if {![file readable $netlist]} {
    error "netlist $netlist not readable"
  }
  set design [list [file normalize $netlist]]
  set text [read_text $netlist]
  set names {}
  foreach {match name} [regexp -all -inline {\n\s*DFF\S+\s+\\?(\S*u_reset_sync_clk\S*)\s*\(} $text] {
    if {![string match *stage1* $name]} {
      lappend names $name
    }
  }
  if {[llength $names] != 1} {
    error "expected one second-stage flop of u_reset_sync_clk in $netlist, found: $names"
  }
  set sync_output "dut.\\[lindex $names 0] .QN"
}
puts "xcheck: design [expr {$netlist eq "" ? "RTL" : $netlist}]"

# Every clock gate's enable is sampled with the control outputs. In the netlist the gates are the ICG
# cells; in the RTL they are the clock_gate instances, listed here by unit.
if {$netlist eq ""} {
  set gates {}
  foreach name {u_capture_gate u_tree_gate u_result_gate u_extract_gate u_fit_a_gate u_fit_b_gate} {
    lappend gates u_search_control.$name
  }
  for {set pass 0} {$pass < 5} {incr pass} {
    lappend gates "u_search_control.g_cost_pass\[$pass\].u_cost_gate"
  }
  for {set bank 0} {$bank < 8} {incr bank} {
    lappend gates "u_pyramid_store.g_bank\[$bank\].u_read_gate"
  }
  foreach name {g_queue_entry[0].u_queue_gate g_queue_entry[1].u_queue_gate g_queue_entry[2].u_queue_gate
                g_level0_entry[0].u_level0_gate g_level0_entry[1].u_level0_gate u_top_gate u_sum_gate
                g_level_tap[0].u_tap_gate g_level_tap[1].u_tap_gate g_level1_entry[0].u_level1_gate
                g_level1_entry[1].u_level1_gate g_filter_entry[0].u_filter_gate
                g_filter_entry[1].u_filter_gate u_level2_gate} {
    lappend gates u_pyramid_builder.$name
  }
  foreach name {u_input_gate u_curve_gate u_fraction_gate u_result_gate} {
    lappend gates u_subpel_fit.$name
  }
  lappend gates u_column_rotator.u_staging_gate u_vector_output.u_skid_gate
  for {set row 0} {$row < 20} {incr row} {
    lappend gates "u_window_file.g_row\[$row\].u_clock_gate"
  }
  for {set row 0} {$row < 16} {incr row} {
    lappend gates "u_tile_file.g_row\[$row\].u_clock_gate"
  }
  for {set lane 0} {$lane < 6} {incr lane} {
    lappend gates "g_lane\[$lane\].u_sad_lane.u_clock_gate"
  }
  set enables [lmap gate $gates {string cat "dut.[string map {\\ {}} $gate].enable"}]
} else {
  set enables {}
  foreach {match name} [regexp -all -inline {\n\s*ICGx\S+\s+\\?(\S+)\s*\(} $text] {
    lappend enables "dut.\\$name .ENA"
  }
}
if {[llength $enables] == 0} {
  error "no clock gates found"
}
set include "  int gate_count = [llength $enables];\n  int gate_unknown_count = 0;\n\n"
append include "  always @(negedge clk) begin\n    if (checking) begin\n"
foreach enable $enables {
  append include "      if (\$isunknown($enable)) begin\n"
  append include "        gate_unknown_count++;\n"
  append include "        if (gate_unknown_count <= 10)\n"
  append include "          \$display(\"xcheck: %0t enable unknown at [string map {\\ \\\\} $enable]\", \$realtime);\n"
  append include "      end\n"
}
append include "    end\n  end\n"
write_text $work/xcheck_gates.svh $include
puts "xcheck: [llength $enables] clock gate enables sampled"

# faults for showing that the check fails
set defines {}
set plusargs {}
switch -- $fault {
  "" {}
  sync_x {
    write_text $work/xcheck_fault.svh "initial force $sync_output = 1'bx;\n"
    lappend defines XCHECK_FAULT
  }
  short_reset {
    lappend plusargs +reset_ps=2000
  }
  gate_x {
    write_text $work/xcheck_fault.svh "initial force [lindex $enables 0] = 1'bx;\n"
    lappend defines XCHECK_FAULT
  }
  default {
    error "unknown fault $fault"
  }
}
if {$fault ne ""} {
  puts "xcheck: fault $fault planted"
}

set sources [list $root/tests/cases/reset_xcheck_tb.sv {*}$design]
foreach library $libraries {
  lappend sources [list -l $library]
}
lappend sources [list -s reset_xcheck_tb]
if {[catch {icarus $work $sources $defines $plusargs "XCHECK PASS"} message]} {
  puts "xcheck: $message"
  exit 1
}
