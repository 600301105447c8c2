source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/flop_names.tcl
read_design [stage_db synth]

rename_flops [read_flop_names $::env(BUILD_DIR)/synth/flop_names.tsv]
write_verilog $::env(BUILD_DIR)/synth/dargaville_me_named.v
