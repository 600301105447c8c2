set platform_verilog $::env(PLATFORM_DIR)/verilog

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Simulation models written at run time into the work folder. Returns the files that Icarus reads as
# libraries.
proc simulation_models {work} {
  global platform_verilog
  file mkdir $work

  # The kit ships RVT models only. The LVT and SLVT cells have the same function, so renamed copies
  # serve. Sequential outputs get 20 ps of delay, because a zero-delay clock tree would otherwise
  # let a flop see its neighbour's new state in the same edge.
  set cells {}
  foreach path [lsort [glob $platform_verilog/stdcell/asap7sc7p5t_*.v]] {
    set text [read_text $path]
    if {[string match *_SEQ_* [file tail $path]]} {
      if {![regsub -all {\mbuf \((QN?), } $text {buf #(0.02) (\1, } text]} {
        error "no sequential output found in $path"
      }
    }
    append cells $text
  }
  append cells [read_text $platform_verilog/stdcell/empty.v]
  set libraries {}
  foreach vt {R L SL} {
    set path $work/cells_$vt.v
    write_text $path [regsub -all {_ASAP7_75t_R\M} $cells "_ASAP7_75t_$vt"]
    lappend libraries $path
  }

  # Icarus rejects the SRAM's edge path in the specify block. The warning on an unknown address or
  # write enable is dropped too, because every cycle of a scan shift would print it.
  set text [read_text $platform_verilog/fakeram_256x64.v]
  set count [regsub {\n\s*specify\M.*\mendspecify\M} $text {} text]
  incr count [regsub {\n\s*\$display\("warning: ce_in[^\n]*} $text {} text]
  if {$count != 2} {
    error "unexpected form of $platform_verilog/fakeram_256x64.v"
  }
  write_text $work/fakeram_256x64.v $text
  lappend libraries $work/fakeram_256x64.v
  return $libraries
}

# Compile with Icarus and run. A run passes only when vvp exits cleanly and prints the pass line.
proc icarus {work sources defines plusargs pass_line} {
  set command [list iverilog -g2012 -o $work/sim.vvp -I $work]
  foreach define $defines {
    lappend command -D$define
  }
  foreach source $sources {
    lappend command {*}$source
  }
  if {[catch {exec {*}$command 2>@1} output]} {
    puts $output
    error "iverilog failed"
  }
  foreach line [split $output \n] {
    if {$line ne "" && ![string match "*sorry: constant selects in always_*" $line]
        && ![string match "*sorry: ifnone with an edge-sensitive path*" $line]} {
      puts $line
    }
  }
  set status [catch {exec vvp -n $work/sim.vvp {*}$plusargs 2>@1} output]
  write_text $work/sim.log $output
  puts $output
  if {$status} {
    error "vvp failed"
  }
  if {[lsearch -exact [split $output \n] $pass_line] < 0} {
    error "no pass line in the simulation log"
  }
}

# The kit's SRAM model ORs write data into the old word. The copy written into the work folder writes the
# word, as the bench's own model does. Returns its path.
proc bench_sram_model {work} {
  global platform_verilog
  set model [read_text $platform_verilog/fakeram_256x64.v]
  if {[regsub {mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);} $model {mem[addr_in] <= wd_in;} model] != 1} {
    error "unexpected form of $platform_verilog/fakeram_256x64.v"
  }
  write_text $work/fakeram_256x64.v "`timescale 1ns/1ps\n$model"
  return $work/fakeram_256x64.v
}

# A bench of the design built by Verilator in the folder obj from an RTL folder, the bench's top module and
# its sources. Returns the executable.
proc verilate_bench {obj rtl top bench_sources sram_model} {
  file mkdir $obj
  set sources [list $sram_model {*}[lsort [glob $rtl/*.sv]] {*}$bench_sources]
  set includes {}
  foreach source $bench_sources {
    lappend includes -I[file dirname $source]
  }
  set command [list verilator --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --cc --main --exe \
    --Mdir $obj --prefix Vbench --top-module $top -o bench -I$rtl {*}[lsort -unique $includes] {*}$sources]
  if {[catch {exec {*}$command 2>@1} output]} {
    puts $output
    error "verilator failed on $rtl"
  }
  if {[catch {exec make -s -C $obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 2>@1} output]} {
    puts $output
    error "compile failed on $rtl"
  }
  return $obj/bench
}

# the main bench from a model and a bench folder
proc build_bench {obj rtl model tb sram_model} {
  return [verilate_bench $obj $rtl dargaville_me_tb \
    [list $model/dargaville_me_model.sv $tb/dargaville_me_stimulus.sv $tb/dargaville_me_tb.sv] $sram_model]
}

# the status order bench from a model and a folder of test cases
proc build_status_bench {obj rtl model cases sram_model} {
  return [verilate_bench $obj $rtl status_order_tb [list $model/dargaville_me_model.sv $cases/status_order_tb.sv] \
    $sram_model]
}

# The first failing job of a bench, or "" when it passes them all.
proc first_failure {bench job_list} {
  foreach job $job_list {
    catch {exec prlimit --stack=1000000000 $bench +verilator+seed+1 {*}$job +period_ns=0.941 2>@1} output
    set reason [lsearch -inline -glob [split $output \n] "BENCH FAIL*"]
    set passed [lsearch -inline -glob [split $output \n] "BENCH PASS*"]
    if {$reason ne ""} {
      return "$job: $reason"
    }
    if {$passed eq ""} {
      return "$job: no BENCH PASS line"
    }
  }
  return ""
}
