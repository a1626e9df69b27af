# Survivor loop length from bench runs of the RTL in Verilator: tclsh scripts/survivor_loop.tcl OUT_DIR

set root [file normalize [file join [file dirname [info script]] ..]]
set limit 8
set runs {{+test=single} {+test=sizes} {+test=workload}}

proc check {name ok figure} {
  puts "check $name: [expr {$ok ? "PASS" : "FAIL"}] $figure"
  return $ok
}

proc main {out_dir} {
  file mkdir $out_dir
  cd $::root
  set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "design.json"}]
  set files [exec python3 -c {import json, sys; design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))} $design]
  set jobs [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 2}]
  if {[catch {exec verilator --binary --timing -j $jobs --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP --top-module pscch_dec_tb -Mdir $out_dir/obj -o bench \
      {*}$files sim/fakeram_array.v sim/fakeram_256x128.v sim/fakeram7_64x256.v sim/clock_gate_model.v \
      scripts/survivor_loop.sv \
      > $out_dir/build.log 2>@1} message]} {
    puts [exec tail -20 $out_dir/build.log]
    error "Verilator build failed"
  }

  # The bench's own verdict does not matter here, only that each run ends and the monitor reports
  set totals {info_bits 0 longest 0 shortest 0 closest_reads 0 early_reads 0 unmatched 0}
  foreach run $::runs {
    set name [string map {+test= "" " " _ = _} $run]
    catch {exec $out_dir/obj/bench {*}$run +period_ns=1.111 > $out_dir/$name.log 2>@1}
    set log [read [open $out_dir/$name.log]]
    if {![regexp -line {^SURVIVOR LOOP info_bits (\d+) longest (\d+) shortest (\d+) closest_reads (\d+) early_reads (\d+) unmatched (\d+)$} \
        $log line bits longest shortest closest early unmatched]} {
      error "run $run ended without the monitor's summary"
    }
    puts "$run: $line"
    foreach row [regexp -all -inline -line {^SURVIVOR LOOP length .*$} $log] {
      puts "  $row"
    }
    dict incr totals info_bits $bits
    dict incr totals early_reads $early
    dict incr totals unmatched $unmatched
    dict set totals longest [expr {max([dict get $totals longest], $longest)}]
    foreach {key value} [list shortest $shortest closest_reads $closest] {
      set old [dict get $totals $key]
      dict set totals $key [expr {$old == 0 || ($value > 0 && $value < $old) ? $value : $old}]
    }
  }
  dict with totals {
    return [check survivor_loop [expr {$info_bits > 0 && $longest <= $::limit && !$early_reads && !$unmatched}] \
      "$longest cycles per information bit at most (shortest $shortest), target $::limit, over $info_bits information bits; next information leaf read at least $closest_reads cycles after the last, $early_reads reads before the survivors were written"]
  }
}

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/survivor_loop.tcl OUT_DIR"
  exit 2
}
if {[catch {main [file normalize [lindex $argv 0]]} passed]} {
  puts "check survivor_loop: FAIL $passed"
  exit 1
}
exit [expr {$passed ? 0 : 1}]
