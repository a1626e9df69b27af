# Incremental detailed route on a routed database: the wires of a handful of nets removed, every other wire
# kept, and the router run to its end (TRIAL_ODB, TRIAL_OUT, TRIAL_LAST_ROUND). TRIAL_EXTRA_PINS names pins
# (instance/pin) whose nets lose their wires too: the router stops with DRT-1231 on a pin that it finds no
# access point for, even on a net that was not touched, and routes it once its wire is gone.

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
if {[info exists ::env(TRIAL_EXTRA_PINS)]} {
  foreach name [split [string trim $::env(TRIAL_EXTRA_PINS)]] {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no connected pin $name"
    }
    lappend nets [$iterm getNet]
  }
}
set segments 0
foreach net [lsort -unique $nets] {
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
