set old_netlist $::env(OLD_NETLIST)
set new_netlist $::env(NEW_NETLIST)
set map_file $::env(MAP_FILE)

# flip-flops of register arrays, as base name, row, bit and cell suffix
proc array_flops {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set flops {}
  foreach {match master name} [regexp -all -inline {\n\s*(DFF\w+|SDF\w+)\s+(\\\S+ |[A-Za-z_]\S*)\s*\(} $text] {
    set name [string map {\\ {}} [string trim $name]]
    if {[regexp {^(.*)\[(\d+)\]\[(\d+)\](\$.*)?$} $name -> base row bit suffix]} {
      dict lappend flops $base [list $row $bit $suffix $name]
    }
  }
  return $flops
}

proc shape {members} {
  set rows 0
  set width 0
  foreach member $members {
    lassign $member row bit
    set rows [expr {max($rows, $row + 1)}]
    set width [expr {max($width, $bit + 1)}]
  }
  return [list $rows $width]
}

set old [array_flops $old_netlist]
set new [array_flops $new_netlist]

# The old synthesis stored an array whose elements are written together as wide words. Word r holds
# elements r*n to r*n+n-1, the lowest in its low bits. The new synthesis keeps one word per element.
set map [open $map_file w]
set renamed 0
set failed {}
dict for {base members} $old {
  if {![dict exists $new $base]} {
    lappend failed "$base: not an array in $new_netlist"
    continue
  }
  lassign [shape $members] rows row_width
  lassign [shape [dict get $new $base]] elements width
  if {$rows == $elements && $row_width == $width} {
    continue
  }
  if {$rows * $row_width != $elements * $width || $row_width % $width != 0} {
    lappend failed "$base: $rows words of $row_width bits do not hold $elements elements of $width bits"
    continue
  }
  set known {}
  foreach member [dict get $new $base] {
    dict set known "$base\[[lindex $member 0]\]\[[lindex $member 1]\]" 1
  }
  set per_row [expr {$row_width / $width}]
  foreach member $members {
    lassign $member row bit suffix name
    set element [expr {$row * $per_row + $bit / $width}]
    set target "$base\[$element\]\[[expr {$bit % $width}]\]"
    if {![dict exists $known $target]} {
      lappend failed "$name: $target is no flip-flop of $new_netlist"
      continue
    }
    if {"$target$suffix" ne $name} {
      puts $map "$name\t$target$suffix"
      incr renamed
    }
  }
  puts "$base: $rows x $row_width bits to $elements x $width"
}
close $map

puts "flop names: $renamed flip-flops renamed in $map_file"
if {[llength $failed]} {
  puts [join $failed \n]
  exit 1
}
