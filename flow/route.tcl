# Routing on M2 to M7: global route and repair (ROUTE_STAGE=global), then detailed route (ROUTE_STAGE=detail)

source flow/util.tcl

set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "global"}]
# Repair margins at global route, in ps. The route of 40c70c3 read +0.4 ps setup and +5.0 ps hold at global
# route and -110.3 ps and -10.2 ps once extracted (runs/2026-12-23-second-route.rst), so global-route repair
# aims above zero; the ECO stage's threshold-voltage swaps take the rest without moving a wire.
set setup_margin 25.0
set hold_margin 15.0
proc setup_session {odb} {
  load_stage $odb
  set ::block [ord::get_db_block]
  set ::clock_tree_built 1
  read_constraints func
  set_estimate_rc
  set_dont_use $::dont_use_cells
  set_routing
}

# Markers in a router report (congestion or DRC), each opened by a "violation type:" line
proc count_markers {path} {
  set markers 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
  return $markers
}

proc report_stage {label} {
  puts "--- $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_slack_per_clock
}

if {$stage eq "global"} {
  setup_session $build_dir/7_cts.odb

  # Left congested, the router spends hours taking the clock nets' rules off one at a time, so it stops after
  # 30 rounds, and the markers of its congestion report (written only when overflow is left) are counted
  file delete $build_dir/8_congestion.rpt
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build_dir/8_congestion.rpt -verbose
  set overflow [expr {[file exists $build_dir/8_congestion.rpt] ? [count_markers $build_dir/8_congestion.rpt] : 0}]
  puts "global route congestion markers: $overflow"
  estimate_parasitics -global_routing
  report_stage "global route"

  # Repair inside the router's incremental mode, which must start before the netlist changes: started after
  # them, it kept the old routes of repaired nets, and setup read +0.2 ps before the reroute and -224.7 ps
  # after it. A second round repairs what the reroute moved.
  foreach round {1 2} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_hold $hold_margin
    legalize
    global_route -end_incremental -congestion_report_file $build_dir/8_congestion_incremental.rpt
    estimate_parasitics -global_routing
    report_stage "global route after repair round $round"
  }

  # Fill goes in before detailed routing, because decap cells added around finished wires can break
  # their spacing
  filler_placement [fill_masters]
  check_placement
  connect_supplies
  check_supplies

  write_stage $build_dir/8_grt.odb
} elseif {$stage eq "detail"} {
  setup_session $build_dir/8_grt.odb
  if {![grt::have_routes]} {
    error "$build_dir/8_grt.odb holds no global routes"
  }

  # The router's first three rounds took 23, 36 and 23 minutes on 14 threads and left 23,036, 5,259 and 3,984
  # markers (runs/2026-12-23-second-route.rst); later rounds work only where markers are left. The stage stops
  # after round ROUTE_LAST_ROUND (rounds count from 0, so the default of 6 runs seven) and saves the database
  # with its markers counted. Every detailed_route call routes all nets again from the guides, so the ECO
  # stage changes no wire.
  set last_round [expr {[info exists ::env(ROUTE_LAST_ROUND)] ? $::env(ROUTE_LAST_ROUND) : 6}]
  detailed_route -output_drc $build_dir/8_route_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter $last_round
  puts "router markers after rounds 0 to $last_round of detailed routing: [count_markers $build_dir/8_route_drc.rpt]"

  # ASAP7's technology LEF has no antenna rules and the kit no diode, so any violation stops the flow
  set antennas [check_antennas -report_file $build_dir/8_antennas.rpt]
  if {$antennas} {
    error "$antennas antenna violations"
  }

  write_stage $build_dir/8_route.odb
} else {
  error "ROUTE_STAGE is global or detail, not $stage"
}
