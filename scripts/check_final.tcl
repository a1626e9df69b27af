# Floorplan, layer, threshold-voltage and register-file targets on the final database (CHECK_ODB)

source flow/util.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set odb [setting CHECK_ODB $build_dir/9_final.odb]
set spef [setting CHECK_SPEF $build_dir/views/$design.spef]
set out_dir [setting CHECK_OUT build/checks/final]
set hierarchy [setting CHECK_HIERARCHY $build_dir/1_synth.hierarchy.tsv]
file mkdir $out_dir

set checks {utilization keepout pin_sides macros routing_layers slvt_share regfile_path}
set results {}
proc check {name ok figure} {
  dict set ::results $name $ok
  puts "check $name: [expr {$ok ? "PASS" : "FAIL"}] $figure"
}

proc finish {} {
  foreach name $::checks {
    if {![dict exists $::results $name]} {
      check $name 0 "not run"
    }
  }
  set failed [llength [lsearch -all [dict values $::results] 0]]
  puts "check_final: [expr {[dict size $::results] - $failed}] passed, $failed failed on $::odb"
  exit [expr {$failed ? 1 : 0}]
}

# A check that stops with an error fails with the message as its figure
proc run_check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    check $name 0 "error: [lindex [split $message \n] 0]"
  }
}

if {![file exists $odb] || [catch {load_stage $odb} message]} {
  puts "cannot read $odb: [expr {[info exists message] ? $message : "no such file"}]"
  finish
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}
proc is_physical {name} {
  foreach pattern {FILLER* DECAP* TAPCELL*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Utilization: standard cells and macros over the core, fill, decap and tap cells left out
run_check utilization {
  set areas {cells 0.0 macros 0.0 fill 0.0 decap 0.0 tap 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match FILLER* $name]} {
      set kind fill
    } elseif {[string match DECAP* $name]} {
      set kind decap
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {([dict get $areas cells] + [dict get $areas macros]) / $core_area}]
  check utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
    [format "%.1f%%, cells %.0f + macros %.0f over core %.0f um2, target %.0f%% +- %.0f (left out: fill %.0f, decap %.0f, tap %.0f um2)" \
      [expr {100 * $utilization}] [dict get $areas cells] [dict get $areas macros] $core_area \
      [expr {100 * $target_utilization}] [expr {100 * $utilization_band}] \
      [dict get $areas fill] [dict get $areas decap] [dict get $areas tap]]
}

# One pass over the wiring: shapes on M1 to M4 in the keep-out, and signal shapes above the top signal layer.
# Each shape is its layers and its box.
set x1 [expr {[$die xMax] - [ord::microns_to_dbu $keepout_size]}]
set y1 [$die yMin]
set x2 [$die xMax]
set y2 [expr {[$die yMin] + [ord::microns_to_dbu $keepout_size]}]
set low_layers {M1 M2 M3 M4}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
proc level {name} {
  set layer [$::tech findLayer $name]
  return [expr {[$layer getType] eq "ROUTING" ? [$layer getRoutingLevel] : 0}]
}
proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
proc box_shape {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    set layers [via_layers [expr {$via ne "NULL" ? $via : [$box getBlockVia]}]]
  } else {
    set layers [[$box getTechLayer] getName]
  }
  return [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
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
        set layers [via_layers [expr {$via ne "NULL" ? $via : [$shape getVia]}]]
      } else {
        set layers [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
set keepout_shapes {}
set high_signal {}
set high_supply 0
set routed 0
set wiring_error ""
if {[catch {
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend shapes [box_shape $box]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      lappend shapes {*}[wire_shapes $wire]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [box_shape $box]
        }
      }
    }
    foreach shape $shapes {
      lassign $shape layers left bottom right top
      if {$left < $x2 && $x1 < $right && $bottom < $y2 && $y1 < $top
          && [llength [lmap layer $layers {expr {$layer in $low_layers ? 1 : [continue]}}]]} {
        lappend keepout_shapes "[$net getName] on $layers"
      }
      if {[tcl::mathfunc::max {*}[lmap layer $layers {level $layer}]] > $top_level} {
        if {$supply} {
          incr high_supply
        } else {
          lappend high_signal "[$net getName] on $layers"
        }
      }
    }
  }
} message]} {
  set wiring_error $message
}

# Keep-out at the south-east die corner: no cell, and no wire, rail, via or pin on M1 to M4
run_check keepout {
  if {$wiring_error ne ""} {
    error $wiring_error
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      lappend intruders [$inst getName]
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set unblocked [lmap layer $low_layers {expr {$layer in $blocked ? [continue] : $layer}}]
  check keepout [expr {![llength $intruders] && ![llength $keepout_shapes]}] \
    [format "%.0f x %.0f um at the south-east corner: %d cells%s, %d shapes on M1-M4%s; routing blockages %s" \
      [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]] [llength $intruders] \
      [expr {[llength $intruders] ? " ([lrange $intruders 0 2])" : ""}] [llength $keepout_shapes] \
      [expr {[llength $keepout_shapes] ? " ([lrange $keepout_shapes 0 2])" : ""}] \
      [expr {[llength $unblocked] ? "missing on $unblocked" : "on M1-M4"}]]
}

# Port edges
run_check pin_sides {
  lassign [port_side_faults] wrong unplaced ports
  check pin_sides [expr {![llength $wrong] && ![llength $unplaced] && $ports}] \
    "$ports ports, [llength $wrong] misplaced[expr {[llength $wrong] ? " ([lrange $wrong 0 3])" : ""}], [llength $unplaced] unplaced"
}

# Macros: orientation with the pins towards the logic, never turned by 90 degrees
run_check macros {
  set faults [check_macros]
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend counts [$master getName] "[$inst getName] [$inst getOrient]"
    }
  }
  set large [expr {[dict exists $counts fakeram_256x128] ? [llength [dict get $counts fakeram_256x128]] : 0}]
  set banks [expr {[dict exists $counts fakeram7_64x256] ? [llength [dict get $counts fakeram7_64x256]] : 0}]
  set orientations [lsort -unique [lmap entry [concat {*}[dict values $counts]] {lindex $entry 1}]]
  check macros [expr {![llength $faults] && $large == 3 && $banks in {3 4 5}}] \
    "$large 256x128 and $banks 64x256, orientations $orientations[expr {[llength $faults] ? ", [llength $faults] faults ([join [lrange $faults 0 1] "; "])" : ", pins towards the logic"}]"
}

# Routing layers: signal wires, vias and pins up to the top signal layer, supplies alone above it
run_check routing_layers {
  if {$wiring_error ne ""} {
    error $wiring_error
  }
  set limits [read [open signoff/pscch_dec.limits.toml]]
  set locked [expr {[regexp {top_layer\s*=\s*"(\w+)"} $limits -> layer] ? $layer : "none"}]
  check routing_layers [expr {![llength $high_signal] && $locked eq $max_signal_layer && $routed}] \
    "$routed routed nets, [llength $high_signal] signal shapes above $max_signal_layer[expr {[llength $high_signal] ? " ([lrange $high_signal 0 2])" : ""}], $high_supply supply shapes above it, limits top layer $locked"
}

# SLVT share among the standard cells, fill, decap and tap cells left out
run_check slvt_share {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [is_physical $name]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  check slvt_share [expr {$cells && $slvt <= 0.28 * $cells}] \
    [format "%d of %d cells, %.1f%%, at most 28%%" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
}

# Register file read through the processing elements back to the register file, at SS, as at placement
run_check regfile_path {
  set ::clock_tree_built 1
  read_constraints func
  if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
  } else {
    set_estimate_rc
    estimate_parasitics -placement
    set parasitics "estimate from placement, no SPEF"
  }
  set units {}
  set file [open $hierarchy]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] path module
    dict lappend units $module $path
  }
  close $file
  set regfile {}
  foreach path [dict get $units scl_regfile] {
    lappend regfile {*}[get_cells -quiet $path.*]
  }
  set outputs {}
  foreach path [dict get $units scl_pe_array] {
    lappend outputs {*}[get_pins -quiet -filter "direction == output" $path.*/*]
  }
  if {![llength $regfile] || ![llength $outputs]} {
    error "no register file cells or processing element outputs found"
  }
  set report $out_dir/regfile_path.rpt
  report_checks -from $regfile -through $outputs -to $regfile -path_delay max -corner slow \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  set text [read [open $report]]
  if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> end]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+slack } $text -> slack]} {
    error "no path from the register file through the processing elements to the register file in $report"
  }
  check regfile_path [expr {$slack > 0}] \
    [format "%.1f ps at SS, %s to %s, parasitics %s, report %s" $slack $start $end $parasitics $report]
}

finish
