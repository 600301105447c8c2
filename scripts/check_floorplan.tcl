source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# targets of the specification
# The outline was sized at 56% of release 1.0's netlist and is frozen. A later netlist may fill less of
# it, never more.
set target_utilization 0.56
set target_aspect 1.6
# outline frozen with the RTL
set frozen_die {211.68 133.65}
set halo 2.0
set minimum_channel 8.0
set top_signal_layer M7
set top_supply_layer M9
set chain_count 16

set failures 0
proc result {name ok detail} {
  puts [format "%-4s %-12s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}
proc bank_index {inst} {
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}

# Faults for showing that the check fails: each is planted in this session's copy only.
switch -- $::env(FAULT) {
  "" {}
  orientation {
    foreach bank [sram_banks] {
      if {[bank_index $bank] == 2} {
        $bank setPlacementStatus PLACED
        $bank setOrient R0
      }
    }
  }
  south_pin {
    set bpin [lindex [[$block findBTerm s_axis_pix_tvalid] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer 100000 0 100048 400
  }
  channel_row {
    set row [lindex [$block getRows] 0]
    set core [$block getCoreArea]
    odb::dbRow_create $block channel_row [$row getSite] [expr {[$core xMin] + 20000}] [$core yMin] R0 HORIZONTAL 20 [[$row getSite] getWidth]
  }
  supply {
    [[lindex [sram_banks] 0] findITerm VDD] disconnect
  }
  scan {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        break
      }
    }
  }
  chain {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  outline {
    $block setDieArea [odb::new_Rect 0 0 212000 133650]
  }
  crowded {}
  signal_wire {
    set wire [odb::dbWire_create [[$block findBTerm s_axis_pix_tvalid] getNet]]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M8] ROUTED
    $encoder addPoint 10000 80000
    $encoder addPoint 20000 80000
    $encoder end
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline
set aspect [expr {$core_width / $core_height}]
result outline [expr {abs($aspect / $target_aspect - 1) < 0.005}] \
  [format "core %.3f x %.3f um, aspect %.4f (target %.1f)" $core_width $core_height $aspect $target_aspect]
set die_size [list [um [$die dx]] [um [$die dy]]]
result frozen [expr {abs([lindex $die_size 0] - [lindex $frozen_die 0]) < 0.001
                     && abs([lindex $die_size 1] - [lindex $frozen_die 1]) < 0.001}] \
  [format "die %.3f x %.3f um (frozen %.2f x %.2f)" {*}$die_size {*}$frozen_die]

# utilization of the floorplan, with scan flops and before any buffer of the placer
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan getChip] getBlock]
set area 0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
if {$::env(FAULT) eq "crowded"} {
  set extra [odb::dbInst_create $floorplan_block [$floorplan findMaster fakeram_256x64] crowded_bank]
  set area [expr {$area + [[$extra getMaster] getWidth] * [[$extra getMaster] getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {double($area) / ([$floorplan_core dx] * [$floorplan_core dy])}]
result utilization [expr {$utilization < $target_utilization + 0.002}] \
  [format "%.2f%% of the core at the floorplan (outline sized at %.0f%%, at most %.1f%%), taps left out" \
     [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $target_utilization + 0.2}]]

# SRAM band
set banks [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} [sram_banks]]
set macro_width [um [[[lindex $banks 0] getMaster] getWidth]]
set channel [expr {($core_width - 8 * $macro_width) / 4}]
set indices {}
foreach bank $banks {
  lappend indices [bank_index $bank]
}
result banks [expr {$indices eq {0 1 2 3 4 5 6 7}}] "fakeram_256x64 banks $indices"
result channel [expr {$channel >= $minimum_channel}] [format "%.3f um, at least %.1f" $channel $minimum_channel]
set x [um [$core xMin]]
foreach bank $banks {
  set index [bank_index $bank]
  set box [$bank getBBox]
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  set expected_x [expr {[um [$core xMin]] + ($index / 2) * (2 * $macro_width + $channel) + ($index % 2) * ($macro_width + $channel)}]

  # pin edge toward the pair's channel
  set pin_x {}
  foreach iterm [$bank getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [um [[$iterm getBBox] xMin]] [um [[$iterm getBBox] xMax]]
    }
  }
  set pin_x [lsort -real $pin_x]
  set facing [expr {$index % 2 ? abs([lindex $pin_x 0] - [um [$box xMin]]) < 0.001 : abs([lindex $pin_x end] - [um [$box xMax]]) < 0.001}]

  set ok [expr {[$bank getOrient] eq $orient && $facing && [$box yMin] == [$core yMin]
                && abs([um [$box xMin]] - $expected_x) < 0.001}]
  result bank_$index $ok [format "%s at (%.3f, %.3f), pins %s, expected %s at x %.3f on the south core edge" \
    [$bank getOrient] [um [$box xMin]] [um [$box yMin]] [expr {$facing ? "facing its channel" : "away from its channel"}] \
    $orient $expected_x]
}
set band_top [um [[[lindex $banks 0] getBBox] yMax]]

# macro legality
set bad {}
foreach bank $banks {
  set box [$bank getBBox]
  if {[$bank getPlacementStatus] ni {FIRM LOCKED}
      || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]
      || [$bank getOrient] ni {R0 MY MX R180}} {
    lappend bad [$bank getName]
  }
  foreach other $banks {
    set next [$other getBBox]
    if {$other ne $bank && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend bad "[$bank getName] overlaps [$other getName]"
    }
  }
}
result macros [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "8 fixed, inside the core, no overlap"}]

# keep-outs
# Rows stop a halo short of every macro, and the band holds no row, so the channels carry routing only.
set bad {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $band_top + $halo - 0.001} {
    lappend bad [$row getName]
  }
}
result keepout [expr {![llength $bad]}] [format "%d rows below %.3f um (band top plus %.1f um halo)%s" \
  [llength $bad] [expr {$band_top + $halo}] $halo [expr {[llength $bad] ? ": [lrange $bad 0 4]" : ""}]]

# pin sides
set bad {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    lappend bad "$name unplaced"
    continue
  }
  incr placed
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[layer_number $layer] > [layer_number $top_signal_layer]} {
    lappend bad "$name on $layer"
  }
  if {[string match s_axis_pix_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && [um [$box yMin]] >= $band_top + $halo}]
    set side "west above the band"
  } elseif {[string match m_axis_vec_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && [um [$box yMin]] >= $band_top + $halo}]
    set side "east above the band"
  } else {
    set ok [expr {[$box yMax] == [$die yMax]}]
    set side north
  }
  if {!$ok} {
    lappend bad "$name not $side"
  }
}
result pins [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "$placed pins on their sides, none south"}]

# routing layers
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set wired 0
set bad {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [layer_number [[$box getTechLayer] getName]] > [layer_number $top_supply_layer]} {
          lappend bad "[$net getName] on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [[$decoder getLayer] getName]
      if {[layer_number $layer] > [layer_number $top_signal_layer]} {
        lappend bad "[$net getName] on $layer"
        break
      }
    }
  }
}
set ok [expr {[layer_number $min_layer] >= 1 && [layer_number $max_layer] <= [layer_number $top_signal_layer] && ![llength $bad]}]
result layers $ok [format "signals set to %s-%s, %d routed nets%s" $min_layer $max_layer $wired \
  [expr {[llength $bad] ? ": [lrange $bad 0 4]" : ", supply up to $top_supply_layer"}]]

# supply pins
set bad {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    lappend bad "$name has no block pin"
  }
}
result supply [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] open: [lrange $bad 0 4]" : "every supply pin on VDD or VSS, both with block pins"}]

# The grid reaches every cell's rails once placement is legal. Before that, only the grid itself is checked.
set legal [expr {![catch {check_placement}]}]
set grid_options [expr {$legal ? {} : {-floorplanning}}]
set bad {}
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name {*}$grid_options}]} {
    lappend bad $name
  }
}
result grid [expr {![llength $bad]}] [format "%s connected on %s" [expr {$legal ? "grid, cells and macros" : "grid alone, placement not legal yet,"}] \
  [expr {[llength $bad] ? "none of $bad" : "VDD and VSS"}]]

# scan flops
# Every flop but the four reset synchronizer flops is a scan flop whose SE follows scan_en through buffers only.
proc scan_enable_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set scan_flops 0
set plain {}
set open_enable {}
set sources {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $sources $net]} {
      dict set sources $net [scan_enable_source $net]
    }
    if {[dict get $sources $net] ne "scan_en"} {
      lappend open_enable [$inst getName]
    }
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^(DHL|DLL)} $master] && [$inst getName] ne "scan_lockup_latch"} {
    lappend plain [$inst getName]
  }
}
set sync_flops [lsearch -all -inline -regexp $plain {^u_reset_sync_(clk|cfg)\.}]
set ok [expr {[llength $plain] == 4 && [llength $sync_flops] == 4 && ![llength $open_enable] && $scan_flops > 0}]
result scan $ok [format "%d scan flops, %d plain (%d in the reset synchronizers), %d with SE not on scan_en%s" \
  $scan_flops [llength $plain] [llength $sync_flops] [llength $open_enable] \
  [expr {[llength $open_enable] ? ": [lrange $open_enable 0 2]" : ""}]]

# scan chains
# A chain runs from scan_in[i] through SI and QN to scan_out[i]. The next flop is the one whose SI a QN
# reaches through buffers, inverters and the lockup latch, because hold buffers sit on these paths and a
# QN can also feed functional logic.
proc next_in_chain {net chain depth} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
    return end
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]]
        && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  if {$depth >= 12} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|DLL|DHL)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [next_in_chain [$out getNet] $chain [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0 && $::env(REQUIRE_CHAINS) ne "1"} {
  puts [format "%-4s %-12s %s" -- chains "not stitched in this database, so not checked"]
} else {
  set lengths {}
  set bad {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set next [expr {$net eq "NULL" ? "" : [next_in_chain $net $chain 0]}]
    while {$next ne "" && $next ne "end" && $length <= $scan_flops} {
      incr length
      set net [[$next findITerm QN] getNet]
      set next [expr {$net eq "NULL" ? "" : [next_in_chain $net $chain 0]}]
    }
    if {$next ne "end"} {
      lappend bad "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
  }
  set total [tcl::mathop::+ {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set ok [expr {![llength $bad] && $total == $scan_flops && $shortest >= 0.98 * $longest}]
  result chains $ok [format "%d chains of %d to %d flops, %d of %d scan flops%s" $chain_count $shortest $longest \
    $total $scan_flops [expr {[llength $bad] ? ": [lrange $bad 0 2]" : ""}]]
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
