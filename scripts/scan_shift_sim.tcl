source [file dirname [info script]]/simulation.tcl
set root [file normalize [file dirname [info script]]/..]

set work [file normalize $::env(WORK_DIR)]
set netlist $::env(NETLIST)
set chain_file $::env(CHAINS)
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set chain_count 16
set libraries [simulation_models $work]

# chain file
set lines [split [string trimright [read_text $chain_file] \n] \n]
if {[lindex $lines 0] ne "chain\tposition\tinstance\tmaster\tclock"} {
  error "unexpected header in $chain_file: [lindex $lines 0]"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements($chain) {}
}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line \t]
  lassign $fields chain position instance master clock
  if {[llength $fields] != 5 || ![string is integer -strict $chain] || $chain < 0 || $chain >= $chain_count
      || $position ne [llength $elements($chain)]} {
    error "unparsed line $number of $chain_file: $line"
  }
  if {!([regexp {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$} $master] && $clock in {clk cfg_clk})
      && !([regexp {^DLLx1_ASAP7_75t_R$} $master] && $clock eq "lockup")} {
    error "unexpected element on line $number of $chain_file: $line"
  }
  lappend elements($chain) [list $instance $master]
}

# netlist instances, keyed by name without escapes
set text [read_text $netlist]
set scan_flops 0
foreach {match master name} [regexp -all -inline {\n\s*([A-Za-z]\w*)\s+(\\\S+ |[A-Za-z_]\w*)\s*\(} $text] {
  set key [string map {\\ {}} [string trim $name]]
  set instances($key) [list $name $master]
  if {[string match SDFH* $master]} {
    incr scan_flops
  }
}

# Every scan flop of the netlist is in exactly one chain, and every element is the cell that the chain
# file gives. Drive strength and Vt may differ, since repair can resize a flop after stitching.
set chained_flops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops($chain) {}
  foreach element $elements($chain) {
    lassign $element instance master
    set key [string map {\\ {}} $instance]
    if {![info exists instances($key)]} {
      error "chain $chain: $instance is not in $netlist"
    }
    if {[info exists seen($key)]} {
      error "chain $chain: $instance is in a chain twice"
    }
    set seen($key) 1
    lassign $instances($key) name netlist_master
    if {[regsub {x\d+_ASAP7_75t_\w+$} $netlist_master {}] ne [regsub {x\d+_ASAP7_75t_\w+$} $master {}]} {
      error "chain $chain: $instance is $netlist_master in the netlist and $master in the chain file"
    }
    if {[string match SDFH* $master]} {
      lappend flops($chain) $name
      incr chained_flops
    }
  }
  if {![llength $flops($chain)]} {
    error "chain $chain is empty"
  }
  set latches [expr {[llength $elements($chain)] - [llength $flops($chain)]}]
  if {$latches} {
    puts "scan: chain $chain has [llength $flops($chain)] flops and $latches lockup latch"
  }
}
puts "scan: $scan_flops scan flops in the netlist, $chained_flops in the chain file"
if {$scan_flops != $chained_flops} {
  error "scan flops of the netlist and the chain file differ"
}

# SI connection of one instance in the netlist text
proc si_span {name} {
  global text
  set start [string first " $name\(" $text]
  if {$start < 0} {
    set start [string first " $name \(" $text]
  }
  set end [string first "\);" $text $start]
  if {$start < 0 || ![regexp -indices -start $start {\.SI\(([^)]*)\)} $text -> span] || [lindex $span 0] > $end} {
    error "no SI connection of $name in the netlist"
  }
  return $span
}

proc reconnect_si {connections} {
  global text
  set spans {}
  foreach {name net} $connections {
    lappend spans [list {*}[si_span $name] $net]
  }
  foreach span [lsort -integer -decreasing -index 0 $spans] {
    lassign $span first last net
    set text [string replace $text $first $last $net]
  }
}

proc si_net {name} {
  global text
  return [string range $text {*}[si_span $name]]
}

# Faults for showing that the check fails, planted in a copy of the netlist. break leaves one SI
# open. reorder swaps two neighbouring flops, which keeps the chain's length and inversions.
switch -- $fault {
  "" {}
  break {
    set name [lindex $flops(7) [expr {[llength $flops(7)] / 2}]]
    reconnect_si [list $name ""]
  }
  reorder {
    set middle [expr {[llength $flops(3)] / 2}]
    lassign [lrange $flops(3) $middle [expr {$middle + 2}]] first second third
    reconnect_si [list $second [si_net $first] $first [si_net $third] $third [si_net $second]]
  }
  default {
    error "unknown fault $fault"
  }
}
if {$fault ne ""} {
  set netlist $work/netlist_$fault.v
  write_text $netlist $text
  puts "scan: fault $fault planted in $netlist"
}
unset text

# chain lengths and the state of every chain flop for the testbench
set longest 0
set header "localparam int CHAIN_COUNT = $chain_count;\n"
append header "function automatic int chain_length(int chain);\n  case (chain)\n"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength $flops($chain)]
  set longest [expr {max($longest, $length)}]
  append header "    $chain: return $length;\n"
}
append header "    default: return 0;\n  endcase\nendfunction\n"
append header "localparam int LONGEST = $longest;\n"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  append header "wire \[LONGEST-1:0\] chain_${chain}_state;\n"
  set position 0
  foreach name $flops($chain) {
    append header "assign chain_${chain}_state\[$position\] = dut.$name.QN;\n"
    incr position
  }
}
append header "function automatic logic \[LONGEST-1:0\] chain_state(int chain);\n  case (chain)\n"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  append header "    $chain: return chain_${chain}_state;\n"
}
append header "    default: return 'x;\n  endcase\nendfunction\n"
write_text $work/scan_chains.svh $header

set sources [list $root/tests/cases/scan_shift_tb.sv $netlist]
foreach library $libraries {
  lappend sources [list -l $library]
}
lappend sources [list -s scan_shift_tb]
if {[catch {icarus $work $sources {} {} "SCAN PASS"} message]} {
  puts "scan: $message"
  exit 1
}
