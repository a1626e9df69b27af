# Routing ECO on the detailed-route database (8_fix): slew buffers judged on the extracted wires, then every
# signal net routed again from its guides with more rounds.
#
# Global-route estimates do not find the nets that break the slew limit once routed: on the route of 3903af3,
# u_scl.u_pe_array.cell_9406/A1 read 250 ps at global route and 331 ps extracted (335.4 ps in the sign-off
# check), while register-file pins that read 315 ps at global route stayed under 290 ps extracted. The nets
# over the limit are high-fanout nets whose placement repair buffer stands 25 to 40 um from its loads. So the
# first detailed route is extracted (8_route.spef), every net with a sink over the target gets a buffer at the
# centroid of each cluster of its slow sinks, and the buffers are legalized with every other cell locked.
#
# OpenROAD's detailed router routes every net again from the guides when it starts in a new session, and an
# attempt that kept the old wires read 854,297 markers at 30% of its first round
# (runs/2026-12-23-second-route.rst). So every signal wire is removed, the guides are kept (the changed nets
# take theirs from the global router's incremental mode), and the router runs up to FIX_LAST_ROUND rounds
# (default 20, counted from 0); it stops earlier once no marker is left.

source flow/util.tcl
source flow/eco_util.tcl

set in_odb $build_dir/8_route.odb
set spef $build_dir/8_route.spef
set out_odb $build_dir/8_fix.odb
# Slew target in ps for the extracted first route, below the kit's 320 ps: the sign-off check read 335.4 ps where
# this extraction read 331.1 ps on the same pin, and the second route moves every wire
set slew_limit 320.0
set slew_target 290.0
# Sinks over this share of the target move to the new buffer
set slow_share 0.9
# Slow sinks are grouped by location, at most this many within this span (width plus height, um)
set cluster_count 32
set cluster_span 30.0
set buffer_master BUFx6f_ASAP7_75t_SL
set repeater_below 4
set last_round [expr {[info exists ::env(FIX_LAST_ROUND)] && $::env(FIX_LAST_ROUND) ne "" ? $::env(FIX_LAST_ROUND) : 20}]

load_stage $in_odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_constraints func
set_estimate_rc
set_dont_use $::dont_use_cells
set_routing
rename_clashing_nets
if {![grt::have_routes]} {
  error "$in_odb holds no global routes"
}

# The first route's wires, extracted; cells and nets without parasitics keep the placement estimate
proc read_parasitics {} {
  estimate_parasitics -placement
  read_spef $::spef
  sta::find_timing_cmd 1
}
read_parasitics

# Sink pins over a slew, from the checker's report, as a dictionary of instance pins and slews
proc slow_sinks {limit} {
  set_max_transition $limit [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set log [utl::redirectStringEnd]
  set_max_transition $::slew_limit [current_design]
  set pins {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "slow pin $name is not an instance pin"
      }
      dict set pins [sta::sta_to_db_pin $pin] $slew
    } elseif {[regexp {VIOLATED} $line]} {
      error "unparsed line of the slew report: $line"
    }
  }
  return $pins
}

proc report_slews {label} {
  set over_limit [slow_sinks $::slew_limit]
  puts [format "%s: %d pins over %.0f ps, %d over %.0f ps" $label [dict size [slow_sinks $::slew_target]] \
    $::slew_target [dict size $over_limit] $::slew_limit]
  foreach {iterm slew} [lrange $over_limit 0 19] {
    puts [format "  %s/%s (net %s): %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [[$iterm getNet] getName] $slew]
  }
  report_worst_slack -max
  report_worst_slack -min
}
report_slews "first route, extracted"

# Nets with a sink over the target. The timing ECO (flow/eco.tcl) gives the drivers of pins near the limit
# their SLVT twin, which takes most of them under it: on the route of 3903af3, 54 pins read over 320 ps
# extracted before its swaps and 20 in the sign-off check after them. So each such driver takes its SLVT twin
# here for the judgement alone, and only the nets still over the target get buffers.
proc nets_over {limit} {
  set nets [dict create]
  foreach iterm [dict keys [slow_sinks $limit]] {
    dict set nets [[$iterm getNet] getName] 1
  }
  return [dict keys $nets]
}
set trial_swaps {}
foreach net_name [nets_over $slew_target] {
  set driver [driver_of [$block findNet $net_name]]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  set twin [vt_twin $master SL]
  if {[$master isBlock] || $twin eq "NULL" || $twin eq $master} continue
  $inst swapMaster $twin
  lappend trial_swaps [list $inst $master]
}
read_parasitics
set nets [nets_over $slew_target]
# Every sink over the slow share of the target moves to a new buffer
set slow [slow_sinks [expr {$slew_target * $slow_share}]]
puts "nets over $slew_target ps with their drivers' SLVT twins (the timing ECO's swap), [llength $trial_swaps] tried: \
  [llength $nets]"
foreach swap $trial_swaps {
  lassign $swap inst master
  $inst swapMaster $master
}
read_parasitics

global_route -start_incremental
remove_fillers
set buffers {}
set master [$db findMaster $buffer_master]
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    error "net $net_name is over the slew target but may not be buffered"
  }
  set points {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr sinks
    if {![dict exists $slow $iterm]} continue
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set groups [cluster_by_location $points $cluster_count [ord::microns_to_dbu $cluster_span]]
  foreach group $groups {
    set x [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    # A group of a few sinks is slow through the wire to it rather than its load, so its buffer goes halfway
    # between the driver and the group, as a repeater; a larger group's buffer goes to its centroid
    if {[llength $group] < $repeater_below && $driver ne ""} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    set name fix_slew_[llength $buffers]
    set buffer [new_cell $master $name [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]]
    set new_net [odb::dbNet_create $block $name]
    $new_net setSigType SIGNAL
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    puts [format "%s: %s of %s, %d of its %d sinks, at (%.1f, %.1f) um" $name $buffer_master $net_name \
      [llength $group] $sinks [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y]]
    lappend buffers $buffer
  }
}
puts "slew buffers: [llength $buffers] on [llength $nets] nets"

# Only the new buffers move: every other cell is locked while they are legalized
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $buffers} continue
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach buffer $buffers {
  lassign [$buffer getLocation] x y
  puts [format "%s legalized at (%.2f, %.2f) um" [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
filler_placement [fill_masters]
check_placement
connect_supplies
check_supplies
global_route -end_incremental -congestion_report_file $build_dir/8_fix_congestion.rpt
# The first route's parasitics name the old sinks of the buffered nets (STA-1651 for each), and the new pins
# have none, so these figures are a rough guide only; the timing ECO reads the second route extracted
suppress_message STA 1651
read_parasitics
report_slews "with the slew buffers, their nets estimated"

# Every signal wire is removed and routed again from the guides
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "signal wires removed: $removed"
stamp "before detailed route"
detailed_route -output_drc $build_dir/8_fix_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter $last_round
set markers 0
set file [open $build_dir/8_fix_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file
puts "router markers after rounds 0 to $last_round of the second detailed route: $markers"
stamp "detailed route"

set antennas [check_antennas -report_file $build_dir/8_fix_antennas.rpt]
if {$antennas} {
  error "$antennas antenna violations"
}
write_stage $out_odb
