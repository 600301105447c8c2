# Worst setup paths at SS of a synthesized netlist, without wires, into the search control's changed register
# groups: logic cells between the registers and slack. Used to compare the patch's structures before any
# placement (runs/023). Run with OpenSTA: NETLIST=... sta -no_init -exit scripts/synth_paths.tcl
set platform $::env(PLATFORM_DIR)
foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_*.lib*]] {
  if {[regexp {(AO|INVBUF|OA|SEQ|SIMPLE)_(LVT|RVT|SLVT)_SS} $path]} {
    read_liberty $path
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog $::env(NETLIST)
link_design dargaville_me
read_sdc [file dirname [info script]]/../constraints/func.sdc
foreach {group pattern} {tree tree_q* capture capture_q* best best_* done done_*} {
  set pins [get_pins -quiet -hierarchical u_search_control.$pattern/D]
  if {[llength $pins] == 0} {
    error "synth paths: no register pins for $pattern"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  set cells -1
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr cells
    }
  }
  puts [format "synth paths: %-8s %3d cells, slack %6.1f ps, from %s" $group $cells [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
