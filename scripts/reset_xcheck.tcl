source [file dirname [info script]]/simulation.tcl
set root [file normalize [file dirname [info script]]/..]

set work [file normalize $::env(WORK_DIR)]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set libraries [simulation_models $work]

# design sources, the RTL unless a netlist is given
if {$netlist eq ""} {
  set design [lsort [glob $root/rtl/*.sv]]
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
