# Routing of the 1 GHz grade. Detailed routing (ROUTE_STAGE=detail) is the release's stage (flow/route.tcl); global
# routing and its repair (ROUTE_STAGE=global) work differently, for the two reasons below, and are written here.
#
# Layers. On the grade's clock-tree database the global router's layer assignment put the register file's select
# and crossbar nets on M2 and M3 (56 and 39 ohm/um in the fitted RC), where a 40 um run to 40 to 60 loads took up
# to 185 ps of wire delay that the placement estimate read as 28 ps: setup read -225.6 ps and -55.2 ns TNS before
# repair. With -resistance_aware, which weighs wire resistance in the layer assignment, the same database read
# -42.0 ps and -2.26 ns, with no overflow. Each call of global_route sets the router's mode from its own flags,
# so every call here, the incremental ones too, takes the flag.
#
# Repair. The release's stage repairs setup and then hold to a 15 ps margin in each of two rounds. On the fourth
# attempt's clock-tree database, from -52.5 ps after the resistance-aware route, its first round ended at -131.7
# ps once the repaired nets were routed again: the hold buffers (1.4% of the cell area in that round) stand on
# the D pins that the setup paths end on. The same round with a 5 ps hold margin ended at -20.5 ps, and without
# hold repair at +3.0 ps and 0 TNS, with hold at -4.3 ps (runs/2026-12-25-1ghz-closure.rst). A reroute of every
# net after the repair read -126 to -148 ps, so only the repaired nets are routed again, as in the release. So the
# grade repairs setup alone in the first round, and setup and then hold to a small margin in the second; the
# timing ECO after extraction swaps thresholds for what is left.

if {![info exists ::env(ROUTE_STAGE)] || $::env(ROUTE_STAGE) ne "global"} {
  rename global_route released_global_route
  proc global_route {args} {
    return [released_global_route -resistance_aware {*}$args]
  }
  source flow/route.tcl
  return
}

source flow/util.tcl

set setup_margin 25.0
set hold_margin 2.0
load_stage $build_dir/7_cts.odb
set ::block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func
set_estimate_rc
set_dont_use $::dont_use_cells
set_routing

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

# As in the release, the router stops after 30 rounds against congestion and the markers of its congestion report
# (written only when overflow is left) are counted
file delete $build_dir/8_congestion.rpt
global_route -resistance_aware -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build_dir/8_congestion.rpt -verbose
set overflow [expr {[file exists $build_dir/8_congestion.rpt] ? [count_markers $build_dir/8_congestion.rpt] : 0}]
puts "global route congestion markers: $overflow"
estimate_parasitics -global_routing
report_stage "global route"

# Repair inside the router's incremental mode, started before the netlist changes, as in the release
foreach round {1 2} {
  global_route -resistance_aware -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  if {$round == 2} {
    repair_hold $hold_margin
  }
  legalize
  global_route -resistance_aware -end_incremental -congestion_report_file $build_dir/8_congestion_incremental.rpt
  estimate_parasitics -global_routing
  report_stage "global route after repair round $round"
}

# Fill goes in before detailed routing, as in the release
filler_placement [fill_masters]
check_placement
connect_supplies
check_supplies

write_stage $build_dir/8_grt.odb
