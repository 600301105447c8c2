source [file dirname [info script]]/../flow/setup.tcl

set corner $::env(VIEW_CORNER)
set process [dict get $corner_libraries $corner]
set source $::env(VIEW_SOURCE)
set work $::env(WORK_DIR)
file mkdir $work

# ports with a clocked budget
# The reset pins have a bound of their own (set_max_delay) and the scan ports are held by case analysis,
# so neither has a clocked arc to compare.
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

proc worst_path {args} {
  return [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
}

# Setup and hold requirement of an input at its clock pin, as a timing model states them: the data delay
# to the register, less the clock latency to it, plus the check. Uncertainty is left to the top.
proc input_requirements {port} {
  set figures {}
  foreach {check side} {setup max hold min} {
    set path [worst_path -from [get_ports $port] -path_delay $side]
    if {$path eq ""} {
      lappend figures -
      continue
    }
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set delay [expr {$arrival - [get_property [lindex $points 0] arrival]}]
    set slack [get_property $path slack]
    if {$check eq "setup"} {
      set edge [get_property [get_property $path endpoint_clock] period]
      lappend figures [format %.2f [expr {$delay - ($arrival + $slack - $edge)}]]
    } else {
      lappend figures [format %.2f [expr {$arrival - $slack - $delay}]]
    }
  }
  return $figures
}

# latest and earliest clock-to-output time
proc output_times {port} {
  set figures {}
  foreach side {max min} {
    set path [worst_path -to [get_ports $port] -path_delay $side]
    if {$path eq ""} {
      lappend figures -
      continue
    }
    lappend figures [format %.2f [get_property [lindex [get_property $path points] end] arrival]]
  }
  return $figures
}

proc port_figures {} {
  set rows {}
  foreach port [port_names $::input_patterns] {
    dict set rows $port [input_requirements $port]
  }
  foreach port [port_names $::output_patterns] {
    dict set rows $port [output_times $port]
  }
  return $rows
}

proc write_rows {path rows} {
  set file [open $path w]
  dict for {port figures} $rows {
    puts $file [join [list $port {*}$figures] \t]
  }
  close $file
}

proc read_rows {path} {
  set file [open $path]
  set rows {}
  foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  return $rows
}

if {$source eq "block"} {
  # clk and cfg_clk share no period, and every search that reaches a path between them warns. Those
  # paths have their own bound (set_max_delay) and take no part here.
  suppress_message STA 1010

  # block's own timing
  # Driving cells and derates are recorded as the constraints are read. The model leaves both out, so they
  # are applied only for the second set of figures, the block as signed off.
  set driving_cells {}
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell {args} {
    lappend ::driving_cells $args
  }
  set derates {}
  rename set_timing_derate set_timing_derate_of_sdc
  proc set_timing_derate {args} {
    lappend ::derates $args
  }
  set ::clock_tree_built 1
  read_design [stage_db final] $corner
  rename set_driving_cell {}
  rename set_driving_cell_of_sdc set_driving_cell
  rename set_timing_derate {}
  rename set_timing_derate_of_sdc set_timing_derate
  read_spef $::env(SPEF_FILE)
  set_clock_uncertainty 0 [all_clocks]

  # clock insertion at the registers, midway between early and late
  proc insertion {name} {
    set rows {}
    foreach clock {clk cfg_clk} {
      set times {}
      dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
        lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
      }
      set times [lsort -real $times]
      lappend rows [format "%s\t%.1f\t%.1f\t%.1f\t%d" $name/$clock [lindex $times 0] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] [llength $times]]
    }
    return $rows
  }
  set clocks [insertion bare]

  # longest wire from an output's driver to its pin
  set longest 0
  foreach port [port_names $output_patterns] {
    set bterm [[ord::get_db_block] findBTerm $port]
    set pin [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [$iterm getBBox]
        set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
        set longest [expr {max($longest, [ord::dbu_to_microns $distance])}]
      }
    }
  }
  lappend clocks [format "output_wire\t%.1f" $longest]

  set bare [port_figures]

  foreach arguments $derates {
    set_timing_derate {*}$arguments
  }
  foreach arguments $driving_cells {
    set_driving_cell {*}$arguments
  }
  set signed [port_figures]
  lappend clocks {*}[insertion signed]
  set file [open $work/clock_$process.tsv w]
  puts $file [join $clocks \n]
  close $file

  set rows {}
  dict for {port figures} $bare {
    dict set rows $port [concat $figures [dict get $signed $port]]
  }
  write_rows $work/block_$process.tsv $rows
  exit
}

if {$source ne "model"} {
  error "VIEW_SOURCE must be block or model, not '$source'"
}

# views under test
set lef $::env(VIEW_DIR)/dargaville_me.lef
set liberty $::env(VIEW_DIR)/dargaville_me_$process.lib

# Faults for showing that the check fails: each is planted in a copy of one view in the work folder.
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
proc planted_copy {path pattern replacement} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regsub -all $pattern $text $replacement text]} {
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
  size {
    set lef [planted_copy $lef {SIZE 211\.68 BY 133\.65} {SIZE 211.68 BY 134.73}]
  }
  pin_layer {
    set lef [planted_copy $lef {(PIN clk\n(?:[^\n]*\n){3}\s*LAYER) M5} {\1 M8}]
  }
  shifted_arcs {
    # every rising setup constraint of the model 20 ps later
    set file [open $liberty]
    set text [read $file]
    close $file
    set shifted {}
    foreach {whole head body} [regexp -all -inline {(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)} $text] {
      lappend shifted $whole $head[format %.5f [expr {$body + 20}]]
    }
    set liberty $work/fault_[file tail $liberty]
    set file [open $liberty w]
    puts -nonewline $file [string map $shifted $text]
    close $file
  }
  default {
    error "unknown fault $fault"
  }
}

set result_width 16
source [file dirname [info script]]/check_lines.tcl

# one-instance wrapper
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
read_liberty $liberty
set master [[ord::get_db] findMaster dargaville_me]
set wrapper $work/dargaville_me_top.v
set file [open $wrapper w]
set widths {}
set directions {}
set declarations {}
set connections {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
  if {$bit eq ""} {
    dict set widths $bus 0
  } else {
    dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
  }
  dict set directions $bus [string tolower [$mterm getIoType]]
}
dict for {bus width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $directions $bus] $range$bus"
  lappend connections "    .$bus\($bus\)"
}
puts $file "module dargaville_me_top ("
puts $file "[join [dict keys $widths] {, }]);"
puts $file "[join $declarations ";\n"];"
puts $file "  dargaville_me u_block ("
puts $file "[join $connections ",\n"]"
puts $file "  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design dargaville_me_top

# The model carries the insertion delay in its arcs. The clocks are propagated, with no tree ahead of the
# pins, because with ideal clocks the timer takes the model's clock tree path off every arc, as if the top's
# tree had already balanced it. Loads as in the functional constraints.
create_clock -name clk -period 941 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
foreach port [port_names $input_patterns] {
  set clock [expr {[string match cfg_* $port] ? "cfg_clk" : "clk"}]
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach port [port_names $output_patterns] {
  set clock [expr {[string match cfg_* $port] ? "cfg_clk" : "clk"}]
  set_output_delay 0 -clock $clock [get_ports $port]
}
set_load 5 [get_ports {s_axis_pix_tready m_axis_vec_tvalid m_axis_vec_tdata* m_axis_vec_tlast}]
set_load 10 [get_ports {cfg_ack cfg_rdata*}]

# outline and pins
lassign [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]] width height
result size [expr {$width == 211.68 && $height == 133.65}] "$width x $height um, frozen die 211.68 x 133.65 um"

set misplaced {}
set supply_layers {}
set signal_count 0
set band_top [expr {2.16 + 42.0 + $::env(MACRO_HALO)}]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lassign [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] x0 y0 x1 y1
      if {$supply} {
        dict set supply_layers $layer 1
        continue
      }
      if {$layer in {M8 M9}} {
        lappend misplaced "$name on $layer"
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

# model against block
# The model is written without derate and without driving cells, so it is held to the block's own timing
# under the same conditions. The check figures are scalars in the model and must agree to rounding. The
# model adds the load of the top to its output driver through the driver's table, where the block sees it
# behind the wire to the pin, so clock-to-output may differ by that wire's share (M4 resistance in kohm/um
# times its length and the load in fF, in ps) plus the table's interpolation (under 0.1 ps at these loads).
set block [read_rows $work/block_$process.tsv]
set clocks [read_rows $work/clock_$process.tsv]
set model [port_figures]
write_rows $work/model_$process.tsv $model
set input_ports [port_names $input_patterns]
set check_tolerance 0.1
set wire [lindex [dict get $clocks output_wire] 0]
set wire_resistance 0.0203
set largest_load 10
set output_tolerance [format %.1f [expr {0.1 + $wire_resistance * $wire * $largest_load}]]
foreach name {bare signed} label {"without derate or driving cell" "as signed off"} {
  lassign [dict get $clocks $name/clk] low mean high
  say "clk insertion at $process $label: min $low, mean $mean, max $high ps"
}

set worst {}
set mismatches {}
set count 0
dict for {port figures} $model {
  if {![dict exists $block $port]} {
    lappend mismatches "$port missing from the block"
    continue
  }
  set measured [dict get $block $port]
  set input [expr {$port in $input_ports}]
  foreach index {0 1} name [expr {$input ? {setup hold} : {late early}}] {
    set model_value [lindex $figures $index]
    set bare_value [lindex $measured $index]
    set signed_value [lindex $measured [expr {$index + 2}]]
    if {$model_value eq "-" || $bare_value eq "-"} {
      if {$model_value ne $bare_value} {
        lappend mismatches "$port $name: model $model_value, block $bare_value"
      }
      continue
    }
    incr count
    foreach kind {bare signed} value [list $bare_value $signed_value] {
      set difference [expr {$model_value - $value}]
      if {![dict exists $worst $name/$kind] || abs($difference) > abs([lindex [dict get $worst $name/$kind] 0])} {
        dict set worst $name/$kind [list $difference $port]
      }
    }
    # The model has one clock-to-output figure a transition, the latest, so the earliest is only reported.
    set tolerance [expr {$input ? $check_tolerance : $output_tolerance}]
    if {$name ne "early" && abs($model_value - $bare_value) > $tolerance} {
      lappend mismatches [format "%s %s: model %.2f, block %.2f" $port $name $model_value $bare_value]
    }
  }
}
foreach name {setup hold late early} {
  say [format "%-5s model minus block: %+7.2f ps without derate or driving cell (%s), %+7.2f ps as signed off (%s)" \
    $name {*}[dict get $worst $name/bare] {*}[dict get $worst $name/signed]]
}
result timing [expr {![llength $mismatches]}] [format "%d figures at %s, tolerance %.1f ps on checks and %.1f ps on\
  clock-to-output (output wires up to %.1f um)%s" $count $process $check_tolerance $output_tolerance $wire \
  [expr {[llength $mismatches] ? ": [lrange $mismatches 0 4]" : ""}]]

set file [open $work/read_views_$process.rpt w]
puts $file [join $lines \n]
close $file
if {$failures} {
  error "views: $failures checks failed at $process"
}
