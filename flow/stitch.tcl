source [file dirname [info script]]/setup.tcl
read_design [stage_db place]
set block [ord::get_db_block]
set chain_count 16

# The clock pin's source port, traced back through buffers and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "stitch: no clock port behind [[$iterm getInst] getName]"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# scan flops by clock
set clk_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_source [$inst findITerm CLK]] {
    clk {lappend clk_flops $inst}
    cfg_clk {lappend cfg_flops $inst}
    default {error "stitch: [$inst getName] has no known clock"}
  }
}
set flop_count [expr {[llength $clk_flops] + [llength $cfg_flops]}]
puts "stitch: [llength $clk_flops] clk flops, [llength $cfg_flops] cfg_clk flops"

# Chain lengths differ by one or two flops.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {($flop_count + $chain_count - 1 - $chain) / $chain_count}]
}
if {[llength $cfg_flops] >= [lindex $lengths end]} {
  error "stitch: the cfg_clk flops do not fit in one chain"
}

# The clk flops are ordered along a serpentine of horizontal bands, south to north, and cut into
# consecutive runs, so each chain stays in one band. The last run joins the cfg_clk flops, which sit
# in the north centre.
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set band_height [expr {($core_top - $core_bottom) / ($chain_count * 2)}]
proc serpentine {insts band_height bottom} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {int(($y - $bottom) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -index 1 -real [lsort -index 0 -integer $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A synchronizer's first stage is put right ahead of its second, so that its output feeds that flop
# alone, in shift as in function, and no chain ends on it. The second stage is found through the
# inverter that synthesis may put between the two.
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "D"} {
        return $load
      }
      if {[regexp {^(INV|BUF)} $master] && [$term isInputSignal]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  error "stitch: no second stage after [$inst getName]"
}

proc pair_synchronizers {order} {
  set first_stages {}
  foreach inst $order {
    if {[string match *stage1_q* [$inst getName]]} {
      dict set first_stages [[second_stage $inst] getName] $inst
    }
  }
  set paired {}
  foreach inst $order {
    if {[string match *stage1_q* [$inst getName]]} {
      continue
    }
    if {[dict exists $first_stages [$inst getName]]} {
      lappend paired [dict get $first_stages [$inst getName]]
      dict unset first_stages [$inst getName]
    }
    lappend paired $inst
  }
  if {[dict size $first_stages] > 0} {
    error "stitch: first stages whose second is in another domain: [dict values $first_stages]"
  }
  return $paired
}
set clk_order [pair_synchronizers [serpentine $clk_flops $band_height $core_bottom]]
set cfg_order [pair_synchronizers [serpentine $cfg_flops $band_height $core_bottom]]

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $chain_count - 1} {
    set length [expr {$length - [llength $cfg_order]}]
  }
  set end [expr {$start + $length - 1}]
  if {$chain == $chain_count - 1} {
    set end [expr {[llength $clk_order] - 1}]
  } elseif {[string match *stage1_q* [[lindex $clk_order $end] getName]]} {
    incr end
  }
  lappend chains [lrange $clk_order $start $end]
  set start [expr {$end + 1}]
}
if {$start != [llength $clk_order]} {
  error "stitch: [expr {[llength $clk_order] - $start}] clk flops left over"
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "stitch: net $name exists"
  }
  return $net
}

# The net on a flop's output, made if the flop had none.
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $block [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

# Every scan port gets a buffer beside its pin, as the other ports have.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc buffer_at_pin {block bterm name} {
  global port_buffer
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc scan_input_net {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  foreach term [$net getITerms] {
    if {[regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
      return [[[$term getInst] findITerm Y] getNet]
    }
  }
  set buffer [buffer_at_pin $block $bterm scan_in_buffer_$chain]
  [$buffer findITerm A] connect $net
  set buffered [new_net $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# The scan output port was tied low in the RTL. Its port buffer now takes the chain's last output.
proc connect_scan_output {block chain last} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      [[$driver getInst] findITerm A] connect $last
      return
    }
    $bterm disconnect
  }
  set buffer [buffer_at_pin $block $bterm scan_out_buffer_$chain]
  set port [new_net $block scan_out_port_$chain]
  $bterm connect $port
  [$buffer findITerm Y] connect $port
  [$buffer findITerm A] connect $last
}

set dll [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set table [open $::env(BUILD_DIR)/stitch/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tmaster\tclock"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [scan_input_net $block $chain]
  set position 0
  set elements {}
  if {$chain == $chain_count - 1} {
    foreach inst $cfg_order {
      lappend elements [list $inst cfg_clk]
    }
    lappend elements lockup
  }
  foreach inst [lindex $chains $chain] {
    lappend elements [list $inst clk]
  }

  foreach element $elements {
    if {$element eq "lockup"} {
      # The lockup latch holds the last cfg_clk bit through the high phase of the shift clock, so that
      # the first clk flop still captures it when the two trees arrive apart.
      set last_cfg [lindex $cfg_order end]
      set latch [odb::dbInst_create $block $dll scan_lockup_latch]
      lassign [$last_cfg getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$last_cfg findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [new_net $block scan_lockup_q]
      [$latch findITerm Q] connect $previous
      puts $table "$chain\t$position\tscan_lockup_latch\tDLLx1_ASAP7_75t_R\tlockup"
      incr position
      continue
    }
    lassign $element inst clock
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
    puts $table "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$clock"
    incr position
  }

  connect_scan_output $block $chain $previous
  puts "stitch: chain $chain, [llength [lindex $chains $chain]] clk flops, $position elements"
}
close $table

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set tie_net [$term getNet]
    if {[$term isOutputSignal] && $tie_net ne "NULL"
        && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $tie_net
      break
    }
  }
}

detailed_placement
check_placement -verbose
global_connect
write_db [stage_db stitch]
write_verilog $::env(BUILD_DIR)/stitch/dargaville_me.v
