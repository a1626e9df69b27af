# Scan chains as the release stitches them, with the scan pins put back where release 1.1 has them

source flow/stitch.tcl

# The released stage moves each scan pin to the end of its chain, which follows the grade's own placement. The
# grade keeps release 1.1's pins and pin order, so the pins go back to release 1.1's final database, and every
# other port must already match it.
if {![info exists ::env(RELEASE_ODB)] || ![file exists $::env(RELEASE_ODB)]} {
  error "release 1.1's final database (RELEASE_ODB) is missing"
}
set release_db [odb::dbDatabase_create]
odb::read_db $release_db $::env(RELEASE_ODB)
set release_block [[$release_db getChip] getBlock]
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}
set moved 0
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set release_bterm [$release_block findBTerm $name]
  if {$release_bterm eq "NULL"} {
    lappend faults "$name is not a port of release 1.1"
    continue
  }
  set wanted [pin_boxes $release_bterm]
  if {[pin_boxes $bterm] eq $wanted} continue
  if {![string match scan_* $name] || [llength $wanted] != 1} {
    lappend faults "$name differs from release 1.1"
    continue
  }
  lassign [lindex $wanted 0] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]] [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]] \
    -pin_size [list [ord::dbu_to_microns [expr {$x2 - $x1}]] [ord::dbu_to_microns [expr {$y2 - $y1}]]]
  if {[pin_boxes $bterm] ne $wanted} {
    lappend faults "$name did not reach release 1.1's place"
  }
  incr moved
}
foreach fault $faults {
  puts "port fault: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] ports differ from release 1.1's final database"
}
puts "$moved scan pins put back where release 1.1 has them"

# The port buffers' nets changed length, so the released stage's closing repair runs again
estimate_parasitics -placement
repair_design
legalize
check_placement
connect_supplies
check_supplies

write_stage $build_dir/6_stitch.odb
