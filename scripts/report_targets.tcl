source [file dirname [info script]]/../flow/setup.tcl

# both corners
# The kit's fast RVT SIMPLE file differs from the slow one in the arcs of a few XOR and half-adder cells,
# and the timer warns (STA-1111) for each. The fast corner serves the clock figures only, and a clock
# tree holds none of those cells, so the warning is suppressed.
suppress_message STA 1111
set ::clock_tree_built 1
read_design $::env(REPORT_DB) {slow fast}
set block [ord::get_db_block]

# The kit has one set of extraction rules, so one SPEF serves both corners.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  set parasitics "parasitics from [file tail $::env(SPEF_FILE)]"
  read_spef -corner slow $::env(SPEF_FILE)
  read_spef -corner fast $::env(SPEF_FILE)
} else {
  set parasitics "placement parasitics"
  estimate_parasitics -placement
}

# Faults for showing that the report fails: each is planted in this session only.
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
switch -- $fault {
  "" {}
  slvt {
    set eligible 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]
          && [$master getType] eq "CORE"
          && [set twin [[ord::get_db] findMaster ${stem}SL]] ne "NULL"
          && [incr eligible] % 5 < 2} {
        $inst swapMaster $twin
      }
    }
  }
  hold {
    set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight]}]
    set logic_area 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE"} {
        set logic_area [expr {$logic_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      }
    }
    for {set i 0} {$i < 0.15 * $logic_area / $buffer_area} {incr i} {
      odb::dbInst_create $block $buffer hold[expr {1000000 + $i}]
    }
  }
  overlap {
    set cells {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && [llength [lappend cells $inst]] == 2} {
        break
      }
    }
    [lindex $cells 1] setLocation {*}[[lindex $cells 0] getLocation]
  }
  multicycle {
    set_multicycle_path 2 -setup -to [get_pins g_lane*.u_sad_lane.window_operand_q*/D]
  }
  ideal_clock {
    unset_propagated_clock [get_clocks clk]
  }
  default {
    error "unknown fault $fault"
  }
}

set result_width 13
source [file dirname [info script]]/check_lines.tcl
proc um2 {area} {
  return [expr {$area / double([$::block getDbUnitsPerMicron]) ** 2}]
}
proc box_line {name box} {
  say [format "%-18s %.3f x %.3f um, %.1f um2" $name [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]] \
    [um2 [expr {double([$box dx]) * [$box dy]}]]]
}

say "targets of [file tail $::env(REPORT_DB)], $parasitics[expr {$fault ne "" ? ", fault $fault planted" : ""}]"
box_line die [$block getDieArea]
box_line core [$block getCoreArea]

# cell census
# Fill, decap and tap cells have no function and are left out of every figure below. Hold repair
# names its buffers hold1, hold2 and so on.
array set count {fill 0 decap 0 tap 0 macro 0 cell 0 slvt 0 hold 0}
array set area {macro 0 cell 0 hold 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_SPACER"} {
    set kind [expr {[string match DECAP* $name] ? "decap" : "fill"}]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } else {
    set kind cell
    if {[string match *_SL $name]} {
      incr count(slvt)
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr count(hold)
      set area(hold) [expr {$area(hold) + $size}]
    }
  }
  incr count($kind)
  if {[info exists area($kind)]} {
    set area($kind) [expr {$area($kind) + $size}]
  }
}
say [format "%-18s %d standard cells, %.1f um2; %d macros, %.1f um2; left out %d fill, %d decap, %d tap" census \
  $count(cell) [um2 $area(cell)] $count(macro) [um2 $area(macro)] $count(fill) $count(decap) $count(tap)]

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$area(cell) / ($core_area - $area(macro))}]
set with_macros [expr {($area(cell) + $area(macro)) / $core_area}]
set legal [expr {$count(cell) > 0 && ![catch {check_placement} message]}]

# The starting utilization is measured on the database that FLOORPLAN_DB names, the netlist with scan
# flops in the frozen core before placement.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_cells 0.0
set floorplan_macros 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set floorplan_macros [expr {$floorplan_macros + $size}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* [$master getType]]} {
    set floorplan_cells [expr {$floorplan_cells + $size}]
  }
}
set floorplan_core [$floorplan_block getCoreArea]
set floorplan_utilization [expr {($floorplan_cells + $floorplan_macros) / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
result utilization $legal [format "%.1f%% of the core less macros (%.1f%% of the core with macros), placement %s; %.2f%% of the core with macros at the floorplan (%s database)" \
  [expr {100 * $utilization}] [expr {100 * $with_macros}] [expr {$legal ? "legal" : "not legal"}] \
  [expr {100 * $floorplan_utilization}] [file tail [file dirname $::env(FLOORPLAN_DB)]]]

# threshold voltage mix
set share [expr {$count(cell) ? double($count(slvt)) / $count(cell) : 1.0}]
result slvt [expr {$count(cell) > 0 && $share <= 0.32}] \
  [format "%.1f%% of standard cells are SLVT (%d of %d), at most 32%%" [expr {100 * $share}] $count(slvt) $count(cell)]

# hold repair
set share [expr {$area(cell) ? $area(hold) / $area(cell) : 1.0}]
result hold_buffers [expr {$area(cell) > 0 && $share < 0.08}] \
  [format "%.2f%% of standard-cell area in %d hold buffers (%.1f um2), under 8%%" [expr {100 * $share}] $count(hold) [um2 $area(hold)]]

# clock tree
proc clock_section {report clock} {
  set section {}
  set inside 0
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      set inside [expr {$name eq $clock}]
    } elseif {$inside} {
      lappend section $line
    }
  }
  return $section
}
foreach corner {slow fast} {
  if {[catch {
    if {![[sta::find_clock clk] is_propagated]} {
      error "clk is not propagated"
    }
    set figures {}
    with_output_to_variable latency [list report_clock_latency -scenes $corner -digits 1]
    foreach line [clock_section $latency clk] {
      if {[string trim $line] eq "fall -> fall"} {
        break
      }
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> minimum maximum]} {
        dict set figures minimum $minimum
        dict set figures maximum $maximum
      } elseif {[regexp {^\s*(-?[\d.]+) skew$} $line -> skew]} {
        dict set figures skew $skew
      }
    }
    foreach check {setup hold} {
      with_output_to_variable skew_report [list report_clock_skew -$check -scenes $corner -digits 1]
      foreach line [clock_section $skew_report clk] {
        if {[regexp "^\\s*(-?\[\\d.\]+) $check skew$" $line -> skew]} {
          dict set figures $check $skew
        }
      }
    }
    foreach key {minimum maximum skew setup hold} {
      if {![dict exists $figures $key]} {
        error "no $key figure for clk in the clock reports"
      }
    }
    result clock_$corner 1 [format "clk latency at register and SRAM clock pins with 5%% derate (report_clock_latency): earliest\
      early arrival %s ps, latest late arrival %s ps, %s ps apart; worst skew of a timed register pair with uncertainty\
      (report_clock_skew): %s ps setup, %s ps hold" {*}[lmap key {minimum maximum skew setup hold} {dict get $figures $key}]]
  } message]} {
    result clock_$corner 0 "cannot measure: $message"
  }
}

# window read paths
# The capture edge of a path is its required time less the capture clock latency and the setup time,
# to within uncertainty and CRPR. An edge that is not one period after launch means a multicycle exception.
if {[catch {
  set ends [find_timing_paths -path_group window_read -scenes slow -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "the window_read group has no path"
  }
  set slack Inf
  set multicycle 0
  foreach end $ends {
    set slack [expr {min($slack, [get_property $end slack])}]
    set period [[$end target_clk] period]
    set edge [expr {[$end data_required_time] - [$end target_clk_delay] + [$end margin]}]
    if {round($edge / $period) != 1} {
      incr multicycle
    }
  }
  result window_read [expr {$slack >= 0 && $multicycle == 0}] \
    [format "worst setup slack %.1f ps at the slow corner, %d endpoints, %d not single-cycle" $slack [llength $ends] $multicycle]
  with_output_to_variable path {report_checks -path_group window_read -scenes slow -path_delay max -format full_clock_expanded -digits 1}
  if {![regexp {slack \((MET|VIOLATED)\)} $path]} {
    error "no path in the window_read report"
  }
  foreach line [split [string trim $path \n] \n] {
    if {![string match {\[WARNING*} $line]} {
      say "    $line"
    }
  }
} message]} {
  result window_read 0 "cannot measure: $message"
}

say "target report: $failures failed"
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  set file [open $::env(REPORT_FILE) w]
  puts $file [join $lines \n]
  close $file
}
exit [expr {$failures > 0}]
