# Functional ECO, first stage: the cones of the patched netlist that differ from release 1.1 are brought into
# release 1.1's final database, the gates left dead are removed, and the new cells take the place of fill cells
# with every other cell where it was. New flops join a scan chain and a clock leaf of their own clock.

source flow/util.tcl
source flow/eco_util.tcl

set release_odb $::env(ECO_RELEASE_ODB)
set release_chains $::env(ECO_RELEASE_CHAINS)
set diff_dir $::env(ECO_DIFF)
set out_odb $build_dir/2_apply.odb
# Hold margin of the new endpoints at the fast corner, ps; release 1.1's global-route repair aimed 15 ps above
# zero, and the routed hold of its timing ECO ended 2.6 ps above
set hold_margin 15.0
# Search window for a fill run that takes a new cell, um either way from its target
set fill_window 30.0

open_stage $release_odb
set_routing
rename_clashing_nets
if {![grt::have_routes]} {
  error "$release_odb holds no global routes"
}
global_route -start_incremental

# The flow holds the scan enable tree and the clock nets untouched, so a new pin joins them with the flag
# lifted for the moment of the connection
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Tables of the netlist comparison
proc read_table {name} {
  set file [open $::diff_dir/$name]
  set header [split [gets $file] "\t"]
  set rows {}
  while {[gets $file line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
      error "$name: unparsed line: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $file
  return $rows
}
set points [read_table points.tsv]
set cells [read_table cells.tsv]
set leaves [read_table leaves.tsv]
set roots [read_table roots.tsv]
puts "comparison: [llength $points] points, [llength $cells] cells, [llength $leaves] leaves, [llength $roots] roots"

# Verilog names to database names: the reader keeps bus brackets of an escaped name behind a backslash
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  return $inst
}
proc find_iterm {path} {
  if {![regexp {^(.*)/([^/]+)$} $path -> name pin]} {
    error "no pin in $path"
  }
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cell $name has no pin $pin"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc is_flop {inst} {
  return [regexp {^(SDFH|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Clock port behind a clock pin through buffers and inverters, and whether a clock gate lies on the way
proc clock_source {iterm} {
  set gated 0
  for {set depth 0} {$depth < 24} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

set added {}
set new_flops {}
set clock_of [dict create]
# Nets of the change by name, since some are destroyed on the way
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

# New nets of the patched netlist, one database net each
set net_map [dict create]
set net_index 0
proc eco_net {name} {
  if {[dict exists $::net_map $name]} {
    return [dict get $::net_map $name]
  }
  set net [odb::dbNet_create $::block eco_net_$::net_index]
  incr ::net_index
  $net setSigType SIGNAL
  dict set ::net_map $name $net
  touch $net
  return $net
}

# Flops first, since register leaves name them
set scan_enable_port [[$block findBTerm scan_en] getNet]
foreach cell $cells {
  set master_name [dict get $cell master]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> drive vt]} continue
  set name [db_name [dict get $cell instance]]
  if {[$block findInst $name] ne "NULL"} {
    error "new flop $name is in the database already"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $master $name]
  lappend added [list $inst flop]
  lappend new_flops $inst
}

# Leaves: nets of the database that the new cones read
set leaf_map [dict create]
set tie_masters {1 TIEHI* 0 TIELO*}
foreach leaf $leaves {
  set source [dict get $leaf source]
  switch [dict get $leaf kind] {
    port {
      set bterm [$block findBTerm $source]
      if {$bterm eq "NULL"} {
        error "no port $source"
      }
      set net [$bterm getNet]
      # An input port meets logic only through its port buffer, which the sign-off's electrical check asks for
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          set net [[$inst findITerm Y] getNet]
          break
        }
      }
    }
    register {
      set inst [find_inst $source]
      if {$inst eq "NULL" || ![is_flop $inst]} {
        error "no flop $source"
      }
      set iterm [$inst findITerm QN]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName].eco_q]
        $net setSigType SIGNAL
        $iterm connect $net
      }
    }
    tie {
      # the tie cells of the database keep their nets, and the nearest one is chosen once the cell is placed
      dict set leaf_map [dict get $leaf net] [list tie $source]
      continue
    }
    macro -
    gate -
    cell {
      set net [[find_iterm $source] getNet]
    }
    default {
      error "leaf [dict get $leaf net]: unknown kind [dict get $leaf kind]"
    }
  }
  if {$net eq "NULL"} {
    error "leaf $source has no net"
  }
  dict set leaf_map [dict get $leaf net] $net
  touch $net
}

# Cone cells, named apart from the release's cells under the same instance path
set pending_ties {}
foreach cell $cells {
  set master_name [dict get $cell master]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set name [dict get $cell instance]
  set flop [regexp {^DFFHQN} $master_name]
  if {$flop} {
    set inst [find_inst $name]
  } else {
    set path [expr {[string last . $name] >= 0 ? [string range $name 0 [string last . $name]] : ""}]
    set leaf_name [string range $name [string length $path] end]
    set inst [odb::dbInst_create $block $master [db_name ${path}eco_$leaf_name]]
    if {$inst eq "NULL"} {
      error "cell ${path}eco_$leaf_name could not be made"
    }
    lappend added [list $inst cone]
  }
  foreach connection [split [dict get $cell connections] " "] {
    if {![regexp {^([^=]+)=(.+)$} $connection -> pin net_name]} {
      error "cell $name: unparsed connection $connection"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "cell $name has no pin $pin"
    }
    if {[regexp {^@clock:(.+)$} $net_name -> clock]} {
      dict set clock_of $inst $clock
      continue
    }
    if {[dict exists $leaf_map $net_name]} {
      set net [dict get $leaf_map $net_name]
      if {[lindex $net 0] eq "tie"} {
        lappend pending_ties [list $iterm [lindex $net 1]]
        continue
      }
    } else {
      set net [eco_net $net_name]
    }
    join_net $iterm $net
  }
}
foreach flop $new_flops {
  if {![dict exists $clock_of $flop]} {
    error "new flop [$flop getName] has no clock"
  }
}

# Roots: each changed point takes its new driver. A register, SRAM or clock gate pin moves to the new net. A
# port keeps its net and buffers, and the new cone drives the net behind them.
set detached {}
foreach root $roots {
  set name [dict get $root name]
  set net_name [dict get $root net]
  if {[dict exists $net_map $net_name]} {
    set new_net [dict get $net_map $net_name]
  } elseif {[dict exists $leaf_map $net_name] && [lindex [dict get $leaf_map $net_name] 0] ne "tie"
            && [dict get $root kind] ne "port"} {
    set new_net [dict get $leaf_map $net_name]
  } else {
    error "root $name: its new net $net_name is neither made by the cone nor a usable leaf"
  }
  switch [dict get $root kind] {
    register {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "no register $name"
      }
      set iterm [$inst findITerm D]
    }
    macro_pin -
    gate_enable {
      set iterm [find_iterm $name]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set driver [driver_of $net]
      while {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[[$driver getInst] findITerm A] getNet]
        if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]]} break
        set net $input
        set driver [driver_of $net]
      }
      if {$driver eq ""} {
        error "port $name has no driver"
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
        error "the driver of port $name feeds other cells too"
      }
      set new_driver [driver_of $new_net]
      if {$new_driver eq ""} {
        error "the new cone of port $name has no driver"
      }
      puts "port $name: [[$driver getInst] getName] gives way to [[$new_driver getInst] getName] on [$net getName]"
      set old_net [$driver getNet]
      $driver disconnect
      lappend detached [[$driver getInst] getName]
      $new_driver disconnect
      join_net $new_driver $net
      if {[llength [$new_net getITerms]] == 0} {
        odb::dbNet_destroy $new_net
        dict set net_map [dict get $root net] $net
      }
      touch $net
      continue
    }
    default {
      error "root $name: unknown kind [dict get $root kind]"
    }
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  join_net $iterm $new_net
  touch $old_net
  if {$old_net ne "NULL"} {
    set driver [driver_of $old_net]
    if {$driver ne ""} {
      lappend detached [[$driver getInst] getName]
    }
  }
}

# Dead gates: cells whose outputs no longer reach a load, from the old drivers backwards
proc has_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        return 1
      }
    }
  }
  return 0
}
set removed {}
set queue $detached
while {[llength $queue]} {
  set inst [$block findInst [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [is_flop $inst] || [regexp {^(ICG|TIE|TAP)} [$master getName]] || [has_load $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
    lappend inputs $net
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    touch $net
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend queue [[$driver getInst] getName]
    }
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched_nets $name
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}
puts "dead cells removed: [llength $removed]"

# Targets: the mean of the placed cells that each new cell connects to, over nets of at most 32 pins, then
# the mean of the new neighbours for cells with none placed
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} {
        lappend found $cell
      }
    }
  }
  return $found
}
set new_insts [lmap entry $added {lindex $entry 0}]
set targets [dict create]
foreach pass {1 2 3} {
  foreach inst $new_insts {
    if {[dict exists $targets $inst]} continue
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {$other in $new_insts} {
        if {![dict exists $targets $other]} continue
        lassign [dict get $targets $other] x y
      } else {
        lassign [center $other] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $targets $inst]} {
    error "new cell [$inst getName] has no placed neighbour"
  }
}

# Placement in fill: each new cell takes the place of a run of fill cells on a row near its target, the rest of
# the run is filled again with single-site fillers, and no other cell moves. The frozen check does not count
# fill cells.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set filler_master [$db findMaster FILLERxp5_ASAP7_75t_R]
if {[$filler_master getWidth] != $site_width} {
  error "[$filler_master getName] is not one site wide"
}
set row_by_y [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_by_y $y $row
}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  lassign [$inst getLocation] x y
  dict lappend fill_by_row $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y runs} $fill_by_row {
  dict set fill_by_row $y [lsort -integer -index 0 $runs]
}
set fill_removed {}
set fill_added 0
proc place_in_fill {inst target} {
  set width [[$inst getMaster] getWidth]
  set window [ord::microns_to_dbu $::fill_window]
  lassign $target tx ty
  set best {}
  dict for {y fills} $::fill_by_row {
    if {abs($y - $ty) > $window} continue
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] start
      if {abs($start - $tx) > $window} continue
      set end $start
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $fills $last] x w
        if {$x != $end} break
        set end [expr {$x + $w}]
        if {$end - $start >= $width} break
      }
      if {$last >= $count || $end - $start < $width} continue
      set cost [expr {abs($start + $width / 2 - $tx) + abs($y - $ty) + ($end - $start - $width)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $y $first $last $start $end]
      }
    }
  }
  if {$best eq ""} {
    error "no run of fill cells as wide as [$inst getName] within $::fill_window um of its target"
  }
  lassign $best cost y first last start end
  set fills [dict get $::fill_by_row $y]
  foreach entry [lrange $fills $first $last] {
    set fill [lindex $entry 2]
    lappend ::fill_removed [list [$fill getName] [[$fill getMaster] getName]]
    odb::dbInst_destroy $fill
  }
  set fills [lreplace $fills $first $last]
  set orient [[dict get $::row_by_y $y] getOrient]
  $inst setOrient $orient
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED
  for {set x [expr {$start + $width}]} {$x < $end} {incr x $::site_width} {
    set filler [odb::dbInst_create $::block $::filler_master eco_fill_$::fill_added]
    incr ::fill_added
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    lappend fills [list $x $::site_width $filler]
  }
  dict set ::fill_by_row $y [lsort -integer -index 0 $fills]
  return $cost
}
foreach inst $new_insts {
  set cost [place_in_fill $inst [dict get $targets $inst]]
  lassign [$inst getLocation] x y
  puts [format "%s (%s) at (%.3f, %.3f) um, %.1f um from its target" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cost]]
}

# Tie inputs from the nearest tie cell of the right kind
foreach pending $pending_ties {
  lassign $pending iterm value
  set pattern [dict get $tie_masters $value]
  set here [center [$iterm getInst]]
  set best {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set cost [distance [center $inst] $here]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst]
    }
  }
  if {$best eq ""} {
    error "no tie cell for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set tie [lindex $best 1]
  set net [[lindex [lmap term [$tie getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
  join_net $iterm $net
  touch $net
}

# Clock leaves: the leaf net of the nearest placed flop of the same clock with no clock gate in its path
foreach flop $new_flops {
  set clock [dict get $clock_of $flop]
  set here [center $flop]
  set best {}
  foreach inst [$block getInsts] {
    if {$inst eq $flop || $inst in $new_flops || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set cost [distance [center $inst] $here]
    if {$best ne "" && $cost >= [lindex $best 0]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne [list $clock 0]} continue
    set best [list $cost $inst]
  }
  if {$best eq ""} {
    error "no ungated flop of $clock for [$flop getName]"
  }
  set net [[[lindex $best 1] findITerm CLK] getNet]
  join_net [$flop findITerm CLK] $net
  touch $net
  if {[clock_source [$flop findITerm CLK]] ne [list $clock 0]} {
    error "[$flop getName] is not on an ungated leaf of $clock"
  }
  puts [format "%s on clock leaf %s (%s, beside %s)" [$flop getName] [$net getName] $clock [[lindex $best 1] getName]]
}

# Scan: each new flop goes into its own clock's segment of a chain, in front of the nearest flop of that
# clock whose chain predecessor is a flop of the same clock, both ungated, and takes that flop's scan enable
set chain_rows {}
set file [open $release_chains]
set chain_header [gets $file]
while {[gets $file line] >= 0} {
  lappend chain_rows [split $line "\t"]
}
close $file
foreach flop $new_flops {
  set clock [dict get $clock_of $flop]
  set here [center $flop]
  set best {}
  for {set index 1} {$index < [llength $chain_rows]} {incr index} {
    lassign [lindex $chain_rows $index] chain position name row_clock
    lassign [lindex $chain_rows [expr {$index - 1}]] previous_chain previous_position previous_name previous_clock
    if {$position eq "-" || $previous_position eq "-" || $chain ne $previous_chain} continue
    if {$row_clock ne $clock || $previous_clock ne $clock} continue
    set inst [$block findInst $name]
    set previous [$block findInst $previous_name]
    if {$inst eq "NULL" || $previous eq "NULL"} {
      error "chain member $name or $previous_name is not in the database"
    }
    set cost [distance [center $inst] $here]
    if {$best ne "" && $cost >= [lindex $best 0]} continue
    # OpenROAD's timer finds no scan path that starts or ends at a flop behind a clock gate, so both hops of a
    # new flop join ungated flops, where the hold step below can time them
    if {[clock_source [$previous findITerm CLK]] ne [list $clock 0]} continue
    if {[clock_source [$inst findITerm CLK]] ne [list $clock 0]} continue
    set best [list $cost $index $inst]
  }
  if {$best eq ""} {
    error "no chain place for [$flop getName]"
  }
  lassign $best cost index next
  set scan_in [$next findITerm SI]
  set feed [$scan_in getNet]
  $scan_in disconnect
  join_net [$flop findITerm SI] $feed
  join_net [$flop findITerm SE] [[$next findITerm SE] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$flop getName].scan]
    $output setSigType SIGNAL
    [$flop findITerm QN] connect $output
  }
  join_net $scan_in $output
  touch $feed
  touch $output
  touch [[$flop findITerm SE] getNet]
  set chain [lindex $chain_rows $index 0]
  set chain_rows [linsert $chain_rows $index [list $chain 0 [$flop getName] $clock]]
  puts [format "%s into chain %s in front of %s, %.1f um away" [$flop getName] $chain [$next getName] \
    [ord::dbu_to_microns $cost]]
}
set file [open $build_dir/2_apply.chains.tsv w]
puts $file $chain_header
set counts [dict create]
foreach row $chain_rows {
  lassign $row chain position name row_clock
  if {$position ne "-"} {
    set position [expr {[dict exists $counts $chain] ? [dict get $counts $chain] : 0}]
    dict set counts $chain [expr {$position + 1}]
  }
  puts $file [join [list $chain $position $name $row_clock] "\t"]
}
close $file
dict for {chain count} $counts {
  puts "chain $chain: $count flops"
}

# Hold of the new endpoints, with the release's extracted wires (of its second route, which the timing ECO
# kept) and the new nets estimated: the D pins of the new and changed registers in the functional mode, and the
# scan inputs of the new chain hops with scan_en at 1, as the shift mode sets it. Both modes have the same hold
# uncertainty and derates, so a hop inside one clock meets the same hold check in either. A delay cell goes in
# front of a pin under the margin, at most four a pin, and takes the place of fill like the cone cells.
proc read_parasitics {} {
  estimate_parasitics -placement
  read_spef $::env(ECO_RELEASE_SPEF)
}
# The release's parasitics name the removed cells and the nets that changed, which the estimate covers
suppress_message STA 1648
suppress_message STA 1650
suppress_message STA 1651
read_parasitics
proc pin_hold {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set slack [get_property $pin slack_min]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}
set hold_master [$db findMaster HB4xp67_ASAP7_75t_R]
set functional_ends {}
foreach flop $new_flops {
  lappend functional_ends [$flop findITerm D]
}
foreach root $roots {
  if {[dict get $root kind] eq "register"} {
    lappend functional_ends [[find_inst [dict get $root name]] findITerm D]
  }
}
set hold_cells {}
proc fix_hold {ends mode} {
  foreach pass {1 2 3 4} {
    set low {}
    foreach iterm $ends {
      set slack [pin_hold $iterm]
      puts [format "hold %s pass %d: %s/%s %.1f ps" $mode $pass [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        $slack]
      if {$slack < $::hold_margin} {
        lappend low $iterm
      }
    }
    if {![llength $low]} {
      return
    }
    foreach iterm $low {
      set inst [$iterm getInst]
      set name eco_hold_[llength $::hold_cells]
      set cell [odb::dbInst_create $::block $::hold_master $name]
      set net [$iterm getNet]
      set out [odb::dbNet_create $::block $name]
      $out setSigType SIGNAL
      join_net [$cell findITerm A] $net
      $iterm disconnect
      [$cell findITerm Y] connect $out
      $iterm connect $out
      touch $net
      touch $out
      place_in_fill $cell [center $inst]
      lappend ::hold_cells $cell
      lappend ::added [list $cell hold]
      lappend ::new_insts $cell
    }
    read_parasitics
  }
  foreach iterm $ends {
    if {[pin_hold $iterm] < $::hold_margin} {
      puts [format "hold %s: %s/%s still %.1f ps after four delay cells" $mode [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [pin_hold $iterm]]
    }
  }
}
fix_hold $functional_ends func
set scan_ends {}
foreach flop $new_flops {
  lappend scan_ends [$flop findITerm SI]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_ends $iterm
    }
  }
}
set_case_analysis 1 [get_ports scan_en]
fix_hold $scan_ends shift
set_case_analysis 0 [get_ports scan_en]
puts "hold cells: [llength $hold_cells]"
report_worst_slack -min
report_worst_slack -max

check_placement
connect_supplies
check_supplies
global_route -end_incremental -congestion_report_file $build_dir/2_apply_congestion.rpt

# The changed nets, for the run record; the route stage removes every signal wire and routes all nets again
set changed 0
set file [open $build_dir/2_apply.nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  if {[$block findNet $name] eq "NULL"} continue
  puts $file $name
  incr changed
}
close $file

# Lists of the change for the run record and the frozen check
set file [open $build_dir/2_apply.cells.tsv w]
puts $file "change\tkind\tinstance\tmaster"
foreach entry $added {
  lassign $entry inst kind
  puts $file "added\t$kind\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $file "removed\tcone\t[lindex $entry 0]\t[lindex $entry 1]"
}
foreach entry $fill_removed {
  puts $file "removed\tfill\t[lindex $entry 0]\t[lindex $entry 1]"
}
close $file
set kinds [dict create]
foreach entry $added {
  dict incr kinds [lindex $entry 1]
}
puts "cells added: [llength $added] ([join [lmap {kind count} $kinds {list $kind $count}] {, }])"
puts "cells removed: [llength $removed] dead, [llength $fill_removed] fill; single-site fillers added: $fill_added"
puts "nets changed: $changed"
write_stage $out_odb
