# Functional ECO, second stage: detailed route. The database is written as 8_fix.odb of the ECO's build folder,
# so that the release's extraction, timing ECO, final and view stages run on it unchanged.
#
# A new session's router does not keep the wires it finds: a trial on release 1.1's final database with the wires
# of six nets removed (scripts/route_trial.tcl) took all 297,473 vertical wires through track assignment again,
# ended its first round with 896 markers after 22 minutes on 7 threads, and stopped in its second round with
# DRT-1231 (a pin of an untouched flop without an access point). So, as in the routing ECO of the release
# (flow/fix.tcl), every signal wire is removed and every net routed again from its guides, which the first
# stage's incremental global route gave the changed nets.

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
puts "router markers after the ECO's detailed route: $markers"
stamp "detailed route"

set antennas [check_antennas -report_file $build_dir/8_fix_antennas.rpt]
if {$antennas} {
  error "$antennas antenna violations"
}
write_stage $out_odb
