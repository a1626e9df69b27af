# Cells, cell area and utilization of one stage of the grade (AREA_INPUT, a netlist or a database)

source flow/util.tcl

set input $::env(AREA_INPUT)
set stage [file rootname [file tail $input]]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[file extension $input] eq ".v"} {
  read_verilog $input
  link_design $design
} else {
  read_db $input
}
set block [ord::get_db_block]

# The netlist is measured with its flops as their scan twins, as the floorplan sizes it, and against the
# grade's fixed core; fill, decap and tap cells are left out, as in the floorplan check
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set area [insts_area [list $inst]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
}
if {[file extension $input] eq ".v"} {
  lassign $core_size core_width core_height
} else {
  set core [$block getCoreArea]
  set core_width [ord::dbu_to_microns [$core dx]]
  set core_height [ord::dbu_to_microns [$core dy]]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Before the clock tree the band's lower edge stands 2.5 points lower, as in the floorplan check, for the tree,
# its hold buffers and global-route repair still to come
set tree_built [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]] > 0}]
set low [expr {100.0 * ($target_utilization - $utilization_band) - ($tree_built ? 0.0 : 2.5)}]
set high [expr {100.0 * ($target_utilization + $utilization_band)}]
puts [format "area %-12s cells %6d  cell area %8.1f um2  utilization %5.2f%%  band %.1f%% to %.1f%%%s" $stage \
  $cells $cell_area $utilization $low $high [expr {$utilization < $low || $utilization > $high ? "  outside" : ""}]]
