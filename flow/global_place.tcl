source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl
read_design [stage_db scan]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every switching port gets its own buffer. Synthesis buffers are taken out first, since the
# timing-driven placer and repair size the nets themselves.
remove_buffers
buffer_ports

# Pins stand where release 1.0.1 put them, so that the abstract stays the same for every netlist.
set pin_table [open [file dirname [info script]]/pins.tsv]
set placed 0
while {[gets $pin_table line] >= 0} {
  if {[string match #* $line] || [string match pin\t* $line]} {
    continue
  }
  lassign [split $line \t] pin layer x_min y_min x_max y_max
  place_pin -pin_name $pin -layer $layer -location [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
  incr placed
}
close $pin_table
set ports [llength [get_ports *]]
if {$placed != $ports - 2} {
  error "placed $placed pins from flow/pins.tsv for $ports ports less the two supplies"
}

# scan_en port buffer
# buffer_ports leaves out inputs under case analysis, and the functional constraints hold scan_en. The
# port gets its buffer here, found by its connection, so that no later stage adds a second one. Shift-mode
# hold repair put its delay between the port and this buffer in the first run of release 1.3, so the
# port's net is kept as it is, and the delay goes behind the buffer.
if {![scan_en_port_buffered]} {
  puts "global_place: scan_en port buffer at [insert_scan_en_port_buffer] um"
}
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_design_area
report_worst_slack -max
global_connect
write_db [stage_db global_place]
