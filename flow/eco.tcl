# Timing ECO on the routed database: parasitics extracted from the wires, setup, hold and electrical repair,
# new and resized cells legalized with every other cell locked, and only the nets whose pins changed or moved
# routed again, in the router's incremental mode. With no violation left, the routed database passes unchanged.

source flow/util.tcl

set hold_margin 5.0
set in_odb $build_dir/8_route.odb
set out_odb $build_dir/8_eco.odb
set spef $build_dir/8_eco.spef

load_stage $in_odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func
set_estimate_rc
set_dont_use $::dont_use_cells
set_routing

# Parasitics of the routed wires, extracted with the platform's rules. Nets that the repair changes are estimated
# from placement, so the placement estimate is set first and the extraction then replaces it on every routed net.
define_process_corner -ext_model_index 0 X
proc extract {label} {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  file delete $::spef
  write_spef $::spef
  if {![file exists $::spef]} {
    error "no parasitics extracted"
  }
  read_spef $::spef
  puts "--- $label (extracted parasitics)"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  report_slack_per_clock
  report_check_types -max_slew -max_capacitance -max_fanout
}

# Pins of each signal net, and the master and place of each instance
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc snapshot {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
  }
  set insts [dict create]
  foreach inst [$::block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $insts]
}

# Yosys reads no netlist in which a net and a cell share a name (the clock tree stage gave an SRAM clock leaf
# buffer and its output net one name), so such nets take a suffix
proc rename_clashing_nets {} {
  set renamed 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$::block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    if {[$::block findNet $new_name] ne "NULL"} {
      error "net $name shares its name with a cell, and $new_name is taken"
    }
    $net rename $new_name
    if {[$net getName] ne $new_name} {
      error "net $name shares its name with a cell and could not be renamed"
    }
    incr renamed
  }
  puts "nets renamed apart from cells: $renamed"
}

rename_clashing_nets
extract "routed"
# ECO_REPAIR=0 passes the routed database on with only the renames, for a sign-off run on the route as it is
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0"} {
  puts "ECO_REPAIR=0: the routed database passes unchanged"
  write_stage $out_odb
  exit
}
# Clock leaf drivers whose sinks see over 60 ps of slew at SS take the next stronger cell. Placement
# estimates showed none, and the first routed tree left 10 register clock pins at 92.7 ps at TT.
proc slow_clock_drivers {} {
  set drivers {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 60.0} continue
    set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne ""} {
      dict set drivers [$driver getInst] 1
    }
  }
  return [dict keys $drivers]
}
set slow_clocks [slow_clock_drivers]
puts "clock leaf drivers over 60 ps: [llength $slow_clocks]"

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && ![llength $slow_clocks]} {
  puts "no violation: the routed database passes unchanged"
  write_stage $out_odb
  exit
}

lassign [snapshot] nets_before insts_before
remove_fillers
global_route -start_incremental
set stronger [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L \
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L]
foreach inst $slow_clocks {
  set master [[$inst getMaster] getName]
  if {[dict exists $stronger $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    puts "clock leaf driver [$inst getName]: $master to [dict get $stronger $master]"
  }

  # A tree buffer that sits up to 45 um from its sinks, across an SRAM, moves to their middle
  if {![string match BUF* $master] || [string match sram_clock_* [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
  puts [format "clock leaf driver %s moved to (%.1f, %.1f) um" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Cells changed under read parasitics stop the resizer (EST-0104), so the parasitics are read again
estimate_parasitics -placement
read_spef $spef
repair_design
repair_timing -setup -repair_tns 100
repair_hold $hold_margin

# Only new, resized and moved cells move: every other placed cell is locked through legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts_before $name]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $insts_before $name] ne $now} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A net is routed again when its pins changed, or when a cell on it is new, resized or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $now} {
    dict set moved $name 1
  }
}
set destroyed 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {!$touched} continue
  if {![dict exists $nets_before $name]} {
    incr new_nets
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $moved] new, resized or moved cells, $destroyed nets unrouted, $new_nets new nets"
global_route -end_incremental -congestion_report_file $build_dir/8_eco_congestion.rpt

filler_placement [fill_masters]
check_placement
connect_supplies
check_supplies

# ECO_ROUTE_LAST_ROUND stops the router after that round (counted from 0), as in the route stage
set route_rounds {}
if {[info exists ::env(ECO_ROUTE_LAST_ROUND)] && $::env(ECO_ROUTE_LAST_ROUND) ne ""} {
  set route_rounds [list -droute_end_iter $::env(ECO_ROUTE_LAST_ROUND)]
}
file delete $build_dir/8_eco_drc.rpt
detailed_route -output_drc $build_dir/8_eco_drc.rpt -save_guide_updates -verbose 1 {*}$route_rounds
if {[file exists $build_dir/8_eco_drc.rpt]} {
  set report [open $build_dir/8_eco_drc.rpt]
  puts "router markers after the ECO: [regexp -all -line {^\s*violation type:} [read $report]]"
  close $report
} else {
  puts "router markers after the ECO: no marker report written"
}
set antennas [check_antennas -report_file $build_dir/8_eco_antennas.rpt]
if {$antennas} {
  error "$antennas antenna violations"
}
extract "after the ECO"
write_stage $out_odb
