source [file dirname [info script]]/setup.tcl

# In shift both clocks come from one tester clock, so the paths between clk and cfg_clk, which the
# functional mode bounds without a hold check, are held here against the two trees' skew.
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/shift.sdc
read_design [stage_db cts] {slow fast}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# scan enable tree
# The functional mode holds scan_en at 0, so its tree is buffered here, against the shift budget. The
# slew margin covers the 1.3 to 1.5 times that routed slew exceeds the repair estimate (run 012).
# The port buffer's loads are shared out in x order between four buffers beside it, each of which then
# drives a quarter of the scan enable pins, and the port buffer's own net is held from here on. The repair
# below builds each quarter's tree behind its buffer, and no repair can put a buffer in series behind the
# port buffer: in the first build of release 1.3.1 this stage's repair put a wire buffer there and its
# hold repair a hold buffer, one behind the other.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set enable_net [[$port_buffer getFirstOutput] getNet]
set enable_pins {}
foreach term [$enable_net getITerms] {
  if {[$term isInputSignal]} {
    lappend enable_pins [list [lindex [[$term getInst] getLocation] 0] $term]
  }
}
set enable_pins [lsort -integer -index 0 $enable_pins]
set quarter [expr {([llength $enable_pins] + 3) / 4}]
set split_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
for {set part 0} {$part < 4} {incr part} {
  set buffer [odb::dbInst_create $block $split_master scan_en_split_$part]
  set net [odb::dbNet_create $block scan_en_quarter_$part]
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $net
  set members [lrange $enable_pins [expr {$part * $quarter}] [expr {($part + 1) * $quarter - 1}]]
  foreach member $members {
    set term [lindex $member 1]
    $term disconnect
    $term connect $net
  }
  $buffer setLocation {*}[$port_buffer getLocation]
  $buffer setPlacementStatus PLACED
  puts "shift_hold: scan_en_split_$part drives [llength $members] pins from x\
    [ord::dbu_to_microns [lindex $members 0 0]] to [ord::dbu_to_microns [lindex $members end 0]] um"
}
$enable_net setDoNotTouch 1
detailed_placement

estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 10

# Paths inside one clock already carry the functional stage's margin, so only real misses are mended.
report_worst_slack -min
repair_timing -hold -hold_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  > $::env(BUILD_DIR)/shift_hold/timing.rpt
global_connect
write_db [stage_db shift_hold]
