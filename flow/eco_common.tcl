# Procedures shared by the two ECO sessions.

# Master and location of every instance, by name.
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# Cells that kept their master since the snapshot are locked while the new and resized ones are
# legalized, so that only those move.
proc legalize_new_cells {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name]
        && [lindex [dict get $snapshot $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Instances that are new since the snapshot, or changed master or location.
proc changed_instances {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} {
      lappend changed $name
    }
  }
  return $changed
}

# Signal and clock nets whose wires are taken up before an incremental detailed route: every net on a
# changed instance and, with a radius in um, the signal nets of every instance within that distance of
# one. A radius below zero takes up every net.
proc nets_to_reroute {changed radius} {
  set block [ord::get_db_block]
  set nets {}
  if {$radius < 0} {
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    return [dict values $nets]
  }
  set bin [ord::microns_to_dbu 10]
  set reach [ord::microns_to_dbu $radius]
  set boxes {}
  foreach name $changed {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    if {$radius > 0} {
      set grown [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      for {set bx [expr {[lindex $grown 0] / $bin}]} {$bx <= [lindex $grown 2] / $bin} {incr bx} {
        for {set by [expr {[lindex $grown 1] / $bin}]} {$by <= [lindex $grown 3] / $bin} {incr by} {
          dict lappend boxes "$bx,$by" $grown
        }
      }
    }
  }
  if {$radius > 0} {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
      if {![dict exists $boxes $key]} {
        continue
      }
      set near 0
      foreach grown [dict get $boxes $key] {
        lassign $grown x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set near 1
          break
        }
      }
      if {!$near} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}
