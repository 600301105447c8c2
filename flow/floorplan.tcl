source [file dirname [info script]]/setup.tcl
read_design [stage_db synth]
set block [ord::get_db_block]

# area to place, with every flop counted at its scan twin's size
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set scan [scan_master $inst]
  if {$scan ne ""} {
    set area [expr {[$scan getWidth] * [$scan getHeight]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# core outline, frozen with the RTL
# The width is an even number of sites, so that the four SRAM channels fall on the manufacturing grid. The
# margin is a whole number of rows and of M4 tracks, so that SRAM pins flush with the core edge sit on track.
set core_width [ord::microns_to_dbu 207.36]
set core_height [ord::microns_to_dbu 129.33]
set margin [ord::microns_to_dbu 2.16]

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
if {$core_width % (2 * $site_width) || $core_height % $row_height || $margin % $row_height} {
  error "outline: core or margin off the site grid"
}

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [ord::dbu_to_microns [expr {$core_width + 2 * $margin}]] \
                      [ord::dbu_to_microns [expr {$core_height + 2 * $margin}]]] \
  -core_area [list [ord::dbu_to_microns $margin] [ord::dbu_to_microns $margin] \
                   [ord::dbu_to_microns [expr {$margin + $core_width}]] \
                   [ord::dbu_to_microns [expr {$margin + $core_height}]]]
source $platform/openRoad/make_tracks.tcl

# SRAM band
# Banks 0 to 7 run west to east in pairs. The even bank is mirrored, so that both pin edges of a pair
# face the channel between them, and the pairs abut.
foreach bank [sram_banks] {
  regexp {g_bank\\?\[(\d+)\\?\]} [$bank getName] -> index
  set bank_at($index) $bank
}
set macro_width [[$bank_at(0) getMaster] getWidth]
set macro_height [[$bank_at(0) getMaster] getHeight]
set channel [expr {($core_width - 8 * $macro_width) / 4}]
if {[lsort -integer [array names bank_at]] ne {0 1 2 3 4 5 6 7} || $channel < [ord::microns_to_dbu 8]} {
  error "SRAM band: banks [lsort [array names bank_at]], channels of [ord::dbu_to_microns $channel] um"
}
foreach index {0 1 2 3 4 5 6 7} {
  set bank $bank_at($index)
  set x [expr {$margin + ($index / 2) * (2 * $macro_width + $channel) + ($index % 2) * ($macro_width + $channel)}]
  place_macro -macro_name [$bank getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $margin]] \
    -orientation [expr {$index % 2 ? "R0" : "MY"}] -exact
  $bank setPlacementStatus LOCKED
}

# rows
# The channels carry routing only. Rows there would be too short for taps, so they are removed.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
set band_clear [expr {$margin + $macro_height + [ord::microns_to_dbu $halo]}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $band_clear} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

puts "floorplan: core [ord::dbu_to_microns $core_width] x [ord::dbu_to_microns $core_height] um,\
  channel [ord::dbu_to_microns $channel] um, cells [format %.1f [expr {$cell_area / 1e6}]] um2 with scan flops,\
  macros [format %.1f [expr {$macro_area / 1e6}]] um2,\
  utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]%"
write_db [stage_db floorplan]
