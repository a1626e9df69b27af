# Settings of the 1 GHz grade, laid over flow/util.tcl by flow/1ghz/stage.tcl

# Gate mapping target: the release's 650 ps at 1111 ps, scaled to the 1000 ps period
set abc_delay 585

# Decoder regions sized at a lower density than the release's 0.45, so that setup repair's buffers can join the
# region they stand in. At 0.45 the processing elements' region (8,081 member cells in 63 x 40 um) tipped the
# legalizer into packing its cells against the region's edges once they joined.
set region_density 0.38

# Outline of release 1.1, which the grade keeps. Sized from its own cell area, the core would follow the
# grade's netlist.
set core_size {267.84 132.84}

# Functional constraints of the grade; the shift mode is shared with the release. Any STA warning while the SDC
# is read stops the flow, as in the release.
proc read_constraints {mode} {
  set sdc [expr {$mode eq "func" ? "constraints/func_1ghz.sdc" : "constraints/$mode.sdc"}]
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

# Wire parasitics before routing: the grade's own per-layer fit to extraction once it exists, the platform's
# values until then
proc set_estimate_rc {} {
  if {[file exists flow/1ghz/estimate_rc.tcl]} {
    source flow/1ghz/estimate_rc.tcl
  } else {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
  }
}
