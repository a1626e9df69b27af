# Four-state reset simulations in Icarus, of a netlist and of the RTL: tclsh scripts/reset_sim.tcl NETLIST OUT_DIR

source [file join [file dirname [info script]] scan_shift_sim.tcl]

# Icarus cannot read some array parameters of the RTL, so the RTL runs as Yosys elaborates it, with its
# register names and without mapping
proc elaborate_rtl {path} {
  set lib_dir $::flow_home/platforms/asap7/lib/NLDM
  set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "design.json"}]
  set files [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} \
    [file join $::root $design]]
  set files [lmap file $files {file join $::root $file}]
  set script {}
  foreach lib [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeram7_64x256.lib] {
    lappend script "read_liberty -lib -overwrite $lib"
  }
  lappend script "read_slang --keep-hierarchy --no-implicit-memories --ignore-assertions --top pscch_dec $files"
  lappend script "hierarchy -check -top pscch_dec" proc opt_clean bwmuxmap bmuxmap demuxmap "write_verilog -noattr $path"
  exec yosys -q -p [join $script "; "] 2>@1
}

proc simulate {name sources out_dir arguments} {
  compile $out_dir/$name.vvp reset_sim_tb $out_dir [list $::root/scripts/reset_sim.sv $out_dir/cells.v \
    {*}$::macro_models {*}$sources]
  set log [exec vvp -n $out_dir/$name.vvp {*}$arguments 2>@1]
  set file [open $out_dir/$name.log w]
  puts $file $log
  close $file
  puts [join [lrange [split $log \n] end-12 end] \n]
  set summary [expr {[regexp -line {^\d+ samples after reset.*$} $log summary] ? $summary : "no summary in the log"}]
  return [check $name [regexp -line {^RESET SIM PASS$} $log] $summary]
}

# The netlist stops short of decoding. Its next-state logic also reads registers that the RTL loads before
# use and never resets, and an X there passes through the mapped gates where the RTL's case would block it.
proc reset_sim {netlist out_dir} {
  file mkdir $out_dir
  write_cell_models $out_dir/cells.v
  set passed [simulate reset_sim_netlist [list $netlist] $out_dir {}]
  if {[catch {elaborate_rtl $out_dir/rtl.v} message]} {
    check reset_sim_rtl 0 "elaboration failed: [lindex [split $message \n] 0]"
    return 0
  }
  return [expr {[simulate reset_sim_rtl [list $out_dir/rtl.v] $out_dir +candidate] && $passed}]
}

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/reset_sim.tcl NETLIST OUT_DIR"
  exit 2
}
if {[catch {reset_sim {*}$argv} passed]} {
  puts "check reset_sim: FAIL $passed"
  exit 1
}
exit [expr {$passed ? 0 : 1}]
