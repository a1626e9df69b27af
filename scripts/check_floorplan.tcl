# Floorplan and scan targets on a placed database (CHECK_ODB, default the placement)

source flow/util.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/5_place.odb"}]
set results {}
proc item {name ok detail} {
  lappend ::results [list $name $ok]
  puts "check $name: [expr {$ok ? "PASS" : "FAIL"}] $detail"
}

if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $odb
} message]} {
  puts "check read: FAIL $odb: $message"
  exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# Shapes of a routed net's wire, each its layers and its box
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Utilization: cells and macros over the core, fill, decap and tap cells left out
set area 0.0
set taps 0.0
set slvt 0
set cells 0
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  if {[string match TAPCELL* $name]} {
    set taps [expr {$taps + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|DHL|DLL)} $name] && ![string match scan_lockup_* [$inst getName]]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match SDF* $name]} {
    incr scan_flops
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$area / $core_area}]
# Before the clock tree, the tree, its hold buffers and global-route repair are still to come: they took the
# route of 4206f7c from 49.0% at placement to 51.4% on the final database (runs/2026-12-24-swap-eco.rst), and two
# syntheses of one tree in different folders placed at 49.05% and 49.00%. Until then the band's lower edge
# stands lower by that share; the final database is held to the band itself by check-final.
set tree_built [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]] > 0}]
set pending_growth [expr {$tree_built ? 0.0 : 0.025}]
set low [expr {$target_utilization - $utilization_band - $pending_growth}]
set high [expr {$target_utilization + $utilization_band}]
item utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.2f%% of %.0f um2, target %.0f%% +- %.0f, %.1f%% to %.1f%% %s (taps of %.0f um2 left out)" \
    [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}] [expr {100 * $utilization_band}] \
    [expr {100 * $low}] [expr {100 * $high}] [expr {$tree_built ? "with the clock tree built" : "before the clock tree"}] $taps]

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
item outline [expr {abs($ratio - $aspect_ratio) < 0.01}] [format "die %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]

# Keep-out at the south-east die corner: no cell, and no wire, rail or via on M1 to M4
set x1 [expr {[$die xMax] - [ord::microns_to_dbu $keepout_size]}]
set y1 [$die yMin]
set x2 [$die xMax]
set y2 [expr {[$die yMin] + [ord::microns_to_dbu $keepout_size]}]
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
    lappend intruders [$inst getName]
  }
}
set low_layers {M1 M2 M3 M4}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $x1 $y1 $x2 $y2]} {
        set layers [expr {[$box isVia] ? [via_layers $box] : [[$box getTechLayer] getName]}]
        foreach layer $layers {
          if {$layer in $low_layers} {
            incr shapes
            break
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape layers left bottom right top
      if {$left < $x2 && $x1 < $right && $bottom < $y2 && $y1 < $top
          && [llength [lmap layer $layers {expr {$layer in $low_layers ? 1 : [continue]}}]]} {
        incr shapes
      }
    }
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set density [$blockage getMaxDensity]
  set core_x2 [expr {min($x2, [$core xMax])}]
  set core_y1 [expr {max($y1, [$core yMin])}]
  if {![$blockage isSoft] && ($density == 0 || $density >= 100) && [$box xMin] <= $x1 && [$box yMin] <= $core_y1 && [$box xMax] >= $core_x2 && [$box yMax] >= $y2} {
    set hard 1
  }
}
set missing [lmap layer $low_layers {expr {$layer in $blocked ? [continue] : $layer}}]
item keepout [expr {![llength $intruders] && !$shapes && ![llength $missing] && $hard}] \
  "[llength $intruders] cells, $shapes shapes on M1-M4, routing blockages [expr {[llength $missing] ? "missing on $missing" : "on M1-M4"}], placement blockage [expr {$hard ? "present" : "missing"}]"

# Port edges
lassign [port_side_faults] wrong unplaced
item pin_sides [expr {![llength $wrong] && ![llength $unplaced]}] \
  "[llength $wrong] misplaced[expr {[llength $wrong] ? " ([lrange $wrong 0 4])" : ""}], [llength $unplaced] unplaced"

# Macros
set faults [check_macros]
# Three 256x128 macros, the channel LLRs and LIST_SIZE / 2 banks of 64x256
set counts {fakeram_256x128 0 fakeram7_64x256 0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
set expected [expr {[dict get $counts fakeram_256x128] == 3 && [dict get $counts fakeram7_64x256] in {3 4 5}}]
item macros [expr {![llength $faults] && $expected}] "[dict get $counts fakeram_256x128] + [dict get $counts fakeram7_64x256] macros[expr {[llength $faults] ? ", [lindex $faults 0]" : ", inside the core, on grid, apart, pins towards the logic"}]"

# Routing layers: signal pins and wires on M7 at most, supplies alone above it
set top [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      foreach layer [lindex $shape 0] {
        set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
        if {$level > $top} {
          incr above
          break
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          incr above
        }
      }
    }
  }
}
set limits [read [open signoff/pscch_dec.limits.toml]]
set locked [expr {[regexp {top_layer\s*=\s*"(\w+)"} $limits -> layer] ? $layer : ""}]
item routing_layers [expr {!$above && $locked eq $max_signal_layer}] \
  "flow top signal layer $max_signal_layer, limits $locked, $above signal shapes above it"

# Register file region abutting the processing elements, members inside, and the sort's cells east of the
# register file's on average
set regions {}
foreach region [$block getRegions] {
  dict set regions [$region getName] [$region getBoundaries]
}
proc touches {a b} {
  set x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  return [expr {($x == 0 && $y > 0) || ($y == 0 && $x > 0)}]
}
proc mean_x {module} {
  set sum 0.0
  set count 0
  foreach path [unit_paths $module] {
    foreach inst [insts_under $path] {
      if {![$inst isPlaced]} continue
      set box [$inst getBBox]
      set sum [expr {$sum + ([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "no placed cell of $module"
  }
  return [expr {$sum / $count}]
}
set ok [expr {[dict exists $regions regfile] && [dict exists $regions processing]}]
set detail "regions [dict keys $regions]"
if {$ok && [catch {
  index_units $build_dir/1_synth.hierarchy.tsv
  set sort_x [mean_x pm_sort]
  set regfile_x [mean_x scl_regfile]
} message]} {
  set ok 0
  set detail "sort and register file cells not found: $message"
}
if {$ok} {
  set abuts 0
  foreach a [dict get $regions regfile] {
    foreach b [dict get $regions processing] {
      set abuts [expr {$abuts || [touches $a $b]}]
    }
  }
  set east [expr {$sort_x > $regfile_x}]
  set outside 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach inst [$group getInsts] {
      if {![$inst isPlaced]} continue
      set cell [$inst getBBox]
      set inside 0
      foreach box [$region getBoundaries] {
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  set ok [expr {$abuts && $east && !$outside}]
  set detail [format "register file %s the processing elements, sort cells at x %.1f um against the register file's %.1f um, %d member cells outside their region" \
    [expr {$abuts ? "abuts" : "is apart from"}] $sort_x $regfile_x $outside]
}
item regions $ok $detail

# Scan replacement and the threshold-voltage budget. The lockup latches of a stitched database do not count
# as plain storage.
item scan_flops [expr {![llength $plain_flops] && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain[expr {[llength $plain_flops] ? " ([lrange $plain_flops 0 2])" : ""}]"
item slvt_share [expr {$cells && $slvt <= 0.28 * $cells}] [format "%d of %d cells, %.1f%%, at most 28%%" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

set failed [llength [lsearch -all -index 1 $results 0]]
puts "check_floorplan: [expr {[llength $results] - $failed}] passed, $failed failed on $odb"
exit [expr {$failed ? 1 : 0}]
