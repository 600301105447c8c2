source [file dirname [info script]]/setup.tcl
read_design [stage_db stitch] {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The tree builder would give the SRAM clock pins a macro tree of their own, clocked well apart from
# the bank registers. They leave the tree here and join the register tree's leaves afterwards.
foreach bank [sram_banks] {
  [$bank findITerm clk] disconnect
}

# clock gate clones
# The registers of one window-file or tile-file row, and of one lane, lie across the whole core width,
# while their gate stands at one point. Each gate is cloned once for every group of about 40 of its
# registers, and each copy is placed at the centre of its group, so that every gated tree is local.
# Groups come from a k-means split of the register locations, started from strips in x.
set registers_per_gate 40

proc sink_groups {points count} {
  set order [lsort -integer -index 0 $points]
  set size [expr {double([llength $order]) / $count}]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set strip [lrange $order [expr {int($group * $size)}] [expr {int(($group + 1) * $size) - 1}]]
    lappend centres [centroid $strip]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres [lmap group $members {centroid $group}]
  }
  return $members
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [expr {max(1, [llength $points])}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set points {}
  foreach term [$gated getITerms] {
    if {[$term isInputSignal]} {
      lappend points [list {*}[[$term getInst] getLocation] $term]
    }
  }
  set count [expr {max(1, int(round(double([llength $points]) / $registers_per_gate)))}]
  set groups [sink_groups $points $count]
  for {set group 0} {$group < $count} {incr group} {
    set members [lindex $groups $group]
    if {$group == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$group]
      set net [odb::dbNet_create $block [$gated getName]_$group]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach member $members {
        set term [lindex $member 2]
        $term disconnect
        $term connect $net
      }
    }
    $copy setLocation {*}[centroid $members]
    $copy setPlacementStatus PLACED
  }
  puts "cts: [$gate getName], [llength $points] registers in $count groups"
}
# clock entry
# A BUFx24 stands under the clk pin and drives the whole tree, so that the outside driver sees a few
# microns of wire and the trunk starts with a sharp edge. In release 1.3 the pin's 45.6 um of wire reached
# the tree's root with about 100 ps of transition at SS.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set entry_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax] - [$entry_master getWidth]) / 2}]
set entry_y [expr {[[$block getCoreArea] yMax] - $row_height}]
set entry [odb::dbInst_create $block $entry_master clock_entry_buffer]
set trunk [odb::dbNet_create $block clk_trunk]
$trunk setSigType CLOCK
foreach term [$clock_net getITerms] {
  $term disconnect
  $term connect $trunk
}
[$entry findITerm A] connect $clock_net
[$entry findITerm Y] connect $trunk
$entry setLocation $entry_x $entry_y
$entry setPlacementStatus PLACED
detailed_placement
check_placement -verbose
$entry setPlacementStatus FIRM
lassign [$entry getLocation] placed_x placed_y
puts "cts: clock entry buffer [ord::dbu_to_microns [expr {abs($placed_x - $entry_x) + abs($placed_y - $entry_y)}]] um from its place under the pin"

# clock tree
# Clock wire estimate
# Release 1.3 built the tree on M5's resistance, but the router laid its nets mostly on M3 and M4 (80% of
# 47.6 mm), whose mix is 40% more resistive. The estimate takes that mix, from the layer values of the
# global route stage, so that the builder sizes and balances the long branches for the wire they get.
set_wire_rc -clock -resistance 0.0257 -capacitance 0.185

# Buffers by level: a BUFx24 root drives the trunk from the north pin, BUFx16f buffers the upper
# levels, and BUFx8 drives the leaf clusters.
# A BUFx8 leaf makes about 45 ps of slew at the typical corner into 30 fF, which leaves room for wire
# resistance under the 60 ps clock slew limit. A cluster 20 um across takes about 85 um of wire, or
# 15 fF at 0.17 fF/um, so the register clock pins share the other 15 fF.
set leaf_pin [get_property [lindex [get_lib_pins */SDFHx1_ASAP7_75t_L/CLK] 0] capacitance]
set leaf_size [expr {int(15.0 / $leaf_pin)}]
puts "cts: leaf clusters of $leaf_size registers, [format %.3f $leaf_pin] fF a clock pin"

# The builder takes the clock gate copies as sinks of a tree of their own, grouped by its own rule.
# The row trees of the window and tile files share one shape, so their upper levels stack up at a few
# points. With the default double-spacing rule on those nets, detailed routing stalled there (run 008).
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -tree_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_buffer BUFx8_ASAP7_75t_L \
  -sink_clustering_size $leaf_size -sink_clustering_max_diameter 20 \
  -repair_clock_nets -apply_ndr none

# Each SRAM gets a leaf buffer of its own beside the leaf buffer of the nearest register whose clock
# comes from the clk port through buffers alone, never through a clock gate. Its clock pin takes 25 fF,
# which on a shared leaf net broke the slew limit.
proc ungated {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[ungated $net]} {
    lappend leaves [list $inst $net]
  }
}
foreach bank [sram_banks] {
  set pin [[$bank findITerm clk] getBBox]
  set x [$pin xMin]
  set y [$pin yMin]
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst net
    set gap [distance $inst $x $y]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_inst $inst
      set best_gap $gap
    }
  }
  set leaf_buffer ""
  foreach term [$best getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_buffer [$term getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] [$bank getName]_clock_buffer]
  set net [odb::dbNet_create $block [$bank getName]_clock]
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$bank findITerm clk] connect $net
  $buffer setLocation {*}[$best_inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "cts: [$bank getName] clocked beside [$leaf_buffer getName], [ord::dbu_to_microns $best_gap] um away"
}

# clock gates beside their roots
# The builder puts the root buffer of each gated tree at the centre of its sinks' region, not at the gate,
# and an ICGx1 output is too weak for the wire between them. In the first build of release 1.4, 60 gates
# stood up to 20 um from their roots, whose inputs saw 104 ps of transition at SS. Each gate is moved onto
# its root's place, where the legalizer below sets the two side by side; the gate tree's leaf that clocks
# it spans 20 um at most.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set root ""
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal]} {
      set root [$term getInst]
    }
  }
  if {$root eq "" || ![string match BUF* [[$root getMaster] getName]]} continue
  $inst setLocation {*}[$root getLocation]
  $inst setPlacementStatus PLACED
  incr gates_moved
}
puts "cts: $gates_moved clock gates moved beside the roots of their trees"

# branch buffers at the centre of their loads
# The builder puts each branch buffer above the leaves at a point of its H-tree, while it shares the leaf
# clusters out between the branches by count. In release 1.3 one such BUFx16f stood at x = 129 um and drove
# leaves from x = 54 to 141 um through 230 um of wire, whose far end saw 184 ps of transition at SS and came
# 130 ps after the other branches. Each buffer of the register tree above the leaves is moved to the centre
# of its loads' bounding box, the lowest level first so that each level follows the moves below it, which
# halves the longest leg, and the legalizer then finds it a site. With only the leaves' drivers moved, a
# level-1 buffer of release 1.3.1's first build stood at the edge of its loads, whose far input saw 60.7 ps
# at SS. The gate tree's branches are left on their points, because moved they unbalanced the gated trees.
set branches {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_([0-9]+)_.*_clk_trunk_regs$} [$inst getName] -> level] && $level > 0} {
    lappend branches [list $level $inst]
  }
}
set centred 0
foreach branch [lsort -integer -decreasing -index 0 $branches] {
  set inst [lindex $branch 1]
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] x y
  puts "cts: [$inst getName] moved [ord::dbu_to_microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] um to the centre of its [llength $xs] loads"
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  incr centred
}
detailed_placement
puts "cts: $centred branch buffers moved to the centre of their loads"

# registers on an upper-level net
# The tree builder can leave a register on a net of its upper levels, whose wire spans half the core: in
# the first run of release 1.3 a register 80 um from its BUFx16f saw 77 ps of slew at TT. Each such
# register joins the nearest leaf buffer's net below that net, one buffer later, as its neighbours are.
set lifted 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set term [$inst findITerm CLK]
  set net [$term getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  set best ""
  foreach load [$net getITerms] {
    set leaf [$load getInst]
    if {![$load isInputSignal] || ![string match clkbuf_leaf_* [$leaf getName]]} continue
    set gap [distance $leaf $x $y]
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
    }
  }
  if {$best eq ""} continue
  $term disconnect
  $term connect [[$best findITerm Y] getNet]
  incr lifted
  puts "cts: [$inst getName] moved from [$net getName] to [$best getName], [ord::dbu_to_microns $best_gap] um away"
}
puts "cts: $lifted registers moved off upper-level nets"

# synchronizer stages on one leaf
# The second stage of each synchronizer joins the first stage's leaf, so that the path between them,
# which may take no hold buffer (below), sees no skew. The first tree of release 1.3 clocked one pair
# from leaves 47 ps apart at FF and missed shift-mode hold by 6 ps on the scan path between them.
set joined 0
foreach inst [$block getInsts] {
  if {![string match *.stage1_q* [$inst getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  foreach name [lsort -unique [list [string map {.stage1_q .sync_out} [$inst getName]] \
                                     [string map {.stage1_q .stage2_q} [$inst getName]]]] {
    set second [$block findInst $name]
    if {$second eq "NULL"} continue
    set term [$second findITerm CLK]
    if {[$term getNet] ne $leaf} {
      $term disconnect
      $term connect $leaf
      incr joined
    }
  }
}
puts "cts: $joined synchronizer second stages moved onto their first stage's leaf"

# tree slew at SS
# Sparse ungated registers make wide leaf clusters (37 um and 32 registers in release 1.1), whose routed slew
# reached 67.7 ps at SS against a 58.7 ps estimate here. A centred branch buffer lengthens the net of the
# buffer above it, whose far input reached 69.4 ps at SS once routed. A tree buffer whose loads' estimate
# at SS exceeds 48 ps is upsized until it is under, which leaves room for that 15% under the 60 ps limit.
# The pass runs again after the balance below, which moves clock gates onto other nets.
set leaf_sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc upsize_tree {block leaf_sizes} {
  estimate_parasitics -placement
  set leaf_nets {}
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFFH|ICG)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      dict set leaf_nets [[$inst findITerm CLK] getNet] 1
    }
    if {[regexp {^(clkbuf_|delaybuf_)} [$inst getName]] || [string match *_clock_buffer [$inst getName]]} {
      dict set leaf_nets [[$inst findITerm A] getNet] 1
    }
  }
  set upsized 0
  foreach pass {1 2 3} {
    foreach net [dict keys $leaf_nets] {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq ""} continue
      set size [lsearch -exact $leaf_sizes [[$driver getMaster] getName]]
      if {$size < 0 || $size == [llength $leaf_sizes] - 1} continue
      set worst 0
      set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst > 48.0} {
        puts "cts: [$driver getName] [lindex $leaf_sizes $size] to [lindex $leaf_sizes $size+1], [llength $pins] pins at [format %.1f $worst] ps"
        $driver swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes $size+1]]
        incr upsized
      }
    }
  }
  puts "cts: $upsized tree buffers upsized"
}
upsize_tree $block $leaf_sizes

source [file dirname [info script]]/scan_order.tcl
order_scan_chains $::env(BUILD_DIR)/stitch/scan_chains.tsv $::env(BUILD_DIR)/cts/scan_chains.tsv

# synchronizer first stages
# A first stage may resolve late from a metastable capture, so the path to the second stage stays as
# synthesis left it: the first stage's QN net and, behind the inverter that makes its Q, that inverter's
# output net. Repair may neither buffer them nor split their loads. The chains are in their last order
# here, and the mark is kept by every later stage.
set first_stage_nets 0
foreach inst [$block getInsts] {
  if {![string match *.stage1_q* [$inst getName]]} continue
  set net [[$inst findITerm QN] getNet]
  $net setDoNotTouch 1
  incr first_stage_nets
  foreach term [$net getITerms] {
    set load [$term getInst]
    if {[$term isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
      [[$load findITerm Y] getNet] setDoNotTouch 1
      incr first_stage_nets
    }
  }
}
puts "cts: $first_stage_nets synchronizer first-stage nets marked dont_touch"

# balance of the gated trees
# The builder balances the arrival at the clock gates, not at the registers below them, and the gates
# then move beside their roots, so the gated trees come apart both ways: in the third build of the speed
# grade a bank read gate's registers came 51 ps before the register mean at SS, and in the first build of
# release 1.3.1 the registers of lanes 4 and 5 and of the pyramid builder came up to 27 ps after it, every
# gate below one of the builder's delay buffers late. The means are taken at SS on this stage's estimate,
# which came within 9 ps of the routed means there, in up to four passes:
# - A buffer goes in front of each clock gate, and of each SRAM's clock buffer, whose registers come more
#   than 15 ps before the register mean.
# - A delay buffer of the gate tree below which every clock gate's registers come more than 12 ps after
#   the register mean is taken out, the highest such buffer first, and its loads join its input net.
#   Gates that this makes early are taken up by the first rule in the next pass, which is the only rule
#   in the last.
proc clock_sinks {block} {
  set sinks {}
  set nets [list [list [[$block findBTerm clk] getNet] ""]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    lassign [lindex $nets $i] net gate
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $gate]
        }
      } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend nets [list [[$inst findITerm GCLK] getNet] $inst]
      } elseif {[regexp {^(SDFH|DFFH)} $master]} {
        lappend sinks [list $inst $gate]
      }
    }
  }
  return $sinks
}

# the clock gates below a buffer of the gate tree, the buffers between, and the count of other sinks
proc gates_below {buffer} {
  set gates {}
  set buffers {}
  set others 0
  set nets [list [[$buffer getFirstOutput] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach term [[lindex $nets $i] getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates [$inst getName]
      } elseif {[string match BUF* $master] && [$inst getFirstOutput] ne "NULL"} {
        lappend buffers [$inst getName]
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif {![regexp {INV} $master]} {
        incr others
      }
    }
  }
  return [list $gates $buffers $others]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set balanced 0
set removed 0
foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  set arrivals {}
  set by_gate {}
  foreach sink [clock_sinks $block] {
    lassign $sink inst gate
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lappend arrivals $arrival
    if {$gate ne ""} {
      dict lappend by_gate $gate $arrival
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set early {}
  set gate_offsets {}
  dict for {gate values} $by_gate {
    set offset [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) - $register_mean}]
    dict set gate_offsets [$gate getName] $offset
    if {$offset < -15.0} {
      lappend early [list [$gate findITerm CLK] [$gate getName] $offset]
    }
  }
  foreach bank [sram_banks] {
    set offset [expr {[get_property [get_pins [$bank getName]/clk] arrival_max_rise] - $register_mean}]
    set buffer [$block findInst [$bank getName]_clock_buffer]
    if {$offset < -15.0 && $buffer ne "NULL"} {
      lappend early [list [$buffer findITerm A] [$bank getName] $offset]
    }
  }
  set late {}
  if {$pass < 4} {
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      lassign [gates_below $inst] gates buffers others
      if {![llength $gates] || $others} continue
      set offsets [lmap gate $gates {expr {[dict exists $gate_offsets $gate] ? [dict get $gate_offsets $gate] : 0.0}}]
      if {[tcl::mathfunc::min {*}$offsets] > 12.0} {
        lappend late [list $inst [llength $buffers] [llength $gates] [tcl::mathfunc::min {*}$offsets] \
          [tcl::mathfunc::max {*}$offsets] $buffers]
      }
    }
  }
  puts "cts: balance pass $pass, register mean [format %.1f $register_mean] ps,\
    [llength $early] sinks more than 15 ps early, [llength $late] delay buffers with only late gates below"
  if {![llength $early] && ![llength $late]} break
  set below_removed {}
  foreach row [lsort -integer -decreasing -index 1 $late] {
    lassign $row inst count gates earliest latest buffers
    if {[dict exists $below_removed [$inst getName]]} continue
    foreach buffer $buffers {
      dict set below_removed $buffer 1
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst getFirstOutput] getNet]
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $input
      }
    }
    puts "cts: [$inst getName] removed, $gates gates below it [format %+.1f $earliest] to [format %+.1f $latest] ps"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  foreach row $early {
    lassign $row term name offset
    set inst [$term getInst]
    set buffer [odb::dbInst_create $block $balance_master clkbuf_balance_$balanced]
    set net [odb::dbNet_create $block clk_balance_$balanced]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$term getNet]
    [$buffer findITerm Y] connect $net
    $term disconnect
    $term connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr balanced
    puts "cts: $name [format %+.1f $offset] ps, clkbuf_balance_[expr {$balanced - 1}] in front of [$inst getName]"
  }
}
puts "cts: $balanced balance buffers, $removed delay buffers removed"
upsize_tree $block $leaf_sizes

# clock cells in place
# The clock gates and the tree's cells keep their places from here on, and the legalization after each
# repair moves other cells around them. The upsized leaf buffers are legalized first.
detailed_placement
set held 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clkbuf_|delaybuf_|clkload)} [$inst getName]] \
      || [string match *_clock_buffer [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "cts: $held clock gates and clock tree cells held in place"

# The constraints are read again with the tree built, so that the port budgets count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# timing repair at both corners, scan paths included
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $::env(BUILD_DIR)/cts/timing.rpt
report_design_area
report_clock_skew
report_wns
report_tns
report_worst_slack -min
report_clock_skew > $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
global_connect
write_db [stage_db cts]
