# Clock insertion delay, skew and the clk to cfg_clk crossings on the final database, at one corner (CORNER)

source flow/util.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set odb [expr {[info exists ::env(CHECK_CLOCKS_ODB)] ? $::env(CHECK_CLOCKS_ODB) : "$build_dir/9_final.odb"}]
set spef [expr {[info exists ::env(CHECK_CLOCKS_SPEF)] ? $::env(CHECK_CLOCKS_SPEF) : "$build_dir/views/$design.spef"}]
set suffix [string tolower $corner]
set checks [list clock_tree_$suffix clock_crossing_$suffix]
set results {}
proc check {name ok figure} {
  dict set ::results $name $ok
  puts "check $name: [expr {$ok ? "PASS" : "FAIL"}] $figure"
}

proc finish {{reason "not run"}} {
  foreach name $::checks {
    if {![dict exists $::results $name]} {
      check $name 0 $reason
    }
  }
  exit [expr {0 in [dict values $::results]}]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# One corner per session, since with both loaded the fast view would take the slow delays
if {$corner ni {SS FF}} {
  finish "CORNER is SS or FF, not $corner"
}
if {[catch {
  foreach file [list $odb $spef] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [kit_libs $corner [concat $synth_vts $repair_vts]] $macro_libs] {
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
  read_constraints func
} message]} {
  finish "cannot load the $corner corner: [lindex [split $message \n] 0]"
}

# Buffer and inverter levels from the port to each register clock pin. Clock gates are passed without a count.
set levels {}
proc buffer_levels {net} {
  if {[dict exists $::levels $net]} {
    return [dict get $::levels $net]
  }
  set driver [driver_of $net]
  set count 0
  if {$driver ne ""} {
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    set clock_input [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : [$inst findITerm CLK]}]
    if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
      set count [expr {[buffer_levels [$clock_input getNet]] + ([llength $inputs] == 1)}]
    }
  }
  dict set ::levels $net $count
  return $count
}

# Register and SRAM clock pins. The arrival is the sign-off helper's, midway between early and late at the
# active edge, and clock gates are no sinks.
set tree_ok 1
set tree_figures {}
set arrivals {}
set register_pins [::clock_arrival::latencies [::clock_arrival::macros]]
set means {}
foreach clock {clk cfg_clk} {
  if {![dict exists $register_pins $clock]} {
    puts "clock $corner $clock: no register clock pin"
    set tree_ok 0
    lappend tree_figures "$clock none"
    continue
  }
  set values {}
  set depths {}
  dict for {pin times} [dict get $register_pins $clock] {
    set time [lindex $times 1]
    lappend values $time
    dict set arrivals [get_full_name [$pin instance]] $time
    set net [[sta::sta_to_db_pin $pin] getNet]
    lappend depths [buffer_levels $net]
  }
  lassign [spread $values] low mean high
  dict set means $clock $mean
  set deep [tcl::mathfunc::max {*}$depths]
  puts "clock $corner $clock: [llength $values] register clock pins, arrival min [ps $low] mean [ps $mean] max [ps $high] ps, skew [ps [expr {$high - $low}]] ps, [tcl::mathfunc::min {*}$depths] to $deep buffer levels"
  lappend tree_figures "$clock [ps $mean] ps mean, skew [ps [expr {$high - $low}]] ps"
  if {$deep == 0} {
    puts "clock $corner $clock: no clock buffer between the port and the registers"
    set tree_ok 0
  }
}

# SRAM clock pins, reported apart from the registers
set sram_values {}
set sram_clocks {}
set sram_count 0
foreach macro $macros {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $macro" *]] {
    if {[get_property $pin lib_pin_name] ne "clk"} continue
    incr sram_count
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      lappend sram_values [lindex $times 1]
      dict set sram_clocks $clock 1
      dict set arrivals [get_full_name [$pin instance]] [lindex $times 1]
    }
  }
}
if {[llength $sram_values]} {
  lassign [spread $sram_values] low mean high
  puts "clock $corner sram: [llength $sram_values] of $sram_count macro clock pins on [dict keys $sram_clocks], arrival min [ps $low] mean [ps $mean] max [ps $high] ps, skew [ps [expr {$high - $low}]] ps"
  lappend tree_figures "sram [ps $mean] ps mean"
}
if {!$sram_count || [llength $sram_values] != $sram_count} {
  puts "clock $corner sram: [llength $sram_values] of $sram_count macro clock pins have a clock arrival"
  set tree_ok 0
}
if {[dict size $means] == 2} {
  puts "clock $corner cfg_clk - clk mean insertion delay: [ps [expr {[dict get $means cfg_clk] - [dict get $means clk]}]] ps"
}
check clock_tree_$suffix $tree_ok "at $corner: [join $tree_figures {, }]"

# Crossing paths, the worst per endpoint, between registers, SRAMs and clock gates. Launch and capture are the
# arrivals at the clock inputs of the start and end instances, measured as above.
set gates {}
proc clock_input_arrival {inst} {
  set name [get_full_name $inst]
  if {![dict exists $::arrivals $name] && ![dict exists $::gates $name]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict set ::gates $name [lindex $times 1]
      }
    }
  }
  foreach table [list $::arrivals $::gates] {
    if {[dict exists $table $name]} {
      return [dict get $table $name]
    }
  }
  return ""
}

set crossing_ok 1
set crossing_figures {}
foreach {from to} {clk cfg_clk cfg_clk clk} {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    set differences {}
    set unmeasured 0
    set gated 0
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[$start is_top_level_port] || [$end is_top_level_port]} continue
      set launch [clock_input_arrival [$start instance]]
      set capture [clock_input_arrival [$end instance]]
      if {$launch eq "" || $capture eq ""} {
        incr unmeasured
        continue
      }
      incr gated [dict exists $gates [get_full_name [$end instance]]]
      lappend differences [expr {$launch - $capture}]
      lappend rows [list [get_property $path slack] $launch $capture [get_full_name $start] [get_full_name $end]]
    }
    set label "$from to $to $kind"
    if {![llength $rows]} {
      puts "clock $corner $label: no crossing path between registers"
      set crossing_ok 0
      lappend crossing_figures "$label none"
      continue
    }
    lassign [spread $differences] low mean high
    set worst [lindex $rows 0 0]
    puts "clock $corner $label: [llength $rows] endpoints ($gated at clock gates), worst slack [format %.1f $worst] ps, launch - capture min [ps $low] mean [ps $mean] max [ps $high] ps"
    foreach row [lrange $rows 0 2] {
      lassign $row slack launch capture start_pin end_pin
      puts [format "clock %s %s: slack %.1f ps, launch %s ps, capture %s ps, launch - capture %s ps, %s to %s" \
        $corner $label $slack [ps $launch] [ps $capture] [ps [expr {$launch - $capture}]] $start_pin $end_pin]
    }
    if {$unmeasured} {
      puts "clock $corner $label: $unmeasured endpoints without a clock arrival at one end"
      set crossing_ok 0
    }
    if {$worst < 0} {
      set crossing_ok 0
    }
    lappend crossing_figures "$label [format %.1f $worst] ps"
  }
}
check clock_crossing_$suffix $crossing_ok "worst slack at $corner: [join $crossing_figures {, }]"

finish
