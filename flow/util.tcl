# OpenROAD helpers shared by the stages

source flow/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $threads

# Slow corner for setup, fast corner for hold estimates
proc read_kit {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  # The fast RVT view differs from the slow one in a few XOR arcs, and the macros serve both corners
  suppress_message STA 1111
  suppress_message STA 1140
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
}

# Elapsed time of the steps of a stage
set ::stage_start [clock seconds]
proc stamp {step} {
  puts [format "time %-24s %5d s" $step [expr {[clock seconds] - $::stage_start}]]
}

proc load_stage {odb} {
  read_kit
  read_db $odb
}

proc write_stage {odb} {
  write_db $odb
  puts "wrote $odb"
}

# Any STA warning while the SDC is read (an object that matches nothing, above all) stops the flow
proc read_constraints {mode} {
  set sdc constraints/$mode.sdc
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

# Wire parasitics before routing. The platform's clock estimate is 51 ohm/um, and clock trunks run on M5.
proc set_estimate_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Every endpoint constrained and every clock defined
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup is not clean"
  }
  puts "check_setup: clean"
}

# Supply pins of every instance on VDD or VSS
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  puts "supply pins: all connected"
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Instances under each path of the synthesized hierarchy, indexed once
proc index_units {hierarchy} {
  set ::unit_paths {}
  set paths {}
  set table [open $hierarchy]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] path module
    dict lappend ::unit_paths $module $path
    dict set paths $path 1
  }
  close $table
  set ::unit_insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set path [$inst getName]
    while {[set cut [string last . $path]] > 0} {
      set path [string range $path 0 [expr {$cut - 1}]]
      if {[dict exists $paths $path]} {
        dict lappend ::unit_insts $path $inst
      }
    }
  }
}

proc unit_paths {module} {
  if {![dict exists $::unit_paths $module]} {
    error "no instance of $module in the synthesized hierarchy"
  }
  return [dict get $::unit_paths $module]
}

proc insts_under {path} {
  return [expr {[dict exists $::unit_insts $path] ? [dict get $::unit_insts $path] : {}}]
}

# Standard-cell area, with every DFFHQNxN counted as its scan twin SDFHxN
proc insts_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQNx([0-9])_(.*)$} [$master getName] -> drive suffix]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc report_slack_per_clock {} {
  foreach clock {clk cfg_clk} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      puts [format "worst setup slack %-8s %8.1f ps" $clock [get_property [lindex $paths 0] slack]]
    } else {
      puts [format "worst setup slack %-8s no path" $clock]
    }
  }
}

# Macros inside the core, on the site grid in x and the M4 track pitch in y, overlapping nothing, never
# turned by 90 degrees, and with their pins towards the logic: the 256x128 macros and the west flank
# mirrored, the east flank upright
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu 0.054]
  set track [ord::microns_to_dbu 0.048]
  set macros {}
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend banks [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
      }
    }
  }
  set bank_middle [expr {[llength $banks] ? ([tcl::mathfunc::min {*}$banks] + [tcl::mathfunc::max {*}$banks]) / 2.0 : 0}]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {($x - [$core xMin]) % $site != 0 || $y % $track != 0} {
      lappend faults "$name is off the grid at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    set orientation [$inst getOrient]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set expected MY
    } else {
      set expected [expr {([$box xMin] + [$box xMax]) / 2.0 < $bank_middle ? "MY" : "R0"}]
    }
    if {$orientation ne $expected} {
      lappend faults "$name is $orientation, expected $expected"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  return $faults
}

# Table of boxes for the placement picture: die, macros, cells by unit, regions and keep-out
proc write_placement_shapes {file hierarchy} {
  set labels {front_end front_end cmac_array cmac scl_decoder decoder scl_regfile regfile scl_pe_array processing
    scl_leaf leaf pm_sort sort path_state path_state cfg_regs settings pass_ctrl settings res_egress settings}
  set owner {}
  set table [open $hierarchy]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] path module
    if {[dict exists $labels $module]} {
      dict set owner $path [dict get $labels $module]
    }
  }
  close $table
  set block [ord::get_db_block]
  set out [open $file w]
  proc box_line {out name box} {
    puts $out [join [list $name {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]] \t]
  }
  set rows {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set name macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    } else {
      set name other
      set path [$inst getName]
      while {[set cut [string last . $path]] > 0} {
        set path [string range $path 0 [expr {$cut - 1}]]
        if {[dict exists $owner $path]} {
          set name [dict get $owner $path]
          break
        }
      }
    }
    dict lappend rows $name [$inst getBBox]
  }
  box_line $out die [$block getDieArea]
  foreach name {macros other front_end cmac decoder processing leaf regfile sort path_state settings} {
    if {[dict exists $rows $name]} {
      foreach box [dict get $rows $name] {
        box_line $out $name $box
      }
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      box_line $out region $box
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      box_line $out keepout [$blockage getBBox]
    }
  }
  close $out
}

# Legalization. New cells beside the SRAM pins can lie far from a free row, so a failed pass is repeated
# with a window of 80 um.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "legalization with the default window failed ($message), repeated with a wider one"
    detailed_placement -max_displacement {80 80}
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Ports off the edge that pin_sides gives them, ports without a pin, and the port count. Supply pins must
# lie on the supply pin layer instead.
proc port_side_faults {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set wrong {}
  set unplaced {}
  set ports 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    incr ports
    set side ""
    foreach {pattern edge} $::pin_sides {
      if {[string match $pattern $name]} {
        set side $edge
        break
      }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
      lappend unplaced $name
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$name in {VDD VSS}} {
        if {$layer ne $::supply_pin_layer} {
          lappend wrong "$name on $layer"
        }
        continue
      }
      set distance [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      if {$side eq "" || [dict get $distance $side] != 0} {
        lappend wrong "$name not on the [expr {$side eq "" ? "any listed" : $side}] edge"
      }
    }
  }
  return [list $wrong $unplaced $ports]
}

# Fill and decap cells in every flavour, since the placer fills each gap with cells of its neighbours' threshold
# voltage
proc fill_masters {} {
  set masters {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${cell}_ASAP7_75t_$vt
    }
  }
  return $masters
}

# Routing layers and the global router's reserves. M4 to M7 carried under a third of their tracks, and the last
# overflow sat on M4 and M6 at the bank pins, so they keep less in reserve than M2 and M3.
proc set_routing {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_signal_layer
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-$::max_signal_layer 0.15
}

# Hold repair. Half the scan hops (QN straight to the next SI) sit within 15 ps of their hold limit at FF. The
# kit's HB delay cells, barred with the other *xp* cells, fix them with far fewer instances than BUFx2 chains.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells HB*]
}

# Points {item x y} split at the median of their wider side until each group holds at most max_count points
# within a box of at most max_span DBU, width plus height
proc cluster_by_location {points max_count max_span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || ([llength $points] <= $max_count && $width + $height <= $max_span)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [cluster_by_location [lrange $sorted $half end] $max_count $max_span]]
}

# Open a stage after placement: its database, the functional constraints, wire estimates and the dont-use list
proc open_stage {odb} {
  load_stage $odb
  read_constraints func
  set_estimate_rc
  set_dont_use $::dont_use_cells
  set ::block [ord::get_db_block]
  set ::db [ord::get_db]
}
