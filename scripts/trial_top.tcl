set platform $::env(PLATFORM_DIR)
set step $::env(TRIAL_STEP)
set work $::env(WORK_DIR)
set view_dir $::env(VIEW_DIR)
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
file mkdir $work
set corner_libraries {slow SS fast FF}
package require fileutil

# ports with a clocked budget
# The reset pins have a bound of their own (set_max_delay) and the scan ports are held by case analysis,
# so neither has a clocked figure to compare.
set input_patterns {s_axis_pix_tvalid s_axis_pix_tdata* s_axis_pix_tuser* s_axis_pix_tlast m_axis_vec_tready
  cfg_req cfg_we cfg_addr* cfg_wdata*}
set output_patterns {s_axis_pix_tready m_axis_vec_tvalid m_axis_vec_tdata* m_axis_vec_tlast cfg_ack cfg_rdata*}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc write_rows {path rows} {
  set file [open $path w]
  dict for {port figures} $rows {
    puts $file [join [list $port {*}$figures] \t]
  }
  close $file
}

proc read_rows {path} {
  set rows {}
  foreach line [split [string trim [fileutil::cat $path]] \n] {
    set fields [split $line \t]
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  return $rows
}

# Mean insertion of a clock pin, midway between the model's min_clock_tree_path and max_clock_tree_path
# on the rising edge. The top and the block both count their budgets from the pin plus this figure.
proc model_insertion {liberty clock} {
  set text [fileutil::cat $liberty]
  set start [string first "pin(\"$clock\")" $text]
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
        [string range $text $start end] -> time]} {
      error "no $type on $clock in $liberty"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Worst setup and hold slack of every port with a clocked budget, with the uncertainty of the constraints.
proc port_slacks {} {
  set rows {}
  foreach patterns [list $::input_patterns $::output_patterns] end {-from -to} {
    foreach port [port_names $patterns] {
      set figures {}
      foreach side {max min} {
        set path [lindex [find_timing_paths $end [get_ports $port] -path_delay $side -sort_by_slack] 0]
        lappend figures [expr {$path eq "" ? "-" : [format %.2f [get_property $path slack]]}]
      }
      dict set rows $port $figures
    }
  }
  return $rows
}

set result_width 16
source [file dirname [info script]]/check_lines.tcl
proc write_report {name} {
  set file [open $::work/$name.rpt w]
  puts $file [join $::lines \n]
  close $file
}

set process [expr {[info exists ::env(TRIAL_CORNER)] ? [dict get $corner_libraries $::env(TRIAL_CORNER)] : "SS"}]
set liberty_max $view_dir/dargaville_me_$process.lib
set liberty_min $view_dir/dargaville_me_${process}_min.lib

if {$step eq "block"} {
  # block's own flat timing
  # The final database with its extracted parasitics, under the trial top's constraints.
  source [file dirname [info script]]/../flow/setup.tcl
  suppress_message STA 1010
  rename read_sdc read_sdc_of_flow
  proc read_sdc {path} {}
  read_design [stage_db final] $::env(TRIAL_CORNER)
  rename read_sdc {}
  rename read_sdc_of_flow read_sdc
  set clk_insertion [model_insertion $liberty_max clk]
  set cfg_insertion [model_insertion $liberty_max cfg_clk]
  read_spef $::env(SPEF_FILE)

  # Closing transition of every input: the functional constraints' driving cell on the port, through their
  # 7 fF at each data pin and 3 fF at each clock pin, as the views were characterised. SDC has no command
  # that removes a driving cell, so set_drive_cell_cmd is given none once they are measured.
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 7 [all_inputs -no_clocks]
  set_load 3 [get_ports {clk cfg_clk}]
  set closing {}
  foreach port [all_inputs] {
    dict set closing [get_full_name $port] [list [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
  foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  }
  set_load 0 [all_inputs]

  # Every input of the trial arrives 10% under the max_transition of its pin in the maximum model, which
  # leaves room for the top's own wire to the pin, and an unread input, which has none, at its closing
  # transition.
  set limits {}
  set pin ""
  foreach line [split [fileutil::cat $liberty_max] \n] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {max_transition : ([0-9.]+);} $line -> limit]} {
      dict set limits $pin $limit
    }
  }
  set input_transitions {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set edges [dict get $closing $name]
    if {[dict exists $limits $name]} {
      set edge [expr {0.9 * [dict get $limits $name]}]
      set edges [list $edge $edge]
    }
    dict set input_transitions $name [lmap edge $edges {format %.3f $edge}]
  }
  write_rows $work/transitions_$process.tsv $input_transitions
  source tests/cases/trial_top.sdc
  write_rows $work/block_$process.tsv [port_slacks]

  # The same figures with the inputs at the models' own edges. Input setup and output hold are timed with
  # a step at the clock pins and the data inputs at their closing transition, input hold and output setup
  # the other way round.
  proc set_edges {ports edge} {
    foreach port $ports {
      if {$edge eq "step"} {
        set_input_transition 0 $port
      } else {
        lassign [dict get $::closing [get_full_name $port]] rise fall
        set_input_transition -rise $rise $port
        set_input_transition -fall $fall $port
      }
    }
  }
  set clocks [get_ports {clk cfg_clk}]
  foreach {name clock_edge data_edge} {early step closing late closing step} {
    set_edges $clocks $clock_edge
    set_edges [all_inputs -no_clocks] $data_edge
    set slacks($name) [port_slacks]
  }
  set model_edges {}
  foreach port [port_names $input_patterns] {
    dict set model_edges $port [list [lindex [dict get $slacks(early) $port] 0] [lindex [dict get $slacks(late) $port] 1]]
  }
  foreach port [port_names $output_patterns] {
    dict set model_edges $port [list [lindex [dict get $slacks(late) $port] 0] [lindex [dict get $slacks(early) $port] 1]]
  }
  write_rows $work/model_edges_$process.tsv $model_edges

  # distance from each output's driver to its pin, in um
  set wires {}
  foreach port [port_names $output_patterns] {
    set bterm [[ord::get_db_block] findBTerm $port]
    set pin [$bterm getBBox]
    set longest 0
    foreach iterm [[$bterm getNet] getITerms] {
      set box [$iterm getBBox]
      set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
      set longest [expr {max($longest, [ord::dbu_to_microns $distance])}]
    }
    dict set wires $port [format %.1f $longest]
  }
  write_rows $work/wires_$process.tsv $wires
  exit
}

# views under test
# Faults for showing that the check fails, each planted in a copy of one view in the work folder.
set lef $view_dir/dargaville_me.lef
proc planted_copy {path pattern replacement} {
  set text [fileutil::cat $path]
  if {![regsub $pattern $text $replacement text]} {
    error "fault: no '$pattern' in $path"
  }
  set copy $::work/fault_[file tail $path]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}
switch -- $fault {
  "" {}
  min_as_max {
    # the minimum model replaced by the maximum one
    set liberty_min [planted_copy $liberty_max {library \(dargaville_me_(\w+)\)} {library (dargaville_me_\1_min)}]
  }
  hidden_pin {
    # an obstruction over the pin of s_axis_pix_tvalid on its own layer
    set lef [planted_copy $lef {(PIN s_axis_pix_tvalid\n(?:[^\n]*\n){3}\s*LAYER M4 ;\n\s*RECT\s+([-0-9. ]+) ;)(.*?\n  OBS\n)} \
      "\\1\\3    LAYER M4 ;\n      RECT  \\2 ;\n"]
  }
  clock_neighbours {
    # cfg_clk on the M5 track east of clk, 0.096 um pitch
    if {![regexp {PIN clk\n(?:[^\n]*\n){3}\s*LAYER M5 ;\n\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} \
        [fileutil::cat $lef] -> x0 y0 x1 y1]} {
      error "fault: no M5 shape of clk in $lef"
    }
    set lef [planted_copy $lef {(PIN cfg_clk\n(?:[^\n]*\n){3}\s*LAYER M5 ;\n\s*RECT\s+)[-0-9. ]+ ;} \
      [format {\1%.3f %s %.3f %s ;} [expr {$x0 + 0.096}] $y0 [expr {$x1 + 0.096}] $y1]]
  }
  default {
    error "unknown fault $fault"
  }
}

if {$step eq "layout"} {
  file delete $work/dargaville_me_trial.odb $work/dargaville_me_trial.spef
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $lef
  set master [[ord::get_db] findMaster dargaville_me]

  # outline and pins of the abstract
  lassign [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]] width height
  result size [expr {$width == 211.68 && $height == 133.65}] "$width x $height um, frozen die 211.68 x 133.65 um"
  set misplaced {}
  set supply_layers {}
  set signal_count 0
  set shapes {}
  set band_top [expr {2.16 + 42.0 + $::env(MACRO_HALO)}]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lappend shapes [list $name $layer [[$box getTechLayer] getRoutingLevel] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] x0 y0 x1 y1
        if {$supply} {
          dict set supply_layers $layer 1
          continue
        }
        set edges {}
        if {$x0 == 0} {lappend edges west}
        if {$x1 == $width} {lappend edges east}
        if {$y1 == $height} {lappend edges north}
        if {$y0 == 0} {lappend edges south}
        if {[string match s_axis_pix_* $name]} {
          set expected {west M4}
        } elseif {[string match m_axis_vec_* $name]} {
          set expected {east M4}
        } else {
          set expected {north M5}
        }
        if {$edges ne [lindex $expected 0] || $layer ne [lindex $expected 1]
            || ([lindex $expected 0] in {west east} && $y0 < $band_top)} {
          lappend misplaced "$name on [expr {[llength $edges] ? [join $edges /] : "no edge"}] $layer at $x0 $y0"
        }
      }
    }
    if {!$supply} {
      incr signal_count
    }
  }
  result pins [expr {![llength $misplaced]}] \
    "$signal_count signal pins, [llength $misplaced] off their edge or layer[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
  set supply_on_top [lsort [dict keys $supply_layers]]
  result supply_layers [expr {$supply_on_top eq {M8 M9}}] "VDD and VSS on [join $supply_on_top {, }], signals on neither"

  # clock pin spacing
  # The two asynchronous clocks enter at least 10 um apart, and no other pin comes within 2 um of either
  # on its layer or the routing layers above and below.
  proc gap {first second} {
    lassign [lrange $first 3 end] x0 y0 x1 y1
    lassign [lrange $second 3 end] u0 v0 u1 v1
    return [expr {hypot(max(0, $u0 - $x1, $x0 - $u1), max(0, $v0 - $y1, $y0 - $v1))}]
  }
  set clock_shapes {}
  foreach shape $shapes {
    if {[lindex $shape 0] in {clk cfg_clk}} {
      dict lappend clock_shapes [lindex $shape 0] $shape
    }
  }
  if {![dict exists $clock_shapes clk] || ![dict exists $clock_shapes cfg_clk]} {
    set found [lsort [dict keys $clock_shapes]]
    result clock_spacing 0 "clock pins in the abstract: [expr {[llength $found] ? $found : "none"}], not clk and cfg_clk"
    result clock_neighbours 0 "not checked without both clock pins"
  } else {
    set gaps {}
    foreach first [dict get $clock_shapes clk] {
      foreach second [dict get $clock_shapes cfg_clk] {
        lappend gaps [gap $first $second]
      }
    }
    set tech [[ord::get_db] getTech]
    set separation [expr {[lindex [lsort -real $gaps] 0] / [$tech getDbUnitsPerMicron]}]
    result clock_spacing [expr {$separation >= 10}] [format "clk and cfg_clk %.3f um apart, at least 10 um" $separation]

    set crowding {}
    set layers {}
    foreach clock_shape [concat {*}[dict values $clock_shapes]] {
      set clock [lindex $clock_shape 0]
      set level [lindex $clock_shape 2]
      foreach neighbour [list [expr {$level - 1}] $level [expr {$level + 1}]] {
        set layer [$tech findRoutingLayer $neighbour]
        if {$layer ne "NULL"} {
          dict set layers [$layer getName] 1
        }
      }
      foreach shape $shapes {
        if {[lindex $shape 0] eq $clock || [lindex $shape 2] == 0 || abs([lindex $shape 2] - $level) > 1} continue
        set distance [expr {[gap $clock_shape $shape] / [$tech getDbUnitsPerMicron]}]
        if {$distance <= 2} {
          lappend crowding [format "%s %.3f um from %s on %s" [lindex $shape 0] $distance $clock [lindex $shape 1]]
        }
      }
    }
    set listed [expr {[llength $crowding] ? ": [lrange $crowding 0 4]" : ""}]
    result clock_neighbours [expr {![llength $crowding]}] \
      "[llength $crowding] pin shapes within 2 um of clk or cfg_clk on [join [lsort [dict keys $layers]] {, }]$listed"
  }

  # top netlist: every signal pin of the block on a port of the same name
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [$mterm getName] -> bus bit
    set bits [expr {$bit eq "" ? 0 : $bit + 1}]
    dict set widths $bus [expr {max($bits, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
    dict set directions $bus [string tolower [$mterm getIoType]]
  }
  set declarations {}
  set connections {}
  dict for {bus bits} $widths {
    set range [expr {$bits ? "\[[expr {$bits - 1}]:0\] " : ""}]
    lappend declarations "  [dict get $directions $bus] $range$bus;"
    lappend connections "    .$bus\($bus\)"
  }
  set file [open $work/dargaville_me_trial.v w]
  puts $file "module dargaville_me_trial ([join [dict keys $widths] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  dargaville_me u_block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $work/dargaville_me_trial.v
  link_design dargaville_me_trial

  # floorplan
  # The block sits 2.4 um from the west and east edges and 6.048 um from the south and north edges, on
  # the M4 and M5 track grids, so that each top pin faces its block pin on the same track. The margins
  # to the south and north hold the top's M8 straps.
  set block_x 2.4
  set block_y 6.048
  set die_width [expr {$width + 2 * $block_x}]
  set die_height [expr {$height + 2 * $block_y}]
  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
  source $platform/openRoad/make_tracks.tcl
  set block [ord::get_db_block]
  set instance [$block findInst u_block]
  $instance setLocation [ord::microns_to_dbu $block_x] [ord::microns_to_dbu $block_y]
  $instance setPlacementStatus FIRM
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }

  # top pins, each at the die edge facing its block pin
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    lassign [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] x0 y0 x1 y1
    set size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    if {$x0 == 0} {
      set location [list [expr {($x1 - $x0) / 2}] [expr {$block_y + ($y0 + $y1) / 2}]]
    } elseif {$x1 == $width} {
      set location [list [expr {$die_width - ($x1 - $x0) / 2}] [expr {$block_y + ($y0 + $y1) / 2}]]
    } else {
      set location [list [expr {$block_x + ($x0 + $x1) / 2}] [expr {$die_height - ($y1 - $y0) / 2}]]
    }
    place_pin -pin_name [$mterm getName] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }

  # power grid
  # M9 straps of each net over the block's M9 pins, at the same pitch and width, from die edge to die
  # edge, and M8 straps in the south and north margins across the die. The block owns M8 inside its
  # outline.
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS
  define_pdn_grid -name top -pins M9
  add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset [expr {$block_x + 6.16}] \
    -nets {VSS VDD} -number_of_straps 10
  add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch [expr {$die_height - 4.4}] -offset 1.2 \
    -nets {VSS VDD} -number_of_straps 2
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
  pdngen

  # pdngen stops a core strap short of any macro, so each M9 strap is carried over the block by hand,
  # from die edge to die edge along the block's pin, where the abstract leaves M9 open.
  set die_top [[$block getDieArea] yMax]
  foreach name {VDD VSS} {
    set swire [lindex [[$block findNet $name] getSWires] 0]
    set straps {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9" && [$sbox yMin] == 0} {
        lappend straps [list [$sbox getTechLayer] [$sbox xMin] [$sbox xMax]]
      }
    }
    foreach strap $straps {
      lassign $strap layer x0 x1
      odb::dbSBox_create $swire $layer $x0 0 $x1 $die_top STRIPE
    }
  }

  # Every M9 pin of the block must lie under a top strap of its own net, and every top strap of a net
  # must meet an M8 strap of that net through vias.
  lassign [$instance getLocation] offset_x offset_y
  set reached 0
  set missed {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$block findNet [$mterm getName]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M9"} continue
        set covered 0
        foreach swire [$net getSWires] {
          foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"
                && [$sbox xMin] <= [$box xMin] + $offset_x && [$sbox xMax] >= [$box xMax] + $offset_x
                && [$sbox yMin] <= [$box yMin] + $offset_y && [$sbox yMax] >= [$box yMax] + $offset_y} {
              set covered 1
            }
          }
        }
        if {$covered} {
          incr reached
        } else {
          lappend missed "[$mterm getName] at x [ord::dbu_to_microns [$box xMin]]"
        }
      }
    }
  }
  result grid [expr {$reached > 0 && ![llength $missed]}] \
    "$reached block M9 pins under a top strap of their net, [llength $missed] not[expr {[llength $missed] ? ": [lrange $missed 0 4]" : ""}]"

  set vias {}
  foreach name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          incr count
        }
      }
    }
    dict set vias $name $count
  }
  result grid_vias [expr {[dict get $vias VDD] >= 20 && [dict get $vias VSS] >= 20}] \
    "M8 to M9 via arrays: VDD [dict get $vias VDD], VSS [dict get $vias VSS], of 20 a net (two M8 straps crossing ten M9 straps)"

  # signal routing on M2 to M7, as in the block
  set_routing_layers -signal M2-M7
  global_route -congestion_report_file $work/congestion.rpt
  if {[catch {detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 20 -verbose 0} message]} {
    result route 0 "detailed routing stopped: $message"
    write_report layout
    exit 1
  }
  # A report that is not empty but names no violation type is not understood, and fails.
  set drc_report [expr {[file exists $work/route_drc.rpt] ? [fileutil::cat $work/route_drc.rpt] : ""}]
  set violations [regexp -all {violation type} $drc_report]
  if {!$violations && [string trim $drc_report] ne ""} {
    set violations "an unread report with"
  }
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  result route [expr {$violations eq "0" && ![llength $open_nets]}] \
    "[llength [$block getNets]] nets, [expr {[llength [$block getNets]] - 2 - [llength $open_nets]}] routed, $violations violations[expr {[llength $open_nets] ? ", unrouted: [lrange $open_nets 0 4]" : ""}]"

  # parasitics of the top's own wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/dargaville_me_trial.spef
  write_db $work/dargaville_me_trial.odb
  write_report layout
  exit [expr {$failures > 0}]
}

if {$step ne "timing"} {
  error "TRIAL_STEP must be layout, block or timing, not '$step'"
}

# top timing at one corner, from the views alone
# The kit's buffers give the driving cell of the constraints. The block's maximum model times setup and
# its minimum model hold.
source $platform/liberty_suppressions.tcl
suppress_message STA 1010
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib.gz]] 0]
read_liberty -max $liberty_max
read_liberty -min $liberty_min
read_db $work/dargaville_me_trial.odb
set clk_insertion [model_insertion $liberty_max clk]
set cfg_insertion [model_insertion $liberty_max cfg_clk]
set input_transitions [read_rows $work/transitions_$process.tsv]
source tests/cases/trial_top.sdc
say [format "budgets count from the clock ports' edge plus the models' mean insertion, clk %.1f ps, cfg_clk %.1f ps" \
  $clk_insertion $cfg_insertion]
say [format "inputs 10%% under the models' max_transition, rise and fall: clk %.1f and %.1f ps, cfg_clk %.1f and %.1f ps" \
  {*}[dict get $input_transitions clk] {*}[dict get $input_transitions cfg_clk]]

# first without the top's wires, then with them
set unrouted [port_slacks]
read_spef $work/dargaville_me_trial.spef
set routed [port_slacks]
set block [read_rows $work/block_$process.tsv]
set model_edges [read_rows $work/model_edges_$process.tsv]
set wires [read_rows $work/wires_$process.tsv]

# Comparison
# The models' arcs do not change with the edge at a pin, so without the top's wires the top must give the
# block's own slack at the models' edges (setup of inputs and hold of outputs with a step at the clock
# pins and the data inputs at their closing transition, the other two the other way round). Against the
# block at the trial's own edges the top may only be more pessimistic. On an output the models add the
# outside load through the driver's own table, where the block sees it behind the wire from the driver to
# the pin, so a figure may differ by that wire's resistance times the load. The wire is taken at the
# distance from the driver to the pin and at the resistance of M2 (46.2 ohm/um), the highest of the
# signal layers, which covers a route on M4 and M5 (20 ohm/um) with its bends. 0.1 ps covers the rounding
# of both sides and the interpolation of the output tables.
set resistance 0.0462
set rows {}
set mismatches {}
set count 0
set worst {}
proc widen {key end value port} {
  if {![dict exists $::worst $key $end] || ($end eq "low" ? $value < [lindex [dict get $::worst $key $end] 0] \
      : $value > [lindex [dict get $::worst $key $end] 0])} {
    dict set ::worst $key $end [list $value $port]
  }
}
dict for {port figures} $block {
  set output [expr {$port in [port_names $output_patterns]}]
  set tolerance 0.1
  if {$output} {
    set load [expr {[string match cfg_* $port] ? 10 : 5}]
    set tolerance [expr {$tolerance + $resistance * [dict get $wires $port] * $load}]
  }
  foreach index {0 1} check {setup hold} {
    set block_slack [lindex $figures $index]
    set model_slack [lindex [dict get $model_edges $port] $index]
    set top_slack [lindex [dict get $unrouted $port] $index]
    set routed_slack [lindex [dict get $routed $port] $index]
    if {"-" in [list $block_slack $model_slack $top_slack]} {
      if {[llength [lsort -unique [list $block_slack $model_slack $top_slack]]] > 1} {
        lappend mismatches "$port $check: top $top_slack, block $block_slack at the trial's edges, $model_slack at the models'"
      }
      continue
    }
    incr count
    set key [expr {$output ? "output" : "input"}]/$check
    set exact [expr {$top_slack - $model_slack}]
    set margin [expr {$block_slack - $top_slack}]
    widen $key low $exact $port
    widen $key high $exact $port
    widen $key.margin low $margin $port
    widen $key.tolerance high $tolerance $port
    if {abs($exact) > $tolerance} {
      lappend mismatches [format "%s %s: top %.2f, block %.2f at the models' edges, tolerance %.2f" $port $check \
        $top_slack $model_slack $tolerance]
    }
    if {$margin < -$tolerance} {
      lappend mismatches [format "%s %s: top %.2f, block %.2f at the trial's edges, tolerance %.2f" $port $check \
        $top_slack $block_slack $tolerance]
    }
    lappend rows [list $port $check $block_slack $model_slack $top_slack $routed_slack [format %.2f $tolerance]]
  }
}
set file [open $work/ports_$process.tsv w]
puts $file "port\tcheck\tblock_trial_edges\tblock_model_edges\ttop_unrouted\ttop_routed\ttolerance"
foreach row $rows {
  puts $file [join $row \t]
}
close $file
foreach key {input/setup input/hold output/setup output/hold} {
  if {![dict exists $worst $key]} continue
  lassign [dict get $worst $key low] low low_port
  lassign [dict get $worst $key high] high high_port
  lassign [dict get $worst $key.margin low] margin margin_port
  say [format "%-12s top minus block at the models' edges %+.2f (%s) to %+.2f (%s), tolerance up to %.2f;\
    block at the trial's edges minus top at least %+.2f (%s)" $key $low $low_port $high $high_port \
    [lindex [dict get $worst $key.tolerance high] 0] $margin $margin_port]
}
set wire_effect 0
foreach row $rows {
  set wire_effect [expr {max($wire_effect, abs([lindex $row 5] - [lindex $row 4]))}]
}
say [format "the top's own routed wires move a figure by at most %.2f ps" $wire_effect]
result timing [expr {$count > 0 && ![llength $mismatches]}] [format "%d figures at %s against the block's own timing%s" \
  $count $process [expr {[llength $mismatches] ? ": [lrange $mismatches 0 3]" : ""}]]

# routed top against its budgets and the models' pin limits
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
result budgets [expr {$setup >= 0 && $hold >= 0}] \
  [format "routed top at %s: worst setup slack %.2f ps, worst hold slack %.2f ps" $process $setup $hold]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
result pin_limits [expr {!$slew_violations && !$capacitance_violations}] \
  "$slew_violations transition and $capacitance_violations capacitance violations against the models' limits"
write_report timing_$process
exit [expr {$failures > 0}]
