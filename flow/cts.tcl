# Clock trees for clk and cfg_clk, SRAM clock taps, insertion delay match, then repair with port budgets

source flow/util.tcl

open_stage $build_dir/6_stitch.odb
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

# Trees, with the clock wires estimated on M5. The clock slew must stay under 60 ps at TT, about 69 ps at
# SS. Leaf nets that spread over many clock gates still came out near 120 ps, so clock wires over 60 um
# are buffered after the tree; 40 um added a third more buffers and 60 ps of spread.
configure_cts_characterization -max_slew 65e-12
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -sink_clustering_size 16 -repair_clock_nets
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
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match sram_clock_* [$inst getName]]} continue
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

proc distance {net x y} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    set box [[lindex [$net getBTerms] 0] getBBox]
  } else {
    set box [[$driver getInst] getBBox]
  }
  return [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
}

# Tap of the tree whose arrival lies nearest the wanted one, with a small cost for distance
proc nearest_tap {taps wanted} {
  set choice ""
  set best 1e9
  foreach tap $taps {
    lassign $tap net time microns
    set cost [expr {abs($time - $wanted) + 0.05 * $microns}]
    if {$cost < $best} {
      set best $cost
      set choice $tap
    }
  }
  return $choice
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

# SRAM taps. Each SRAM clock pin gets its own leaf buffer beside the macro, fed from the point of its
# former net's tree that brings the pin about the lead ahead of the register mean at FF, where the macros'
# 50 ps of hold binds. The first tap is estimated, and three rounds of measurement correct it.
proc sram_offset {sram corner} {
  return [expr {[arrival [sta::find_pin [$sram getName]/clk] $corner] - [dict get [mean_latency clk] $corner]}]
}

set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaf_delay 12.0
set core [$block getCoreArea]
set tap_choice {}
set tap_lists {}
foreach entry $srams {
  lassign $entry sram net_name
  set pin_box [[$sram findITerm clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set taps {}
  foreach net [tree_outputs [$block findNet $net_name]] {
    lappend taps [list $net [net_arrival $net fast] [distance $net $x $y]]
  }
  dict set tap_lists $sram $taps
  set tap [nearest_tap $taps [expr {[dict get [mean_latency clk] fast] - $tap_lead - $leaf_delay}]]
  dict set tap_choice $sram $tap

  regsub -all {[^A-Za-z0-9_]} [$sram getName] _ label
  set buffer_x [expr {[$sram getOrient] eq "MY" ? [[$sram getBBox] xMax] + 500 : [[$sram getBBox] xMin] - 1000}]
  set buffer [new_cell $leaf_master sram_clock_$label $buffer_x [expr {max($y, [$core yMin])}]]
  [$buffer findITerm A] connect [lindex $tap 0]
  set leaf [odb::dbNet_create $block sram_clock_$label]
  [$buffer findITerm Y] connect $leaf
  [$sram findITerm clk] connect $leaf
}
connect_supplies
legalize

# Where no row lies beside the pins (a channel under 14 um between macros), the leaf lands further away
# and a stronger buffer keeps the clock slew
set strong_master [$db findMaster BUFx12_ASAP7_75t_L]
foreach entry $srams {
  set sram [lindex $entry 0]
  regsub -all {[^A-Za-z0-9_]} [$sram getName] _ label
  set buffer [$block findInst sram_clock_$label]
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

for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach entry $srams {
    lassign $entry sram net_name
    set error [expr {[sram_offset $sram fast] + $tap_lead}]
    if {abs($error) < 5.0} continue
    lassign [dict get $tap_choice $sram] net time microns
    set tap [nearest_tap [dict get $tap_lists $sram] [expr {$time - $error}]]
    if {[lindex $tap 0] eq $net} continue
    regsub -all {[^A-Za-z0-9_]} [$sram getName] _ label
    set input [[$block findInst sram_clock_$label] findITerm A]
    $input disconnect
    $input connect [lindex $tap 0]
    dict set tap_choice $sram $tap
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
}

foreach entry $srams {
  lassign $entry sram net_name
  set line [format "%-44s" [$sram getName]]
  foreach corner {slow fast} {
    append line [format "  %s %+6.1f ps" $corner [sram_offset $sram $corner]]
  }
  puts "SRAM clock against the register mean: $line"
}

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
