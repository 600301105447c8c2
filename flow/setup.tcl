set platform $::env(PLATFORM_DIR)

proc stage_db {stage} {
  return $::env(BUILD_DIR)/$stage/dargaville_me.odb
}

# The falling arc of the kit's clock gates carries a condition that, with SE or ENA held at 1, leaves the
# gate passing no rising edge, and the registers behind it untimed. A copy without that condition is read.
proc mended_liberty {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "no clock gate condition to mend in $path"
  }
  file mkdir $::env(BUILD_DIR)/liberty
  set copy $::env(BUILD_DIR)/liberty/[file tail $path]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# Liberty by corner, standard cells first so that the session works in ps and fF. The SRAM has one
# view, read at both corners. Where the kit has two releases of a view (SIMPLE RVT at FF), the
# first is read, as in synthesis.
set corner_libraries {slow SS fast FF typical TT}
proc read_design {odb {corners slow}} {
  global platform corner_libraries
  source $platform/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set process [dict get $corner_libraries $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]]
        read_liberty {*}$scope [lindex $views 0]
      }
      read_liberty {*}$scope [mended_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
    }
    read_liberty {*}$scope $platform/lib/NLDM/fakeram_256x64.lib
  }
  read_db $odb
  # Spare cells have their supplies joined before they are marked dont_touch, and every later global
  # connection skips them with this warning.
  suppress_message ODB 383
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl

  # DFFHQx4 has no scan twin. Scan flops and clock gates come from the RTL and the scan stage only.
  # OAI22x1 pin access left M1 spacing markers that took the router seven passes to clear
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* OAI22x1_ASAP7*}
}

proc sram_banks {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend banks $inst
    }
  }
  return $banks
}

# Pixel pins go west and vector pins east, both above the SRAM band. Everything else goes north,
# with the clocks in the middle third.
proc constrain_pins {} {
  set band_top 0
  foreach bank [sram_banks] {
    set band_top [expr {max($band_top, [ord::dbu_to_microns [[$bank getBBox] yMax]])}]
  }
  lassign [ord::get_die_area] die_left die_bottom die_right die_top
  set band_clear [expr {$band_top + $::env(MACRO_HALO)}]
  set third [expr {($die_right - $die_left) / 3}]

  set_io_pin_constraint -pin_names [get_ports s_axis_pix_*] -region left:$band_clear-$die_top
  set_io_pin_constraint -pin_names [get_ports m_axis_vec_*] -region right:$band_clear-$die_top
  set_io_pin_constraint -pin_names [get_ports {clk cfg_clk}] -region top:$third-[expr {2 * $third}]
  set north [get_ports {rst_n cfg_rst_n cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata scan_*}]
  set_io_pin_constraint -pin_names $north -region top:*
}

# The scan twin of a flop, or nothing. The reset synchronizer flops stay out of the chains.
proc scan_master {inst} {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    return ""
  }
  if {[regexp {^u_reset_sync_(clk|cfg)\.} [$inst getName]]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}
