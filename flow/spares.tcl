# Spare cell islands
# Each island holds the functions that the gate-level fixes of this block have used, counted from release
# 1.2.1's patch, with a tie cell of each level. The kit has no multiplexer, so AO22 stands in for one.
set spare_island_cells {
  dff DFFHQNx1 2
  inv INVx1 2
  buf BUFx2 1
  nand2 NAND2x1 1
  nand3 NAND3x1 1
  and2 AND2x2 1
  nor2 NOR2x1 1
  or2 OR2x2 1
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  ao21 AO21x1 1
  oa21 OA21x2 1
  ao22 AO22x1 1
  xor2 XOR2x1 1
  xnor2 XNOR2x1 1
  maj MAJx2 1
}

# Islands stand on a diamond lattice whose every point of the rows lies within this Manhattan distance of
# an island centre, 2 um under the specification's 20 um to allow for the snap to rows and taps.
set spare_reach 18.0

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spares: no cell ${name}_ASAP7_75t_L"
  }
  return $master
}

# lattice points {x y} in dbu over the row area, with those outside it moved onto its edge
proc spare_lattice {left bottom right top reach} {
  set step [ord::microns_to_dbu $reach]
  set points {}
  for {set row 0} {$bottom + ($row - 1) * $step < $top} {incr row} {
    for {set column [expr {$row % 2}]} {$left + ($column - 1) * $step < $right} {incr column 2} {
      set x [expr {min(max($left + $column * $step, $left), $right)}]
      set y [expr {min(max($bottom + $row * $step, $bottom), $top)}]
      if {[lsearch -exact $points [list $x $y]] < 0} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# x intervals of the fixed cells (taps, macros, islands) that overlap a row
proc fixed_spans {fixed row} {
  set box [$row getBBox]
  set spans {}
  foreach inst $fixed {
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend spans [list [$cell xMin] [$cell xMax]]
    }
  }
  return $spans
}

proc place_spare_islands {} {
  global spare_island_cells spare_reach
  set block [ord::get_db_block]
  set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
  set rows [lmap entry $rows {lindex $entry 0}]
  set first [[lindex $rows 0] getBBox]
  set last [[lindex $rows end] getBBox]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # cells of one island in two rows of about equal width, the tie cells first
  set low_master [spare_master TIELOx1]
  set high_master [spare_master TIEHIx1]
  set lines [list [list [list tie_low $low_master] [list tie_high $high_master]] {}]
  set widths [list [expr {[$low_master getWidth] + [$high_master getWidth]}] 0]
  set count 0
  foreach {role name copies} $spare_island_cells {
    for {set copy 0} {$copy < $copies} {incr copy} {
      set master [spare_master $name]
      set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
      lset lines $line [concat [lindex $lines $line] [list [list ${role}_$copy $master]]]
      lset widths $line [expr {[lindex $widths $line] + [$master getWidth]}]
      incr count
    }
  }
  set span [expr {max([lindex $widths 0], [lindex $widths 1])}]

  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend fixed $inst
    }
  }

  set left [expr {[$first xMin] + $span / 2}]
  set right [expr {[$first xMax] - $span / 2}]
  set points [spare_lattice $left [$first yMin] $right [expr {[$last yMin] - $row_height}] $spare_reach]

  set island 0
  set area 0
  set spares {}
  set tie_nets {}
  foreach point $points {
    lassign $point centre_x centre_y
    set index [expr {min(int(($centre_y - [$first yMin]) / $row_height), [llength $rows] - 2)}]

    # the free start column nearest the lattice point, clear of taps and fixed cells in both rows
    set start [expr {(($centre_x - $span / 2 - [$first xMin]) / $site_width) * $site_width + [$first xMin]}]
    set spans [concat [fixed_spans $fixed [lindex $rows $index]] [fixed_spans $fixed [lindex $rows [expr {$index + 1}]]]]
    set x ""
    for {set step 0} {$step < 400 && $x eq ""} {incr step} {
      set candidate [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
      if {$candidate < [$first xMin] || $candidate + $span > [$first xMax]} continue
      set free 1
      foreach interval $spans {
        lassign $interval from to
        if {$from < $candidate + $span && $to > $candidate} {
          set free 0
          break
        }
      }
      if {$free} {
        set x $candidate
      }
    }
    if {$x eq ""} {
      error "spares: no room for island $island near [ord::dbu_to_microns $centre_x] um"
    }

    # tie cells and their nets
    set low_net [odb::dbNet_create $block spare_${island}_low]
    set high_net [odb::dbNet_create $block spare_${island}_high]
    set placed {}
    foreach line {0 1} {
      set row [lindex $rows [expr {$index + $line}]]
      set cursor $x
      foreach member [lindex $lines $line] {
        lassign $member role master
        set inst [odb::dbInst_create $block $master spare_${island}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
        lappend placed $inst
        lappend fixed $inst
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      }
    }

    # Inverter and buffer inputs take the high tie and every other input the low one, so that each tie
    # cell has loads that a fix can take over. Outputs stay open.
    foreach inst $placed {
      set role [string range [$inst getName] [string length spare_${island}_] end]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$role eq "tie_low"} { $term connect $low_net }
          if {$role eq "tie_high"} { $term connect $high_net }
          continue
        }
        $term connect [expr {[regexp {^(inv|buf)_} $role] ? $high_net : $low_net}]
      }
    }

    lappend spares {*}$placed
    lappend tie_nets $low_net $high_net
    incr island
  }

  # Supply pins are joined first, since global connection skips a cell once it is dont_touch. Every
  # spare but the registers then stays out of repair. A register marked so would stop the tree builder,
  # and with its clock tied it is no sink of the tree anyway.
  global_connect
  foreach inst $spares {
    if {![string match *_dff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  puts "spares: $island islands of [expr {$count + 2}] cells, [format %.1f [expr {$area / 1e6}]] um2"
  return $island
}
