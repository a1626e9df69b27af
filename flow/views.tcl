# Hand-off views of the final database. VIEW=files writes the netlist, SPEF, SDC and LEF abstract; VIEW=SS,
# FF or TT loads that corner alone, reports its timing and, for SS and FF, writes its Liberty model.

source flow/setup.tcl

set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "files"}]
set views_dir $build_dir/views
file mkdir $views_dir
set odb $build_dir/9_final.odb
set spef $views_dir/$design.spef
set physical_cells {TAPCELL* FILLER* DECAP*}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# The functional SDC without its driving cell, which the timing model would otherwise count into every
# input arc (about 25 ps)
proc write_view_sdc {path} {
  set text [read [open constraints/func.sdc]]
  set kept {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  set file [open $path w]
  puts $file [join $kept \n]
  close $file
}

proc read_view_sdc {path} {
  set ::clock_tree_built 1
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

if {$view eq "files"} {
  source $platform_dir/liberty_suppressions.tcl
  read_physical
  define_corners slow fast
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  suppress_message STA 1111
  suppress_message STA 1140
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
  }
  read_db $odb

  write_verilog -remove_cells $physical_cells $views_dir/$design.v
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no parasitics extracted from $odb"
  }

  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  write_sdc $views_dir/$design.sdc
  write_view_sdc $views_dir/$design.views.sdc
  puts "wrote $views_dir/$design.{v,lef,spef,sdc}"
  exit
}

# One corner per session: with several loaded, the fast model would take the slow clock-to-output
set corners {SS slow FF fast TT typical}
if {![dict exists $corners $view]} {
  error "VIEW is files, SS, FF or TT, not $view"
}
source $platform_dir/liberty_suppressions.tcl
read_physical
foreach lib [concat [kit_libs $view [concat $synth_vts $repair_vts]] $macro_libs] {
  read_liberty $lib
}
read_db $odb
read_spef $spef
read_view_sdc $views_dir/$design.views.sdc

# Timing at this corner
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

if {$view ne "TT"} {
  write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
  puts "wrote $views_dir/${design}_$view.lib"
}
