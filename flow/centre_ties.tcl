source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl

# Functional ECO on the final database: the patch from eco_cones.py replaces the logic in front of every
# endpoint whose next state the new RTL changes. New cells are placed with every other cell locked, and
# repair works only on the new cells and their nets.
set ::clock_tree_built 1
set reports $::env(BUILD_DIR)/patch
read_design $::env(ECO_START) {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15

remove_fillers
set before [placement_snapshot]
set instances_before [llength [$block getInsts]]
global_route -start_incremental

# patch
proc patch_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    net {
      set net [$block findNet $name]
    }
    pin {
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "unknown reference $reference"
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    error "the database has no net for $reference"
  }
  return $net
}

set file [open $::env(ECO_PATCH)]
set lines [split [string trim [read $file]] \n]
close $file
set added {}
set loose {}
set new_flops {}
foreach line $lines {
  set words [split $line]
  switch [lindex $words 0] {
    flop {
      # a new register, with the register of the database whose clock net it shares in the patched netlist
      lassign $words -> name sibling
      set reference [$block findInst $sibling]
      if {$reference eq "NULL"} {
        error "new register $name: the database has no register $sibling"
      }
      set inst [odb::dbInst_create $block [$reference getMaster] $name]
      lappend added $inst
      lappend new_flops [list $inst $reference]
    }
    cell {
      lassign $words -> name master
      lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    connect {
      lassign $words -> name pin
      [[$block findInst $name] findITerm $pin] connect [patch_net [lrange $words 3 end]]
    }
    endpoint {
      lassign $words -> name pin
      set iterm [[$block findInst $name] findITerm $pin]
      lappend loose [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net [lrange $words 3 end]]
    }
    port {
      # The port keeps its net, which now takes the new driver and loses the old one.
      lassign $words -> name
      set port_net [[$block findBTerm $name] getNet]
      set source [patch_net [lrange $words 2 end]]
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend loose $port_net
          set driver [$iterm getInst]
          $iterm disconnect
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend loose [$input getNet]
            }
          }
          if {[llength [$driver getITerms]] > 0} {
            lappend loose_drivers $driver
          }
        }
      }
      foreach iterm [$source getITerms] {
        $iterm disconnect
        $iterm connect $port_net
      }
      odb::dbNet_destroy $source
    }
    default {
      error "unknown patch line: $line"
    }
  }
}
puts "centre_ties: [llength $added] cells added, [llength $loose] nets lost their load"

# dead logic
# Every combinational cell whose outputs no longer drive anything goes, and with it the nets that only
# it drove, back to the registers.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
    }
  }
  return 1
}

# Nets go on the work list by name, since one can be reached twice and destroyed in between.
set removed {}
set rerouted {}
set work {}
foreach net $loose {
  lappend work [$net getName]
}
if {[info exists loose_drivers]} {
  foreach driver $loose_drivers {
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
  }
}
while {[llength $work] > 0} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    dict set rerouted $name 1
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    dict set rerouted $name 1
    continue
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [$master getName]] || [$master isBlock]} {
      continue
    }
    if {![drives_nothing $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend work [$input getName]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset rerouted $name
    odb::dbNet_destroy $net
  } else {
    dict set rerouted $name 1
  }
}
puts "centre_ties: [llength $removed] cells removed"
set file [open $reports/removed.txt w]
puts $file [join $removed \n]
close $file

# placement of the new cells
# Each new cell starts at the mean position of the placed cells it is wired to, over a few sweeps so that
# cells wired only to new cells follow them.
proc placed_neighbours {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list $xs $ys]
}

for {set sweep 0} {$sweep < 4} {incr sweep} {
  set pending {}
  foreach inst $added {
    lassign [placed_neighbours $inst] xs ys
    if {[llength $xs] == 0} {
      lappend pending $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
if {[llength $pending] > 0} {
  error "[llength $pending] new cells are wired to nothing placed"
}
legalize_new_cells $before

# clock, scan enable and chain of the new registers
# Each new register is clocked from the leaf net of the nearest register under the same clock gate or port
# as its sibling, takes that register's scan enable net, and follows it in its scan chain, so that the two
# see one clock edge in the shift. No chain takes more than twelve new registers, which keeps chains of 802
# and 803 within 2% of one length; the lengths are checked after. The ECO's chain table is the release's
# with the new registers in place.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
}

proc clock_sinks {root} {
  set sinks {}
  set work [list $root]
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      } elseif {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

set file [open $::env(RELEASE_CHAINS)]
set header [gets $file]
set chains {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name master clock
  dict lappend chains $chain [list $name $master $clock]
}
close $file
set inserted {}
set hooked_nets {}
foreach pair [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  lassign $pair flop sibling
  set sinks [clock_sinks [clock_root [[$sibling findITerm CLK] getNet]]]
  lassign [$flop getLocation] fx fy
  set best ""
  dict for {chain elements} $chains {
    if {[dict exists $inserted $chain] && [dict get $inserted $chain] >= 12} {
      continue
    }
    for {set index 0} {$index < [llength $elements] - 1} {incr index} {
      set name [lindex $elements $index 0]
      set next [lindex $elements [expr {$index + 1}]]
      if {[string match *stage1_q* $name] || ![string match SDF* [lindex $next 1]]} {
        continue
      }
      set inst [$block findInst $name]
      if {[lsearch -exact $sinks $inst] < 0} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $index $inst [$block findInst [lindex $next 0]] [lindex $elements $index 2]]
      }
    }
  }
  if {$best eq ""} {
    error "new register [$flop getName]: no register under its clock to follow in a chain"
  }
  lassign $best distance chain index previous next clock
  [$flop findITerm CLK] connect [[$previous findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  set shift_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $shift_net
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  foreach pin {CLK SE SI} {
    dict set hooked_nets [[[$flop findITerm $pin] getNet] getName] 1
  }
  dict set rerouted [$shift_net getName] 1
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] \
    [list [$flop getName] [[$flop getMaster] getName] $clock]]
  dict incr inserted $chain
  puts "centre_ties: [$flop getName] in chain $chain after [$previous getName],\
    [format %.2f [ord::dbu_to_microns $distance]] um away, clock net [[[$flop findITerm CLK] getNet] getName]"
}
set file [open $::env(ECO_CHAINS) w]
puts $file $header
dict for {chain elements} $chains {
  set position 0
  foreach element $elements {
    puts $file [join [list $chain $position {*}$element] \t]
    incr position
  }
}
close $file
set lengths {}
dict for {chain elements} $chains {
  lappend lengths [llength $elements]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "centre_ties: [llength $new_flops] new registers in [dict size $inserted] chains, chain lengths $shortest to $longest"
if {$longest > 1.02 * $shortest} {
  error "centre_ties: chains of $shortest to $longest flops are not within 2% of one length"
}

# repair of the new logic
# The kept nets carry the release's extracted parasitics and the new ones none, hence the margins below.
# Everything but the new cells, the cells on their nets and those nets is marked dont_touch, so that
# sizing and buffering stay in the changed cones. The clock, scan enable and chain nets of the new registers
# stay untouched; the shift session of the repair stage mends hold on the chain.
# Every net is timed with placement estimates. The release's extraction is not read: on a kept net that
# gains loads it describes the old wire without them, and in run 023's first pass, which read it over the
# estimates, the tree path showed +166.9 ps before repair and came out at -196.9 ps once routed, through a
# kept inverter whose net now reaches 30 um to six loads. The estimates' wire capacitance is raised to what
# the route gives: on the 1,228 nets that the new cells drive, run 023's routed extraction held 1.53 times
# the wire capacitance of their placement estimates (2,738.7 against 1,789.4 fF), and with the platform's
# figures the tree path read 200 ps early. The resistance stays the platform's.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.73323E-01 * 1.53}]
estimate_parasitics -placement
set touched_nets {}
set touched_insts {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $hooked_nets [$net getName]]} {
      dict set touched_nets [$net getName] 1
      foreach other [$net getITerms] {
        dict set touched_insts [[$other getInst] getName] 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $touched_insts [$inst getName]]}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {![dict exists $touched_nets [$net getName]]}]
}

# worst setup path at SS into each group of changed registers: cells on the path, data arrival and slack
proc report_groups {title} {
  global reports
  set file [open $reports/paths_[string map {" " _} $title].txt w]
  foreach {group pattern} {tree {u_search_control.tree_q*} tree_distance {u_search_control.tree_distance_q*}
                           capture {u_search_control.capture_q*} capture_distance {u_search_control.capture_distance_q*}
                           best {u_search_control.best_*} done {u_search_control.done_*}} {
    set pins [get_pins -quiet $pattern/D]
    if {[llength $pins] == 0} {
      error "centre_ties: no register pins for $pattern"
    }
    set path [lindex [find_timing_paths -to $pins -corner slow -path_delay max -group_path_count 1] 0]
    # logic cells between the two registers: output pins on the path, less the launching register's
    set points [get_property $path points]
    set cells -1
    foreach point $points {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr cells
      }
    }
    set line [format "%-17s %3d cells, arrival %7.1f ps, slack %7.1f ps, from %s to %s" $group $cells \
      [get_property [lindex $points end] arrival] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $file $line
    puts "centre_ties: $title: $line"
  }
  close $file
}

# how far each new cell sits from the cells that it drives, in um (Manhattan, cell origins)
proc report_distances {added} {
  global reports
  set distances {}
  foreach inst $added {
    lassign [$inst getLocation] x y
    set far 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [[$load getInst] getLocation] lx ly
          set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
        }
      }
    }
    lappend distances [ord::dbu_to_microns $far]
  }
  set sorted [lsort -real $distances]
  set count [llength $sorted]
  set line [format "new cells %d, distance to the farthest load: median %.1f um, 95th percentile %.1f um, largest %.1f um" \
    $count [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {int($count * 0.95)}]] [lindex $sorted end]]
  set file [open $reports/distances.txt w]
  puts $file $line
  close $file
  puts "centre_ties: $line"
}

report_distances $added
report_groups "before repair"
puts "centre_ties: timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

set before_repair [placement_snapshot]
repair_design -slew_margin 10
# Pin swaps and buffer removal rewire the inputs of a cell, which may sit on a dont_touch net (ODB-0372).
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 10
legalize_new_cells $before_repair
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

report_groups "after repair"
puts "centre_ties: timing after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_design_area

# Every net that lost or gained a pin is routed again; the wires of the nets on new cells are taken up in
# the routing session.
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

set changed [changed_instances $before]
puts "centre_ties: [llength $changed] instances new or changed, [dict size $rerouted] kept nets lost or gained a pin"
set route $::env(BUILD_DIR)/route
file mkdir $route
write_changed $route/changed_placed.txt $changed
write_changed $reports/rerouted_kept_nets.txt [dict keys $rerouted]
write_db $route/placed.odb
