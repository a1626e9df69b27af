# Scan chains of a netlist, traced and shifted in Icarus: tclsh scripts/scan_shift_sim.tcl NETLIST CHAINS OUT_DIR

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_verilog $flow_home/platforms/asap7/verilog/stdcell
set root [file normalize [file join [file dirname [info script]] ..]]
set macro_models [list $root/sim/fakeram_array.v $root/sim/fakeram_256x128.v $root/sim/fakeram7_64x256.v]

proc check {name ok figure} {
  puts "check $name: [expr {$ok ? "PASS" : "FAIL"}] $figure"
  return $ok
}

# Cell models from the kit's RVT Verilog, renamed for the LVT and SLVT cells, which share its functions.
# Flop and latch outputs get 10 ps, because with zero delays a flop on a deeper branch of the clock tree
# would already see the new value of the flop before it.
proc write_cell_models {path} {
  set sources [lsort [glob -nocomplain $::kit_verilog/asap7sc7p5t_*_RVT_TT_*.v]]
  if {[llength $sources] != 5} {
    error "expected the five cell model files of the kit in $::kit_verilog, found [llength $sources]"
  }
  set file [open $path w]
  foreach vt {L R SL} {
    foreach source $sources {
      set text [read [open $source]]
      if {[string match *_SEQ_* $source]} {
        if {![regsub -all {\mbuf \((QN?), (int_fwire_IQN?)\)} $text {buf #(0.01) (\1, \2)} text]} {
          error "no flop outputs found in $source"
        }
      }
      puts $file [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] $text]
    }
  }
  close $file
}

proc net_name {text} {
  return [string trim [string map {\\ ""} $text]]
}

# Instance reference as the testbench writes it
proc escaped {name} {
  return [expr {[regexp {^[A-Za-z_]\w*$} $name] ? $name : "\\$name "}]
}

# Standard cells of a netlist with their pin connections, the driver of each net, and the port assignments
proc read_netlist {netlist} {
  set ::cell_of {}
  set ::pins_of {}
  set ::driver {}
  set ::port_net {}
  set file [open $netlist]
  set inst ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_[LRS]+)\s+(\\\S+|\w+)\s*\((.*)$} $line -> cell name rest]} {
      set inst [net_name $name]
      dict set ::cell_of $inst $cell
      set pins {}
      set line $rest
    } elseif {[regexp {^\s*assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)\s*;} $line -> port net]} {
      dict set ::port_net [net_name $port] [net_name $net]
      continue
    }
    if {$inst eq ""} continue
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\((\\\S+ |[^()\s]+)\s*\)} $line] {
      set net [net_name $net]
      dict set pins $pin $net
      if {$pin in {Y Q QN GCLK H L CON SN}} {
        dict set ::driver $net [list $inst $pin]
      }
    }
    if {[string match *)\; [string trim $line]]} {
      dict set ::pins_of $inst $pins
      set inst ""
    }
  }
  close $file
  if {![dict size $::cell_of]} {
    error "no cells of the kit in $netlist"
  }
}

proc pin_net {inst pin} {
  set pins [dict get $::pins_of $inst]
  return [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
}

# Source of a net through the given cells: an instance output or a port, with the inversions passed.
# An ICG passes from GCLK to CLK, any other cell from its output to A.
proc trace_back {net {through {BUF HB}}} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $::port_net $net]} {
      set net [dict get $::port_net $net]
    }
    if {![dict exists $::driver $net]} {
      return [list port $net $inversions]
    }
    lassign [dict get $::driver $net] inst pin
    set cell [dict get $::cell_of $inst]
    set passed ""
    foreach prefix $through {
      if {[string match $prefix* $cell]} {
        set passed $prefix
      }
    }
    if {$passed eq ""} {
      return [list $inst $pin $inversions]
    }
    if {$passed in {INV CKINV}} {
      incr inversions
    }
    set net [pin_net $inst [expr {$passed eq "ICG" ? "CLK" : "A"}]]
  }
  return [list loop $net $inversions]
}

proc clock_of {inst} {
  lassign [trace_back [pin_net $inst CLK] {BUF HB INV CKINV ICG}] source name inversions
  return [expr {$source eq "port" && !$inversions ? $name : "$source/$name with $inversions inversions"}]
}

# Chains of the table traced through the netlist: every element fed by the one before through buffers, a
# DLLx1 lockup latch on the launching clock wherever a chain changes clock and nowhere else, every scan flop
# of the netlist on exactly one chain
proc trace_chains {chains} {
  set elements {}
  set file [open $chains]
  if {[gets $file] ne "chain\tposition\tinstance\tclock"} {
    error "$chains has no header line"
  }
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position instance clock
    dict lappend elements $chain [list $position [net_name $instance] $clock]
  }
  close $file

  set faults {}
  set on_chain {}
  set lockups 0
  set ::chain_flops {}
  dict for {chain members} $elements {
    set previous [list port "scan_in\[$chain\]"]
    set previous_clock ""
    set lockup_open 0
    set length 0
    foreach member $members {
      lassign $member position inst clock
      if {![dict exists $::cell_of $inst]} {
        lappend faults "chain $chain: $inst is not in the netlist"
        continue
      }
      set cell [dict get $::cell_of $inst]
      set actual [clock_of $inst]
      if {$actual ne $clock} {
        lappend faults "chain $chain: $inst is clocked by $actual, the table says $clock"
      }
      if {$position eq "-"} {
        incr lockups
        if {![string match DLLx1_* $cell]} {
          lappend faults "chain $chain: lockup $inst is $cell, not DLLx1"
        }
        if {$clock ne $previous_clock} {
          lappend faults "chain $chain: lockup $inst is on $clock, not on the launching clock $previous_clock"
        }
        set lockup_open 1
        set data D
        set output Q
      } else {
        if {![string match SDFH* $cell]} {
          lappend faults "chain $chain: $inst is $cell, not a scan flop"
        }
        if {$position != $length} {
          lappend faults "chain $chain: $inst at position $position, expected $length"
        }
        if {$previous_clock ne "" && $clock ne $previous_clock && !$lockup_open} {
          lappend faults "chain $chain: no lockup latch from $previous_clock to $clock before $inst"
        }
        if {$lockup_open && $clock eq $previous_clock} {
          lappend faults "chain $chain: lockup latch inside the $clock segment before $inst"
        }
        if {[dict exists $on_chain $inst]} {
          lappend faults "$inst is on chains [dict get $on_chain $inst] and $chain"
        }
        dict set on_chain $inst $chain
        dict lappend ::chain_flops $chain $inst
        set lockup_open 0
        incr length
        set data SI
        set output QN
      }
      set source [lrange [trace_back [pin_net $inst $data]] 0 1]
      if {$source ne $previous} {
        lappend faults "chain $chain: $inst/$data comes from [join $source /], not from [join $previous /]"
      }
      set previous [list $inst $output]
      set previous_clock $clock
    }
    set source [lrange [trace_back "scan_out\[$chain\]"] 0 1]
    if {$source ne $previous} {
      lappend faults "chain $chain: scan_out\[$chain\] comes from [join $source /], not from [join $previous /]"
    }
  }
  if {[lsort [dict keys $elements]] ne {0 1 2 3 4 5 6 7}} {
    lappend faults "chains [dict keys $elements] in $chains, not 0 to 7"
  }
  set scan_flops [dict size [dict filter $::cell_of value SDFH*]]
  if {$scan_flops != [dict size $on_chain]} {
    lappend faults "[expr {$scan_flops - [dict size $on_chain]}] scan flops of the netlist are on no chain"
  }
  return [list $faults $lockups]
}

# Every clock gate shifts while scan_en is high
proc trace_clock_gates {} {
  set gates 0
  set faults {}
  dict for {inst cell} $::cell_of {
    if {![string match ICG* $cell]} continue
    incr gates
    set source [trace_back [pin_net $inst SE]]
    if {[lrange $source 0 1] ne {port scan_en}} {
      lappend faults "$inst/SE comes from [join [lrange $source 0 1] /]"
    }
  }
  return [list $gates $faults]
}

# Chain lengths and one probe a flop for the testbench
proc write_chain_table {path} {
  set lengths [dict map {chain flops} $::chain_flops {llength $flops}]
  set file [open $path w]
  puts $file "localparam integer CHAINS = [dict size $lengths];"
  puts $file "localparam integer LONGEST = [tcl::mathfunc::max {*}[dict values $lengths]];"
  puts $file "function integer chain_length(input integer chain);\n  case (chain)"
  dict for {chain length} $lengths {
    puts $file "    $chain: chain_length = $length;"
  }
  puts $file "    default: chain_length = 0;\n  endcase\nendfunction"
  puts $file "task check_flops;\n  begin"
  dict for {chain flops} $::chain_flops {
    set position 0
    foreach inst $flops {
      puts $file "    check_flop($chain, $position, dut.[escaped $inst].QN);"
      incr position
    }
  }
  puts $file "  end\nendtask"
  close $file
  return $lengths
}

# Icarus reports the kit's conditional clock-to-output delays as unsupported, which is harmless at zero delay
proc compile {vvp top include sources} {
  set failed [catch {exec iverilog -g2012 -o $vvp -s $top -I$include {*}$sources 2>@1} output]
  foreach line [split $output \n] {
    if {$line ne "" && ![string match {*sorry: ifnone with an edge-sensitive path*} $line]} {
      puts $line
    }
  }
  if {$failed} {
    error "iverilog failed"
  }
}

proc main {netlist chains out_dir} {
  file mkdir $out_dir
  read_netlist $netlist
  lassign [trace_chains $chains] faults lockups
  lassign [trace_clock_gates] gates gate_faults
  foreach fault [lrange [concat $faults $gate_faults] 0 19] {
    puts "fault: $fault"
  }
  set lengths [write_chain_table $out_dir/chains.svh]
  set flops [tcl::mathop::+ 0 {*}[dict values $lengths]]
  set passed [check scan_chains [expr {![llength $faults]}] \
    "[dict size $lengths] chains of [tcl::mathfunc::min {*}[dict values $lengths]] to [tcl::mathfunc::max {*}[dict values $lengths]] flops, $flops flops, $lockups lockup latches, [llength $faults] faults"]
  set passed [expr {[check scan_clock_gates [expr {$gates && ![llength $gate_faults]}] \
    "[expr {$gates - [llength $gate_faults]}] of $gates clock gates with SE on scan_en"] && $passed}]

  write_cell_models $out_dir/cells.v
  compile $out_dir/scan_shift_sim.vvp scan_shift_sim_tb $out_dir [list $::root/scripts/scan_shift_sim.sv \
    $out_dir/cells.v {*}$::macro_models $netlist]
  set log [exec vvp -n $out_dir/scan_shift_sim.vvp 2>@1]
  set file [open $out_dir/scan_shift_sim.log w]
  puts $file $log
  close $file
  puts [join [lrange [split $log \n] end-12 end] \n]
  set summary [expr {[regexp -line {^\d+ cycles, \d+ checks, \d+ errors$} $log summary] ? $summary : "no summary in the log"}]
  set passed [expr {[check scan_shift [regexp -line {^SCAN SHIFT PASS$} $log] $summary] && $passed}]
  return $passed
}

if {[info exists argv0] && [file tail $argv0] eq "scan_shift_sim.tcl"} {
  if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/scan_shift_sim.tcl NETLIST CHAINS OUT_DIR"
    exit 2
  }
  if {[catch {main {*}$argv} passed]} {
    puts "check scan_shift: FAIL $passed"
    exit 1
  }
  exit [expr {$passed ? 0 : 1}]
}
