# The router's own checker on a routed database (ROUTE_DB), its markers counted by rule and layer into
# ROUTE_MARKERS.rpt. The check fails on a marker that it cannot read and judges nothing else.
read_db $::env(ROUTE_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
if {$fault ni {"" unparsed}} {
  error "unknown fault $fault"
}

# Markers of one pass, each as {rule layer x0 y0 x1 y1 sources}. The report holds a block of lines per
# marker: type, sources, an optional comment, box and layer. Blocks that cannot be read go to the failures.
set failures {}
proc read_markers {path category} {
  if {![file exists $path]} {
    lappend ::failures "the checker wrote no report ($path)"
    return {}
  }
  set file [open $path]
  set text [read $file]
  close $file
  set blocks [split [string map [list "violation type: " \x1f] $text] \x1f]
  if {[string trim [lindex $blocks 0]] ne ""} {
    lappend ::failures "$path: text before the first marker: [string range [lindex $blocks 0] 0 79]"
  }
  set pattern {^([^\n]+)\n\tsrcs:([^\n]*)\n(?:\tcomment: [^\n]*\n)?\tbbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\n$}
  set markers {}
  set number 0
  foreach block [lrange $blocks 1 end] {
    incr number
    set read [expr {[regexp $pattern $block -> rule names x0 y0 x1 y1 layer] && [$::tech findLayer $layer] ne "NULL"}]
    foreach name [expr {$read ? $names : ""}] {
      if {![regexp {^[a-z]+:} $name]} {
        set read 0
      }
    }
    if {$read} {
      lappend markers [list $rule $layer $x0 $y0 $x1 $y1 [string trim $names]]
    } else {
      lappend ::failures "$path: marker $number not read: [string map {\n { / } \t {}} [string trim $block]]"
    }
  }
  set stored [$::block findMarkerCategory $category]
  set stored [expr {$stored eq "NULL" ? 0 : [$stored getMarkerCount]}]
  if {$number != $stored} {
    lappend ::failures "$path: $number markers in the report, $stored in the database"
  }
  return $markers
}

# first pass on the database's own gcell grid
set first_file $::env(ROUTE_MARKERS).drc
set moved_file $::env(ROUTE_MARKERS)_moved.drc
file delete -force $first_file $moved_file $::env(ROUTE_MARKERS).rpt
set start [clock seconds]
drt::check_drc -output_file $first_file -marker_name DRC
set seconds [expr {[clock seconds] - $start}]

if {$fault eq "unparsed"} {
  set file [open $first_file a]
  puts $file "violation type: Metal Spacing\n\tsrcs: net:planted net:VSS\n\tbbox = (10.0000, 20.0000) - (10.0180"
  close $file
  puts "fault unparsed: a marker with a cut box line appended to $first_file"
}
set first [read_markers $first_file DRC]

# second pass with the tiles moved
# The checker works in tiles of 7 x 7 gcells, each loading the design 2 um beyond its edges, and reports
# false markers where that margin cuts a net's wire from its vias. The gcell grid is moved by half a tile
# for a second pass, in this session only. Markers of the margins move with it, and a marker found by
# both passes is counted as one that stays.
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
  error "route markers: the database has no uniform gcell grid to move"
}
set die [$block getDieArea]
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
set step_x [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]
set step_y [expr {[lindex $lines_y 1] - [lindex $lines_y 0]}]
set origin_x [expr {[lindex $lines_x 0] + 7 * $step_x / 2}]
set origin_y [expr {[lindex $lines_y 0] + 7 * $step_y / 2}]
$grid resetGrid
$grid addGridPatternX $origin_x [expr {([$die xMax] - $origin_x) / $step_x + 1}] $step_x
$grid addGridPatternY $origin_y [expr {([$die yMax] - $origin_y) / $step_y + 1}] $step_y
set start [clock seconds]
drt::check_drc -output_file $moved_file -marker_name DRC_MOVED
set seconds_moved [expr {[clock seconds] - $start}]
set moved [read_markers $moved_file DRC_MOVED]

# counts by rule and layer, and examples at least 1 um apart, those that stay first
set again [dict create]
foreach marker $moved {
  dict set again $marker 1
}
set counts {}
set stays {}
set examples {}
set ordered {}
foreach marker $first {
  if {[dict exists $again $marker]} {
    lappend ordered $marker
  }
}
foreach marker $first {
  if {![dict exists $again $marker]} {
    lappend ordered $marker
  }
}
foreach marker $ordered {
  lassign $marker rule layer x0 y0 x1 y1 names
  set key [list $rule $layer]
  set stay [dict exists $again $marker]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set kept [expr {[dict exists $examples $key] ? [dict get $examples $key] : ""}]
  set near 0
  foreach example $kept {
    if {hypot([lindex $example 0] - $x, [lindex $example 1] - $y) < 1.0} {
      set near 1
    }
  }
  if {[llength $kept] < 3 && !$near} {
    dict lappend examples $key [list $x $y $names $stay]
  }
}
foreach marker $first {
  set key [lrange $marker 0 1]
  dict incr counts $key
  dict incr stays $key [dict exists $again $marker]
}

# table
set layers [lsort -unique [lmap key [dict keys $counts] {lindex $key 1}]]
set layers [lsort -command {apply {{a b} {
  expr {[[$::tech findLayer $a] getNumber] - [[$::tech findLayer $b] getNumber]}
}}} $layers]
set rules [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
set lines {}
lappend lines "router checker on $::env(ROUTE_DB), layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
lappend lines "first pass $seconds s ($first_file), tiles moved by half a tile $seconds_moved s ($moved_file)"
lappend lines ""
set header [format "%-24s" rule]
foreach layer $layers {
  append header [format " %5s" $layer]
}
lappend lines "$header  total  stay"
set total 0
set total_stay 0
foreach rule $rules {
  set line [format "%-24s" $rule]
  set sum 0
  set stay 0
  foreach layer $layers {
    set key [list $rule $layer]
    set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    append line [format " %5s" [expr {$count ? $count : "."}]]
    incr sum $count
    incr stay [expr {[dict exists $stays $key] ? [dict get $stays $key] : 0}]
  }
  lappend lines [format "%s  %5d %5d" $line $sum $stay]
  incr total $sum
  incr total_stay $stay
}
lappend lines [format "%-24s %s  %5d %5d" all [string repeat " " [expr {6 * [llength $layers] - 1}]] $total $total_stay]
lappend lines ""
foreach rule $rules {
  foreach layer $layers {
    set key [list $rule $layer]
    if {![dict exists $counts $key]} {
      continue
    }
    lappend lines "$rule on $layer, [dict get $stays $key] of [dict get $counts $key] stay:"
    foreach example [dict get $examples $key] {
      lassign $example x y names stay
      lappend lines [format "  (%.3f, %.3f) %s%s" $x $y $names [expr {$stay ? ", stays" : ""}]]
    }
  }
}
set summary "$total markers read in [dict size $counts] classes, $total_stay stay with the tiles moved\
  ([expr {[llength $moved] - $total_stay}] others in the second pass)"

set file [open $::env(ROUTE_MARKERS).rpt w]
foreach line $lines {
  puts $line
  puts $file $line
}
# A real violation lies in the layout, so the checker reports it wherever its tiles fall. Every marker
# that stays with the tiles moved is taken as real.
if {$total_stay > 0} {
  lappend failures "$total_stay markers stay with the tiles moved"
}
foreach failure $failures {
  puts "route markers FAIL: $failure"
  puts $file "route markers FAIL: $failure"
}
puts $file "route markers: $summary"
close $file
if {[llength $failures] > 0} {
  error "route markers: [llength $failures] failures"
}
puts "route markers: $summary"
