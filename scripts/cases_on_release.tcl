source [file dirname [info script]]/simulation.tcl
set root [file normalize [file dirname [info script]]/..]

# The ECO's new bench jobs against release 1.1: the patched bench is built with release 1.1's RTL and
# model, and each new job, run alone, must fail. FAULT=same_rules builds it with the patched RTL and model
# instead, where every job passes, so the check fails.
set work [file normalize $::env(WORK_DIR)]
set patched [file normalize $::env(PATCHED_DIR)]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
file mkdir $work

switch -- $fault {
  "" {set design $root}
  same_rules {set design $patched}
  default {error "unknown fault $fault"}
}

set bench [build_bench $work/obj $design/rtl $design/model $patched/tb [bench_sram_model $work]]

set missed 0
foreach {case name} {1 "flat frames" 2 "moving edge" 3 stripes 4 "flat frames at range 1"} {
  catch {exec prlimit --stack=1000000000 $bench +verilator+seed+1 +test=edges +tie_case=$case \
    +period_ns=0.941 2>@1} output
  set reason [lsearch -inline -glob [split $output \n] "BENCH FAIL*"]
  if {$reason ne ""} {
    puts "cases: $name fails on [expr {$fault eq "" ? "release 1.1" : "the patched design"}]: $reason"
  } else {
    puts "cases: FAIL $name passes on [expr {$fault eq "" ? "release 1.1" : "the patched design"}]"
    incr missed
  }
}
if {$missed > 0} {
  puts "cases: $missed of 4 new jobs pass where they must fail"
  exit 1
}
puts "cases: 4 of 4 new jobs fail on release 1.1"
