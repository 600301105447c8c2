source [file dirname [info script]]/../flow/setup.tcl

# one corner a session
set corner $::env(CLOCK_CORNER)
set ::clock_tree_built 1
read_design $::env(CLOCK_DB) $corner
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics [file tail $::env(CLOCK_SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock report of [file tail [file dirname $::env(CLOCK_DB)]], corner $corner, parasitics: $parasitics"

# A register is gated when a clock gate stands between it and the clk port.
proc clock_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return gated
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return $master
    }
    set net [[$driver findITerm A] getNet]
  }
  return undriven
}

proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}

# clock pins by class
set classes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # spare registers have their clock tied
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$master getName] eq "fakeram_256x64"} {
    set term [$inst findITerm clk]
    set class sram
  } elseif {[regexp {^(SDFH|DFFH|DFFASRH|DLL|ICG)} [$master getName] -> kind]} {
    set term [$inst findITerm [expr {$kind eq "DLL" ? "CLK" : "CLK"}]]
    if {$term eq "NULL"} {
      continue
    }
    set source [clock_source [$term getNet]]
    if {$source eq "cfg_clk"} {
      continue
    }
    set class [expr {$kind eq "ICG" ? "clock gate" : ($source eq "gated" ? "gated register" : "ungated register")}]
    if {$source ni {clk gated}} {
      error "[$inst getName]: clock from $source"
    }
  } else {
    continue
  }
  set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
  dict lappend classes $class [list [pin_figure $pin arrival_max_rise] [pin_figure $pin slew_max_rise] \
    [pin_figure $pin slew_max_fall] [$inst getName]]
}

puts $report "\nclk arrival and slew at the clock pins, ps"
puts $report [format "%-18s %6s %8s %8s %8s %9s" class pins earliest latest spread max_slew]
set everything {}
foreach class {"ungated register" "gated register" "clock gate" sram} {
  set rows [dict get $classes $class]
  set arrivals [lsort -real [lmap row $rows {lindex $row 0}]]
  set slews [lsort -real [concat {*}[lmap row $rows {lrange $row 1 2}]]]
  if {$class ne "clock gate"} {
    lappend everything {*}$arrivals
  }
  puts $report [format "%-18s %6d %8.1f %8.1f %8.1f %9.1f" $class [llength $rows] [lindex $arrivals 0] \
    [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [lindex $slews end]]
}
set everything [lsort -real $everything]
puts $report [format "registers and SRAMs, late arrival with 5%% derate, clock gates left out: %.1f to %.1f ps, %.1f ps apart" \
  [lindex $everything 0] [lindex $everything end] [expr {[lindex $everything end] - [lindex $everything 0]}]]

# clock slew against the specification's 60 ps, which holds at SS and TT
set over {}
foreach class [dict keys $classes] {
  foreach row [dict get $classes $class] {
    if {max([lindex $row 1], [lindex $row 2]) > 60.0} {
      lappend over "[lindex $row 3] [format %.1f [expr {max([lindex $row 1], [lindex $row 2])}]]"
    }
  }
}
puts $report "clock pins over 60 ps of slew: [llength $over]"
foreach line [lrange $over 0 9] {
  puts $report "  $line"
}

# SRAM clock against the bank registers
# The bank registers are those that reach an SRAM input, or that its read data reaches, through logic
# alone. They are found by walking the netlist from the SRAM pins.
proc register_cone {bank direction} {
  set registers {}
  set seen [dict create $bank 1]
  set queue [list $bank]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {($direction eq "in") != [$term isInputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {($direction eq "in") == [$other isInputSignal]} {
          continue
        }
        set next [$other getInst]
        if {[dict exists $seen $next]} {
          continue
        }
        dict set seen $next 1
        if {[regexp {^(SDFH|DFFH|DFFASRH|DLL)} [[$next getMaster] getName]]} {
          lappend registers $next
        } elseif {[[$next getMaster] getName] ne "fakeram_256x64"} {
          lappend queue $next
        }
      }
    }
  }
  return $registers
}

puts $report "\nSRAM clock pin against its bank registers, ps"
puts $report [format "%-44s %8s %18s %18s" bank sram_clk launching capturing]
foreach bank [sram_banks] {
  set columns {}
  foreach direction {in out} {
    set arrivals [lsort -real [lmap register [register_cone $bank $direction] {
      pin_figure [get_pins [$register getName]/CLK] arrival_max_rise
    }]]
    if {![llength $arrivals]} {
      error "[$bank getName]: no bank register found"
    }
    lappend columns [format "%6.1f to %6.1f" [lindex $arrivals 0] [lindex $arrivals end]]
  }
  puts $report [format "%-44s %8.1f %18s %18s" [$bank getName] \
    [pin_figure [get_pins [$bank getName]/clk] arrival_max_rise] {*}$columns]
}

# hold buffers by endpoint class
# A hold buffer's chain is followed through its first load, and through logic, to the first register,
# clock gate or SRAM pin.
proc hold_endpoint {inst} {
  set steps 0
  while {[incr steps] < 200} {
    set next ""
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach term [[$output getNet] getITerms] {
        if {[$term isInputSignal]} {
          set next $term
          break
        }
      }
    }
    if {$next eq ""} {
      return "no load"
    }
    set inst [$next getInst]
    if {[regexp {^(SDFH|DFFH|DFFASRH|DLL|ICG|fakeram)} [[$inst getMaster] getName]]} {
      break
    }
  }
  set pin [[$next getMTerm] getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    return "SRAM input"
  }
  if {[string match ICG* $master]} {
    return "clock gate enable"
  }
  if {$pin eq "SI"} {
    return "scan input"
  }
  if {$pin eq "SE"} {
    return "scan enable"
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [clock_source [$clock getNet]] eq "gated"} {
    return "gated register"
  }
  if {$clock ne "NULL" && [clock_source [$clock getNet]] eq "cfg_clk"} {
    return "cfg_clk register"
  }
  if {$clock ne "NULL"} {
    return "ungated register"
  }
  return "other ($master/$pin)"
}

set hold {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set master [$inst getMaster]
    dict update hold [hold_endpoint $inst] entry {
      lassign [expr {[info exists entry] ? $entry : {0 0}}] count area
      set entry [list [incr count] [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]]
    }
  }
}
puts $report "\nhold buffers by endpoint class"
puts $report [format "%-22s %7s %9s" class buffers "area um2"]
foreach class [lsort [dict keys $hold]] {
  puts $report [format "%-22s %7d %9.1f" $class {*}[dict get $hold $class]]
}
close $report
puts [exec cat $::env(CLOCK_REPORT)]
if {[llength $over] && $corner ne "fast"} {
  error "clock report FAIL: [llength $over] clock pins over 60 ps of slew at the $corner corner"
}
