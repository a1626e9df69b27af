# Four-state reset simulation of a netlist in Icarus: tclsh scripts/reset_sim.tcl NETLIST OUT_DIR

source [file join [file dirname [info script]] scan_shift_sim.tcl]

proc reset_sim {netlist out_dir} {
  file mkdir $out_dir
  write_cell_models $out_dir/cells.v
  exec iverilog -g2005-sv -o $out_dir/reset_sim.vvp -s reset_sim_tb $::root/scripts/reset_sim.sv \
    $out_dir/cells.v $::root/sim/fakeram_256x128.v $::root/sim/fakeram7_64x256.v $netlist >@ stdout 2>@ stderr
  set log [exec vvp -n $out_dir/reset_sim.vvp 2>@ stderr]
  puts $log
  if {![regexp -line {^RESET SIM PASS} $log]} {
    error "control outputs unknown after reset"
  }
}

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/reset_sim.tcl NETLIST OUT_DIR"
  exit 2
}
if {[catch {reset_sim {*}$argv} message]} {
  puts stderr "RESET SIM FAIL: $message"
  exit 1
}
