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
foreach line $lines {
  set words [split $line]
  switch [lindex $words 0] {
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

# repair of the new logic
# The kept nets carry the release's extracted parasitics and the new ones none, hence the margins below.
# Everything but the new cells, the cells on their nets and those nets is marked dont_touch, so that
# sizing and buffering stay in the changed cones.
read_spef -corner slow [file rootname $::env(ECO_START)].spef
read_spef -corner fast [file rootname $::env(ECO_START)].spef
set touched_nets {}
set touched_insts {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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

puts "centre_ties: timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

set before_repair [placement_snapshot]
repair_design -slew_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10
legalize_new_cells $before_repair
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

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
