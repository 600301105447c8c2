source [file dirname [info script]]/simulation.tcl

set work [file normalize $::env(WORK_DIR)]
set repository [file normalize [file dirname [info script]]/..]
file delete -force $work
file mkdir $work

set sram_model [bench_sram_model $work]
set bench [build_status_bench $work/obj $repository/rtl $repository/model $repository/tests/cases $sram_model]
catch {exec prlimit --stack=1000000000 $bench +verilator+seed+1 +period_ns=0.941 2>@1} output
write_text $work/bench.log $output
set lines [split $output \n]
puts [join [lsearch -all -inline -regexp $lines {^(status order|BENCH)}] \n]

# a run passes on its pass line alone, with no failure line
if {[lsearch -glob $lines "BENCH FAIL*"] >= 0 || [lsearch -exact $lines "BENCH PASS"] < 0} {
  puts "status order: FAIL, see $work/bench.log"
  exit 1
}
puts "status order: PASS"
