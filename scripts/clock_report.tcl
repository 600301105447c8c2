source [file dirname [info script]]/../flow/setup.tcl

# The balance limit is the flow's own, not the specification's, and can be tuned here.
set balance_limit 25.0

# one corner a session
set corner $::env(CLOCK_CORNER)
set ::clock_tree_built 1
read_design $::env(CLOCK_DB) $corner
set block [ord::get_db_block]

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
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clk tree from the pin
# The walk keeps every pin on the tree's nets with its role, and every sink with the clock gate above
# it and the buffers and inverters between it and the pin. A buffer or inverter that drives nothing is a
# dummy load.
set port [$block findBTerm clk]
set tree_pins [list [list clk port]]
set sinks {}
set cells {}
set nets [list [list [$port getNet] "" 0]]
for {set i 0} {$i < [llength $nets]} {incr i} {
  lassign [lindex $nets $i] net gate levels
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [$inst getName]/[[$term getMTerm] getName]
    set output [$inst getFirstOutput]
    set output_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set role [expr {[string match BUF* $master] ? "buffer" : "inverter"}]
      if {$output_net eq "NULL"} {
        set role "dummy load"
        lappend tree_pins [list $pin $role]
      } else {
        lappend tree_pins [list $pin "$role input"] [list [$inst getName]/[[$output getMTerm] getName] "$role output"]
        lappend nets [list $output_net $gate [expr {$levels + 1}]]
      }
      dict incr cells [list $role $master]
    } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
      lappend tree_pins [list $pin "clock gate input"]
      dict set sinks $pin [list "clock gate" $gate $levels]
      if {$output_net ne "NULL"} {
        lappend tree_pins [list [$inst getName]/GCLK "clock gate output"]
        lappend nets [list $output_net [$inst getName] $levels]
      }
    } elseif {$master eq "fakeram_256x64" && [[$term getMTerm] getName] eq "clk"} {
      lappend tree_pins [list $pin "SRAM clock pin"]
      dict set sinks $pin [list sram $gate $levels]
    } elseif {[regexp {^(SDFH|DFFH|DFFASRH|DLL)} $master] && [[$term getMTerm] getName] eq "CLK"} {
      lappend tree_pins [list $pin "register clock pin"]
      dict set sinks $pin [list [expr {$gate eq "" ? "ungated register" : "gated register"}] $gate $levels]
    } else {
      error "$pin ($master) is on the clk tree"
    }
  }
}

# Every other register, clock gate and SRAM must be on cfg_clk. Spare registers have their clock tied.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {$master eq "fakeram_256x64"} {
    set term [$inst findITerm clk]
  } elseif {[regexp {^(SDFH|DFFH|DFFASRH|DLL|ICG)} $master]} {
    set term [$inst findITerm CLK]
  } else {
    continue
  }
  if {$term eq "NULL" || [dict exists $sinks [$inst getName]/[[$term getMTerm] getName]]} {
    continue
  }
  set source [clock_source [$term getNet]]
  if {$source ne "cfg_clk"} {
    error "[$inst getName]: clock from $source, not from the clk tree"
  }
}

# distance from the pin shapes to an instance pin, Manhattan
proc pin_distance {bterm iterm} {
  set box [$iterm getBBox]
  set nearest Inf
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set dx [expr {max(0, [$shape xMin] - [$box xMax], [$box xMin] - [$shape xMax])}]
      set dy [expr {max(0, [$shape yMin] - [$box yMax], [$box yMin] - [$shape yMax])}]
      set nearest [expr {min($nearest, [ord::dbu_to_microns [expr {$dx + $dy}]])}]
    }
  }
  return $nearest
}

proc port_loads {port} {
  return [lmap term [[$port getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}

# Faults for showing that the report fails: each is planted in this session only, before the
# parasitics are read or estimated, and the database is never written.
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
switch -- $fault {
  "" {}
  far_root {
    # the nearest load of the pin's net goes 40 um further from the pin
    set nearest [lindex [lsort -real -index 0 [lmap term [port_loads $port] {list [pin_distance $port $term] $term}]] 0 1]
    set buffer [$nearest getInst]
    lassign [$buffer getLocation] x y
    set pin_y [[$port getBBox] yMin]
    set step [ord::microns_to_dbu 40]
    # the flow holds the tree's cells in place, and a held cell cannot move
    $buffer setPlacementStatus PLACED
    $buffer setLocation $x [expr {$y < $pin_y ? $y - $step : $y + $step}]
    puts "fault far_root: [$buffer getName] moved 40 um away from the clk pin"
  }
  weak_leaf {
    # the buffer that drives the most sinks becomes a BUFx2
    set leaf ""
    set most 0
    foreach row $tree_pins {
      lassign $row pin role
      if {$role ne "buffer output"} {
        continue
      }
      set inst [$block findInst [file dirname $pin]]
      set registers [llength [lmap term [[[$inst getFirstOutput] getNet] getITerms] {
        expr {[dict exists $sinks [[$term getInst] getName]/[[$term getMTerm] getName]] ? 1 : [continue]}
      }]]
      if {$registers > $most} {
        set leaf $inst
        set most $registers
      }
    }
    if {$leaf eq ""} {
      error "no leaf buffer to downsize"
    }
    puts "fault weak_leaf: [$leaf getName] ([[$leaf getMaster] getName], $most sinks) downsized to BUFx2_ASAP7_75t_L"
    replace_cell [$leaf getName] BUFx2_ASAP7_75t_L
  }
  default {
    error "unknown fault $fault"
  }
}

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics [file tail $::env(CLOCK_SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock report of $::env(CLOCK_DB), corner $corner, parasitics: $parasitics[expr {$fault eq "" ? "" : ", fault $fault planted"}]"
set failures {}

# tree structure
puts $report "\nclk tree: buffers and inverters from the clk pin to each sink, clock gates not counted"
puts $report [format "%-18s %6s %6s %6s" class sinks fewest most]
foreach class {"ungated register" "gated register" "clock gate" sram} {
  set counts [lsort -integer [lmap {pin sink} $sinks {expr {[lindex $sink 0] eq $class ? [lindex $sink 2] : [continue]}}]]
  puts $report [format "%-18s %6d %6d %6d" $class [llength $counts] [lindex $counts 0] [lindex $counts end]]
}
puts $report "\nclk tree cells"
puts $report [format "%-12s %-28s %6s" role master count]
foreach key [lsort [dict keys $cells]] {
  puts $report [format "%-12s %-28s %6d" {*}$key [dict get $cells $key]]
}
foreach role {buffer inverter "dummy load"} {
  set count [tcl::mathop::+ 0 {*}[lmap {key count} $cells {expr {[lindex $key 0] eq $role ? $count : [continue]}}]]
  puts $report [format "%-41s %6d" "${role}s in all" $count]
}

# arrival and slew by class
set classes {}
dict for {pin sink} $sinks {
  set pin [get_pins $pin]
  dict lappend classes [lindex $sink 0] [list [pin_figure $pin arrival_max_rise] [pin_figure $pin slew_max_rise] \
    [pin_figure $pin slew_max_fall]]
}
puts $report "\nclk arrival and slew at the clock pins, ps"
puts $report [format "%-18s %6s %8s %8s %8s %8s %9s" class pins mean earliest latest spread max_slew]
set everything {}
foreach class {"ungated register" "gated register" "clock gate" sram} {
  set rows [dict get $classes $class]
  set arrivals [lsort -real [lmap row $rows {lindex $row 0}]]
  set slews [lsort -real [concat {*}[lmap row $rows {lrange $row 1 2}]]]
  if {$class ne "clock gate"} {
    lappend everything {*}$arrivals
  }
  puts $report [format "%-18s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $class [llength $rows] [mean $arrivals] [lindex $arrivals 0] \
    [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [lindex $slews end]]
}
set everything [lsort -real $everything]
puts $report [format "registers and SRAMs, late arrival with 5%% derate, clock gates left out: %.1f to %.1f ps, %.1f ps apart" \
  [lindex $everything 0] [lindex $everything end] [expr {[lindex $everything end] - [lindex $everything 0]}]]
set registers [lsort -real [lmap row [concat [dict get $classes "ungated register"] [dict get $classes "gated register"]] {
  lindex $row 0
}]]
set register_mean [mean $registers]
puts $report [format "register latency: mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" $register_mean [lindex $registers 0] \
  [lindex $registers end] [expr {[lindex $registers end] - [lindex $registers 0]}]]

# transition on every tree pin
# The specification's 60 ps holds at SS and TT. FF is reported only.
set slew_limit 60.0
set slews {}
foreach row $tree_pins {
  lassign $row name role
  set pin [expr {$role eq "port" ? [get_ports $name] : [get_pins $name]}]
  lappend slews [list [expr {max([pin_figure $pin slew_max_rise], [pin_figure $pin slew_max_fall])}] $name $role]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [lmap row $slews {expr {[lindex $row 0] > $slew_limit ? $row : [continue]}}]
set judged [expr {$corner ne "fast"}]
puts $report "\ntransition on the clk tree, worst of rise and fall, limit $slew_limit ps[expr {$judged ? "" : ", reported only at this corner"}]"
puts $report [format "%-20s %6s %6s %9s" role pins over worst_ps]
foreach role [lsort -unique [lmap row $slews {lindex $row 2}]] {
  set rows [lmap row $slews {expr {[lindex $row 2] eq $role ? $row : [continue]}}]
  set count [llength [lmap row $rows {expr {[lindex $row 0] > $slew_limit ? 1 : [continue]}}]]
  puts $report [format "%-20s %6d %6d %9.1f" $role [llength $rows] $count [lindex $rows 0 0]]
}
puts $report "tree pins over $slew_limit ps: [llength $over] of [llength $slews]"
foreach row [lrange $over 0 9] {
  puts $report [format "  %7.1f  %-20s %s" {*}$row]
}
set slew_verdict [format "%d of %d tree pins over %.0f ps, worst %.1f ps at %s" [llength $over] [llength $slews] $slew_limit \
  [lindex $slews 0 0] [lindex $slews 0 1]]
if {$judged && [llength $over]} {
  lappend failures [list slew $slew_verdict]
}

# first buffers at the clk pin
# Every load of the pin's net is measured, since a second load far from the pin leaves a long port net
# even when the nearest buffer sits at the pin.
set root_limit 10.0
puts $report "\nloads of the clk pin's net, distance from the pin shape to the load's input pin, Manhattan, limit $root_limit um"
set distances {}
foreach term [port_loads $port] {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  set distance [pin_distance $port $term]
  lappend distances [list $distance [$inst getName]/[[$term getMTerm] getName] $master]
  puts $report [format "  %-36s %-24s %7.1f um" [$inst getName]/[[$term getMTerm] getName] $master $distance]
  if {![regexp {^(BUF|INV|CKINV)} $master]} {
    lappend failures [list root "the clk pin drives [$inst getName] ($master), not a clock buffer"]
  }
}
if {![llength $distances]} {
  error "the clk pin's net has no load"
}
set distances [lsort -real -index 0 $distances]
set root_verdict [format "nearest load %.1f um from the clk pin (%s), farthest %.1f um (%s), %d loads" [lindex $distances 0 0] \
  [lindex $distances 0 1] [lindex $distances end 0] [lindex $distances end 1] [llength $distances]]
puts $report $root_verdict
if {[lindex $distances end 0] > $root_limit} {
  lappend failures [list root $root_verdict]
}

# launch against capture clock on the worst setup paths
# Both arrivals are the late ones, so the figure is the tree's own skew at the corner. The setup check
# takes the capture arrival early, which adds the 5% derate of the capture clock's path (about 34 ps at
# 340 ps), and that figure is printed beside it. A skew that the flow sets on purpose is listed in the
# intended table with its amount and reason.
set skew_limit 50.0
set path_count 1000
if {$corner eq "slow"} {
  set intended {}
  set table [open $::env(CLOCK_SKEW_TABLE)]
  set line_number 0
  while {[gets $table line] >= 0} {
    incr line_number
    if {$line_number == 1 && $line eq "launch\tcapture\tskew_ps\treason"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]} {
      error "$::env(CLOCK_SKEW_TABLE) line $line_number: not launch, capture, skew_ps and reason"
    }
    lappend intended $fields
  }
  close $table

  set window {}
  foreach path_end [find_timing_paths -path_delay max -path_group window_read -group_path_count $path_count -endpoint_path_count 1] {
    dict set window [get_full_name [get_property $path_end endpoint]] 1
  }
  # Everything is taken from the path ends before any other timing query, which would free them.
  set path_ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set names [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    set launch [lindex $names [expr {[lsearch -exact $names $start] + 1}]]
    # The endpoint_clock_pin property of an output port's path end crashes the session.
    set capture [expr {[$path_end is_output_delay] ? "" : [get_property $path_end endpoint_clock_pin]}]
    set capture [expr {$capture eq "" ? "" : [get_full_name $capture]}]
    lappend path_ends [list [get_property $path_end slack] $launch $capture [get_full_name [get_property $path_end endpoint]]]
  }
  set path_ends [lrange [lsort -real -index 0 $path_ends] 0 [expr {$path_count - 1}]]
  # Timing names carry no escapes, and database names escape their brackets.
  set sink_names {}
  foreach pin [dict keys $sinks] {
    dict set sink_names [string map {\\ {}} $pin] $pin
  }
  # A clock gate leads its registers by its own delay and its local tree, which its enable check must
  # have. Its enable is therefore judged against the mean arrival at the registers that it gates.
  set gate_sums {}
  dict for {pin sink} $sinks {
    lassign $sink class gate
    if {$class eq "gated register"} {
      dict lappend gate_sums $gate [pin_figure [get_pins $pin] arrival_max_rise]
    }
  }
  set gate_means [dict map {gate arrivals} $gate_sums {mean $arrivals}]
  set pairs {}
  set derated {}
  set unpaired 0
  foreach entry $path_ends {
    lassign $entry slack launch capture endpoint
    if {![dict exists $sink_names $launch] || ![dict exists $sink_names $capture]} {
      incr unpaired
      continue
    }
    set launch_arrival [pin_figure [get_pins [dict get $sink_names $launch]] arrival_max_rise]
    set capture_arrival [pin_figure [get_pins [dict get $sink_names $capture]] arrival_max_rise]
    lappend derated [expr {$launch_arrival - [pin_figure [get_pins [dict get $sink_names $capture]] arrival_min_rise]}]
    set gate [file dirname [dict get $sink_names $capture]]
    if {[lindex [dict get $sinks [dict get $sink_names $capture]] 0] eq "clock gate" && [dict exists $gate_means $gate]} {
      set capture_arrival [dict get $gate_means $gate]
    }
    set skew [expr {$launch_arrival - $capture_arrival}]
    set launch_register [file dirname $launch]
    set capture_register [file dirname $capture]
    set state [expr {$skew > $skew_limit ? "over" : "within"}]
    foreach row $intended {
      lassign $row launch_pattern capture_pattern amount reason
      if {$state eq "over" && [string match $launch_pattern $launch_register] && [string match $capture_pattern $capture_register] \
        && $skew <= $amount} {
        set state "intended: $reason"
      }
    }
    set group [expr {[dict exists $window $endpoint] ? "window_read" : "other"}]
    set class [lindex [dict get $sinks [dict get $sink_names $capture]] 0]
    set class [expr {[string match *register $class] ? "register" : $class}]
    lappend pairs [list $skew $launch_register $launch_arrival $capture_register $capture_arrival $slack $group $state $class]
  }
  set pairs [lsort -real -decreasing -index 0 $pairs]
  set late [lmap pair $pairs {expr {[lindex $pair 7] eq "over" ? $pair : [continue]}}]
  set excused [lmap pair $pairs {expr {[string match intended* [lindex $pair 7]] ? $pair : [continue]}}]
  puts $report "\nlaunch clock against capture clock on the $path_count worst setup paths, every path group, limit $skew_limit ps"
  puts $report "both arrivals late, a clock gate's taken as the mean at its registers; with the capture\
    arrival early at the capture pin, as the setup check takes it, the worst is\
    [expr {[llength $derated] ? [format %.1f [tcl::mathfunc::max {*}$derated]] : "-"}] ps"
  puts $report "[llength $path_ends] paths, [llength $pairs] between clk tree sinks, $unpaired from or to a port or another clock"
  puts $report [format "launch minus capture: mean %.1f ps, worst %.1f ps; over %.0f ps: %d, listed as intended: %d" \
    [mean [lmap pair $pairs {lindex $pair 0}]] [lindex $pairs 0 0] $skew_limit [llength $late] [llength $excused]]
  puts $report [format "%-14s %6s %6s %9s" capture paths over worst_ps]
  foreach class {register "clock gate" sram} {
    set rows [lmap pair $pairs {expr {[lindex $pair 8] eq $class ? $pair : [continue]}}]
    set count [llength [lmap pair $rows {expr {[lindex $pair 7] eq "over" ? 1 : [continue]}}]]
    puts $report [format "%-14s %6d %6d %9s" $class [llength $rows] $count \
      [expr {[llength $rows] ? [format %.1f [lindex $rows 0 0]] : "-"}]]
  }
  foreach class {register "clock gate" sram} {
    set rows [lmap pair $pairs {expr {[lindex $pair 8] eq $class ? $pair : [continue]}}]
    if {![llength $rows]} {
      continue
    }
    puts $report "worst pairs with a $class capturing, arrivals in ps"
    puts $report [format "%-56s %8s %-56s %8s %7s %8s %-11s %s" launch arrival capture arrival skew slack group state]
    foreach pair [lrange $rows 0 9] {
      puts $report [format "%-56s %8.1f %-56s %8.1f %7.1f %8.1f %-11s %s" [lindex $pair 1] [lindex $pair 2] [lindex $pair 3] \
        [lindex $pair 4] [lindex $pair 0] [lindex $pair 5] [lindex $pair 6] [lindex $pair 7]]
    }
  }
  foreach pair $excused {
    puts $report [format "%s, %.1f ps from %s to %s" [lindex $pair 7] [lindex $pair 0] [lindex $pair 1] [lindex $pair 3]]
  }
  set skew_verdict [format "%d of %d paths launch more than %.0f ps after their capture clock, worst %.1f ps" [llength $late] \
    [llength $pairs] $skew_limit [lindex $pairs 0 0]]
  if {[llength $late]} {
    lappend failures [list skew $skew_verdict]
  }
} else {
  puts $report "\nlaunch clock against capture clock: judged at the slow corner only"
}

# balance of the sink classes
set clock_gates {}
dict for {pin sink} $sinks {
  lassign $sink class gate
  if {$class eq "gated register"} {
    dict lappend clock_gates $gate [pin_figure [get_pins $pin] arrival_max_rise]
  }
}
set balance [list [list "ungated registers" [llength [dict get $classes "ungated register"]] \
  [mean [lmap row [dict get $classes "ungated register"] {lindex $row 0}]]]]
foreach gate [lsort [dict keys $clock_gates]] {
  lappend balance [list $gate [llength [dict get $clock_gates $gate]] [mean [dict get $clock_gates $gate]]]
}
foreach bank [sram_banks] {
  lappend balance [list [$bank getName] 1 [pin_figure [get_pins [$bank getName]/clk] arrival_max_rise]]
}
set balance [lmap row $balance {linsert $row end [expr {[lindex $row 2] - $register_mean}]}]
set balance [lsort -decreasing -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} -index 3 $balance]
set unbalanced [lmap row $balance {expr {abs([lindex $row 3]) > $balance_limit ? $row : [continue]}}]
puts $report [format "\nmean late arrival against the mean over all registers, %.1f ps, limit %.0f ps" $register_mean $balance_limit]
puts $report "[dict size $clock_gates] clock gates with registers, [llength [sram_banks]] SRAMs, ungated registers; worst first"
puts $report [format "%-58s %9s %8s %9s" sinks registers mean_ps offset_ps]
foreach row $balance {
  puts $report [format "%-58s %9d %8.1f %+9.1f" {*}$row]
}
set balance_verdict [format "%d of %d means more than %.0f ps from the register mean, worst %+.1f ps at %s" [llength $unbalanced] \
  [llength $balance] $balance_limit [lindex $balance 0 3] [lindex $balance 0 0]]
if {[llength $unbalanced]} {
  lappend failures [list balance $balance_verdict]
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

# limits at this corner
# The table goes to the log as well as the report. The whole report is not echoed, because long writes
# to the session's output came out garbled in its log.
proc result {failures item} {
  return [expr {[llength [lsearch -all -index 0 $failures $item]] ? "FAIL" : "pass"}]
}
set limits [list "\nlimits at the $corner corner" [format "%-42s %-8s %s" limit result figure]]
lappend limits [format "%-42s %-8s %s" "tree transition at most $slew_limit ps" \
  [expr {$judged ? [result $failures slew] : "reported"}] $slew_verdict]
lappend limits [format "%-42s %-8s %s" "clk pin loads within $root_limit um" [result $failures root] $root_verdict]
if {$corner eq "slow"} {
  lappend limits [format "%-42s %-8s %s" "launch at most $skew_limit ps after capture" [result $failures skew] $skew_verdict]
}
lappend limits [format "%-42s %-8s %s" "sink means within $balance_limit ps" [result $failures balance] $balance_verdict]
foreach line $limits {
  puts $report $line
  puts $line
}
close $report

# A planted fault's own limit comes first, so that check-faults quotes it.
set own [dict get {"" "" far_root root weak_leaf slew} $fault]
set failures [concat [lsearch -all -inline -index 0 $failures $own] [lsearch -all -inline -not -index 0 $failures $own]]
if {[llength $failures]} {
  foreach failure $failures {
    puts "clock report FAIL at the $corner corner: [lindex $failure 1]"
  }
  exit 1
}
puts "clock report PASS at the $corner corner"
