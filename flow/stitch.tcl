# Scan chains: eight balanced chains stitched by placement, a lockup latch where a chain leaves clk for cfg_clk

source flow/util.tcl

open_stage $build_dir/5_place.odb
set chain_count 8
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# The decoder's placement regions have done their job once global placement has put the register file
# beside the processing elements. Kept, they would hold every later buffer (scan, clock tree, hold) out
# of the register file, or in it only where its members leave room, and legalization then moved cells
# up to 64 um. Their cells stay where they are.
foreach group [$block getGroups] {
  set region [$group getRegion]
  puts "placement region [$group getName] released with [llength [$group getInsts]] cells"
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Clock port net behind a clock pin, through clock gates and buffers
proc clock_root_net {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# A flop whose D comes from an input port, through buffers at most (the reset input registers)
proc takes_port {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Scan flops by clock domain
set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root_net [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port behind [$inst getName]/CLK"
  }
  set domain [[lindex [$root getBTerms] 0] getName]
  dict set roots $domain $root
  lassign [center $inst] x y
  lappend flops [list $inst $domain $x $y]
}
set total [llength $flops]
if {!$total} {
  error "no scan flops in the placement"
}
dict for {domain root} $roots {
  puts "scan flops on $domain: [llength [lsearch -all -index 1 $flops $domain]]"
}
if {[llength [dict keys $roots]] > 2 || [lsearch -exact {clk cfg_clk} [lindex [dict keys $roots] 0]] < 0} {
  error "unexpected clock domains [dict keys $roots]"
}

# Serpentine through a set of flops: bands about two flop pitches high, alternate directions in each band
proc serpentine {members upward} {
  if {[llength $members] < 2} {
    return $members
  }
  set xs [lmap member $members {lindex $member 2}]
  set ys [lmap member $members {lindex $member 3}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set pitch [expr {sqrt(double($width) * $height / [llength $members])}]
  set band_height [expr {max(1.0, 2.0 * $pitch)}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set bands {}
  foreach member $members {
    dict lappend bands [expr {int(([lindex $member 3] - $bottom) / $band_height)}] $member
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set path {}
  set rightward 1
  foreach band $order {
    set sorted [lsort -integer -index 2 [dict get $bands $band]]
    if {!$rightward} {
      set sorted [lreverse $sorted]
    }
    lappend path {*}$sorted
    set rightward [expr {!$rightward}]
  }
  return $path
}

# One domain's segment of a chain: up one half of its column and down the other, so that it starts and
# ends at the south edge, where the scan pins are
proc u_path {members west_first} {
  set sorted [lsort -integer -index 2 $members]
  set half [expr {[llength $sorted] / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  if {$west_first} {
    return [concat [serpentine $west 1] [serpentine $east 0]]
  }
  return [concat [serpentine $east 1] [serpentine $west 0]]
}

# Columns of equal flop count from west to east, one chain each
set by_x [lsort -integer -index 2 $flops]

# The clk segment comes first. Its lockup latch, open while clk is low, then holds the last clk flop's
# value through the next cfg_clk edge, which also gives half a clk cycle of hold at the crossing in the
# functional mode, where the cfg_clk edges fall on clk edges.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in or scan_out port for chain $chain"
  }
  set order {}
  foreach domain {clk cfg_clk} {
    set segment [lsearch -all -inline -index 1 $members $domain]
    if {[llength $segment]} {
      lappend order [u_path $segment 1]
    }
  }
  dict set chains $chain [list $scan_in $scan_out $order]
}

# A chain does not end on a flop that samples an input port, which the crossing check would read as the
# first stage of a synchronizer
dict for {chain entry} $chains {
  lassign $entry scan_in scan_out order
  set last [lindex $order end]
  set index [expr {[llength $last] - 1}]
  while {$index > 0 && [takes_port [lindex $last $index 0]]} {
    incr index -1
  }
  if {$index != [llength $last] - 1} {
    set keep [lindex $last $index]
    set last [lreplace $last $index $index]
    lappend last $keep
    lset order end $last
    dict set chains $chain [list $scan_in $scan_out $order]
  }
}

# Scan pins move along the south edge to the ends of their chains, clear of the keep-out and of the
# other south pins
proc south_pins_except {names} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getName] in $names} continue
    set box [$bterm getBBox]
    if {[$box yMin] == [[$::block getDieArea] yMin]} {
      lappend found [pin_x $bterm]
    }
  }
  return $found
}

set scan_names {}
dict for {chain entry} $chains {
  lappend scan_names [[lindex $entry 0] getName] [[lindex $entry 1] getName]
}
set taken [south_pins_except $scan_names]
set die [$block getDieArea]
set lowest [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 2.0]}]
set highest [expr {[$die xMax] - [ord::microns_to_dbu [expr {$keepout_size + 2.0}]]}]
set clearance [ord::microns_to_dbu 1.0]
dict for {chain entry} $chains {
  lassign $entry scan_in scan_out order
  foreach bterm [list $scan_in $scan_out] flop [list [lindex $order 0 0] [lindex $order end end]] {
    set x [lindex [center [lindex $flop 0]] 0]
    set x [expr {min(max($x, $lowest), $highest)}]
    while {[llength [lmap other $taken {expr {abs($other - $x) < $clearance ? 1 : [continue]}}]]} {
      incr x $clearance
    }
    lappend taken $x
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] \
      -location [list [ord::dbu_to_microns $x] 0] -force_to_die_boundary \
      -pin_size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
  }
}

# Wiring
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Output net of an element of the chain
proc output_net {inst} {
  set pin [expr {[[$inst getMaster] getName] eq [$::lockup_master getName] ? "Q" : "QN"}]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [$inst getName].scan]
    $iterm connect $net
  }
  return $net
}

proc feed {net inst} {
  set iterm [$inst findITerm SI]
  $iterm disconnect
  $iterm connect $net
}

# Input port net to a buffer beside the first flop, unless the port already has one with no load
proc scan_input_net {bterm near} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
        return $out
      }
    }
  }
  if {[llength [$net getITerms]]} {
    error "[$bterm getName] already has loads"
  }
  set index [regsub -all {\D} [$bterm getName] ""]
  set buffer [new_cell $::buffer_master scan_in_buffer_$index {*}[$near getLocation]]
  [$buffer findITerm A] connect $net
  set out [new_net scan_in_buffered_$index]
  [$buffer findITerm Y] connect $out
  return $out
}

# Output port: the tie that held it low is removed, and the last flop drives it through a buffer
proc drive_output {bterm source near} {
  set net [$bterm getNet]
  set driver [driver_of $net]
  while {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "[$bterm getName] is driven by [$tie getName], not by a tie cell"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      error "the tie behind [$bterm getName] has other loads"
    }
    odb::dbInst_destroy $tie
  }
  if {$net eq [$bterm getNet]} {
    set index [regsub -all {\D} [$bterm getName] ""]
    set buffer [new_cell $::buffer_master scan_out_buffer_$index {*}[$near getLocation]]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $source
    }
    odb::dbNet_destroy $net
  }
}

set table [open $build_dir/6_stitch.chains.tsv w]
puts $table "chain\tposition\tinstance\tclock"
set lockups 0
set lengths {}
dict for {chain entry} $chains {
  lassign $entry scan_in scan_out order
  set previous [scan_input_net $scan_in [lindex $order 0 0 0]]
  set position 0
  foreach segment $order {
    if {$position} {
      # entering cfg_clk: a latch on the root of the clock that launched the last bit
      set last [lindex $previous_flop 0]
      lassign [center $last] x y
      set lockup [new_cell $lockup_master scan_lockup_$chain $x $y]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [dict get $roots [lindex $previous_flop 1]]
      set previous [output_net $lockup]
      puts $table "$chain\t-\t[$lockup getName]\t[lindex $previous_flop 1]"
      incr lockups
    }
    foreach member $segment {
      set inst [lindex $member 0]
      feed $previous $inst
      set previous [output_net $inst]
      puts $table "$chain\t$position\t[$inst getName]\t[lindex $member 1]"
      incr position
      set previous_flop $member
    }
  }
  drive_output $scan_out $previous [lindex $previous_flop 0]
  lappend lengths $position
  puts "chain $chain: [$scan_in getName] to [$scan_out getName], $position flops"
}
close $table
puts "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"

# Legal places for the new cells, then buffering of the new long nets
legalize
estimate_parasitics -placement
repair_design
legalize
check_placement
connect_supplies
check_supplies

write_stage $build_dir/6_stitch.odb
