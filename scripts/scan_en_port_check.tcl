source [file dirname [info script]]/../flow/setup.tcl
read_design $::env(CHECK_DB) {slow}
set block [ord::get_db_block]

proc loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc describe {inst} {
  return "[$inst getName] ([[$inst getMaster] getName])"
}

proc um {dbu} {
  return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan_en port check FAIL: no scan_en port or no net on it"
}
set port_net [$port getNet]

# Faults for showing that the check fails: each is planted in this session only.
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
switch -- $fault {
  "" {}
  second_buffer {
    set port_loads [loads $port_net]
    if {[llength $port_loads] != 1 || ![is_buffer [[lindex $port_loads 0] getInst]]} {
      error "no port buffer to put a second one behind"
    }
    set first [[lindex $port_loads 0] getInst]
    set output [[$first getFirstOutput] getNet]
    # the shift stage holds this net, so the fault releases it first
    $output setDoNotTouch 0
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$output getName]] \
      -buffer_name scan_en_second_buffer -net_name scan_en_second
    puts "fault second_buffer: [describe [[lindex [loads [[$first getFirstOutput] getNet]] 0] getInst]] behind [$first getName]"
  }
  default {
    error "unknown fault $fault"
  }
}

# port net
set port_loads [loads $port_net]
set other_ports [lsearch -all -inline -not -exact [lmap bterm [$port_net getBTerms] {$bterm getName}] scan_en]
puts "scan_en drives [$port_net getName]: [join [lmap iterm $port_loads {describe [$iterm getInst]}] {, }][expr {[llength $other_ports] ? \
  ", ports [join $other_ports {, }]" : ""}]"
if {[llength $port_loads] != 1 || [llength $other_ports]} {
  error "scan_en port check FAIL: the port net drives [llength $port_loads] cells and [llength $other_ports] other ports, not exactly one cell"
}
set buffer [[lindex $port_loads 0] getInst]
if {![is_buffer $buffer]} {
  error "scan_en port check FAIL: the port drives [describe $buffer], not a buffer"
}

# port buffer
set pin [$port getBBox]
set port_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
set port_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
set box [$buffer getBBox]
set buffer_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
set buffer_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
puts [format "port buffer %s at %.2f, %.2f um (centre), %.2f um from the port pin at %.2f, %.2f um" [describe $buffer] \
  $buffer_x $buffer_y [expr {abs($buffer_x - $port_x) + abs($buffer_y - $port_y)}] $port_x $port_y]

# behind the buffer
set output [$buffer getFirstOutput]
set buffered [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
if {$buffered eq "NULL"} {
  error "scan_en port check FAIL: [$buffer getName] drives no net"
}
set next [loads $buffered]
set next_buffers [lmap iterm $next {expr {[is_buffer [$iterm getInst]] ? [$iterm getInst] : [continue]}}]
set shown [join [lmap iterm [lrange $next 0 5] {describe [$iterm getInst]}] {, }]
puts "[$buffer getName] drives [$buffered getName], [llength $next] load[expr {[llength $next] == 1 ? "" : "s"}]\
  ([llength $next_buffers] buffer[expr {[llength $next_buffers] == 1 ? "" : "s"}]): $shown[expr {[llength $next] > 6 ? " and [expr {[llength $next] - 6}] more" : ""}]"
if {![llength $next]} {
  error "scan_en port check FAIL: [$buffered getName] has no load"
}
if {[llength $next] == 1 && [llength $next_buffers] == 1} {
  error "scan_en port check FAIL: [$buffered getName] drives only [describe [lindex $next_buffers 0]], a second port buffer in series"
}
puts "scan_en port check PASS: one port buffer, [$buffer getName], and no second in series"
