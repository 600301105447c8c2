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

# The kit's SRAM model ORs write data into the old word. The copy here writes the word, as the bench's
# own model does.
set model [read_text $platform_verilog/fakeram_256x64.v]
if {[regsub {mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);} $model {mem[addr_in] <= wd_in;} model] != 1} {
  error "unexpected form of $platform_verilog/fakeram_256x64.v"
}
write_text $work/fakeram_256x64.v "`timescale 1ns/1ps\n$model"

set sources [list $work/fakeram_256x64.v {*}[lsort [glob $design/rtl/*.sv]] $design/model/dargaville_me_model.sv \
  $patched/tb/dargaville_me_stimulus.sv $patched/tb/dargaville_me_tb.sv]
set command [list verilator --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --cc --main --exe \
  --Mdir $work/obj --prefix Vbench --top-module dargaville_me_tb -o bench -I$design/rtl -I$design/model -I$patched/tb {*}$sources]
if {[catch {exec {*}$command 2>@1} output]} {
  puts $output
  error "verilator failed"
}
if {[catch {exec make -s -C $work/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 2>@1} output]} {
  puts $output
  error "compile failed"
}

set missed 0
foreach {case name} {1 "flat frames" 2 "moving edge" 3 stripes 4 "flat frames at range 1"} {
  catch {exec prlimit --stack=1000000000 $work/obj/bench +verilator+seed+1 +test=edges +tie_case=$case \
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
