# The map holds netlist names, and the database escapes their brackets.
proc read_flop_names {path} {
  set file [open $path]
  set renames {}
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line \t] old new
    dict set renames [string map {[ \\[ ] \\]} $old] [string map {[ \\[ ] \\]} $new]
  }
  close $file
  return $renames
}

# A new name can be the old name of another flip-flop, so every one takes a free name first.
proc rename_flops {renames} {
  set block [ord::get_db_block]
  set count 0
  set moved {}
  dict for {old new} $renames {
    set inst [$block findInst $old]
    if {$inst eq "NULL"} {
      error "no instance $old to rename"
    }
    if {![$inst rename "flop_rename_$count"]} {
      error "could not rename $old"
    }
    dict set moved $new $inst
    incr count
  }
  dict for {new inst} $moved {
    if {![$inst rename $new]} {
      error "could not rename [$inst getName] to $new"
    }
  }
  puts "flop names: $count instances renamed"
}

# scan chains name their flip-flops too
proc rename_chain_flops {renames from to} {
  set file [open $from]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set file [open $to w]
  puts $file [lindex $lines 0]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    set instance [lindex $fields 2]
    if {[dict exists $renames $instance]} {
      lset fields 2 [dict get $renames $instance]
    }
    puts $file [join $fields \t]
  }
  close $file
}
