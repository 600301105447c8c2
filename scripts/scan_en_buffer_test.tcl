# Check of the shift session's test for the scan_en port buffer, on release 1.1's final database.
# Release 1.1 has one buffer behind the port (scan_en_port_buffer10497). The earlier test, by the name
# scan_en_port_buffer, misses it, so a shift session adds a second buffer in series; the test by
# connection (scan_en_port_buffered in flow/eco_common.tcl) finds it. TEST names the test (by_name or
# by_connection), which is applied as the shift session applies it; the buffers in series behind the port
# are then counted, and the check fails unless there are EXPECT of them.
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/eco_common.tcl
read_design $::env(CHECK_DB) {slow}

proc by_name {} {
  set port_loads [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]
  return [expr {[llength $port_loads] == 1 && [[[lindex $port_loads 0] getInst] getName] eq "scan_en_port_buffer"}]
}

proc by_connection {} {
  return [scan_en_port_buffered]
}

# buffers in series from the port: each net on the way drives one buffer and nothing else
proc buffers_in_series {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $chain
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $chain
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
}

set test $::env(TEST)
if {$test ni {by_name by_connection}} {
  error "scan_en buffer test: unknown test $test"
}
set before [buffers_in_series]
puts "scan_en buffer test: [llength $before] buffers behind the port before ($before)"
if {![$test]} {
  insert_scan_en_port_buffer
  puts "scan_en buffer test: $test finds no buffer and adds one"
} else {
  puts "scan_en buffer test: $test finds the buffer"
}
set after [buffers_in_series]
if {[llength $after] != $::env(EXPECT)} {
  error "scan_en buffer test FAIL: $test leaves [llength $after] buffers in series behind the port ($after), not $::env(EXPECT)"
}
puts "scan_en buffer test PASS: $test leaves [llength $after] buffers in series behind the port ($after)"
