# Scan shift simulation of the final netlist in Icarus: tclsh scripts/scan_shift_sim.tcl NETLIST CHAINS OUT_DIR

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set root [file normalize [file join [file dirname [info script]] ..]]

# Cell models from the kit's Liberty. Yosys skips the clock gates, whose function is a state table, so
# they get a latch model here.
proc write_cell_models {path} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
      SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
      lappend libs "read_liberty -ignore_miss_func $::lib_dir/asap7sc7p5t_[string map [list % $vt] $group]"
    }
  }
  lappend libs "write_verilog -noattr $path.cells"
  exec yosys -q -p [join $libs "; "]

  set file [open $path w]
  puts $file [read [open $path.cells]]
  foreach vt {L R SL} {
    foreach drive {1 2 3 4 5 2p67DC 4DC 5p33DC 6p67DC 8DC} {
      puts $file "module ICGx${drive}_ASAP7_75t_$vt (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"
    }
  }
  close $file
  file delete $path.cells
}

# Instance names as the netlist writes them, keyed by the name without escapes
proc netlist_names {netlist} {
  set names {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(SDFH\w+|DLL\w+)\s+(\\\S+|\w+)\s*\(} $line -> cell name]} {
      dict set names [string map {\\ ""} $name] $name
    }
  }
  close $file
  return $names
}

proc main {netlist chains out_dir} {
  file mkdir $out_dir
  set names [netlist_names $netlist]

  # Chain lengths and the flops in shift order; lockup latches hold a bit but take no cycle
  set lengths {}
  set probes {}
  set file [open $chains]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position instance clock
    if {$position eq "-"} continue
    set key [string map {\\ ""} $instance]
    if {![dict exists $names $key]} {
      error "$instance of chain $chain is not a scan flop of $netlist"
    }
    dict incr lengths $chain
    lappend probes [list $chain $position [dict get $names $key]]
  }
  close $file
  set count [dict size $lengths]
  if {$count != 8} {
    error "$chains holds $count chains, not 8"
  }
  if {[dict size $names] - [llength $probes] > $count} {
    error "[expr {[dict size $names] - [llength $probes]}] scan cells of the netlist are on no chain"
  }

  set file [open $out_dir/chains.svh w]
  puts $file "localparam integer CHAINS = $count;"
  puts $file "localparam integer LONGEST = [tcl::mathfunc::max {*}[dict values $lengths]];"
  puts $file "function integer chain_length(input integer chain);\n  case (chain)"
  dict for {chain length} $lengths {
    puts $file "    $chain: chain_length = $length;"
  }
  puts $file "    default: chain_length = 0;\n  endcase\nendfunction"
  puts $file "task check_flops;\n  begin"
  foreach probe $probes {
    lassign $probe chain position name
    set separator [expr {[string match {\\*} $name] ? " " : ""}]
    puts $file "    check_flop($chain, $position, dut.$name$separator.QN);"
  }
  puts $file "  end\nendtask"
  close $file

  write_cell_models $out_dir/cells.v
  set sources [list $::root/scripts/scan_shift_sim.sv $out_dir/cells.v $::root/sim/fakeram_256x128.v \
    $::root/sim/fakeram7_64x256.v $netlist]

  # Verilator by default; Icarus (SIMULATOR=icarus) takes about half an hour at this size
  set simulator [expr {[info exists ::env(SIMULATOR)] ? $::env(SIMULATOR) : "verilator"}]
  if {$simulator eq "icarus"} {
    exec iverilog -g2005-sv -o $out_dir/scan_shift_sim.vvp -s scan_shift_sim_tb -I$out_dir {*}$sources \
      >@ stdout 2>@ stderr
    set log [exec vvp -n $out_dir/scan_shift_sim.vvp 2>@ stderr]
  } else {
    set jobs [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
    exec verilator --binary -j $jobs -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_sim_tb \
      -I$out_dir -Mdir $out_dir/verilator -o scan_shift_sim {*}$sources >@ stdout 2>@ stderr
    set log [exec $out_dir/verilator/scan_shift_sim 2>@ stderr]
  }
  puts $log
  if {![regexp -line {^SCAN SHIFT PASS} $log]} {
    error "scan shift simulation failed"
  }
}

if {[info exists argv0] && [file tail $argv0] eq "scan_shift_sim.tcl"} {
  if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/scan_shift_sim.tcl NETLIST CHAINS OUT_DIR"
    exit 2
  }
  if {[catch {main {*}$argv} message]} {
    puts stderr "SCAN SHIFT FAIL: $message"
    exit 1
  }
}
