# Hand-off views of the final database. VIEW=files writes the netlist, LEF abstract, SPEF and functional SDC,
# VIEW=shift the shift-mode SDC, and VIEW=SS, FF or TT loads that corner alone, reports its timing and, for SS
# and FF, writes its Liberty model and its port slacks.

source flow/setup.tcl

set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "files"}]
set views_dir $build_dir/views
file mkdir $views_dir
set odb $build_dir/9_final.odb
set spef $views_dir/$design.spef
set model_sdc $views_dir/$design.model.sdc
set physical_cells {TAPCELL* FILLER* DECAP*}
set ::stage_start [clock seconds]
proc stamp {step} {
  puts [format "time %-24s %5d s" $step [expr {[clock seconds] - $::stage_start}]]
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_both_corners {} {
  source $::platform_dir/liberty_suppressions.tcl
  read_physical
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  suppress_message STA 1111
  suppress_message STA 1140
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
  read_db $::odb
}

# Any STA warning while an SDC is read stops the view
proc read_checked_sdc {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$path: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    error "$path: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

# The constraints source the sign-off installation's port-budget helper, which integration does not have. They
# are read on the final database with propagated clocks, and write_sdc gives them back as plain commands, with
# each port budget on the register clock pin that the helper chose.
proc write_mode_sdc {mode path} {
  set ::clock_tree_built 1
  read_checked_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $path
  set text [read [open $path]]
  if {[regexp -line {^\s*source\M.*$} $text line]} {
    error "$path still sources a file: $line"
  }
  puts "wrote $path"
}

if {$view eq "files"} {
  read_both_corners
  stamp "database read"

  write_verilog -remove_cells $physical_cells $views_dir/$design.v
  stamp "netlist"

  # LEF abstract. The pins come from write_abstract_lef. The obstructions are the block's outline on M1 to M7,
  # less the south-east keep-out on M1 to M4, which the modem's process monitor and thermal sensor use. The
  # supply pins get the M8 straps beside the M9 ones, since the SoC grid may drop its vias on either.
  set abstract $views_dir/$design.abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set lef [read [open $abstract]]
  file delete $abstract
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  proc rect_line {x1 y1 x2 y2} {
    return [format "        RECT  %.3f %.3f %.3f %.3f ;" $x1 $y1 $x2 $y2]
  }
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend straps [rect_line {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
        }
      }
    }
    if {![llength $straps]} {
      error "$net has no M8 strap"
    }
    set port "      LAYER M8 ;\n[join $straps \n]\n    END\n  END $net\n"
    if {![regsub "    END\n  END $net\n" $lef $port lef]} {
      error "the abstract has no pin $net"
    }
  }
  set keepout_x [expr {$width - $keepout_size}]
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4} {
    append obstructions "    LAYER $layer ;\n[rect_line 0 0 $keepout_x $height]\n[rect_line $keepout_x $keepout_size $width $height]\n"
  }
  foreach layer {M5 M6 M7} {
    append obstructions "    LAYER $layer ;\n[rect_line 0 0 $width $height]\n"
  }
  append obstructions "  END\nEND $design\n"
  if {![regsub {  OBS\n.*END pscch_dec\n} $lef $obstructions lef]} {
    error "the abstract has no obstruction section"
  }
  set file [open $views_dir/$design.lef w]
  puts -nonewline $file $lef
  close $file
  stamp "LEF"

  # The platform's extraction rules hold one corner, so this SPEF serves SS and FF alike
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no parasitics extracted from $odb"
  }
  stamp "SPEF"

  write_mode_sdc func $views_dir/$design.func.sdc

  # The Liberty models are written without the driving cell, which write_timing_model would otherwise count
  # into every input arc (about 25 ps)
  set kept {}
  foreach line [split [read [open $views_dir/$design.func.sdc]] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  set file [open $model_sdc w]
  puts $file [join $kept \n]
  close $file
  stamp "SDC"
  exit
}

if {$view eq "shift"} {
  read_both_corners
  write_mode_sdc shift $views_dir/$design.shift.sdc
  stamp "SDC"
  exit
}

# One corner per session: with several loaded, the fast model would take the slow clock-to-output
set corners {SS slow FF fast TT typical}
if {![dict exists $corners $view]} {
  error "VIEW is files, shift, SS, FF or TT, not $view"
}
source $platform_dir/liberty_suppressions.tcl
read_physical
foreach lib [concat [kit_libs $view [concat $synth_vts $repair_vts]] $macro_libs] {
  read_liberty $lib
}
read_db $odb
read_spef $spef
read_checked_sdc $model_sdc
stamp "database read"

# Timing at this corner. The clock arrival figures use the sign-off installation's helper.
source /opt/signoff/sdc.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
foreach clock {clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set values [lmap {pin corners} $pins {lindex $corners 1}]
  puts [format "register clock arrival %-8s mean %5.1f, from %5.1f to %5.1f ps" $clock [mean_clock_arrival $clock] \
    [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
}
report_clock_skew -setup
report_clock_skew -hold
set worst_slew 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "worst register clock slew at %s: %.1f ps at %s" $view $worst_slew $worst_pin]
report_check_types -max_slew -max_capacitance -max_fanout -violators
stamp "reports"
if {$view eq "TT"} {
  exit
}

# Port slacks and the clock arrival at each port budget's reference pin, for the read-back of the model. Each is
# taken with the derates and again without them, because write_timing_model leaves the derates out of the arcs.
set references {}
foreach {all clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} \
  [read [open $model_sdc]]] {
  dict set references $clock $pin
}
set block [ord::get_db_block]
set arrivals {}
set slacks {}
foreach derates {on off} {
  if {$derates eq "off"} {
    unset_timing_derate
  }
  dict for {clock pin} $references {
    set pin [get_pins $pin]
    dict lappend arrivals $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in {clk cfg_clk}} continue

    # An input that drives nothing has no arc in the model, and its slack property is only its arrival negated
    set net [[$block findBTerm $name] getNet]
    if {[get_property $port direction] eq "input" && ($net eq "NULL" || ![llength [$net getITerms]])} {
      dict lappend slacks $name 1e30 1e30
      continue
    }
    dict lappend slacks $name [get_property $port slack_max] [get_property $port slack_min]
  }
}
set file [open $views_dir/${design}_$view.ports.tsv w]
dict for {clock values} $arrivals {
  puts $file [join [list reference $clock [get_full_name [get_pins [dict get $references $clock]]] {*}$values] \t]
}
dict for {name values} $slacks {
  puts $file [join [list port $name {*}$values] \t]
}
close $file
stamp "port slacks"

# write_timing_model keeps the session's output load in every output arc and also indexes the arcs by the total
# load, so the SoC's load would come on top of the 10 fF budget load (about 35 ps at SS). The load is taken off
# and the parasitics read again, since OpenSTA keeps a port's load in the reduced parasitics of a net it has timed.
set_load -pin_load 0 [all_outputs]
read_spef $spef
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
puts "wrote $views_dir/${design}_$view.lib"
stamp "Liberty"
