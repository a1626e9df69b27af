# Timing of a final database under another grade's constraints (GAP_MODE), one corner a session (CORNER)

source flow/util.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set corner [setting CORNER SS]
set mode [setting GAP_MODE func_1ghz]
set odb [setting GAP_ODB build/eco/flow/9_final.odb]
set spef [setting GAP_SPEF build/eco/flow/views/$design.spef]
set hierarchy [setting GAP_HIERARCHY build/eco/flow/1_synth.hierarchy.tsv]
set out_dir [setting GAP_OUT build/1ghz/gap]
set name ${mode}_[string tolower $corner]
foreach suffix {rpt worst.tsv setup.tsv} {
  file delete $out_dir/$name.$suffix
}

proc fail {message} {
  puts stderr "grade_gap $::name: $message"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Report lines go to the session log and to the report file
proc out {text} {
  puts $text
  puts $::report $text
}

# One corner per session, since with both loaded the fast corner would take the slow clock latencies
if {$corner ni {SS FF}} {
  fail "CORNER is SS or FF, not $corner"
}
foreach file [list $odb $spef $hierarchy constraints/$mode.sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
# The kit's clock gates give their falling CLK to GCLK arc the condition ENA + !ENA * SE. With SE held at 1 in
# shift mode, the timer then disables the gate's unconditional CLK to GCLK arc as well, and no rising clock edge
# passes any gate (about half the clk registers lose their clock). The sessions read the sequential libraries
# with that one condition dropped, as the sign-off command's own copies of the kit read; the delays are unchanged.
proc gate_fixed_liberty {lib dir} {
  set file [open $lib]
  set lines [split [read $file] \n]
  close $file
  set cell ""
  set fixed 0
  set gates 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*cell \(([^)]+)\)} $line -> cell]} {
      incr gates [string match ICG* $cell]
    }
    if {[string match ICG* $cell] && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}
        && [string trim [lindex $lines [expr {$index - 1}]]] eq "timing_type : combinational_fall;"} {
      lset lines $index ""
      incr fixed
    }
  }
  if {$gates && $fixed != $gates} {
    error "$lib: $fixed falling clock gate arcs changed for $gates clock gates"
  }
  file mkdir $dir
  set copy $dir/[file tail $lib]
  set file [open $copy.new w]
  puts -nonewline $file [join $lines \n]
  close $file
  file rename -force $copy.new $copy
  return $copy
}

if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [kit_libs $corner [concat $synth_vts $repair_vts]] $macro_libs] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib [gate_fixed_liberty $lib $out_dir/liberty]
    }
    read_liberty $lib
  }
  read_db $odb

  # A SPEF of another database still loads, with a warning for every net it cannot find
  utl::teeStringBegin
  read_spef $spef
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} [utl::teeStringEnd]]
  if {[llength $warnings]} {
    error "$spef does not match $odb, [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  set ::clock_tree_built 1
  read_constraints $mode
} message]} {
  fail "cannot load the $corner corner: [lindex [split $message \n] 0]"
}
file mkdir $out_dir
set report [open $out_dir/$name.rpt w]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the time unit is [sta::unit_scale time] s, not 1 ps"
}
out "grade gap $name: $odb, $spef, constraints/$mode.sdc"
set block [ord::get_db_block]

# Module of every path in the synthesized hierarchy
set modules {}
set table [open $hierarchy]
while {[gets $table line] >= 0} {
  lassign [split $line \t] path module
  dict set modules $path $module
}
close $table
if {![dict size $modules]} {
  fail "$hierarchy holds no hierarchy"
}

# Unit of an endpoint or startpoint: the module of the deepest hierarchy path above its instance. Cells at the
# top level are "top", ports are "port", and a clock gate wrapper counts under its parent's module.
set units {}
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set path [get_full_name [$pin instance]]
  if {[dict exists $::units $path]} {
    return [dict get $::units $path]
  }
  set unit top
  set prefix $path
  while {[set cut [string last . $prefix]] > 0} {
    set prefix [string range $prefix 0 [expr {$cut - 1}]]
    if {[dict exists $::modules $prefix]} {
      set unit [dict get $::modules $prefix]
      if {$unit eq "clock_gate"} {
        set parent $prefix
        while {[set cut [string last . $parent]] > 0} {
          set parent [string range $parent 0 [expr {$cut - 1}]]
          if {[dict exists $::modules $parent]} {
            set unit "[dict get $::modules $parent] clock gate"
            break
          }
        }
      }
      break
    }
  }
  dict set ::units $path $unit
  return $unit
}

# Clock pin of each register and SRAM, by instance
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set macro_insts {}
set macro_cells {}
foreach macro $macros {
  foreach inst [get_cells -quiet -filter "ref_name == $macro" *] {
    dict set macro_insts [get_full_name $inst] $macro
    dict set macro_cells [get_full_name $inst] $inst
  }
}

# Launch latency of a path: the late arrival of its launch clock's active edge at the start instance's clock
# pin, as the path takes it. Ports have none.
set launch_cache {}
proc launch_latency {start clock} {
  if {[$start is_top_level_port]} {
    return ""
  }
  set inst [get_full_name [$start instance]]
  if {![dict exists $::launch_cache $inst,$clock]} {
    set latency ""
    if {[dict exists $::clock_pins $inst]} {
      set vertex [lindex [[dict get $::clock_pins $inst] vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      dict for {key time} [::clock_arrival::edges $vertex [expr {$edge eq "" ? "rise" : $edge}] max] {
        if {[lindex $key 0] eq $clock} {
          set latency $time
        }
      }
    }
    if {$latency eq ""} {
      fail "no arrival of $clock at the clock pin of $inst"
    }
    dict set ::launch_cache $inst,$clock $latency
  }
  return [dict get $::launch_cache $inst,$clock]
}

# Failing endpoints, each with its worst path
proc failing {delay} {
  return [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
    -sort_by_slack]
}

# One row per endpoint: slack, start and end pins, clocks, units, launch and capture latency (seconds, empty
# for ports) and the kind of path
proc kind_of {start end} {
  set from [expr {[$start is_top_level_port] ? "port" : "register"}]
  set to [expr {[$end is_top_level_port] ? "port" : "register"}]
  return "$from to $to"
}
proc endpoint_rows {paths} {
  set rows {}
  set seen {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    if {[dict exists $seen $end_name]} continue
    dict set seen $end_name 1
    set launch_clock [get_name [get_property $path startpoint_clock]]
    set capture_clock [get_name [get_property $path endpoint_clock]]
    set launch [launch_latency $start $launch_clock]
    set capture [expr {[$end is_top_level_port] ? "" : [$path target_clk_delay]}]
    lappend rows [list [get_property $path slack] [get_full_name $start] $end_name $launch_clock $capture_clock \
      [unit_of $end] [unit_of $start] $launch $capture [kind_of $start $end]]
  }
  return $rows
}

proc tns {slacks} {
  return [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {min($slack, 0.0)}}]]
}

# Count, worst slack and TNS of the rows grouped by a key
proc group_table {title rows key_script} {
  set groups {}
  foreach row $rows {
    dict lappend groups [apply [list row $key_script] $row] [lindex $row 0]
  }
  out "  $title"
  set ranked [lsort -real -index 1 [lmap {key slacks} $groups {list $key [tcl::mathfunc::min {*}$slacks] $slacks}]]
  foreach entry $ranked {
    lassign $entry key worst slacks
    out [format "    %-50s %6d endpoints, worst %8.1f ps, TNS %10.1f ps" $key [llength $slacks] $worst [tns $slacks]]
  }
}

# Slack, TNS and failing endpoints, setup and hold
out "\nslack"
set setup_rows [endpoint_rows [failing max]]
set hold_rows [endpoint_rows [failing min]]
foreach {kind delay rows} [list setup max $setup_rows hold min $hold_rows] {
  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  set slacks [lmap row $rows {lindex $row 0}]
  out [format "  %-5s WNS %8.1f ps, TNS %10.1f ps, failing endpoints %d" $kind [ps $worst] [tns $slacks] [llength $rows]]
  if {abs([ps $total] - [tns $slacks]) > 1.0 + 1e-4 * abs([ps $total])} {
    fail "$kind TNS of the endpoints ([tns $slacks] ps) differs from the timer's ([ps $total] ps)"
  }
}

# Worst slack of every launch and capture clock pair and kind of path, failing or not. Port budgets scale with
# the period, so port paths lose less than register-to-register paths when the period shrinks.
out "\nworst slack by launch to capture clock and kind of path, every endpoint"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach from $clocks {
  foreach to $clocks {
    set worst {}
    foreach delay {max min} {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set kind [kind_of [get_property $path startpoint] [get_property $path endpoint]]
        if {![dict exists $worst $kind $delay]} {
          dict set worst $kind $delay [get_property $path slack]
        }
      }
    }
    if {![dict size $worst]} {
      out [format "  %-8s to %-8s no path" $from $to]
    }
    foreach kind [lsort [dict keys $worst]] {
      set figures [lmap delay {max min} {
        expr {[dict exists $worst $kind $delay] ? [format %.1f [dict get $worst $kind $delay]] : "none"}
      }]
      out [format "  %-8s to %-8s %-22s setup %8s ps, hold %8s ps" $from $to $kind {*}$figures]
    }
  }
}

# Worst setup slack of the paths that start or end at each SRAM
out "\nworst setup slack at the SRAMs"
foreach inst [lsort [dict keys $macro_insts]] {
  set figures {}
  foreach side {-from -to} {
    set paths [find_timing_paths $side [dict get $macro_cells $inst] -path_delay max -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    lappend figures [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  out [format "  %-40s %-16s from %8s ps, to %8s ps" $inst [dict get $macro_insts $inst] {*}$figures]
}

# Breakdown of the failing endpoints. An endpoint that fails from both clocks counts under each pair.
foreach {kind delay rows} [list setup max $setup_rows hold min $hold_rows] {
  if {![llength $rows]} continue
  out "\n$kind failing endpoints"
  group_table "by unit of the endpoint" $rows {lindex $row 5}
  group_table "by unit of the startpoint to unit of the endpoint" $rows {return "[lindex $row 6] to [lindex $row 5]"}
  set pair_rows {}
  foreach from [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach to [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      lappend pair_rows {*}[endpoint_rows [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]]
    }
  }
  group_table "by launch to capture clock" $pair_rows {return "[lindex $row 3] to [lindex $row 4], [lindex $row 9]"}
}

# Clock skew of the failing setup endpoints: capture minus launch latency, as the path takes them, so that the
# slack at zero skew is the slack minus the skew. The common-path credit stays as it is.
if {[llength $setup_rows]} {
  out "\nclock skew of the failing setup endpoints (capture minus launch latency)"
  set clocked {}
  set ports 0
  foreach row $setup_rows {
    lassign $row slack start end launch_clock capture_clock end_unit start_unit launch capture
    if {$launch eq "" || $capture eq ""} {
      incr ports
      continue
    }
    lappend clocked [list $slack [expr {($capture - $launch) * 1e12}] $end_unit]
  }
  set hurt 0
  set skew_loss 0.0
  set pass_zero 0
  set pass_half 0
  set slacks_zero {}
  set slacks_half {}
  foreach entry $clocked {
    lassign $entry slack skew
    if {$skew < 0} {
      incr hurt
      set skew_loss [expr {$skew_loss + min(-$skew, -$slack)}]
    }
    lappend slacks_zero [expr {$slack - $skew}]
    lappend slacks_half [expr {$slack - $skew / 2}]
    incr pass_zero [expr {$slack - $skew >= 0}]
    incr pass_half [expr {$slack - $skew / 2 >= 0}]
  }
  set skews [lmap entry $clocked {lindex $entry 1}]
  out [format "  %d endpoints between clocked cells, %d with a port at one end (left out)" [llength $clocked] $ports]
  if {[llength $clocked]} {
    out [format "  skew min %.1f mean %.1f max %.1f ps, negative (against setup) on %d" [tcl::mathfunc::min {*}$skews] \
      [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::max {*}$skews] $hurt]
    out [format "  share of the miss from skew: %.1f of %.1f ps TNS" $skew_loss [expr {-[tns [lmap entry $clocked {lindex $entry 0}]]}]]
    out [format "  at zero skew: %d of %d pass, WNS %.1f ps, TNS %.1f ps" $pass_zero [llength $clocked] \
      [tcl::mathfunc::min {*}$slacks_zero] [tns $slacks_zero]]
    out [format "  at half the skew: %d of %d pass, WNS %.1f ps, TNS %.1f ps" $pass_half [llength $clocked] \
      [tcl::mathfunc::min {*}$slacks_half] [tns $slacks_half]]

    # By unit of the endpoint
    set by_unit {}
    foreach entry $clocked {
      dict lappend by_unit [lindex $entry 2] $entry
    }
    out "  by unit of the endpoint: endpoints, mean skew, passing at zero skew, WNS at zero skew"
    foreach unit [lsort [dict keys $by_unit]] {
      set entries [dict get $by_unit $unit]
      set unit_skews [lmap entry $entries {lindex $entry 1}]
      set unit_zero [lmap entry $entries {expr {[lindex $entry 0] - [lindex $entry 1]}}]
      set unit_pass 0
      foreach slack $unit_zero {
        incr unit_pass [expr {$slack >= 0}]
      }
      out [format "    %-20s %5d %8.1f ps %5d %8.1f ps" $unit [llength $entries] \
        [expr {[tcl::mathop::+ {*}$unit_skews] / [llength $unit_skews]}] $unit_pass [tcl::mathfunc::min {*}$unit_zero]]
    }
  }

  # SRAM ends
  set sram_counts {}
  set sram_rows 0
  foreach row $setup_rows {
    set touched 0
    foreach {pin role} [list [lindex $row 1] start [lindex $row 2] end] {
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {[dict exists $macro_insts $inst]} {
        dict incr sram_counts "$inst $role"
        set touched 1
      }
    }
    incr sram_rows $touched
  }
  out "  $sram_rows start or end at an SRAM pin"
  foreach key [lsort [dict keys $sram_counts]] {
    lassign $key inst role
    out [format "    %-45s %-20s %-5s %d" $inst [dict get $macro_insts $inst] $role [dict get $sram_counts $key]]
  }
}

# The same skew taken away on every register-to-register path within reach of it, passing ones too, since
# some of those lean on their skew. Reach is the widest clock arrival spread of any two clock pins, late
# minus early.
set lows {}
set highs {}
foreach pin [dict values $clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  dict for {key time} [::clock_arrival::edges $vertex rise min] {
    lappend lows $time
  }
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lappend highs $time
  }
}
if {![llength $lows] || ![llength $highs]} {
  fail "no clock arrival at any register clock pin"
}
set reach [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
set near [endpoint_rows [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [ps $reach] -sort_by_slack]]
set clocked 0
set slacks_zero {}
set slacks_half {}
foreach row $near {
  lassign $row slack start end launch_clock capture_clock end_unit start_unit launch capture
  if {$launch eq "" || $capture eq ""} continue
  incr clocked
  set skew [expr {($capture - $launch) * 1e12}]
  if {abs($skew) > [ps $reach]} {
    fail "skew [format %.1f $skew] ps on $end is beyond the reach [ps $reach] ps"
  }
  lappend slacks_zero [expr {$slack - $skew}]
  lappend slacks_half [expr {$slack - $skew / 2}]
}
out [format "\nskew taken away on every register-to-register path under %s ps of slack (%d endpoints, worst path each)" \
  [ps $reach] $clocked]
foreach {label slacks} [list "at zero skew" $slacks_zero "at half the skew" $slacks_half] {
  set failing 0
  foreach slack $slacks {
    incr failing [expr {$slack < 0}]
  }
  if {[llength $slacks]} {
    out [format "  %-17s %d failing, WNS %.1f ps, TNS %.1f ps" $label $failing [tcl::mathfunc::min {*}$slacks] \
      [tns $slacks]]
  }
}

# The worst setup paths, one line each. Point arrivals count from the launch clock's edge. Depth counts the
# cells after the start instance.
out "\nworst setup paths"
out "  slack  arrival  depth  launch  capture  largest cell delay, largest wire delay, startpoint to endpoint (ps)"
set worst_file [open $out_dir/$name.worst.tsv w]
puts $worst_file [join {slack arrival depth launch capture cell_delay cell wire_delay wire_load startpoint endpoint} \t]
set worst_paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set worst_paths [lrange [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack]}
}}} $worst_paths] 0 19]
foreach path $worst_paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [launch_latency $start [get_name [get_property $path startpoint_clock]]]
  set points [get_property $path points]
  set previous [expr {$launch eq "" ? [get_property [lindex $points 0] arrival] : [ps $launch]}]
  set previous_inst [expr {$launch eq "" ? "" : [get_full_name [$start instance]]}]
  set cell_delay 0.0
  set cell_name ""
  set wire_delay 0.0
  set wire_name ""
  set depth 0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set inst [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
    if {$inst ne "" && $inst eq $previous_inst && [get_property $pin direction] eq "output"} {
      if {$step > $cell_delay} {
        set cell_delay $step
        set cell_name "$inst ([get_property [$pin instance] ref_name])"
      }
      if {$launch eq "" || $inst ne [get_full_name [$start instance]]} {
        incr depth
      }
    } elseif {$point ne [lindex $points 0] && $step > $wire_delay} {
      set wire_delay $step
      set wire_name [get_full_name $pin]
    }
    set previous $arrival
    set previous_inst $inst
  }
  set slack [get_property $path slack]
  set arrival [get_property [lindex $points end] arrival]
  set capture [expr {[$end is_top_level_port] ? "port" : [ps [$path target_clk_delay]]}]
  set launch [expr {$launch eq "" ? "port" : [ps $launch]}]
  out [format "  %6.1f %7.1f %5d %7s %7s  %5.1f %s, %5.1f to %s, %s to %s" $slack $arrival $depth $launch $capture \
    $cell_delay $cell_name $wire_delay $wire_name [get_full_name $start] [get_full_name $end]]
  puts $worst_file [join [list [format %.1f $slack] [format %.1f $arrival] $depth $launch $capture \
    [format %.1f $cell_delay] $cell_name [format %.1f $wire_delay] $wire_name [get_full_name $start] \
    [get_full_name $end]] \t]
}
close $worst_file

# Failing setup endpoints, one a line
set endpoint_file [open $out_dir/$name.setup.tsv w]
puts $endpoint_file [join {slack startpoint endpoint launch_clock capture_clock endpoint_unit startpoint_unit launch capture
  kind} \t]
foreach row $setup_rows {
  lassign $row slack start end launch_clock capture_clock end_unit start_unit launch capture kind
  puts $endpoint_file [join [list [format %.1f $slack] $start $end $launch_clock $capture_clock $end_unit $start_unit \
    [expr {$launch eq "" ? "" : [ps $launch]}] [expr {$capture eq "" ? "" : [ps $capture]}] $kind] \t]
}
close $endpoint_file

# Clock insertion delay and skew over the registers of each clock, midway between early and late, SRAMs apart
out "\nclock insertion delay over the registers"
set register_pins [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk cfg_clk} {
  if {![dict exists $register_pins $clock]} {
    fail "$clock reaches no register clock pin"
  }
  set values {}
  dict for {pin times} [dict get $register_pins $clock] {
    lappend values [lindex $times 1]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  out [format "  %-8s %5d registers, mean %s ps, min %s, max %s, skew %s ps" $clock [llength $values] \
    [ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [ps $low] [ps $high] [ps [expr {$high - $low}]]]
}

# Cell area and threshold voltage, fill, decap and tap cells left out
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  incr slvt [string match *_SL [$master getName]]
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {!$cells || $core_area <= 0} {
  fail "no standard cells or no core area in $odb"
}
out "\narea"
out [format "  standard cells %.0f um2 (%d cells), macros %.0f um2 (%d), core %.0f um2, utilization %.1f%%" $cell_area \
  $cells $macro_area [dict size $macro_insts] $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
out [format "  SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

close $report
puts "grade_gap $name: report $out_dir/$name.rpt"
