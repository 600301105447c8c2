source [file dirname [info script]]/simulation.tcl
set root [file normalize [file dirname [info script]]/..]

set work [file normalize $::env(WORK_DIR)]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set jobs [expr {[info exists ::env(JOBS)] ? $::env(JOBS) : 4}]
file mkdir $work

# The bench runs of the design description, each with every held register scrambled and every new gate
# seen to hold at least once. FAULT=held_queue also scrambles a queue entry, which holds a beat until it
# is read, and FAULT=open_gate holds one bank's read gate open.
# DESIGN_FILE names another design description, such as the ECO's patched copy.
set design_file [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : "design.json"}]
set text [read_text $root/$design_file]
if {![regexp {"bench":\s*\{.*?"plusargs":\s*\[([^\]]*)\]} $text match list]} {
  error "no bench runs in $design_file"
}
set runs [regexp -all -inline {"[^"]+"} $list]
if {[llength $runs] == 0} {
  error "no bench runs in $design_file"
}
switch -- $fault {
  "" {set groups 15}
  held_queue {set groups 31}
  open_gate {set groups 47}
  default {error "unknown fault $fault"}
}

# The kit's SRAM model ORs write data into the old word. The copy here writes the word, as the bench's
# own model does.
set model [read_text $platform_verilog/fakeram_256x64.v]
if {[regsub {mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);} $model {mem[addr_in] <= wd_in;} model] != 1} {
  error "unexpected form of $platform_verilog/fakeram_256x64.v"
}
write_text $work/fakeram_256x64.v "`timescale 1ns/1ps\n$model"

# design and bench sources in the order of the design description
set sources [list $work/fakeram_256x64.v]
set include_dirs {}
foreach file [regexp -all -inline {"[^"]+\.sv"} $text] {
  set path $root/[string trim $file \"]
  if {[lsearch -exact $sources $path] < 0} {
    lappend sources $path
    lappend include_dirs -I[file dirname $path]
  }
}
lappend sources $root/tests/cases/gate_scramble.sv

set command [list verilator --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --cc --main --exe --Mdir $work/obj --top-module gate_scramble -o scramble {*}[lsort -unique $include_dirs] \
  {*}$sources]
if {[catch {exec {*}$command 2>@1} output]} {
  puts $output
  error "verilator failed"
}
if {[catch {exec make -s -C $work/obj -f Vgate_scramble.mk -j $jobs OPT_FAST=-O1 OPT_GLOBAL=-O1 2>@1} output]} {
  puts $output
  error "compile failed"
}

set failed 0
foreach run $runs {
  set plusargs [list +verilator+seed+1 +period_ns=0.941 +scramble=$groups {*}[string trim $run \"]]
  set status [catch {exec prlimit --stack=1000000000 $work/obj/scramble {*}$plusargs 2>@1} output]
  set lines [split $output \n]
  set open_gates {}
  set gate_count 0
  foreach line $lines {
    if {[regexp {^GATE (\S+) held (\d+) of (\d+) edges$} $line match gate held edges]} {
      incr gate_count
      if {$held == 0} {
        lappend open_gates $gate
      }
      if {[string match "*test=workload*" $run]} {
        puts [format "scramble: workload, %-44s open %6.2f%% of %d edges" $gate \
          [expr {100.0 * ($edges - $held) / max(1, $edges)}] $edges]
      }
    }
  }
  if {$gate_count != 39} {
    puts "scramble: FAIL [string trim $run \"] reported $gate_count gates, not 39"
    incr failed
  } elseif {[llength $open_gates] > 0} {
    puts "scramble: FAIL [string trim $run \"] gates that never held: $open_gates"
    incr failed
  } elseif {$status == 0 && [lsearch -exact $lines "BENCH PASS"] >= 0} {
    puts "scramble: pass [string trim $run \"]"
  } else {
    set reason [lsearch -inline -glob $lines "BENCH FAIL*"]
    puts "scramble: FAIL [string trim $run \"] [expr {$reason ne "" ? $reason : "(no pass line, status $status)"}]"
    incr failed
  }
}
if {$failed > 0} {
  puts "scramble: $failed of [llength $runs] runs failed"
  exit 1
}
puts "scramble: [llength $runs] of [llength $runs] runs passed with held registers scrambled"
