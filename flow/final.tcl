source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_design [stage_db eco]
set final $::env(BUILD_DIR)/final

# Fill every row gap. Decaps go first and plain fillers close what is left.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# parasitics from the routed wires, one rule set for the kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/dargaville_me.spef

report_design_area
write_db [stage_db final]
write_def $final/dargaville_me.def
write_verilog $final/dargaville_me.v
write_verilog -include_pwr_gnd $final/dargaville_me_pg.v
