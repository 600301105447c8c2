source [file dirname [info script]]/../flow/setup.tcl
read_design $::env(SPARE_DB) {slow}
set block [ord::get_db_block]
set result_width 10
source [file dirname [info script]]/check_lines.tcl

proc um {dbu} {
  return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}
proc um2 {area} {
  return [expr {$area / double([$::block getDbUnitsPerMicron]) ** 2}]
}

# function by master name
# The compound cells A2O1A1I and O2A1O1I invert, so they count with the AOI and OAI cells.
set functions {
  register {^(DFF|SDF|DHL|DLL)}
  inverter {^(INV|CKINV)}
  buffer {^(BUF|HB\d)}
  NAND/AND {^N?AND\d}
  NOR/OR {^N?OR\d}
  AOI/OAI {^(AOI|OAI|A2O1A1|O2A1O1)}
  AO/OA {^(AO|OA)\d}
  XOR/XNOR {^XN?OR\d}
  majority {^MAJ}
  multiplexer {^MUX}
  tie {^TIE(LO|HI)}
}
proc cell_function {master} {
  foreach {function pattern} $::functions {
    if {[regexp $pattern $master]} {
      return $function
    }
  }
  return other
}

# Island index to its instances, from the names spare_<index>_<role>.
proc spare_islands {} {
  set islands {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_(\d+)_.} [$inst getName] -> index]} {
      dict lappend islands $index $inst
    }
  }
  return $islands
}

proc island_box {insts} {
  set box {Inf Inf -Inf -Inf}
  foreach inst $insts {
    set cell [$inst getBBox]
    lassign $box left bottom right top
    set box [list [expr {min($left, [$cell xMin])}] [expr {min($bottom, [$cell yMin])}] \
      [expr {max($right, [$cell xMax])}] [expr {max($top, [$cell yMax])}]]
  }
  return $box
}

proc first_spare {function} {
  dict for {index insts} [spare_islands] {
    foreach inst $insts {
      if {[cell_function [[$inst getMaster] getName]] eq $function} {
        return $inst
      }
    }
  }
  error "no spare cell of function $function to plant the fault on"
}

proc first_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

# Faults for showing that the report fails: each is planted in this session only. The database refuses
# to remove a dont_touch instance or change its connections, or to change a dont_touch net's
# (ODB-0362, ODB-0370, ODB-0372, ODB-0373), so the flag is lifted for the change.
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set lifted {}
if {$fault ne ""} {
  foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(low|high)$} [$net getName]] && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend lifted [$net getName]
    }
  }
}
switch -- $fault {
  "" {}
  far {
    lassign [ord::get_die_area] die_left die_bottom die_right die_top
    set die_x [expr {($die_left + $die_right) / 2}]
    set die_y [expr {($die_bottom + $die_top) / 2}]
    set nearest ""
    set nearest_distance Inf
    dict for {index insts} [spare_islands] {
      lassign [island_box $insts] left bottom right top
      set distance [expr {abs(([um $left] + [um $right]) / 2 - $die_x) + abs(([um $bottom] + [um $top]) / 2 - $die_y)}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "no island to remove"
    }
    foreach inst [dict get [spare_islands] $nearest] {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    foreach suffix {low high} {
      if {[set net [$block findNet spare_${nearest}_$suffix]] ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    puts "fault far: island $nearest removed"
  }
  no_spares {
    dict for {index insts} [spare_islands] {
      foreach inst $insts {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
      foreach suffix {low high} {
        if {[set net [$block findNet spare_${index}_$suffix]] ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  loose_input {
    set inst [first_spare NAND/AND]
    $inst setDoNotTouch 0
    [first_pin $inst INPUT] disconnect
    $inst setDoNotTouch 1
  }
  driven_output {
    set inst [first_spare inverter]
    regexp {^spare_(\d+)_} [$inst getName] -> index
    $inst setDoNotTouch 0
    [first_pin $inst OUTPUT] connect [$block findNet spare_${index}_high]
    $inst setDoNotTouch 1
  }
  touchable {
    [first_spare XOR/XNOR] setDoNotTouch 0
  }
  clock {
    set iterm [[first_spare register] findITerm CLK]
    $iterm disconnect
    $iterm connect [[$block findBTerm clk] getNet]
  }
  default {
    error "unknown fault $fault"
  }
}
foreach name $lifted {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# census
# Fill, decap, tap and endcap cells are left out of every count and area below.
array set count {spare 0 logic 0 fill 0 tap 0 macro 0}
array set area {spare 0.0 logic 0.0}
set islands {}
set points {}
set misnamed {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } elseif {[string match spare_* $name]} {
    set kind spare
    if {[regexp {^spare_(\d+)_(.+)$} $name -> index role]} {
      dict lappend islands $index [list $inst $role]
    } else {
      lappend misnamed $name
    }
    if {![$inst isPlaced]} {
      lappend unplaced $name
    }
  } else {
    set kind logic
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] "cell $name"
    }
  }
  incr count($kind)
  if {[info exists area($kind)]} {
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight]}]
  }
}

# clock nets
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}

# islands
# Every input of a spare cell is on its own island's tie nets, and every output is open.
set centres {}
set boxes {}
set missing {}
set bad_ties {}
set bad_inputs {}
set bad_outputs {}
set bad_flags {}
set on_clock {}
set scan_flops {}
array set by_function {}
foreach {function pattern} $functions {
  set by_function($function) 0
}
set by_function(other) 0
say "spare cells of [file tail $::env(SPARE_DB)][expr {$fault ne "" ? ", fault $fault planted" : ""}]"
say [format "%-6s %-16s %-34s %s" island "centre (um)" "bounding box (um)" cells]
foreach index [lsort -integer [dict keys $islands]] {
  set insts {}
  set roles {}
  set kinds {}
  set ties {}
  foreach cell [dict get $islands $index] {
    lassign $cell inst role
    lappend insts $inst
    lappend roles $role
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set function [cell_function $master]
    incr by_function($function)

    if {$role in {tie_low tie_high}} {
      set level [expr {$role eq "tie_low" ? "low" : "high"}]
      set output [$inst getFirstOutput]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {![string match [expr {$level eq "low" ? "TIELOx1" : "TIEHIx1"}]_ASAP7_75t_* $master]} {
        lappend bad_ties "$name is $master"
      } elseif {$net eq "NULL" || [$net getName] ne "spare_${index}_$level"} {
        lappend bad_ties "$name drives [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
      } else {
        lappend ties $level
      }
      if {![$inst isDoNotTouch]} {
        lappend bad_flags "$name has no dont_touch"
      }
      continue
    }

    if {$function eq "register"} {
      lappend kinds register
      if {[string match SDF* $master]} {
        lappend scan_flops "$name ($master)"
      }
      if {[$inst isDoNotTouch]} {
        lappend bad_flags "$name is a register with dont_touch"
      }
    } elseif {![$inst isDoNotTouch]} {
      lappend bad_flags "$name has no dont_touch"
    }
    foreach {kind pattern} {inverter ^INV NAND ^NAND NOR ^NOR {AOI or OAI} ^(AOI|OAI) {XOR or XNOR} ^XN?OR} {
      if {[regexp $pattern $master]} {
        lappend kinds $kind
      }
    }

    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin $name/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        lappend on_clock "$pin on [$net getName]"
      }
      if {[$iterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend bad_inputs "$pin open"
        } elseif {[$net getName] ni [list spare_${index}_low spare_${index}_high]} {
          lappend bad_inputs "$pin on [$net getName]"
        }
      } elseif {$net ne "NULL"} {
        lappend bad_outputs "$pin drives [$net getName]"
      }
    }
  }

  foreach level {low high} {
    if {$level ni $ties} {
      lappend bad_ties "island $index has no good spare_${index}_tie_$level"
    }
  }
  set lacking [lmap kind {register inverter NAND NOR {AOI or OAI} {XOR or XNOR}} {expr {$kind in $kinds ? [continue] : $kind}}]
  if {[llength $lacking]} {
    lappend missing "island $index lacks [join $lacking {, }]"
  }

  set placed [lmap inst $insts {expr {[$inst isPlaced] ? $inst : [continue]}}]
  if {![llength $placed]} {
    say [format "%-6s %-51s %d: %s" $index "not placed" [llength $insts] [lsort -dictionary $roles]]
    continue
  }
  lassign [island_box $placed] left bottom right top
  set x [expr {($left + $right) / 2.0}]
  set y [expr {($bottom + $top) / 2.0}]
  lappend centres $x $y $index
  lappend boxes $left $bottom $right $top $index
  say [format "%-6s %-16s %-34s %d: %s" $index [format "%.2f, %.2f" [um $x] [um $y]] \
    [format "%.2f, %.2f to %.2f, %.2f" [um $left] [um $bottom] [um $right] [um $top]] [llength $insts] [lsort -dictionary $roles]]
}

# points of the logic
# The centre of every placed logic cell, and a 1 um grid over the rows with their far edges.
set dbu [$block getDbUnitsPerMicron]
set rows {}
set sampled {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getName]]
}
if {[llength $rows]} {
  set row_left [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  set row_bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set row_right [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set row_top [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set grid_y {}
  for {set y $row_bottom} {$y < $row_top} {incr y $dbu} {
    lappend grid_y $y
  }
  lappend grid_y $row_top
  foreach y $grid_y {
    foreach row $rows {
      lassign $row left bottom right top row_name
      if {$y < $bottom || $y > $top} {
        continue
      }
      set grid_x {}
      for {set x [expr {$row_left + int(ceil(double($left - $row_left) / $dbu)) * $dbu}]} {$x < $right} {incr x $dbu} {
        lappend grid_x $x
      }
      lappend grid_x $right
      foreach x $grid_x {
        if {![dict exists $sampled "$x $y"]} {
          dict set sampled "$x $y" 1
          lappend points $x $y "a grid point of row $row_name"
        }
      }
    }
  }
}
set grid_points [dict size $sampled]

# Manhattan distance to the nearest point of an island's bounding box
proc worst_point {points boxes} {
  set worst {-1 0 0 "" ""}
  foreach {x y name} $points {
    set nearest Inf
    foreach {left bottom right top index} $boxes {
      set distance [expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}]
      if {$distance < $nearest} {
        set nearest $distance
        set island $index
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y $name $island]
    }
  }
  return $worst
}

# functions
say [format "%-12s %s" function "spare cells"]
set multiplexers 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp [dict get $functions multiplexer] [$master getName]]} {
      incr multiplexers
    }
  }
}
foreach function [concat [dict keys $functions] other] {
  set note [expr {$function eq "multiplexer" && $multiplexers == 0 ? " (the kit has no multiplexer cell)" : ""}]
  say [format "%-12s %d%s" $function $by_function($function) $note]
}
say [format "spare area %.2f um2 in %d cells, %.2f%% of the %.1f um2 of standard cells without the spares" [um2 $area(spare)] \
  $count(spare) [expr {$area(logic) > 0 ? 100 * $area(spare) / $area(logic) : 0}] [um2 $area(logic)]]
say [format "standard cells %d with the spares, %d without; %d fill and decap and %d tap and endcap cells are left out of both" \
  [expr {$count(logic) + $count(spare)}] $count(logic) $count(fill) $count(tap)]

# results
proc listed {items} {
  set shown [lrange $items 0 7]
  if {[llength $items] > 8} {
    lappend shown "and [expr {[llength $items] - 8}] more"
  }
  return [join $shown {; }]
}

set island_count [dict size $islands]
result islands [expr {$island_count > 0 && ![llength $misnamed] && ![llength $unplaced]}] \
  [expr {$island_count == 0 ? "no spare island" : "$island_count islands of $count(spare) cells"}][expr {[llength $misnamed] ? \
  ", names off the convention: [listed $misnamed]" : ""}][expr {[llength $unplaced] ? ", not placed: [listed $unplaced]" : ""}]
if {$island_count == 0} {
  result functions 0 "no island"
} else {
  result functions [expr {![llength $missing]}] [expr {[llength $missing] ? [listed $missing] \
    : "every island has a register, an inverter, a NAND, a NOR, an AOI or OAI and an XOR or XNOR"}]
}

set limit 20.0
if {![llength $centres]} {
  result distance 0 "no placed island to measure to"
} elseif {![llength $points]} {
  result distance 0 "no placed logic cell and no row"
} else {
  lassign [worst_point $points $boxes] distance x y name island
  set distance [um $distance]
  result distance [expr {$distance <= $limit}] [format "worst %.2f um, at most %.0f um, from %s at %.2f, %.2f um to island %s\
    (Manhattan distance to the nearest island's bounding box, over %d cell centres and %d grid points of the rows)" \
    $distance $limit $name [um $x] [um $y] $island [expr {[llength $points] / 3 - $grid_points}] $grid_points]
}
if {$island_count == 0} {
  result ties 0 "no island"
} else {
  result ties [expr {![llength $bad_ties] && ![llength $bad_inputs]}] \
    [expr {[llength $bad_ties] + [llength $bad_inputs] ? [listed [concat $bad_ties $bad_inputs]] \
    : "every island has both tie cells, and every spare input is on its own island's tie nets"}]
}
if {$island_count == 0} {
  foreach name {outputs dont_touch clock_scan} {
    result $name 0 "no island"
  }
} else {
  result outputs [expr {![llength $bad_outputs]}] [expr {[llength $bad_outputs] ? [listed $bad_outputs] : "every spare output is open"}]
  result dont_touch [expr {![llength $bad_flags]}] [expr {[llength $bad_flags] ? [listed $bad_flags] \
    : "set on every spare gate and tie cell, on no spare register"}]
  result clock_scan [expr {![llength $on_clock] && ![llength $scan_flops]}] \
    [expr {[llength $on_clock] + [llength $scan_flops] ? [listed [concat $on_clock $scan_flops]] \
    : "no spare pin on a clock net, no spare scan flop"}]
}

say "spare report: $failures failed"
if {[info exists ::env(SPARE_REPORT)] && $::env(SPARE_REPORT) ne ""} {
  set file [open $::env(SPARE_REPORT) w]
  puts $file [join $lines \n]
  close $file
}
if {$failures} {
  error "spare report FAIL: $failures of 7 checks"
}
