# Routing ECO of the 1 GHz grade: the release's stage (flow/fix.tcl) where the first route needs it, else the
# routed database unchanged.
#
# The release's stage buffers the nets whose extracted sink slew is over its 290 ps target and then routes every
# signal net again from the guides, with up to FIX_LAST_ROUND rounds, which took about two hours on 14 threads.
# A new session's router cannot take up the first route's markers where it left them, so that second route is
# also what clears the markers that the first route's last round left. Where no sink of the extracted first
# route is over the target at SS and the first route left no marker, there is nothing for it to do, so the
# routed database goes on as 8_fix.odb byte for byte, and the timing ECO reads its extraction.
#
# FIX_REROUTE=0 passes the first route on unchanged in any case, with its markers and slews reported, for a
# sign-off run on the route as it is (as ECO_REPAIR=0 does for the timing ECO).

source flow/util.tcl
source flow/eco_util.tcl

set slew_target 290.0
load_stage $build_dir/8_route.odb
set ::clock_tree_built 1
read_constraints func
set_estimate_rc
set_routing
rename_clashing_nets
estimate_parasitics -placement
read_spef $build_dir/8_route.spef
sta::find_timing_cmd 1
set_max_transition $slew_target [current_design]
report_check_types -max_slew -violators
set over [sta::max_slew_violation_count]
puts [format "sink pins over %.0f ps on the extracted first route: %d" $slew_target $over]
report_worst_slack -max
report_worst_slack -min

# Markers of the first route's report, each opened by a "violation type:" line
set markers 0
set file [open $build_dir/8_route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file
puts "router markers left by the first route: $markers"

set reroute [expr {![info exists ::env(FIX_REROUTE)] || $::env(FIX_REROUTE) ne "0"}]
if {($over || $markers) && $reroute} {
  puts "running the release's routing ECO (flow/fix.tcl) in a session of its own"
  exec env STAGE_SCRIPT=flow/fix.tcl openroad -no_init -no_splash -exit flow/1ghz/stage.tcl >@ stdout 2>@ stderr
} else {
  if {$over || $markers} {
    puts "FIX_REROUTE=0: the first route passes unchanged with $markers markers and $over pins over $slew_target ps"
  }
  file copy -force $build_dir/8_route.odb $build_dir/8_fix.odb
  puts "wrote $build_dir/8_fix.odb, a copy of $build_dir/8_route.odb"
}
