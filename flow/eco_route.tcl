# Functional ECO, second stage: detailed route of the nets that the first stage changed, with every other wire
# kept. The database is written as 8_fix.odb of the ECO's build folder, so that the release's extraction,
# timing ECO, final and view stages run on it unchanged.

source flow/util.tcl
source flow/eco_util.tcl

set in_odb $build_dir/2_apply.odb
set out_odb $build_dir/8_fix.odb
set last_round [expr {[info exists ::env(ECO_LAST_ROUND)] && $::env(ECO_LAST_ROUND) ne "" ? $::env(ECO_LAST_ROUND) : 20}]

load_stage $in_odb
set block [ord::get_db_block]
set_routing
if {![grt::have_routes]} {
  error "$in_odb holds no global routes"
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "nets without wires: $unrouted"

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
puts "router markers after the ECO's detailed route: $markers"
stamp "detailed route"

set antennas [check_antennas -report_file $build_dir/8_fix_antennas.rpt]
if {$antennas} {
  error "$antennas antenna violations"
}
write_stage $out_odb
