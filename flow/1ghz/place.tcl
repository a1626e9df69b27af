# Placement of the 1 GHz grade: the release's stage (flow/place.tcl) with a setup margin, repair buffers kept in
# the decoder regions they stand in, and short repair rounds after legalization until they stop gaining

source flow/util.tcl

# Setup repair's buffers that stand inside a decoder region join it before each legalization after repair.
# They join no group when they are made, and the legalizer moves every cell that is not a member out of a
# region, so the buffers landed at the regions' edges, up to 33 um from their loads, and each legalization took
# back most of what its repair round had gained. The port and electrical repair buffers stay out: with those
# 948 joined too, the regions tipped into edge packing.
proc join_repair_buffers {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[string first . $name] >= 0 || [string match *_reg $name] || [string match cell_* $name]} continue
    if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry group x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "repair buffers joined to the region they stand in: $joined"
}

load_stage $build_dir/4_scan.odb
read_constraints func
set_estimate_rc
set ::env(MIN_ROUTING_LAYER) $min_signal_layer
set ::env(MAX_ROUTING_LAYER) $max_signal_layer
set ::env(MIN_CLK_ROUTING_LAYER) $min_clock_layer
source $platform_dir/fastroute.tcl
check_constrained

# Synthesis cells only until timing repair, which may also take SLVT
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
unset_dont_use {SDF*}

# One tie cell per load, placed beside it and legalized with the rest
foreach tie [list $tie_lo $tie_hi] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Global placement. The register file's region holds its cells at 55%, so the target is 0.6.
set density [expr {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne "" ? $::env(PLACE_DENSITY) : 0.6}]
# Global placement counts every placement blockage as fixed area inside every region (GPL-0019 shows a
# negative utilization, then GPL-0305), so the keep-out's blockage is lifted while it runs. The keep-out
# has no rows, and the blockage is back before legalization.
set lifted {}
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
  odb::dbBlockage_destroy $blockage
}
global_placement -timing_driven -routability_driven -density $density -routability_target_rc_metric 1.25
foreach saved $lifted {
  lassign $saved x1 y1 x2 y2 soft max_density
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  if {$soft} {
    $blockage setSoft
  }
  if {$max_density > 0} {
    $blockage setMaxDensity $max_density
  }
}
stamp "global placement"
estimate_parasitics -placement
report_slack_per_clock
write_db $build_dir/5_place_global.odb

# Scan-enable tree. A leaf drives at most 32 SE pins within a box of 40 um (width plus height), and a trunk
# buffer at most 8 buffers within 80 um. The wire estimate's 32 ohm/um makes wire length, not load, set the
# slew of a trunk net, so its box grows only when a level would merge nothing, and a group of one goes up
# to the next level without a buffer.
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm scan_en] getNet]
set points {}
foreach iterm [$port_net getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set tree_nets [list $port_net]
set tree_cells {}
set level 0
set max_count 32
set max_span [ord::microns_to_dbu 40.0]
set master [$db findMaster BUFx8_ASAP7_75t_L]
while {$level == 0 || [llength $points] > 1} {
  set groups [cluster_by_location $points $max_count $max_span]
  if {$level > 0 && [llength $groups] == [llength $points]} {
    set max_span [expr {$max_span * 3 / 2}]
    continue
  }
  set next {}
  set buffers 0
  foreach group $groups {
    if {$level > 0 && [llength $group] == 1} {
      lappend next {*}$group
      continue
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    set name scan_en_tree_${level}_$buffers
    set buffer [new_cell $master $name [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]]
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    [$buffer findITerm Y] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    lappend tree_cells $buffer
    lappend tree_nets $net
    incr buffers
  }
  puts [format "scan_en tree level %d: %d %s, groups within %.0f um" $level $buffers [$master getName] \
    [ord::dbu_to_microns $max_span]]
  set points $next
  incr level
  set max_count 8
  if {$level == 1} {
    set max_span [ord::microns_to_dbu 80.0]
    set master [$db findMaster BUFx12_ASAP7_75t_L]
  }
}

# Port buffer at the pin
set pin_box [[$block findBTerm scan_en] getBBox]
set buffer [new_cell [$db findMaster BUFx12_ASAP7_75t_L] scan_en_input [$pin_box xMin] [[$block getCoreArea] yMin]]
[$buffer findITerm A] connect $port_net
set net [odb::dbNet_create $block scan_en_input]
$net setSigType SIGNAL
[$buffer findITerm Y] connect $net
[lindex $points 0 0] connect $net
lappend tree_cells $buffer
lappend tree_nets $net
puts "scan_en tree: [llength $tree_cells] buffers"

# The tree is marked dont_touch so that no later repair adds to it or resizes it. Without it, repair on the
# routed database could only have buffered a branch that had gone over the slew limit. Its supplies are
# connected first, because global_connect passes over dont_touch instances.
connect_supplies
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}

# Port buffers and electrical repair. The tree's netlist edits bypass the estimator, so the estimate is
# redone first, or buffer_ports stops on EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Repair buffers can land over the 84 um RE buffers, up to 160 rows from a free row
set displacement {1000 400}
detailed_placement -max_displacement $displacement
stamp "electrical repair"
estimate_parasitics -placement
report_slack_per_clock

# Setup repair at SS, with SLVT. Even with the fitted wire RC, the placement estimate reads the worst paths of
# release 1.1 about 25 ps faster than its extraction (runs/2026-12-25-rc-correlation.rst), so repair aims that
# far above zero.
set setup_margin 25
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
join_repair_buffers
detailed_placement -max_displacement $displacement
stamp "setup repair"

# Legalizing the repaired cells can still give back some of a round's gain, so short rounds follow until one
# gains less than 2 ps, four at most
estimate_parasitics -placement
set previous [worst_slack -max]
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 5
  join_repair_buffers
  detailed_placement -max_displacement $displacement
  estimate_parasitics -placement
  set slack [worst_slack -max]
  puts [format "repair round %d: worst setup slack %.1f ps after legalization" $round $slack]
  if {$slack - $previous < 2.0} {
    break
  }
  set previous $slack
}
stamp "second setup repair"
check_placement -verbose
connect_supplies
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement

# Reports
set reports $build_dir/5_place
report_slack_per_clock
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports.worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt

# Register file read through the processing elements back to its own registers, and the survivor loop
set units {}
set file [open $build_dir/1_synth.hierarchy.tsv]
while {[gets $file line] >= 0} {
  lassign [split $line \t] path module
  dict lappend units $module $path
}
close $file
proc unit_cells {module} {
  set cells {}
  foreach path [dict get $::units $module] {
    lappend cells {*}[get_cells -quiet $path.*]
  }
  return $cells
}
proc unit_outputs {module} {
  set pins {}
  foreach path [dict get $::units $module] {
    lappend pins {*}[get_pins -quiet -filter "direction == output" $path.*/*]
  }
  return $pins
}
set regfile [unit_cells scl_regfile]
set loops [open $reports.loops.rpt w]
foreach {title arguments} [list \
  "register file through the processing elements to the register file" \
    [list -from $regfile -through [unit_outputs scl_pe_array] -to $regfile] \
  "register file through the leaf" [list -from $regfile -through [unit_outputs scl_leaf]] \
  "into the path-metric sort" [list -to [unit_cells pm_sort]] \
  "path-metric sort to the register file" [list -from [unit_cells pm_sort] -to $regfile] \
  "path-metric sort to the path state" [list -from [unit_cells pm_sort] -to [unit_cells path_state]]] {
  puts $loops "== $title"
  set paths [find_timing_paths {*}$arguments -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $loops [format "worst slack %.1f ps, %s to %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts [format "%-64s %8.1f ps" $title [get_property $path slack]]
  } else {
    puts $loops "no path"
    puts [format "%-64s no path" $title]
  }
  close $loops
  report_checks {*}$arguments -path_delay max -format full -fields {fanout cap} -digits 1 >> $reports.loops.rpt
  set loops [open $reports.loops.rpt a]
}
close $loops

# SLVT share, at most 28% of the cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match $slvt_cells $master]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_placement_shapes $reports.shapes.tsv $build_dir/1_synth.hierarchy.tsv
write_stage $build_dir/5_place.odb
stamp reports
