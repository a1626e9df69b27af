# Final database: remaining gaps filled, checks, database, DEF and GDS

source flow/util.tcl

load_stage $build_dir/8_eco.odb
set block [ord::get_db_block]

# Routing fill went in before detailed routing. Gaps that legalization left are closed with plain fillers,
# which hold nothing but the rails.
set before [llength [$block getInsts]]
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
puts "fillers added after routing: [expr {[llength [$block getInsts]] - $before}]"
connect_supplies

# Checks
check_placement
check_supplies
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
set antennas [check_antennas]
if {$antennas} {
  error "$antennas antenna violations"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area

write_placement_shapes $build_dir/9_final.shapes.tsv $build_dir/1_synth.hierarchy.tsv
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def

# GDS: the platform's KLayout technology with its LEF/DEF layer map, and the kit's cells kept as instances.
# The LEF paths go in as absolute paths, because the technology's relative ones count from the DEF's folder.
# The SRAMs have no layout in the kit and stay empty cells.
set lyt [read [open $platform_dir/KLayout/asap7.lyt]]
set lefs ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $lyt $lefs lyt
set file [open $build_dir/9_final.lyt w]
puts -nonewline $file $lyt
close $file

set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/9_final.def -rd in_files=[join $cell_gds " "] \
  -rd config_file= -rd seal_file= -rd layer_map= -rd out_file=$build_dir/9_final.gds \
  -rd tech_file=$build_dir/9_final.lyt -rm $flow_home/util/def2stream.py >@ stdout 2>@ stderr
puts "wrote $build_dir/9_final.gds"
