source [file dirname [info script]]/../flow/setup.tcl
read_design $::env(CHECK_DB) {slow}
set block [ord::get_db_block]

proc is_flop {master} {
  return [regexp {^(SDFH|DFF)} $master]
}

proc first_stages {} {
  set stages {}
  foreach inst [$::block getInsts] {
    if {[string match *.stage1_q* [$inst getName]]} {
      lappend stages $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages]
}

proc output_net {inst} {
  set output [$inst getFirstOutput]
  return [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Faults for showing that the check fails: each is planted in this session only.
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
switch -- $fault {
  "" {}
  planted_buffer {
    set stage [lindex [first_stages] 0]
    if {$stage eq "" || [set net [output_net $stage]] eq "NULL"} {
      error "no first-stage output net to plant the buffer on"
    }
    # the flow marks these nets dont_touch, which insert_buffer refuses
    $net setDoNotTouch 0
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name planted_sync_buffer -net_name planted_sync_net
    set buffer [[lindex [loads [output_net $stage]] 0] getInst]
    puts "fault planted_buffer: [$buffer getName] ([[$buffer getMaster] getName]) behind [$stage getName]"
  }
  default {
    error "unknown fault $fault"
  }
}

# Each first-stage output may reach the synchronizer's own second stage, on its D pin, and the next flop
# of the scan chain, on its SI pin. The kit's flops have QN only, so synthesis puts one inverter in front
# of the second stage, and that inverter may drive the second stage and nothing else. The second stage
# keeps the RTL name stage2_q, or sync_out where synthesis named the register after the module output it
# drives.
set stages [first_stages]
set failures {}
set offenders {}
foreach stage $stages {
  set name [$stage getName]
  set net [output_net $stage]
  if {$net eq "NULL"} {
    puts "[format %-60s $name] [[$stage getMaster] getName], output open"
    lappend failures "$name has no output net"
    continue
  }
  set second_stages [list [string map {.stage1_q .stage2_q} $name] [string map {.stage1_q .sync_out} $name]]

  # both stages on one clock net, since the path between them may take no hold buffer
  set leaf [[$stage findITerm CLK] getNet]
  foreach second $second_stages {
    set inst [$block findInst $second]
    if {$inst eq "NULL"} continue
    set other [[$inst findITerm CLK] getNet]
    if {$other ne $leaf} {
      lappend failures "$second is clocked from [expr {$other eq "NULL" ? "nothing" : [$other getName]}], not from its first stage's [$leaf getName]"
    }
  }
  set loads [loads $net]
  puts "$name ([[$stage getMaster] getName]) drives [$net getName], [llength $loads] load[expr {[llength $loads] == 1 ? "" : "s"}][expr {[llength [$net getBTerms]] ? " and a port" : ""}]"

  set kinds {}
  set inverters 0
  foreach load $loads {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set pin [[$load getMTerm] getName]
    if {[string match INV* $master] && !$inverters} {
      incr inverters
      set kind "inverter"
      set output [output_net $inst]
      set inverted [expr {$output eq "NULL" ? {} : [loads $output]}]
      if {[llength $inverted] != 1 || [[[lindex $inverted 0] getMTerm] getName] ne "D"
          || [[[lindex $inverted 0] getInst] getName] ni $second_stages} {
        append kind ", FAIL: drives [join [lmap next $inverted {pin_name $next}] {, }]"
        lappend failures "[pin_name $load] ($master) on [$net getName] drives more than the second stage's D"
        dict incr offenders [[[lindex $inverted 0] getInst] getMaster] getName]
      } else {
        append kind " to the second stage [pin_name [lindex $inverted 0]]"
      }
    } elseif {![is_flop $master]} {
      set kind "not a flop"
      set output [output_net $inst]
      if {$output ne "NULL"} {
        append kind ", drives [join [lmap next [loads $output] {pin_name $next}] {, }]"
      }
      lappend failures "[pin_name $load] ($master) on [$net getName]"
      dict incr offenders $master
    } elseif {$pin eq "D" && [$inst getName] in $second_stages} {
      set kind "second stage"
    } elseif {$pin eq "SI"} {
      set kind "scan successor"
    } else {
      set kind "another flop's $pin"
      lappend failures "[pin_name $load] ($master) on [$net getName]"
    }
    lappend kinds $kind
    puts "    [pin_name $load] ($master): $kind"
  }
  if {$inverters && "second stage" in $kinds} {
    lappend failures "[$net getName] reaches the second stage both directly and through an inverter"
  }
  foreach kind {"second stage" "scan successor"} {
    if {[llength [lsearch -all -exact $kinds $kind]] > 1} {
      lappend failures "[$net getName] has more than one load of kind $kind"
    }
  }
  if {[llength $loads] > 2} {
    lappend failures "[$net getName] has [llength $loads] loads"
  }
  if {![llength $loads]} {
    lappend failures "[$net getName] has no load"
  }
  if {[llength [$net getBTerms]]} {
    lappend failures "[$net getName] reaches a port"
  }
}

if {![llength $stages]} {
  error "sync first stage FAIL: no instance named *.stage1_q* in [file tail $::env(CHECK_DB)]"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  set cells [join [lmap {master number} [lsort -stride 2 $offenders] {list $number $master}] {, }]
  error "sync first stage FAIL: [llength $failures] faults on the outputs of [llength $stages] first-stage registers[expr {[llength $offenders] ? ", loads that are not flops: $cells" : ""}]"
}
puts "sync first stage PASS: [llength $stages] first-stage registers, each on its second stage's clock net and driving only that stage, through synthesis's inverter or directly, and its scan successor"
