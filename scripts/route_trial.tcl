# Incremental detailed route on a routed database: the wires of a handful of nets removed, every other wire
# kept, and the router run to its end (TRIAL_ODB, TRIAL_OUT, TRIAL_LAST_ROUND)

source flow/util.tcl
source flow/eco_util.tcl

set in_odb $::env(TRIAL_ODB)
set out_dir $::env(TRIAL_OUT)
set last_round [expr {[info exists ::env(TRIAL_LAST_ROUND)] ? $::env(TRIAL_LAST_ROUND) : 20}]
file mkdir $out_dir

load_stage $in_odb
set block [ord::get_db_block]
set_routing
rename_clashing_nets
if {![grt::have_routes]} {
  error "$in_odb holds no global routes"
}

# The interrupt output and the read-data inputs of the register block
set nets [list [[$block findBTerm irq] getNet]]
foreach bit {0 1 2 3 4} {
  set flop [$block findInst "u_cfg_regs.axil_rdata\\\[$bit\\\]_reg"]
  if {$flop eq "NULL"} {
    error "no read-data flop $bit"
  }
  lappend nets [[$flop findITerm D] getNet]
}
set segments 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no wire"
  }
  puts "wire removed: [$net getName]"
  odb::dbWire_destroy $wire
}

global_route -start_incremental
global_route -end_incremental
stamp "before detailed route"
detailed_route -output_drc $out_dir/drc.rpt -save_guide_updates -verbose 1 -droute_end_iter $last_round
stamp "detailed route"
set markers 0
set file [open $out_dir/drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file
puts "router markers after the incremental route: $markers"
