# scan chain order by clock leaf
# Sourced by the clock tree stage once the tree is built. Each chain keeps the flops that stitching gave
# it, but within a chain the flops are grouped by the leaf net on their clock pin, so that neighbours on
# the chain see the same clock edge and the short shift paths need no hold buffers. The groups follow the
# stitched order by their mean position in it, and each group is walked from the flop nearest the one
# before. A synchronizer's first stage stays directly ahead of the flop after it.

proc chain_table {path} {
  set file [open $path]
  gets $file
  set chains {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name master clock
    dict lappend chains $chain [list $name $master $clock]
  }
  close $file
  return $chains
}

proc flop_point {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# the stitched elements of one clock's run, as units: a synchronizer's first stage with the flop after it
proc chain_units {block elements} {
  set units {}
  for {set index 0} {$index < [llength $elements]} {incr index} {
    set inst [$block findInst [lindex $elements $index 0]]
    if {$inst eq "NULL"} {
      error "scan order: no instance [lindex $elements $index 0]"
    }
    set members [list $inst]
    if {[string match *stage1_q* [$inst getName]]} {
      incr index
      if {$index >= [llength $elements]} {
        error "scan order: [$inst getName] ends its run"
      }
      lappend members [$block findInst [lindex $elements $index 0]]
    }
    lappend units [list $index $members]
  }
  return $units
}

# Leaf groups follow a serpentine of horizontal bands at their centre, south to north, and each
# group is walked from the flop nearest the one before.
proc leaf_order {units band_height bottom} {
  set groups {}
  foreach unit $units {
    set leaf [[[lindex $unit 1 0] findITerm CLK] getNet]
    dict lappend groups [$leaf getName] $unit
  }

  set keyed {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $members {
      lassign [flop_point [lindex $unit 1 0]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set band [expr {int(($y - $bottom) / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $members]
  }

  set ordered {}
  set last ""
  foreach group [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {
    set left [lindex $group 2]
    while {[llength $left] > 0} {
      set best 0
      if {$last ne ""} {
        lassign $last last_x last_y
        set best_distance ""
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [flop_point [lindex $left $index 1 0]] x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
      }
      set members [lindex $left $best 1]
      set left [lreplace $left $best $best]
      lappend ordered $members
      set last [flop_point [lindex $members end]]
    }
  }
  return $ordered
}

# A run's link in: the net on its first scan input. Its link out: the lockup latch or scan output
# buffer pin that its last output feeds.
proc run_links {block run} {
  set first [$block findInst [lindex $run 0 0]]
  set last [$block findInst [lindex $run end 0]]
  set entry [[$first findITerm SI] getNet]
  set exits {}
  foreach term [[[$last findITerm QN] getNet] getITerms] {
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {[$inst getName] eq "scan_lockup_latch" && $pin eq "D"} {
      lappend exits $term
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && $pin eq "A"} {
      foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend exits $term
        }
      }
    }
  }
  if {[llength $exits] != 1} {
    error "scan order: [llength $exits] chain exits after [$last getName]"
  }
  return [list $entry [lindex $exits 0]]
}

proc relink {links ordered} {
  lassign $links entry exit
  set previous $entry
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $exit connect $previous
}

# Estimated clock arrival of each clk register against their mean, at the slow corner (late) and at the
# fast corner (early), from the built tree on placement parasitics. A run's first and last flops are on
# port paths (scan_in, scan_out), which sign-off holds within 5% of the period of the mean arrival at every
# corner. In release 1.3's first release run the chain that began on a late pyramid store readback leaf
# stood 47.2 ps from the mean at FF (limit 47.05); the estimate here put that flop 67 to 72 ps late.
# Estimates and routed arrivals differed by 27 ps at most over all registers in that run.
proc clock_deviations {block} {
  set_propagated_clock [all_clocks]
  set late {}
  set early {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "clk"} continue
    dict set late $inst [get_property $pin arrival_max_rise]
    dict set early $inst [get_property $pin arrival_min_rise]
  }
  set count [dict size $late]
  if {$count == 0} {
    error "scan order: no clk register arrival"
  }
  set late_mean [expr {[tcl::mathop::+ {*}[dict values $late]] / $count}]
  set early_mean [expr {[tcl::mathop::+ {*}[dict values $early]] / $count}]
  set deviations {}
  dict for {inst arrival} $late {
    dict set deviations $inst [expr {max(abs($arrival - $late_mean), abs([dict get $early $inst] - $early_mean))}]
  }
  puts "scan order: mean clk arrival [format %.1f $late_mean] ps late at the slow corner,\
    [format %.1f $early_mean] ps early at the fast corner, $count registers"
  return $deviations
}

# A run whose first (last) flop is more than 10 ps from the mean takes the nearest unit whose flop is
# within 10 ps, moved to that end. The chain keeps its flops and its length, and gains one or two leaf
# changes.
set end_deviation_limit 10.0
proc settle_ends {units deviations chain} {
  global end_deviation_limit
  foreach end {head tail} {
    set count [llength $units]
    set indices [expr {$end eq "head" ? [lsearch -all [lrepeat $count x] x] : [lreverse [lsearch -all [lrepeat $count x] x]]}]
    set pick ""
    foreach index $indices {
      set inst [expr {$end eq "head" ? [lindex $units $index 0] : [lindex $units $index end]}]
      if {[dict exists $deviations $inst] && [dict get $deviations $inst] <= $end_deviation_limit} {
        set pick $index
        break
      }
    }
    if {$pick eq ""} {
      error "scan order: chain $chain has no $end flop within $end_deviation_limit ps of the mean clk arrival"
    }
    set old [expr {$end eq "head" ? [lindex $units 0 0] : [lindex $units end end]}]
    if {$pick == [lindex $indices 0]} continue
    set unit [lindex $units $pick]
    set units [lreplace $units $pick $pick]
    set units [expr {$end eq "head" ? [linsert $units 0 $unit] : [linsert $units end $unit]}]
    set new [expr {$end eq "head" ? [lindex $unit 0] : [lindex $unit end]}]
    puts "scan order: chain $chain $end [$old getName] ([format %.1f [dict get $deviations $old]] ps from the mean)\
      replaced by [$new getName] ([format %.1f [dict get $deviations $new]] ps), [expr {abs($pick - [lindex $indices 0])}] units in"
  }
  return $units
}

proc leaf_changes {ordered} {
  set changes 0
  set previous ""
  foreach inst $ordered {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Every chain keeps its length, so the 16 stay within a flop or two of each other. The clk flops of all
# chains are ordered together and cut again into runs of the stitched lengths, while the cfg_clk flops
# ahead of the lockup latch are ordered among themselves.
proc order_scan_chains {stitched_table ordered_table} {
  set block [ord::get_db_block]
  lassign [ord::get_core_area] core_left core_bottom core_right core_top
  set band_height [expr {($core_top - $core_bottom) / 16.0}]
  set band_height [expr {int($band_height / [ord::dbu_to_microns 1])}]
  set bottom [expr {int($core_bottom / [ord::dbu_to_microns 1])}]

  set chains [chain_table $stitched_table]
  set runs {}
  set clk_units {}
  set stitched_flops {}
  dict for {chain elements} $chains {
    set run {}
    foreach element $elements {
      if {[lindex $element 2] eq "lockup"} {
        lappend runs [list $chain cfg_clk $run [run_links $block $run]]
        set run {}
      } else {
        lappend run $element
      }
    }
    lappend runs [list $chain clk $run [run_links $block $run]]
    lappend clk_units {*}[chain_units $block $run]
  }
  foreach run $runs {
    lappend stitched_flops [lmap element [lindex $run 2] {$block findInst [lindex $element 0]}]
  }

  set clk_order [leaf_order $clk_units $band_height $bottom]
  set deviations [clock_deviations $block]
  set ordered_runs {}
  set start 0
  foreach run $runs {
    lassign $run chain clock elements links
    if {$clock eq "cfg_clk"} {
      set units [leaf_order [chain_units $block $elements] $band_height $bottom]
      lappend ordered_runs [concat {*}$units]
      continue
    }
    set flops {}
    set units {}
    while {[llength $flops] < [llength $elements] && $start < [llength $clk_order]} {
      lappend flops {*}[lindex $clk_order $start]
      lappend units [lindex $clk_order $start]
      incr start
    }
    lappend ordered_runs [concat {*}[settle_ends $units $deviations $chain]]
  }
  if {$start != [llength $clk_order]} {
    error "scan order: [expr {[llength $clk_order] - $start}] clk units left over"
  }

  foreach run $runs {
    foreach element [lindex $run 2] {
      [[$block findInst [lindex $element 0]] findITerm SI] disconnect
    }
    [lindex $run 3 1] disconnect
  }

  set table [open $ordered_table w]
  puts $table "chain\tposition\tinstance\tmaster\tclock"
  set before 0
  set after 0
  set position 0
  set previous_chain ""
  foreach run $runs stitched $stitched_flops ordered $ordered_runs {
    lassign $run chain clock elements links
    if {$chain ne $previous_chain} {
      set position 0
      set previous_chain $chain
    }
    if {[string match *stage1_q* [[lindex $ordered end] getName]]} {
      error "scan order: chain $chain ends on [[lindex $ordered end] getName]"
    }
    relink $links $ordered
    incr before [leaf_changes $stitched]
    incr after [leaf_changes $ordered]
    foreach inst $ordered {
      puts $table "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$clock"
      incr position
    }
    if {$clock eq "cfg_clk"} {
      puts $table "$chain\t$position\tscan_lockup_latch\tDLLx1_ASAP7_75t_R\tlockup"
      incr position
    }
    puts "scan order: chain $chain, [llength $ordered] $clock flops"
  }
  close $table
  puts "scan order: leaf changes along the chains, $before stitched, $after ordered"
}
