# instance boxes of a database for the layout picture: unit, x0, y0, x1, y1 in um
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_CSV) w]
lassign [ord::get_die_area] left bottom right top
puts $out "die,$left,$bottom,$right,$top"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set unit other
  regexp {^(u_[a-z_]+|g_lane)} [$inst getName] -> unit
  if {[$master isBlock]} {
    set unit sram
  }
  set box [$inst getBBox]
  puts $out "$unit,[ord::dbu_to_microns [$box xMin]],[ord::dbu_to_microns [$box yMin]],[ord::dbu_to_microns [$box xMax]],[ord::dbu_to_microns [$box yMax]]"
}
close $out
