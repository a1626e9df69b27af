# Wire estimates against the extraction of one route, for scripts/fit_rc.py (flow/rc_fit.mk)

source flow/util.tcl
source flow/eco_util.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set step [setting RC_FIT_STEP ""]
set out_dir [setting RC_FIT_DIR build/1ghz/rc_fit]
set grt_odb [setting RC_FIT_GRT_ODB build/flow/8_grt.odb]
set route_odb [setting RC_FIT_ROUTE_ODB build/flow/8_route.odb]
set route_spef [setting RC_FIT_SPEF build/flow/8_route.spef]
set fitted_rc [setting RC_FIT_RC flow/1ghz/estimate_rc.tcl]

proc require {path what} {
  if {![file isfile $path]} {
    error "rc fit: $what $path is missing"
  }
}
file mkdir $out_dir

# Database with the release's constraints, clock trees propagated, nets named as in its extraction
proc open_database {odb} {
  load_stage $odb
  rename_clashing_nets
  set ::clock_tree_built 1
  read_constraints func
  set_routing
  if {![grt::have_routes]} {
    error "rc fit: $odb holds no global routes"
  }
}

# Every instance with its master and every net with its pins, to show that two databases hold one netlist
proc write_netlist {file} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    lappend lines "inst [$inst getName] [[$inst getMaster] getName]"
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    lappend lines "net [$net getName] [join [lsort $pins]]"
  }
  set out [open $file w]
  puts $out [join [lsort $lines] \n]
  close $out
}

# Worst slack of every endpoint and the startpoint of its path: setup at SS, hold at FF and at SS
proc write_slacks {file} {
  set slacks {}
  foreach {column corner delay} {0 slow max 1 fast min 2 slow min} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      if {![dict exists $slacks $pin]} {
        dict set slacks $pin {{} {} {} {} {} {}}
      }
      set row [dict get $slacks $pin]
      set old [lindex $row $column]
      if {$old eq "" || $slack < $old} {
        lset row $column $slack
        lset row [expr {$column + 3}] $start
        dict set slacks $pin $row
      }
    }
  }
  if {![dict size $slacks]} {
    error "rc fit: no timing path"
  }
  set out [open $file w]
  puts $out "endpoint\tsetup_ss\thold_ff\thold_ss\tstart_setup_ss\tstart_hold_ff\tstart_hold_ss"
  dict for {pin row} $slacks {
    puts $out [join [list $pin {*}$row] \t]
  }
  close $out
  puts "wrote $file: [dict size $slacks] endpoints, worst setup [format %.1f [worst_slack -max]] ps,\
    worst hold [format %.1f [worst_slack -min]] ps"
}

# Clock arrival at every register and SRAM clock pin, by instance, midway between early and late as the
# constraints' port budgets take it
proc write_clock_arrivals {file} {
  set out [open $file w]
  puts $out "instance\tclock\tcorner\tarrival"
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        puts $out [join [list [get_full_name [$pin instance]] $clock $corner [format %.3f [expr {$time * 1e12}]]] \t]
      }
    }
  }
  close $out
}

# Nets driven from the clock network, clock trees and gated clocks
proc write_clock_nets {file} {
  set out [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [sta::is_clock [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]} {
        puts $out [$net getName]
        break
      }
    }
  }
  close $out
}

# Pins of the worst setup paths at SS, whose data nets the fit weighs
proc write_worst_paths {file count} {
  set paths [find_timing_paths -scenes slow -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  set out [open $file w]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      puts $out "$endpoint\t[get_full_name [get_property $point pin]]"
    }
  }
  close $out
}

# Estimate into a SPEF file per corner; the corners share one wire model, so the fast one is dropped
proc estimate {mode name} {
  estimate_parasitics -$mode -spef_file $::out_dir/$name.spef
  file delete $::out_dir/${name}_fast.spef
  if {![file exists $::out_dir/${name}_slow.spef]} {
    error "rc fit: estimate_parasitics wrote no $::out_dir/${name}_slow.spef"
  }
}

proc set_all_layers {resistance capacitance via_resistance} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach via {V1 V2 V3 V4 V5 V6 V7} {
    set_layer_rc -via $via -resistance $via_resistance
  }
}

proc set_wires {class resistance_h capacitance_h resistance_v capacitance_v} {
  set_wire_rc -$class -h_resistance $resistance_h -h_capacitance $capacitance_h -v_resistance $resistance_v \
    -v_capacitance $capacitance_v
}

if {$step eq "route"} {
  # Extracted timing and routed lengths on the routed database
  require $route_odb "routed database"
  require $route_spef "extraction"
  open_database $route_odb
  write_netlist $out_dir/route.netlist
  utl::redirectFileBegin $out_dir/route_lengths.log
  report_wire_length -net [get_nets *] -global_route -detailed_route -verbose -file $out_dir/route_lengths.txt
  utl::redirectFileEnd
  utl::teeStringBegin
  read_spef $route_spef
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    error "rc fit: [llength $warnings] warnings while reading $route_spef, first: [lindex $warnings 0]"
  }
  write_slacks $out_dir/slack_extracted.tsv
  write_clock_arrivals $out_dir/clock_extracted.tsv
  write_worst_paths $out_dir/worst_paths.tsv 1000
} elseif {$step eq "probe"} {
  require $grt_odb "global-route database"
  open_database $grt_odb
  write_netlist $out_dir/grt.netlist
  write_clock_nets $out_dir/clock_nets.txt

  # The platform's estimates, as the release's stages used them
  set_estimate_rc
  estimate global_routing platform_grt
  write_slacks $out_dir/slack_platform_grt.tsv
  write_clock_arrivals $out_dir/clock_platform_grt.tsv
  estimate placement platform_placement
  write_slacks $out_dir/slack_platform_placement.tsv
  write_clock_arrivals $out_dir/clock_platform_placement.tsv

  # Wire lengths and via counts as the estimator sees them. Each probe gives one layer 1 kohm/um and 1 fF/um
  # and its lower cut layer 1e6 kohm a via, everything else nothing: a net's capacitance reads its length on
  # that layer, its resistors under 1e5 its length again, and those over 1e5 its vias.
  set_wires signal 0 0 0 0
  set_wires clock 0 0 0 0
  foreach index {1 2 3 4 5 6 7} {
    set_all_layers 0 0 0
    set_layer_rc -layer M$index -resistance 1 -capacitance 1
    set_layer_rc -via V$index -resistance 1e6
    estimate global_routing probe_grt_M$index
  }

  # Steiner lengths of the placement estimate: capacitance reads the horizontal length and resistance the whole
  # length, signal and clock nets in turn. The estimator refuses a signal capacitance of zero, so the clock
  # probe gives signal wires 1e-9 fF/um.
  set_all_layers 0 0 0
  set_wires signal 1 1 1 0
  estimate placement probe_placement_signal
  set_wires signal 0 1e-9 0 1e-9
  set_wires clock 1 1 1 0
  estimate placement probe_placement_clock
} elseif {$step eq "check"} {
  require $grt_odb "global-route database"
  require $fitted_rc "fitted wire model"
  open_database $grt_odb
  source $fitted_rc
  estimate global_routing fitted_grt
  write_slacks $out_dir/slack_fitted_grt.tsv
  write_clock_arrivals $out_dir/clock_fitted_grt.tsv
  estimate placement fitted_placement
  write_slacks $out_dir/slack_fitted_placement.tsv
  write_clock_arrivals $out_dir/clock_fitted_placement.tsv
} else {
  error "rc fit: RC_FIT_STEP is route, probe or check, not '$step'"
}
