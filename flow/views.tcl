source [file dirname [info script]]/setup.tcl

# one corner and one mode a session
# With several corners loaded, write_timing_model gives the fast model the slow clock-to-output times.
set corner $::env(VIEW_CORNER)
if {![dict exists $corner_libraries $corner]} {
  error "VIEW_CORNER must be one of [dict keys $corner_libraries], not '$corner'"
}
set process [dict get $corner_libraries $corner]
set mode [file rootname [file tail $::env(SDC_FILE)]]

# constraints
# The driving cells are held back while the design is read and applied later, because write_timing_model
# counts a driving cell into every arc.
set driving_cells {}
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}
set ::clock_tree_built 1
read_design [stage_db final] $corner
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
foreach arguments $driving_cells {
  set_driving_cell {*}$arguments
}
set views $::env(BUILD_DIR)/views
file mkdir $views

# Views that are committed carry their make target on the first line. Both formats take a comment there.
proc write_generated {path open close text} {
  set file [open $path w]
  puts $file "$open written by make views (flow/views.tcl) from the final database$close"
  puts -nonewline $file $text
  close $file
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# constraints of the mode as signed off
proc write_mode_sdc {} {
  write_sdc -no_timestamp -digits 3 $::views/dargaville_me_$::mode.sdc
}

# The shift session writes its constraints only.
if {$mode eq "shift"} {
  write_mode_sdc
  exit
}
if {$mode ne "func"} {
  error "SDC_FILE must be constraints/func.sdc or constraints/shift.sdc, not '$::env(SDC_FILE)'"
}

# parasitics
# The kit has one set of extraction rules. The slow corner's session extracts, and the fast one reads its SPEF.
set spef $views/dargaville_me.spef
if {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  write_mode_sdc
}
read_spef $spef

# Liberty limit of a cell pin, from the kit's view of the cell at this corner
set liberty_texts {}
proc liberty_limit {master pin attribute} {
  global platform process liberty_texts
  set vt [dict get {R RVT L LVT SL SLVT} [lindex [split $master _] end]]
  foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] {
    if {![dict exists $liberty_texts $path]} {
      dict set liberty_texts $path [exec gzip -dcf $path]
    }
    set text [dict get $liberty_texts $path]
    set start [string first "cell ($master)" $text]
    if {$start < 0} continue
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set cell [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set start [string first "pin ($pin)" $cell]
    set end [string first "timing ()" $cell $start]
    set body [string range $cell $start [expr {$end < 0 ? "end" : $end}]]
    if {$start < 0} {
      error "no pin $pin on $master in $path"
    }
    return [expr {[regexp "$attribute : (\[0-9.\]+);" $body -> value] ? $value : ""}]
  }
  error "no Liberty view of $master at $process"
}

# pin limits
# The constraints set no transition or capacitance limit of their own. An input takes the smallest
# max_transition of its loads, or its closing transition below (the driving cell's), whichever is less.
# An output takes its driver's max_capacitance less the net inside the block, and an output tied to a
# constant has no limit.
set input_limits {}
set output_limits {}
set_load 0 [all_outputs]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set limit ""
    foreach iterm [$net getITerms] {
      set value [liberty_limit [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] max_transition]
      if {$value ne ""} {
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
      }
    }
    if {$limit ne ""} {
      dict set input_limits $name $limit
    }
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set limit [liberty_limit [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] max_capacitance]
        if {$limit eq ""} continue
        set inside [expr {[sta::Net_capacitance [get_nets [$net getName]] [sta::cmd_scene] max] * 1e15}]
        dict set output_limits $name [format %.2f [expr {$limit - $inside}]]
      }
    }
  }
}

# leakage of the whole block at this corner, in the model's unit of 1 pW
set leakage [format %.0f [expr {[lindex [sta::design_power [sta::cmd_scene]] 2] * 1e12}]]

# closing transitions
# The model is timed with each input at the transition that its driving cell gives it in the block's
# sign-off, but without the driving cell's delay, which the top times itself. SDC has no command that
# removes a driving cell, so set_drive_cell_cmd is given none.
set transitions {}
foreach port [all_inputs] {
  dict set transitions $port [list [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}
dict for {port edges} $transitions {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  set_input_transition -rise [lindex $edges 0] $port
  set_input_transition -fall [lindex $edges 1] $port
}

# A path found is valid only until the next search.
proc worst_path {args} {
  return [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
}

# Arrival at an output, with no load outside as the model is built. No output path passes through an
# SRAM, so every delay on it carries the same 5% derate, which is taken out again here.
proc output_arrival {port edge side} {
  set path [worst_path -${edge}_to $port -path_delay $side]
  if {$path eq ""} {
    return ""
  }
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
      error "[get_full_name $port]: an SRAM on its path, whose derate differs"
    }
  }
  return [expr {[get_property [lindex $points end] arrival] / ($side eq "max" ? 1.05 : 0.95)}]
}

# Setup or hold requirement of an input with the block's own 5% derate, which the timing model leaves
# out: the data delay to the register, less the clock latency to it, plus the register's own check. The
# top derates the model's delay arcs but not its checks.
proc input_requirement {port check edge} {
  set path [worst_path -${edge}_from $port -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
  if {$path eq ""} {
    return ""
  }
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set delay [expr {$arrival - [get_property [lindex $points 0] arrival]}]
  if {$check eq "setup"} {
    set capture [expr {$arrival + [get_property $path slack] - [get_property [get_property $path endpoint_clock] period]}]
    return [format %.5f [expr {$delay - $capture}]]
  }
  return [format %.5f [expr {$arrival - [get_property $path slack] - $delay}]]
}

# edges
# Each input's max_transition is its closing transition, where that is below the Liberty limit of its
# loads (an unread input has neither), and the models hold for any edge from a step up to it. A faster clock edge brings the registers
# earlier and a faster data edge the data, so the hold checks and the latest clock-to-output are timed
# with the clocks at their closing transition and the data inputs at a step, and the setup checks and
# the earliest clock-to-output the other way round. The minimum model takes the gap between the earliest
# and the latest arrival at each output off the latest table.
set clocks [get_ports {clk cfg_clk}]
dict for {port edges} $transitions {
  set name [get_full_name $port]
  set closing [expr {$port in $clocks ? [lindex $edges 0] : min([lindex $edges 0], [lindex $edges 1])}]
  if {[dict exists $input_limits $name] && $closing < [dict get $input_limits $name]} {
    dict set input_limits $name [format %.2f $closing]
  }
}
proc set_edges {ports edge} {
  foreach port $ports {
    if {$edge eq "step"} {
      set_input_transition 0 $port
    } else {
      lassign [dict get $::transitions $port] rise fall
      set_input_transition -rise $rise $port
      set_input_transition -fall $fall $port
    }
  }
}
set clocked_inputs [get_ports {s_axis_pix_tvalid s_axis_pix_tdata* s_axis_pix_tuser* s_axis_pix_tlast m_axis_vec_tready
  cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_clock_uncertainty 0 [all_clocks]
set checks {}
set latest {}
set shifts {}
foreach {clock_edge data_edge check side} {closing step hold max step closing setup min} {
  set_edges $clocks $clock_edge
  set_edges [all_inputs -no_clocks] $data_edge
  foreach port $clocked_inputs {
    foreach edge {rise fall} {
      set value [input_requirement $port $check $edge]
      if {$value ne ""} {
        dict set checks [get_full_name $port] $check $edge $value
      }
    }
  }
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set arrival [output_arrival $port $edge $side]
      set name [get_full_name $port]
      if {$arrival eq ""} continue
      if {$side eq "max"} {
        dict set latest $name $edge $arrival
      } elseif {[dict exists $latest $name $edge]} {
        dict set shifts $name $edge [expr {$arrival - [dict get $latest $name $edge]}]
      }
    }
  }
}
set_edges [all_inputs] closing

# timing model
set model $views/dargaville_me_$process.model
write_timing_model -library_name dargaville_me_$process -cell_name dargaville_me $model

# Liberty views
# The maximum model is write_timing_model's with the footprint as area, the leakage, the pin limits and
# the derated checks. The minimum model has in addition the earliest clock-to-output tables.
proc shifted_values {line shift} {
  regexp {^(\s*values\(")([^"]*)(".*)$} $line -> head values tail
  set moved {}
  foreach value [split $values ,] {
    lappend moved [format %.5f [expr {[string trim $value] + $shift}]]
  }
  return $head[join $moved ,]$tail
}

proc liberty_views {text} {
  global checks shifts input_limits output_limits leakage process
  lassign [ord::get_die_area] left bottom right top
  set area [format %.3f [expr {($right - $left) * ($top - $bottom)}]]
  set lines(max) {}
  set lines(min) {}
  set pin ""
  set type ""
  foreach line [split $text \n] {
    set min_line $line
    if {[regexp {^library \(dargaville_me_} $line]} {
      set min_line "library (dargaville_me_${process}_min) \{"
    } elseif {[regexp {^(\s*)area : } $line -> indent]} {
      set line "${indent}area : $area;"
      lappend lines(max) $line
      lappend lines(min) $line
      set line "${indent}cell_leakage_power : $leakage;"
      set min_line $line
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^(\s*)capacitance : } $line -> indent] && $pin ne ""} {
      lappend lines(max) $line
      lappend lines(min) $line
      if {[dict exists $input_limits $pin]} {
        set line "${indent}max_transition : [dict get $input_limits $pin];"
      } elseif {[dict exists $output_limits $pin]} {
        set line "${indent}max_capacitance : [dict get $output_limits $pin];"
      } else {
        continue
      }
      set min_line $line
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      if {$type in {setup_rising hold_rising} && ![dict exists $checks $pin [lindex [split $type _] 0]]} {
        set type ""
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
      set constraint $edge
    } elseif {[regexp {^\s*cell_(rise|fall)} $line -> edge]} {
      set table $edge
    } elseif {[regexp {^\s*rise_transition|^\s*fall_transition} $line]} {
      set table ""
    } elseif {[regexp {^\s*values\(} $line]} {
      if {$type in {setup_rising hold_rising}} {
        set check [lindex [split $type _] 0]
        set line [regsub {values\("[^"]*"\)} $line "values(\"[dict get $checks $pin $check $constraint]\")"]
        set min_line $line
      } elseif {$type eq "rising_edge" && $table ne "" && [dict exists $shifts $pin $table]} {
        set min_line [shifted_values $line [dict get $shifts $pin $table]]
      }
    }
    lappend lines(max) $line
    lappend lines(min) $min_line
  }
  return [list [join $lines(max) \n] [join $lines(min) \n]]
}

lassign [liberty_views [read_text $model]] late early
write_generated $views/dargaville_me_$process.lib "/*" " */" $late
write_generated $views/dargaville_me_${process}_min.lib "/*" " */" $early
file delete $model

if {$corner ne "slow"} {
  exit
}

# netlist without fill, decap and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/dargaville_me.v

# abstract
# write_abstract_lef starts its obstructions at the lowest shape and lays them over the pins, so its
# obstructions are replaced. Every metal layer is obstructed over the whole outline, less an opening
# around each pin at the spacing that the layer asks next to wide metal (72 nm on M4 and M5, 1 um on M8
# and M9): around a signal pin and out to its edge, so that a router can reach it on its own layer, and
# along a supply strap to both edges, where the block has no other metal on that layer.
set lef $views/dargaville_me.abstract
write_abstract_lef -bloat_occupied_layers $lef
set block [ord::get_db_block]
set die [$block getDieArea]
set openings {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing [$die dx] [$die dx]]
      set x0 [expr {[$box xMin] - $space}]
      set y0 [expr {[$box yMin] - $space}]
      set x1 [expr {[$box xMax] + $space}]
      set y1 [expr {[$box yMax] + $space}]
      if {$supply && [$box getDX] > [$box getDY] || !$supply && ([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax])} {
        if {$supply || [$box xMin] == [$die xMin]} { set x0 [$die xMin] }
        if {$supply || [$box xMax] == [$die xMax]} { set x1 [$die xMax] }
      } else {
        if {$supply || [$box yMin] == [$die yMin]} { set y0 [$die yMin] }
        if {$supply || [$box yMax] == [$die yMax]} { set y1 [$die yMax] }
      }
      dict lappend openings [$layer getName] [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
        [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
    }
  }
}

# The outline less the openings, as rectangles in vertical slabs between the openings' sides.
proc obstruction_rectangles {boxes die} {
  set xs [list [$die xMin] [$die xMax]]
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set rectangles {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set gaps {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1} {
        lappend gaps [list $by0 $by1]
      }
    }
    set y [$die yMin]
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap gy0 gy1
      if {$gy0 > $y} {
        lappend rectangles [list $x0 $y $x1 $gy0]
      }
      set y [expr {max($y, $gy1)}]
    }
    if {$y < [$die yMax]} {
      lappend rectangles [list $x0 $y $x1 [$die yMax]]
    }
  }
  return $rectangles
}

set obstructions {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || ![string match M* [$layer getName]]} continue
  set name [$layer getName]
  lappend obstructions "    LAYER $name ;"
  set boxes [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}]
  foreach rectangle [obstruction_rectangles $boxes $die] {
    set microns {}
    foreach value $rectangle {
      lappend microns [ord::dbu_to_microns $value]
    }
    lappend obstructions "      RECT  [join $microns { }] ;"
  }
}
set text [read_text $lef]
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n[join $obstructions \n]\n  END\n" text]} {
  error "no OBS section in $lef"
}
write_generated $views/dargaville_me.lef "#" "" $text
file delete $lef
