source [file dirname [info script]]/simulation.tcl

# Mutants of the centre tie lines of the search control. Each mutant is one textual change of
# search_control.sv in a copy of the repository's rtl/, and the bench is built with it and runs its edges
# job (which holds the tie cases) and one random job. A mutant that passes both survives, and the check
# fails. FAULT=none puts the unchanged line in place of one mutant, which then survives.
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

set mutants {
  tree_distance_reversed
    {{first.cost, first.distance} <= {second.cost, second.distance}}
    {{first.cost, second.distance} <= {second.cost, first.distance}}
  capture_distance_reversed
    {{lane_cost[lane], capture_distance[lane]} < {best_cost_q, best_distance}}
    {{lane_cost[lane], best_distance} < {best_cost_q, capture_distance[lane]}}
  lane_distance_bit0_stuck
    {capture_distance_q[lane] <= capture_distance[lane];}
    {capture_distance_q[lane] <= {capture_distance[lane][2:1], 1'b0};}
  tree_distance_bit0_stuck
    {tree_distance_q[node] <= tree_second[node].distance;}
    {tree_distance_q[node] <= {tree_second[node].distance[2:1], 1'b0};}
  best_distance_zero
    {assign best_distance = distance(best_row_q, best_column_q);}
    {assign best_distance = 3'd0;}
}
if {$fault eq "none"} {
  lset mutants 2 [lindex $mutants 1]
} elseif {$fault ne ""} {
  error "unknown fault $fault"
}

set sram_model [bench_sram_model $work]
set original [read_text $sources/rtl/search_control.sv]

set survivors 0
foreach {name from to} $mutants {
  set dir $work/$name
  file delete -force $dir
  file mkdir $dir/rtl
  foreach path [glob $sources/rtl/*.sv] {
    file copy $path $dir/rtl/
  }
  set count 0
  for {set at [string first $from $original]} {$at >= 0} {set at [string first $from $original [expr {$at + 1}]]} {
    incr count
  }
  if {$count != 1} {
    error "mutants: $name: the line to change occurs $count times in rtl/search_control.sv"
  }
  set index [string first $from $original]
  set text [string replace $original $index [expr {$index + [string length $from] - 1}] $to]
  write_text $dir/rtl/search_control.sv $text
  set bench [build_bench $dir/obj $dir/rtl $sources/model $sources/tb $sram_model]
  set caught ""
  foreach job {{+test=edges} {+test=random +seed=1}} {
    catch {exec prlimit --stack=1000000000 $bench +verilator+seed+1 {*}$job +period_ns=0.941 2>@1} output
    set reason [lsearch -inline -glob [split $output \n] "BENCH FAIL*"]
    set passed [lsearch -inline -glob [split $output \n] "BENCH PASS*"]
    if {$reason ne ""} {
      set caught "$job: $reason"
      break
    }
    if {$passed eq ""} {
      set caught "$job: no BENCH PASS line"
      break
    }
  }
  if {$caught ne ""} {
    puts "mutants: $name caught by [string range $caught 0 200]"
  } else {
    puts "mutants: FAIL $name survives"
    incr survivors
  }
}
if {$survivors > 0} {
  puts "mutants: $survivors of [expr {[llength $mutants] / 3}] mutants of the centre tie lines survive"
  exit 1
}
puts "mutants: [expr {[llength $mutants] / 3}] of [expr {[llength $mutants] / 3}] mutants of the centre tie lines caught"
