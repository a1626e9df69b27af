# Timing ECO on the routed database: parasitics extracted from the wires, then only threshold-voltage swaps,
# which keep every cell's outline and pins, so that no wire changes. A new session's detailed_route routes
# every net again from the guides (runs/2026-12-23-second-route.rst), so a timing ECO that needs wires
# would cost a whole route. Setup takes faster twins (LVT and RVT to SLVT) on the failing paths, hold takes
# slower twins on short paths where setup has room, and slow clock leaf drivers and the drivers of pins near
# the slew limit take their SLVT twin. What needs new buffers or sizes (the rest of hold and slew) stays
# reported; global-route repair and the routing ECO (flow/fix.tcl) keep margins for it. With no violation,
# the routed database passes unchanged.

source flow/util.tcl
source flow/eco_util.tcl

set in_odb $build_dir/8_fix.odb
set out_odb $build_dir/8_eco.odb
# Parasitics of the routing ECO's database, extracted in a session of its own (flow/extract.tcl)
set spef $build_dir/8_fix.spef

load_stage $in_odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func
set_estimate_rc
set_dont_use $::dont_use_cells
set_routing
rename_clashing_nets

# Nets that the swaps change are estimated from placement, so the placement estimate is set first and the
# extracted parasitics then replace it on every routed net. After each batch of swaps this is done again
# (the resizer stops with EST-0104 on cells changed under read parasitics), and timing is updated in full:
# slacks read straight after a swap, without it, were inconsistent on the clock-tree database.
proc reread_parasitics {} {
  estimate_parasitics -placement
  read_spef $::spef
  sta::find_timing_cmd 1
}
reread_parasitics
puts "--- routed (extracted parasitics)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_slack_per_clock
report_check_types -max_slew -max_capacitance -max_fanout
# ECO_REPAIR=0 passes the routed database on with only the renames, for a sign-off run on the route as it is
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0"} {
  puts "ECO_REPAIR=0: the routed database passes unchanged"
  write_stage $out_odb
  exit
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

# Setup: every cell of the worst path into each failing endpoint takes its SLVT twin, launching register
# included, where hold at its outputs keeps the guard. The resizer's own threshold-voltage move crashed here
# (signal 11 in the global router's callback on its first swap), so the swaps are made directly. A pass's
# swaps go in together, timing is updated in full on the extracted parasitics, and a swap that takes hold at
# its outputs under zero is undone.
set hold_guard 5.0
proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}
# Worst slack of a kind (max or min) at the driver pins of an STA instance
proc inst_slack {sta_inst kind} {
  set worst 1e9
  set iter [$sta_inst pin_iterator]
  while {[$iter has_next]} {
    set pin [$iter next]
    if {[$pin is_driver]} {
      set worst [expr {min($worst, [pin_slack $pin $kind])}]
    }
  }
  $iter finish
  return $worst
}
# Cells of the worst path into each endpoint of a kind under a slack, from the endpoint back to the launching
# register (a path lists its pins from the endpoint back to the clock source), the endpoint's own cell left
# out; the clock network ahead of the register is left alone. Every path is read before any slack query or
# swap, since a query may update the timing graph and free them.
set registers [dict create]
foreach reg [all_registers -cells] {
  dict set registers $reg 1
}
proc failing_paths {kind slack} {
  set paths {}
  foreach end [find_timing_paths -path_delay $kind -slack_max $slack -group_path_count 5000 -endpoint_path_count 1] {
    set end_pin [$end pin]
    set end_inst [expr {[$end_pin is_top_level_port] ? "" : [$end_pin instance]}]
    set cells {}
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set sta_inst [$pin instance]
      if {$sta_inst eq $end_inst || $sta_inst in $cells} continue
      lappend cells $sta_inst
      if {[dict exists $::registers $sta_inst]} break
    }
    lappend paths [list $end_pin $cells]
  }
  return $paths
}
# A pass's swaps, each {inst sta_inst master twin ...}, go in together and timing is updated in full; the
# undone ones take their master back
proc apply_swaps {swaps} {
  foreach swap $swaps {
    lassign $swap inst sta_inst master twin
    $inst swapMaster $twin
  }
  reread_parasitics
}
proc undo_swaps {swaps} {
  foreach swap $swaps {
    lassign $swap inst sta_inst master
    $inst swapMaster $master
  }
  if {[llength $swaps]} {
    reread_parasitics
  }
  return [llength $swaps]
}
proc swappable {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]] && [vt_of $master] ne ""}]
}
set setup_swaps 0
set setup_undone 0
for {set pass 1} {$pass <= 10 && [sta::worst_slack_cmd max] < 0} {incr pass} {
  set paths [failing_paths max 0]
  set swaps {}
  set taken [dict create]
  foreach path $paths {
    foreach sta_inst [lindex $path 1] {
      set inst [sta::sta_to_db_inst $sta_inst]
      if {[dict exists $taken $inst] || ![swappable $inst]} continue
      set master [$inst getMaster]
      if {[vt_of $master] eq "SL"} continue
      set twin [vt_twin $master SL]
      if {$twin eq "NULL" || [inst_slack $sta_inst min] < $hold_guard} continue
      lappend swaps [list $inst $sta_inst $master $twin]
      dict set taken $inst 1
    }
  }
  apply_swaps $swaps
  set undone [undo_swaps [lmap swap $swaps {
    if {[inst_slack [lindex $swap 1] min] < 0} {set swap} else continue
  }]]
  incr setup_swaps [expr {[llength $swaps] - $undone}]
  incr setup_undone $undone
  puts [format "setup pass %d: %d endpoints under 0 ps, %d swaps, %d undone; worst setup %.1f ps, worst hold %.1f ps" \
    $pass [llength $paths] [llength $swaps] $undone [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {[llength $swaps] == $undone} break
}
puts "setup: $setup_swaps swaps to SLVT kept, $setup_undone undone"

# Hold: each endpoint under the target gives one cell of its worst short path, the nearest to the endpoint
# whose outputs keep the setup guard, its next slower twin (SLVT to LVT to RVT). The swaps of a pass go in
# together and are judged after a full update on the extracted parasitics: a swap whose endpoint gained no
# hold slack, or whose outputs fell under zero setup slack, is undone. A weaker driver on a long wire can slow
# the data slew enough to raise the flop's hold time by more than it delays the data. The endpoint's own cell,
# clock gates and macros keep theirs.
set hold_target 2.0
set setup_guard 30.0
set slower {SL L L R}
set hold_swaps 0
set hold_undone 0
for {set pass 1} {$pass <= 4 && [sta::worst_slack_cmd min] * 1e12 < $hold_target} {incr pass} {
  set swaps {}
  set taken [dict create]
  set paths [failing_paths min $hold_target]
  foreach path $paths {
    lassign $path end_pin cells
    foreach sta_inst $cells {
      set inst [sta::sta_to_db_inst $sta_inst]
      if {[dict exists $taken $inst]} break
      set master [$inst getMaster]
      if {![swappable $inst]} continue
      set vt [vt_of $master]
      if {$vt eq "R"} continue
      set twin [vt_twin $master [dict get $slower $vt]]
      if {$twin eq "NULL" || [inst_slack $sta_inst max] < $setup_guard} continue
      lappend swaps [list $inst $sta_inst $master $twin $end_pin [pin_slack $end_pin min]]
      dict set taken $inst 1
      break
    }
  }
  apply_swaps $swaps
  set undone [undo_swaps [lmap swap $swaps {
    lassign $swap inst sta_inst master twin end_pin before
    if {[pin_slack $end_pin min] <= $before + 0.05 || [inst_slack $sta_inst max] < 0} {set swap} else continue
  }]]
  incr hold_swaps [expr {[llength $swaps] - $undone}]
  incr hold_undone $undone
  puts [format "hold pass %d: %d endpoints under %.1f ps, %d swaps, %d undone; worst hold %.1f ps, worst setup %.1f ps" \
    $pass [llength $paths] $hold_target [llength $swaps] $undone [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {[llength $swaps] == $undone} break
}
puts "hold: $hold_swaps swaps to slower twins kept, $hold_undone undone"

# Slew: the sign-off extraction read 12 pins over the kit's 320 ps limit at SS where this session's read one
# (the route of 436fe36), so the drivers of every pin over 90% of the limit take their SLVT twin, where hold
# at their outputs keeps the guard. The tighter limit holds only in this session, and the kit's is set back.
set slew_share 0.9
set_max_transition [expr {320.0 * $slew_share}] [current_design]
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set log [utl::teeStringEnd]
  set pins {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
set slew_swaps 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set violators [slew_violators]
  set swaps {}
  set taken [dict create]
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin net] eq "NULL"} continue
    set driver ""
    set iter [[$pin net] pin_iterator]
    while {[$iter has_next]} {
      set other [$iter next]
      if {[$other is_driver] && ![$other is_top_level_port]} {
        set driver $other
      }
    }
    $iter finish
    if {$driver eq ""} continue
    set sta_inst [$driver instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    if {[dict exists $taken $inst] || ![swappable $inst] || [vt_of [$inst getMaster]] eq "SL"} continue
    set twin [vt_twin [$inst getMaster] SL]
    if {$twin eq "NULL" || [inst_slack $sta_inst min] < $hold_guard} continue
    lappend swaps [list $inst $sta_inst [$inst getMaster] $twin]
    dict set taken $inst 1
  }
  apply_swaps $swaps
  incr slew_swaps [llength $swaps]
  puts [format "slew pass %d: %d pins over %.0f ps, %d drivers to SLVT; %d over after it; worst setup %.1f ps, worst hold %.1f ps" \
    $pass [llength $violators] [expr {320.0 * $slew_share}] [llength $swaps] [llength [slew_violators]] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {![llength $swaps]} break
}
set_max_transition 320.0 [current_design]
puts "slew: $slew_swaps drivers to SLVT"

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
