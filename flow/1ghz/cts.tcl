# Clock trees of the 1 GHz grade for clk and cfg_clk, SRAM clock taps, insertion delay match, then repair with port budgets

source flow/util.tcl

open_stage $build_dir/6_stitch.odb

# The grade's settings give the functional mode its own constraints
if {[get_property [get_clocks clk] period] != 1000.0} {
  error "clk has a period of [get_property [get_clocks clk] period] ps: the grade's functional constraints are not loaded"
}
set tap_lead 30.0
set hold_margin 5.0
set setup_margin 0.0

# Clock gate strength. The wrapper's ICGx1 in RVT took 65 ps to drive its subtree at SS and left the
# gated registers behind the others, so each gate becomes an LVT ICG sized by its load count.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  $inst swapMaster [$db findMaster [expr {$loads > 16 ? "ICGx4_ASAP7_75t_L" : "ICGx2_ASAP7_75t_L"}]]
  incr gates
}
puts "$gates clock gates sized"

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers,
# so their clock pins leave it and return on taps of the register tree
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/clk is not connected"
  }
  lappend srams [list $inst [$net getName]]
  $pin disconnect
}
puts "[llength $srams] SRAM clock pins taken off the tree builder"

# Early registers: the lower read crossbar's source selects of the register file. Synthesis merges the eight
# paths' copies into five flip-flops, which start most of the grade's failing paths (at global route in the
# third attempt, 272 of 397 endpoints: low_source to the stage registers, -156.4 ps) while their own inputs
# have over 580 ps to spare; placed on a leaf of the tree they were clocked 80 ps after the registers that
# they feed. They leave the tree builder too and return on a tap of their own, early_lead ahead of the
# register mean at SS.
set early_patterns {u_scl.u_regfile.low_source*}
set early_lead 120.0
set early_regs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $early_patterns {
    if {[string match $pattern $name] && [$inst findITerm CLK] ne "NULL"} {
      lappend early_regs $inst
      [$inst findITerm CLK] disconnect
      break
    }
  }
}
if {![llength $early_regs]} {
  error "no register matches the early patterns $early_patterns"
}
puts "[llength $early_regs] early register clock pins taken off the tree builder"

# Trees, with the clock wires estimated on M5. The clock slew must stay under 60 ps at TT, about 69 ps at
# SS. Leaf nets that spread over many clock gates still came out near 120 ps, so clock wires over 60 um
# are buffered after the tree; 40 um added a third more buffers and 60 ps of spread.
# Register leaves take up to 30 sinks within 50 um. With 16 within 30 um, leaves under one gate came out a
# level apart (the reencode codeword gate's registers from 301 to 374 ps at SS) and the clk registers
# spread over 92 ps at SS and 51 ps at FF; with 30 within 50 um, over 56 and 33 ps, with 172 fewer buffers.
configure_cts_characterization -max_slew 65e-12
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 50 -sink_clustering_size 30 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
connect_supplies
legalize
estimate_parasitics -placement

# Mean register arrival of a clock at each corner, in ps
proc mean_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict map {corner seconds} $means {expr {$seconds * 1e12}}]
}

proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrivals {
    return [expr {[dict get $corners $corner] * 1e12}]
  }
  return ""
}

# Mean, earliest and latest register arrival of each clock at each corner
proc report_latencies {label} {
  foreach clock {clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set line [format "%-28s %-8s" $label $clock]
    dict for {corner mean} $means {
      set values [lmap {pin corners} $pins {dict get $corners $corner}]
      append line [format "  %s %5.1f (%5.1f to %5.1f) ps" $corner [expr {$mean * 1e12}] \
        [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
    }
    puts $line
  }
}
report_latencies "mean insertion after tree"

proc tree_outputs {net} {
  set found [dict create $net 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [regexp {^(sram|early)_(clock|tap)_} [$inst getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ![dict exists $found $out]} {
        dict set found $out 1
        lappend queue $out
      }
    }
  }
  return [dict keys $found]
}

proc net_arrival {net corner} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0.0
  }
  return [arrival [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] $corner]
}

# cfg_clk's tree is smaller and so earlier. A chain of buffers at its root brings its mean arrival to clk's
# at SS, so that paths between the domains see no more skew than paths inside one.
# The chain stands beside the tree's root buffer
proc root_delay_chain {clock count} {
  set port [$::block findBTerm $clock]
  set root [$port getNet]
  set loads [$root getITerms]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set output [odb::dbNet_create $::block ${clock}_delayed]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set input $root
  set master [$::db findMaster BUFx4_ASAP7_75t_L]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [new_cell $master ${clock}_delay_$i $x $y]
    [$buffer findITerm A] connect $input
    if {$i == $count - 1} {
      [$buffer findITerm Y] connect $output
    } else {
      set input [odb::dbNet_create $::block ${clock}_delay_net_$i]
      [$buffer findITerm Y] connect $input
    }
  }
}

proc remove_delay_chain {clock} {
  set output [$::block findNet ${clock}_delayed]
  if {$output eq "NULL"} {
    return
  }
  set root [[$::block findBTerm $clock] getNet]
  foreach inst [$::block getInsts] {
    if {[string match ${clock}_delay_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$::block getNets] {
    if {[string match ${clock}_delay_net_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  odb::dbNet_destroy $output
}

proc latency_gap {} {
  return [expr {[dict get [mean_latency clk] slow] - [dict get [mean_latency cfg_clk] slow]}]
}

proc try_delay_chain {count} {
  remove_delay_chain cfg_clk
  if {$count} {
    root_delay_chain cfg_clk $count
  }
  estimate_parasitics -placement
  set gap [latency_gap]
  puts [format "cfg_clk root delay of %d buffers: clk minus cfg_clk at SS %.1f ps" $count $gap]
  return $gap
}

# Each trial gives the mean delay of a buffer in the chain, from which the next count follows
set gap [latency_gap]
set results [dict create 0 $gap]
set count [expr {$gap > 5.0 ? 1 : 0}]
while {$count > 0 && ![dict exists $results $count] && [dict size $results] < 8} {
  set value [try_delay_chain $count]
  dict set results $count $value
  set step [expr {max(($gap - $value) / $count, 1.0)}]
  set count [expr {max(0, round($gap / $step))}]
}
proc best_count {results} {
  set best 0
  dict for {candidate value} $results {
    if {abs($value) < abs([dict get $results $best])} {
      set best $candidate
    }
  }
  return $best
}
set count [best_count $results]
foreach neighbour [list [expr {$count - 1}] [expr {$count + 1}]] {
  if {$count > 0 && $neighbour > 0 && ![dict exists $results $neighbour]} {
    dict set results $neighbour [try_delay_chain $neighbour]
  }
}
set count [best_count $results]
try_delay_chain $count
connect_supplies
legalize
estimate_parasitics -placement
puts [format "cfg_clk root delay: %d buffers, clk minus cfg_clk at SS %.1f ps" $count [latency_gap]]
report_latencies "mean insertion after match"

# SRAM taps. Each SRAM clock pin gets its own leaf buffer beside the macro, fed from the point of the tree
# that brings the pin about the lead ahead of the register mean at FF, where the macros' 50 ps of hold binds.
# The point lies up to 200 um away, near the root. Hung straight on the tree, those wires slowed every
# register below the tap (the gated registers by 30 ps at SS, 117 ps of spread against 92 without the
# taps), so a buffer beside the tap net's driver takes the wire, with a buffer every 60 um to the leaf.
proc sram_offset {sram corner} {
  return [expr {[arrival [sta::find_pin [$sram getName]/clk] $corner] - [dict get [mean_latency clk] $corner]}]
}

proc sram_label {sram} {
  regsub -all {[^A-Za-z0-9_]} [$sram getName] _ label
  return $label
}

proc box_middle {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_middle {net} {
  set driver [driver_of $net]
  return [box_middle [expr {$driver eq "" ? [[lindex [$net getBTerms] 0] getBBox] : [[$driver getInst] getBBox]}]]
}

proc leaf_distance {net sram} {
  lassign [net_middle $net] x y
  lassign [box_middle [[$::block findInst sram_clock_[sram_label $sram]] getBBox]] leaf_x leaf_y
  return [ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
}

proc build_chain {sram net} {
  set label [sram_label $sram]
  set leaf [$::block findInst sram_clock_$label]
  lassign [net_middle $net] x y
  lassign [box_middle [$leaf getBBox]] leaf_x leaf_y
  set dx [expr {$leaf_x - $x}]
  set dy [expr {$leaf_y - $y}]
  set length [expr {abs($dx) + abs($dy)}]
  set hops [expr {max(0, int(ceil($length / double([ord::microns_to_dbu $::chain_hop]))) - 1)}]
  set input $net
  for {set i 0} {$i <= $hops} {incr i} {
    set along [expr {$length * $i / double($hops + 1)}]
    if {$along <= abs($dx)} {
      set point [list [expr {int($x + ($dx < 0 ? -$along : $along))}] $y]
    } else {
      set point [list $leaf_x [expr {int($y + ($dy < 0 ? -1 : 1) * ($along - abs($dx)))}]]
    }
    set buffer [new_cell $::chain_master sram_tap_${label}_$i {*}$point]
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $::block sram_tap_${label}_$i]
    [$buffer findITerm Y] connect $input
  }
  [$leaf findITerm A] connect $input
}

proc remove_chain {sram} {
  set label [sram_label $sram]
  [[$::block findInst sram_clock_$label] findITerm A] disconnect
  set chain {}
  foreach inst [$::block getInsts] {
    if {[string match sram_tap_${label}_* [$inst getName]]} {
      lappend chain $inst
    }
  }
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Leaf buffers first, so that each chain runs to where its leaf was legalized. Where no row lies beside the
# pins (a channel under 14 um between macros), the leaf lands further away and a stronger buffer keeps the
# clock slew.
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set strong_master [$db findMaster BUFx12_ASAP7_75t_L]
set chain_master [$db findMaster BUFx8_ASAP7_75t_L]
set chain_hop 60.0
set core [$block getCoreArea]
foreach entry $srams {
  set sram [lindex $entry 0]
  lassign [box_middle [[$sram findITerm clk] getBBox]] x y
  set buffer_x [expr {[$sram getOrient] eq "MY" ? [[$sram getBBox] xMax] + 500 : [[$sram getBBox] xMin] - 1000}]
  set buffer [new_cell $leaf_master sram_clock_[sram_label $sram] $buffer_x [expr {max($y, [$core yMin])}]]
  set leaf [odb::dbNet_create $block sram_clock_[sram_label $sram]]
  [$buffer findITerm Y] connect $leaf
  [$sram findITerm clk] connect $leaf
}
connect_supplies
legalize
foreach entry $srams {
  set sram [lindex $entry 0]
  set buffer [$block findInst sram_clock_[sram_label $sram]]
  set pin_box [[$sram findITerm clk] getBBox]
  set box [$buffer getBBox]
  set microns [ord::dbu_to_microns [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]]
  if {$microns > 20.0} {
    $buffer swapMaster $strong_master
    puts [format "%s: leaf buffer %.0f um from the pin, BUFx12" [$sram getName] $microns]
  }
}
legalize
estimate_parasitics -placement

# Candidate taps: every net of the SRAM's former tree, with its arrival at FF and its distance to the leaf
set tap_lists {}
foreach entry $srams {
  lassign $entry sram net_name
  set taps {}
  foreach net [tree_outputs [$block findNet $net_name]] {
    lappend taps [list $net [net_arrival $net fast] [leaf_distance $net $sram]]
  }
  dict set tap_lists $sram $taps
}

# Tap whose arrival plus the chain brings the pin nearest the lead. A chain takes about 45 ps plus 0.4 ps a
# micron at FF; once built, an SRAM's own chain delay is carried over to the candidates, scaled by distance.
set chain_slope 0.4
proc choose_tap {sram chain microns tried} {
  set wanted [expr {[dict get [mean_latency clk] fast] - $::tap_lead}]
  set choice ""
  set best 1e9
  foreach tap [dict get $::tap_lists $sram] {
    lassign $tap net time distance
    if {[$net getName] in $tried} continue
    set cost [expr {abs($time + $chain + $::chain_slope * ($distance - $microns) - $wanted) + 0.05 * abs($distance - $microns)}]
    if {$cost < $best} {
      set best $cost
      set choice $tap
    }
  }
  return $choice
}

set tap_choice {}
set tried {}
foreach entry $srams {
  set sram [lindex $entry 0]
  set tap [choose_tap $sram 45.0 0.0 {}]
  dict set tap_choice $sram $tap
  dict set tried $sram [list [[lindex $tap 0] getName]]
  build_chain $sram [lindex $tap 0]
}
connect_supplies
legalize
estimate_parasitics -placement

# Rounds of measurement at FF, each moving the SRAMs more than 5 ps off the lead; the best tap seen stays
set best_tap {}
for {set round 0} {$round < 5} {incr round} {
  set moved 0
  foreach entry $srams {
    set sram [lindex $entry 0]
    lassign [dict get $tap_choice $sram] net time microns
    set error [expr {abs([sram_offset $sram fast] + $tap_lead)}]
    if {![dict exists $best_tap $sram] || $error < [lindex [dict get $best_tap $sram] 1]} {
      dict set best_tap $sram [list [dict get $tap_choice $sram] $error]
    }
    if {$error < 5.0 || $round == 4} continue
    set chain [expr {[arrival [sta::find_pin [$sram getName]/clk] fast] - [net_arrival $net fast]}]
    set tap [choose_tap $sram $chain $microns [dict get $tried $sram]]
    if {$tap eq ""} continue
    dict lappend tried $sram [[lindex $tap 0] getName]
    remove_chain $sram
    build_chain $sram [lindex $tap 0]
    dict set tap_choice $sram $tap
    incr moved
  }
  if {!$moved} break
  connect_supplies
  legalize
  estimate_parasitics -placement
}
set moved 0
foreach entry $srams {
  set sram [lindex $entry 0]
  set tap [lindex [dict get $best_tap $sram] 0]
  if {[lindex $tap 0] eq [lindex [dict get $tap_choice $sram] 0]} continue
  remove_chain $sram
  build_chain $sram [lindex $tap 0]
  dict set tap_choice $sram $tap
  incr moved
}
if {$moved} {
  connect_supplies
  legalize
  estimate_parasitics -placement
}

foreach entry $srams {
  set sram [lindex $entry 0]
  lassign [dict get $tap_choice $sram] net time microns
  set line [format "%-44s" [$sram getName]]
  foreach corner {slow fast} {
    append line [format "  %s %+6.1f ps" $corner [sram_offset $sram $corner]]
  }
  puts [format "SRAM clock against the register mean: %s, tap %s %.0f um away" $line [$net getName] $microns]
}

# The early registers' tap: one leaf buffer amid them, and a chain of BUFx8 every 60 um from the tree net whose
# SS arrival brings the registers nearest early_lead ahead of the register mean, measured and moved as for the
# SRAMs. Their setup margin at SS is the lead taken from their inputs' 580 ps; hold into them only gains.
proc early_arrival {corner} {
  return [arrival [sta::find_pin [[lindex $::early_regs 0] getName]/CLK] $corner]
}
proc early_offset {corner} {
  return [expr {[early_arrival $corner] - [dict get [mean_latency clk] $corner]}]
}
set sum_x 0
set sum_y 0
foreach inst $early_regs {
  lassign [box_middle [$inst getBBox]] x y
  incr sum_x $x
  incr sum_y $y
}
set early_leaf [new_cell $leaf_master early_clock_regs [expr {$sum_x / [llength $early_regs]}] \
  [expr {$sum_y / [llength $early_regs]}]]
set early_net [odb::dbNet_create $block early_clock_regs]
[$early_leaf findITerm Y] connect $early_net
foreach inst $early_regs {
  [$inst findITerm CLK] connect $early_net
}
connect_supplies
legalize
estimate_parasitics -placement

proc early_distance {net} {
  lassign [net_middle $net] x y
  lassign [box_middle [[$::block findInst early_clock_regs] getBBox]] leaf_x leaf_y
  return [ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
}
proc build_early_chain {net} {
  set leaf [$::block findInst early_clock_regs]
  lassign [net_middle $net] x y
  lassign [box_middle [$leaf getBBox]] leaf_x leaf_y
  set dx [expr {$leaf_x - $x}]
  set dy [expr {$leaf_y - $y}]
  set length [expr {abs($dx) + abs($dy)}]
  set hops [expr {max(0, int(ceil($length / double([ord::microns_to_dbu $::chain_hop]))) - 1)}]
  set input $net
  for {set i 0} {$i <= $hops} {incr i} {
    set along [expr {$length * $i / double($hops + 1)}]
    if {$along <= abs($dx)} {
      set point [list [expr {int($x + ($dx < 0 ? -$along : $along))}] $y]
    } else {
      set point [list $leaf_x [expr {int($y + ($dy < 0 ? -1 : 1) * ($along - abs($dx)))}]]
    }
    set buffer [new_cell $::chain_master early_tap_regs_$i {*}$point]
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $::block early_tap_regs_$i]
    [$buffer findITerm Y] connect $input
  }
  [$leaf findITerm A] connect $input
}
proc remove_early_chain {} {
  [[$::block findInst early_clock_regs] findITerm A] disconnect
  foreach inst [$::block getInsts] {
    if {[string match early_tap_regs_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

# Candidates: every net of clk's tree, with its SS arrival and distance. A chain takes about 70 ps plus 0.6 ps
# a micron at SS; once built, its measured delay is carried over to the candidates, scaled by distance.
set early_taps {}
foreach net [tree_outputs [[$block findBTerm clk] getNet]] {
  lappend early_taps [list $net [net_arrival $net slow] [early_distance $net]]
}
proc choose_early_tap {chain microns tried} {
  set wanted [expr {[dict get [mean_latency clk] slow] - $::early_lead}]
  set choice ""
  set best 1e9
  foreach tap $::early_taps {
    lassign $tap net time distance
    if {[$net getName] in $tried} continue
    set cost [expr {abs($time + $chain + 0.6 * ($distance - $microns) - $wanted) + 0.05 * abs($distance - $microns)}]
    if {$cost < $best} {
      set best $cost
      set choice $tap
    }
  }
  return $choice
}
set tap [choose_early_tap 70.0 0.0 {}]
set early_tried [list [[lindex $tap 0] getName]]
build_early_chain [lindex $tap 0]
connect_supplies
legalize
estimate_parasitics -placement
set best_early [list $tap [expr {abs([early_offset slow] + $early_lead)}]]
for {set round 0} {$round < 5} {incr round} {
  lassign $tap net time microns
  set error [expr {abs([early_offset slow] + $early_lead)}]
  if {$error < [lindex $best_early 1]} {
    set best_early [list $tap $error]
  }
  if {$error < 5.0} break
  set chain [expr {[early_arrival slow] - [net_arrival $net slow]}]
  set next [choose_early_tap $chain $microns $early_tried]
  if {$next eq ""} break
  set tap $next
  lappend early_tried [[lindex $tap 0] getName]
  remove_early_chain
  build_early_chain [lindex $tap 0]
  connect_supplies
  legalize
  estimate_parasitics -placement
}
if {[lindex [lindex $best_early 0] 0] ne [lindex $tap 0]} {
  set tap [lindex $best_early 0]
  remove_early_chain
  build_early_chain [lindex $tap 0]
  connect_supplies
  legalize
  estimate_parasitics -placement
}
puts [format "early registers (%d) against the register mean: slow %+6.1f ps, fast %+6.1f ps, tap %s %.0f um away" \
  [llength $early_regs] [early_offset slow] [early_offset fast] [[lindex $tap 0] getName] [lindex $tap 2]]

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_latencies "mean insertion before repair"
report_clock_skew -setup
report_clock_skew -hold

# Setup at SS, hold at SS and FF
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin
legalize
check_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_slack_per_clock

# Figures of the tree
set buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    incr buffers
  } elseif {[string match hold* $name]} {
    incr hold_buffers
  }
}
set worst_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts [format "clock buffers %d, hold buffers %d, worst register clock slew at SS %.1f ps" $buffers $hold_buffers $worst_slew]
report_latencies "mean insertion final"

connect_supplies
check_supplies
write_stage $build_dir/7_cts.odb
