source [file dirname [info script]]/setup.tcl

# one corner a session
# With several corners loaded, write_timing_model gives the fast model the slow clock-to-output times.
set corner $::env(VIEW_CORNER)
if {![dict exists $corner_libraries $corner]} {
  error "VIEW_CORNER must be one of [dict keys $corner_libraries], not '$corner'"
}
set process [dict get $corner_libraries $corner]

# constraints
# The timing model is written with no driving cell on the inputs, because write_timing_model counts the
# clock port's driver into every arc. The driving cells are set again before the SDC is written.
set driving_cells {}
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}
set ::clock_tree_built 1
read_design [stage_db final] $corner
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set views $::env(BUILD_DIR)/views
file mkdir $views

# parasitics
# The kit has one set of extraction rules. The slow corner's session extracts, and the fast one reads its SPEF.
set spef $views/dargaville_me.spef
if {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# timing model
write_timing_model -library_name dargaville_me_$process -cell_name dargaville_me $views/dargaville_me_$process.lib

if {$corner eq "slow"} {
  # constraints as signed off
  foreach arguments $driving_cells {
    set_driving_cell {*}$arguments
  }
  write_sdc -no_timestamp -digits 3 $views/dargaville_me.sdc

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
  write_abstract_lef -bloat_occupied_layers $views/dargaville_me.lef
}
