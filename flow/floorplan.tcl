# Floorplan: outline, macros, keep-out, rows and taps, pins, and the decoder's placement regions

source flow/util.tcl

read_kit
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints func

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

index_units $build_dir/1_synth.hierarchy.tsv

# Area after scan replacement
set cell_area [insts_area [$block getInsts]]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# Outline: a 2:1 die, with the core sized for the target utilization after tree and repair
set margin 1.08
set row_height 0.27
set site_width 0.054
set core_target [expr {($cell_area * (1.0 + $growth_allowance) + $macro_area) / $target_utilization}]
if {[info exists core_size] && [llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_height [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 4.0 * $aspect_ratio * $core_target)) / (2.0 * $aspect_ratio)}]
  set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
  set core_width [expr {$aspect_ratio * ($core_height + 2 * $margin) - 2 * $margin}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cell area %.0f um2 after scan, macro area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "planned utilization %.1f%% after tree and repair, %.1f%% now" \
  [expr {100.0 * ($cell_area * (1.0 + $growth_allowance) + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]

# Macros by master and instance path. Origins sit on the M4 track pitch so that the pins are on track,
# and on the site grid in x; a macro against the north edge stays within one track of it.
set track_pitch 0.048
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
proc put_macro {inst x y orientation} {
  set x [expr {$::core_llx + [snap [expr {$x - $::core_llx}] $::site_width]}]
  set y [snap $y $::track_pitch]
  if {$y < $::core_lly} {
    set y [expr {$y + $::track_pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-6s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}
proc one_macro {master pattern} {
  set found [find_macros $master $pattern]
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# RE buffers and the estimate SRAM: west third, against the north edge, pins facing east
# Pin channels between the RE buffer macros. Rows need 14 um beside the 2 um halos, so these hold no cells.
set channel 15.0
set x $core_llx
set front_macro_area 0.0
foreach name {u_rebuf_a u_rebuf_b u_est} {
  set inst [one_macro fakeram_256x128 *.$name.*]
  lassign [macro_size $inst] width height
  put_macro $inst $x [expr {$core_ury - $height}] MY
  set x [expr {$x + $width + $channel}]
  set front_macro_area [expr {$front_macro_area + $width * $height}]
}
set front_macro_area [expr {$front_macro_area + 2 * $channel * $height}]
set front_macros_east [expr {$x - $channel}]

# Channel LLRs and the upper-stage banks flank the decoder column, mirrored in the west and upright in the
# east. The west flank takes the larger half, as many as its height holds: bank 1, the channel LLRs and
# bank 0 from the top at LIST_SIZE = 8, or the channel LLRs over bank 0 when it holds two.
set chllr [one_macro fakeram7_64x256 *.u_chllr.*]
set banks [find_macros fakeram7_64x256 *.u_bank*]
lassign [macro_size $chllr] bank_width bank_height
set flank_macros [expr {[llength $banks] + 1}]
set west_count [expr {min(int(($core_height + 0.001) / $bank_height), ($flank_macros + 1) / 2)}]
if {$west_count == 3} {
  set west_flank [list [lindex $banks 1] $chllr [lindex $banks 0]]
} else {
  set west_flank [concat [list $chllr] [lrange $banks 0 [expr {$west_count - 2}]]]
}
set east_flank [lrange $banks [expr {$west_count - 1}] end]
if {[llength $east_flank] * $bank_height > $core_height} {
  error "the east flank does not fit the core height"
}

# Decoder regions hold their cells at the region density
proc region_area {modules} {
  set area 0.0
  foreach module $modules {
    foreach path [unit_paths $module] {
      set area [expr {$area + [insts_area [insts_under $path]]}]
    }
  }
  return [expr {max($area, 1.0) * (1.0 + $::growth_allowance) / $::region_density}]
}

# Column positions from the area of the logic on each side: the front end to the west, the decoder between
# the flanks, and the rest (settings, pass control, egress, path state) with the keep-out to the east.
set front_path [unit_paths front_end]
set front_area [insts_area [insts_under $front_path]]
set decoder_area 0.0
foreach module {scl_regfile scl_pe_array scl_leaf pm_sort scl_ctrl} {
  foreach path [unit_paths $module] {
    set decoder_area [expr {$decoder_area + [insts_area [insts_under $path]]}]
  }
}
set decoder_demand [expr {[region_area {scl_regfile scl_pe_array scl_leaf pm_sort}] + [region_area scl_ctrl] * $region_density / $target_utilization}]
set east_area [expr {$cell_area - $front_area - $decoder_area}]
set grown [expr {1.0 + $growth_allowance}]
set west_demand [expr {$front_area * $grown / $target_utilization + $front_macro_area}]
set center_demand [expr {$decoder_demand + [llength [concat $west_flank $east_flank]] * ($bank_width + 2.0 + $pin_halo) * $bank_height}]
set east_demand [expr {$east_area * $grown / $target_utilization + $keepout_size * $keepout_size}]
set total_demand [expr {$west_demand + $center_demand + $east_demand}]
set west_edge [expr {$core_llx + $core_width * $west_demand / $total_demand}]
set east_edge [expr {$core_llx + $core_width * ($west_demand + $center_demand) / $total_demand}]
set west_edge [expr {max($west_edge, $front_macros_east + $channel)}]
set east_edge [expr {min($east_edge, $core_urx - $keepout_size - $channel)}]
puts [format "front end %.0f um2, decoder %.0f um2, rest %.0f um2; decoder column from %.2f to %.2f um" \
  $front_area $decoder_area $east_area $west_edge $east_edge]

set flank_gap [expr {[llength $west_flank] > 1 ? ($core_height - [llength $west_flank] * $bank_height) / ([llength $west_flank] - 1) : 0}]
set y [expr {$core_ury - $bank_height}]
foreach inst $west_flank {
  put_macro $inst $west_edge $y MY
  set y [expr {$y - $bank_height - $flank_gap}]
}

# A single east bank stands against the east edge, just above the keep-out, so that its pins face the
# processing elements across the whole column. At the foot of the column it faced bank 0's pins across a
# 20 um slot, where global routing overflowed. Standing at the column's east edge, it left the sort's strip
# 7 um wide beside its pins, and 584 of 587 detailed-route markers were there.
if {[llength $east_flank] == 1} {
  set east_bank [lindex $east_flank 0]
  put_macro $east_bank [expr {$core_urx - $bank_width}] [expr {$core_lly + $keepout_size + $channel}] R0
  set east_x [ord::dbu_to_microns [[$east_bank getBBox] xMin]]
  set east_edge $east_x
} else {
  set east_x [expr {$east_edge - $bank_width}]
  foreach inst $east_flank y [list [expr {$core_ury - $bank_height}] $core_lly] {
    put_macro $inst $east_x $y R0
  }
}
set column_llx [expr {$west_edge + $bank_width}]
set column_urx $east_x

if {[llength [check_macros]]} {
  error "illegal macro placement"
}

# Keep-out for the process monitor and thermal sensor: no cells, and no wires or rails on M1 to M4
set keepout [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout {dbu $value}]
}

# Rows end at the keep-out, so that neither taps nor rails enter it
set keepout_x [dbu [lindex $keepout 0]]
set keepout_y [dbu [lindex $keepout 3]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y || [$box xMax] <= $keepout_x} continue
  lassign [$row getOrigin] x y
  set name [$row getName]
  set site_object [$row getSite]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_x - $x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_object $x $y $orientation HORIZONTAL $sites $spacing
  }
}

# Rows and taps. Rows under 14 um between macros are removed; no cell is more than 25 um from a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2 -row_min_width $row_min_width

# Pins by edge
proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set rebuf_a [one_macro fakeram_256x128 *.u_rebuf_a.*]
set west_top [expr {[ord::dbu_to_microns [[$rebuf_a getBBox] yMin]] - 2.0}]
set core_middle [expr {$die_width / 2.0}]
set axil_x [expr {min($east_edge + 2.0, $core_urx - 60.0)}]
set clock_pins [port_names {clk cfg_clk rst_n cfg_rst_n}]
set_io_pin_constraint -pin_names [port_names {re_*}] -region left:[expr {$core_lly + 2}]-$west_top
# Result pins stay clear of an east bank on the east edge
set result_bottom [expr {$keepout_size + 2}]
if {[llength $east_flank] == 1} {
  set result_bottom [expr {[ord::dbu_to_microns [[[lindex $east_flank 0] getBBox] yMax]] + 2}]
}
set_io_pin_constraint -pin_names [port_names {res_*}] -region right:$result_bottom-[expr {$core_ury - 2}]
set_io_pin_constraint -pin_names [port_names {axil_* irq}] -region top:$axil_x-[expr {$core_urx - 2}]
set_io_pin_constraint -pin_names $clock_pins -region top:[expr {$core_middle - 4}]-[expr {$core_middle + 4}]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:[expr {$core_llx + 2}]-[expr {$die_width - $keepout_size - 2}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Decoder regions. The processing elements and leaf take the bottom of the column, the register file the
# part above them, and the path-metric sort a strip at the east side of the register file, towards the
# result pins. A single east bank leaves the space above it to the column.
# Each region holds its own cells at the region density, apart from the macros, and other cells may share it.
# A macro's box is widened on its pin edge (east when mirrored) by the pin halo, less the 2 um halo that
# every side gets below.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x1 y1 x2 y2
    if {[$inst getOrient] eq "MY"} {
      set x2 [expr {$x2 + $pin_halo - 2.0}]
    } else {
      set x1 [expr {$x1 - $pin_halo + 2.0}]
    }
    lappend macro_boxes [list $x1 $y1 $x2 $y2]
  }
}
proc free_area {x1 y1 x2 y2} {
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  foreach box $::macro_boxes {
    lassign $box mx1 my1 mx2 my2
    set dx [expr {min($x2, $mx2 + 2.0) - max($x1, $mx1 - 2.0)}]
    set dy [expr {min($y2, $my2 + 2.0) - max($y1, $my1 - 2.0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - $dx * $dy}]
    }
  }
  return $area
}
# Lowest row edge above y1 at which the box from y1 holds the area
proc top_for_area {x1 y1 x2 area} {
  set y $y1
  while {$y < $::core_ury && [free_area $x1 $y1 $x2 $y] < $area} {
    set y [expr {$y + $::row_height}]
  }
  return [expr {min($y, $::core_ury)}]
}
# A box less the macros and their halos, as horizontal bands
proc carve {x1 y1 x2 y2} {
  set edges [list $y1 $y2]
  foreach box $::macro_boxes {
    foreach y [list [expr {[lindex $box 1] - 2.0}] [expr {[lindex $box 3] + 2.0}]] {
      if {$y > $y1 && $y < $y2} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -real -unique $edges]
  set pieces {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans [list [list $x1 $x2]]
    foreach box $::macro_boxes {
      lassign $box mx1 my1 mx2 my2
      if {$my1 - 2.0 >= $top || $my2 + 2.0 <= $bottom} continue
      set cut {}
      foreach span $spans {
        lassign $span a b
        if {$mx1 - 2.0 > $a} {
          lappend cut [list $a [expr {min($b, $mx1 - 2.0)}]]
        }
        if {$mx2 + 2.0 < $b} {
          lappend cut [list [expr {max($a, $mx2 + 2.0)}] $b]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span a b
      if {$b - $a > 1.0} {
        lappend pieces [list $a $bottom $b $top]
      }
    }
  }
  return $pieces
}
proc make_region {name boxes modules} {
  set region [odb::dbRegion_create $::block $name]
  foreach box [concat {*}[lmap box $boxes {carve {*}$box}]] {
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach module $modules {
    foreach path [unit_paths $module] {
      foreach inst [insts_under $path] {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "region $name: $count cells in [join [lmap box [$region getBoundaries] {format {(%.2f %.2f %.2f %.2f)} {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]}]]"
}
if {[llength $east_flank] == 1} {
  set column_urx $east_edge
}
set column_width [expr {$column_urx - $column_llx}]
set pe_top [top_for_area $column_llx $core_lly $column_urx [region_area {scl_pe_array scl_leaf}]]
# Register file and sort regions are rectangles that hold nothing else. The placer spreads a region's cells
# over the region's bounding box, macros and other regions inside it included, and legalization then packs
# them against the region's edges: with the sort as a block inside the register file's outline, 15 um bins
# beside the block were 96% full, and with the gap between the west macros in the register file's region,
# half the chllr macro's area was covered. The sort takes the column's east strip over the full height,
# with room for 0.25 of its cells' area, since repair buffers on its select fan-out filled 77-81% of an
# earlier block after the clock tree. Beside a single east bank the strip keeps its width and steps west of
# the bank's pin strip, so that it does not narrow where the leaf's candidates come in.
set sort_area [expr {[region_area pm_sort] * $region_density / 0.25}]
set regfile_west [expr {$column_llx + $pin_halo}]
set step_east $column_urx
set step_top $pe_top
if {[llength $east_flank] == 1} {
  set bank_box [$east_bank getBBox]
  set step_east [expr {$east_x - $pin_halo}]
  set step_top [expr {min($core_ury, [ord::dbu_to_microns [$bank_box yMax]] + 2.0)}]
}
proc sort_boxes {width} {
  set boxes {}
  if {$::step_top > $::pe_top} {
    lappend boxes [list [expr {$::step_east - $width}] $::pe_top $::step_east $::step_top]
  }
  lappend boxes [list [expr {$::column_urx - $width}] $::step_top $::column_urx $::core_ury]
  return $boxes
}
proc boxes_area {boxes} {
  set area 0.0
  foreach box $boxes {
    set area [expr {$area + [free_area {*}$box]}]
  }
  return $area
}
set sort_width $site_width
while {$sort_width < $column_width && [boxes_area [sort_boxes $sort_width]] < $sort_area} {
  set sort_width [expr {$sort_width + $site_width}]
}
set regfile_boxes {}
foreach box [sort_boxes $sort_width] {
  lassign $box x1 y1 x2 y2
  lappend regfile_boxes [list $regfile_west $y1 $x1 $y2]
}
make_region processing [list [list $column_llx $core_lly $column_urx $pe_top]] {scl_pe_array scl_leaf}
make_region regfile $regfile_boxes scl_regfile
make_region sort [sort_boxes $sort_width] pm_sort
puts [format "sort strip %.2f um wide; register file region holds %.0f um2 for %.0f um2 of cells" $sort_width \
  [boxes_area $regfile_boxes] [insts_area [concat {*}[lmap path [unit_paths scl_regfile] {insts_under $path}]]]]

write_stage $build_dir/2_floorplan.odb
