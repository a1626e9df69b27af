# Timing ECO on the routed database: parasitics extracted from the wires, then only threshold-voltage swaps,
# which keep every cell's outline and pins, so that no wire changes. OpenROAD's detailed router routes every
# net again from the guides on each call (an incremental try on 40c70c3 assigned tracks to all nets again and
# read 854,297 markers at 30% of its first round, runs/2026-12-23-second-route.rst), and a second route costs
# as much as the first. Setup takes faster twins (LVT to SLVT) in the resizer restricted to that move, and slow
# clock leaf drivers take their SLVT twin. Hold misses and electrical limits, which need new buffers or sizes,
# stay reported; global-route repair keeps a hold margin for them. With no violation, the routed database
# passes unchanged.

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

# Twins of a cell in the other threshold voltages; every pin shape and the outline are the same in the kit's
# LEF views of the three flavours, which differ only in the implant layers
proc vt_twin {master vt} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$vt]
}
proc vt_of {master} {
  return [expr {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt] ? $vt : ""}]
}

proc snapshot_insts {} {
  set insts [dict create]
  foreach inst [$::block getInsts] {
    dict set insts [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $insts
}

# Clock pins whose slew at SS is over 60 ps, and their drivers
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

proc violations {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] [llength [slow_clock_drivers]]]
}
lassign [violations] setup_slack hold_slack electrical slow_clocks
puts "clock leaf drivers over 60 ps: $slow_clocks"
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && $slow_clocks == 0} {
  puts "no violation: the routed database passes unchanged"
  write_stage $out_odb
  exit
}
set insts_before [snapshot_insts]

# Slow clock leaf drivers take their SLVT twin
foreach inst [slow_clock_drivers] {
  set twin [vt_twin [$inst getMaster] SL]
  if {$twin eq "NULL" || $twin eq [$inst getMaster]} continue
  puts "clock leaf driver [$inst getName]: [[$inst getMaster] getName] to [$twin getName]"
  $inst swapMaster $twin
}
puts "clock leaf drivers over 60 ps after the swaps: [llength [slow_clock_drivers]]"

# Cells changed under read parasitics stop the resizer (EST-0104), so the parasitics are read again; the wires
# are unchanged
proc reread_parasitics {} {
  estimate_parasitics -placement
  read_spef $::spef
  sta::find_timing_cmd 1
}
reread_parasitics

# Setup: the resizer with its threshold-voltage move alone. It estimates the nets of the cells it swaps from
# placement, so after each round every net takes its extracted parasitics again and timing is updated in full
# before the slack is read.
for {set round 1} {$round <= 3 && [sta::worst_slack_cmd max] < 0} {incr round} {
  repair_timing -setup -sequence vt_swap -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_buffering -skip_buffer_removal -skip_last_gasp
  reread_parasitics
  puts [format "setup round %d: worst setup %.1f ps, worst hold %.1f ps" $round \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Nothing but masters of equal outline may have changed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} {
    error "the ECO added $name, which would need routing"
  }
  lassign [dict get $insts_before $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    error "the ECO moved $name"
  }
  if {[$inst getMaster] eq $master} continue
  if {[vt_twin $master [vt_of [$inst getMaster]]] ne [$inst getMaster]} {
    error "the ECO changed $name from [$master getName] to [[$inst getMaster] getName], not a threshold twin"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $insts_before]} {
  error "the ECO removed cells"
}
puts "ECO: $swapped threshold-voltage swaps, no cell added, moved or resized, no wire changed"
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {[vt_of [$inst getMaster]] eq "SL"} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d core cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
reread_parasitics
puts "--- after the ECO (extracted parasitics of the unchanged wires)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_slack_per_clock
report_check_types -max_slew -max_capacitance -max_fanout
write_stage $out_odb
