# Procedures shared by the sessions of an ECO round, by detailed routing and by global placement.

# Routing layers, the global-route stage's layer adjustments (groute.tcl) and the extracted parasitics of
# the routed stage, as both repair sessions of a round take them.
proc prepare_repair {from} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2 0.55
  set_global_routing_layer_adjustment M3 0.40
  set_global_routing_layer_adjustment M4-M7 0.15
  read_spef -corner slow $::env(BUILD_DIR)/$from/dargaville_me.spef
  read_spef -corner fast $::env(BUILD_DIR)/$from/dargaville_me.spef
}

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

# repair_design sizes nets on its own estimates, which a session with read SPEF lacks (EST-0027), so a
# long routed net keeps its slew. On the first round's parasitics of run 011, ten pins of one 36-load
# select net of the window file still saw up to 344 ps against the 320 ps limit after it. Each net that
# still has pins over the limit gets a buffer at the centre of those pins, which then drives them.
# The parasitics read are those of the routed database, so a net on one of the instances in changed (an
# earlier session's changes) is left alone: its slew there is not the one it will have.
proc split_slew_violations {reports {changed {}}} {
  set skip {}
  foreach name $changed {
    dict set skip $name 1
  }
  set report $reports/slew_violations.rpt
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set loads {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      puts "eco: slew over the limit at the driver pin $name, left to repair_design"
      continue
    }
    set net [get_nets -of_objects $pin]
    set touched 0
    foreach other [get_pins -of_objects $net] {
      if {[dict exists $skip [get_full_name [get_cells -of_objects $other]]]} {
        set touched 1
        break
      }
    }
    if {$touched} {
      puts "eco: $name over the slew limit on a net changed earlier in the round, left alone"
      continue
    }
    dict lappend loads [get_full_name $net] $name
  }
  set prefix [file tail $reports]_slew_split
  set count 0
  dict for {net names} $loads {
    set x 0.0
    set y 0.0
    foreach name $names {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] -> px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set n [llength $names]
    set location [list [ord::dbu_to_microns [expr {round($x / $n)}]] [ord::dbu_to_microns [expr {round($y / $n)}]]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $net] -load_pins [get_pins $names] \
      -location $location -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    puts "eco: $n loads of $net over the slew limit, buffer ${prefix}_$count at $location"
    incr count
  }
  return $count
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

# The list of changed instances goes from session to session of a round in a file, one name a line.
proc read_changed {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

proc write_changed {path names} {
  set file [open $path w]
  puts $file [join [lsort -unique $names] \n]
  close $file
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

# Detailed routing, antenna repair and a second routing pass over the diodes, as the detailed-routing
# stage and every ECO round run them. The routed design goes to routed.odb, where the route check
# (route_check.tcl, in a session of its own) takes it.
proc route_design {reports} {
  set options {-or_seed 1 -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1}
  detailed_route -output_drc $reports/route_drc.rpt {*}$options
  if {[repair_antennas]} {
    detailed_route -output_drc $reports/route_drc.rpt {*}$options
  }
  write_db $reports/routed.odb
}

# Whether the scan_en port has its buffer: the port drives one buffer and nothing else. The test is by that
# connection and not by name, since insert_buffer numbers the name that it is given.
proc scan_en_port_buffered {} {
  set port [[ord::get_db_block] findBTerm scan_en]
  set port_loads [[$port getNet] getITerms]
  return [expr {[llength $port_loads] == 1
                && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]}]
}

# A buffer beside the scan_en port that takes over the port's loads.
proc insert_scan_en_port_buffer {} {
  set port [[ord::get_db_block] findBTerm scan_en]
  set box [$port getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [[$port getNet] getName]] \
    -location $location -buffer_name scan_en_port_buffer -net_name scan_en_buffered
  return $location
}

