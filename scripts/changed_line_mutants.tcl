source [file dirname [info script]]/simulation.tcl

# Mutants of the lines that release 1.3 merged into the RTL, the centre tie lines of the search control
# and the revision in the register port's ID, of the start that release 1.3.1 holds for one edge in the
# crossing, and of the crossing's busy return. Each mutant is one textual change of one file in a copy of
# the repository's rtl/, and a bench is built with it and runs the jobs that reach the line. The main
# bench runs the edges job (which holds the tie cases) and one random job for the tie lines, the register
# job for the revision, and the cfg_rst_n job for the held start. The status order bench runs its one job
# for the busy return. A mutant that passes its jobs survives, and the check fails. The unchanged RTL
# runs every one of those jobs first and must pass them, so that a bench that fails on its own catches
# nothing here. FAULT=none puts the unchanged line in place of one mutant, which then survives.
set work [file normalize $::env(WORK_DIR)]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
file mkdir $work

# sources copied once, so that the mutants and the bench see one state of the checkout
set repository [file normalize [file dirname [info script]]/..]
set sources $work/src
file delete -force $sources
file mkdir $sources
foreach folder {rtl tb model} {
  file copy $repository/$folder $sources/$folder
}
file mkdir $sources/cases
file copy $repository/tests/cases/status_order_tb.sv $sources/cases/

# job set: bench and jobs
set jobs {
  tie {main {{+test=edges} {+test=random +seed=1}}}
  register {main {{+test=registers}}}
  config_reset {main {{+test=config_reset}}}
  status {status {{+cfg_phase_ps=3217}}}
}

# name, file, jobs, line, mutant
set mutants {
  tree_distance_reversed search_control.sv tie
    {{first.cost, first.distance} <= {second.cost, second.distance}}
    {{first.cost, second.distance} <= {second.cost, first.distance}}
  capture_distance_reversed search_control.sv tie
    {{lane_cost[lane], capture_distance[lane]} < {best_cost_q, best_distance}}
    {{lane_cost[lane], best_distance} < {best_cost_q, capture_distance[lane]}}
  lane_distance_bit0_stuck search_control.sv tie
    {capture_distance_q[lane] <= capture_distance[lane];}
    {capture_distance_q[lane] <= {capture_distance[lane][2:1], 1'b0};}
  tree_distance_bit0_stuck search_control.sv tie
    {tree_distance_q[node] <= tree_second[node].distance;}
    {tree_distance_q[node] <= {tree_second[node].distance[2:1], 1'b0};}
  best_distance_zero search_control.sv tie
    {assign best_distance = distance(best_row_q, best_column_q);}
    {assign best_distance = 3'd0;}
  revision_zero register_port.sv register
    {localparam logic [7:0] REVISION = 8'd1;}
    {localparam logic [7:0] REVISION = 8'd0;}
  start_sent_at_access config_crossing.sv config_reset
    {else if (start_pending_q)}
    {else if (start_request)}
  start_never_sent config_crossing.sv config_reset
    {start_pending_q <= start_request;}
    {start_pending_q <= 1'b0;}
  busy_held_by_input_error config_crossing.sv status
    {busy_return_q <= busy_q | event_request_q[0];}
    {busy_return_q <= busy_q | event_request_q[1];}
}
set fields 5
if {$fault eq "none"} {
  lset mutants 4 [lindex $mutants 3]
} elseif {$fault ne ""} {
  error "unknown fault $fault"
}

set sram_model [bench_sram_model $work]

# The bench of a job set, built in the folder obj from an RTL folder once for every job set that shares it.
proc job_bench {job_set obj rtl} {
  global jobs sources sram_model
  set kind [lindex [dict get $jobs $job_set] 0]
  if {[file executable $obj/$kind/bench]} {
    return $obj/$kind/bench
  }
  switch $kind {
    main {
      return [build_bench $obj/main $rtl $sources/model $sources/tb $sram_model]
    }
    status {
      return [build_status_bench $obj/status $rtl $sources/model $sources/cases $sram_model]
    }
  }
}

# the unchanged RTL, with every job that a mutant runs
file delete -force $work/unchanged
file mkdir $work/unchanged
set job_count 0
dict for {job_set entry} $jobs {
  set bench [job_bench $job_set $work/unchanged/obj $sources/rtl]
  set failure [first_failure $bench [lindex $entry 1]]
  if {$failure ne ""} {
    puts "mutants: FAIL the $job_set jobs fail on the unchanged RTL, [string range $failure 0 200]"
    exit 1
  }
  incr job_count [llength [lindex $entry 1]]
}
puts "mutants: the unchanged RTL passes $job_count jobs"

set survivors 0
foreach {name file job_set from to} $mutants {
  set dir $work/$name
  file delete -force $dir
  file mkdir $dir/rtl
  foreach path [glob $sources/rtl/*.sv] {
    file copy $path $dir/rtl/
  }
  set original [read_text $sources/rtl/$file]
  set count 0
  for {set at [string first $from $original]} {$at >= 0} {set at [string first $from $original [expr {$at + 1}]]} {
    incr count
  }
  if {$count != 1} {
    error "mutants: $name: the line to change occurs $count times in rtl/$file"
  }
  set index [string first $from $original]
  set text [string replace $original $index [expr {$index + [string length $from] - 1}] $to]
  write_text $dir/rtl/$file $text
  set bench [job_bench $job_set $dir/obj $dir/rtl]
  set caught [first_failure $bench [lindex [dict get $jobs $job_set] 1]]
  if {$caught ne ""} {
    puts "mutants: $name caught by [string range $caught 0 200]"
  } else {
    puts "mutants: FAIL $name survives"
    incr survivors
  }
}
set total [expr {[llength $mutants] / $fields}]
if {$survivors > 0} {
  puts "mutants: $survivors of $total listed mutants survive"
  exit 1
}
puts "mutants: $total of $total listed mutants caught"
