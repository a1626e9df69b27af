# Read-back of the 1 GHz grade's views, the parts that depend on its clocks (CHECK_VIEWS, the views folder by
# default). CHECK=func_budgets runs in sta, CHECK=SS and FF in openroad. The SDC and LEF parts that do not depend
# on the clocks are the release's (scripts/check_views.tcl).

source flow/setup.tcl

set part [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "func_budgets"}]
set views [expr {[info exists ::env(CHECK_VIEWS)] && $::env(CHECK_VIEWS) ne "" ? $::env(CHECK_VIEWS) : "$build_dir/views"}]
set results {}

# The grade's clocks and port budgets (the specification, Clocks and Port budgets)
set periods {clk 1000 cfg_clk 2000}
set setup_uncertainty {clk 35 cfg_clk 67}
set hold_uncertainty 8
set budgets {
  clk 400 {re_tdata re_tuser re_tvalid re_tlast re_tready}
  clk 500 {res_ready res_valid res_payload res_crc_ok res_passes rst_n scan_en scan_in scan_out}
  cfg_clk 500 {cfg_rst_n}
  cfg_clk 1000 {axil_awaddr axil_awvalid axil_awready axil_wdata axil_wstrb axil_wvalid axil_wready axil_bresp
    axil_bvalid axil_bready axil_araddr axil_arvalid axil_arready axil_rdata axil_rresp axil_rvalid axil_rready irq}
}

# Clock and budget of a port of the block, or of a carrier's port in the pair
proc port_budget {name} {
  regexp {^(?:carrier[01]_)?([^\[]+)} $name -> base
  foreach {clock budget names} $::budgets {
    if {$base in $names} {
      return [list $clock $budget]
    }
  }
  return {}
}

proc check {name ok figure} {
  dict set ::results $name $ok
  puts "check $name: [expr {$ok ? "PASS" : "FAIL"}] $figure"
}

proc finish {} {
  set failed [llength [lsearch -all [dict values $::results] 0]]
  if {![dict size $::results]} {
    set failed 1
  }
  puts "check_views $::part: [expr {[dict size $::results] - $failed}] passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# Messages of a read, which must end without error and without warnings
proc read_quietly {name command} {
  if {[info commands utl::teeStringBegin] ne ""} {
    utl::teeStringBegin
  } else {
    sta::redirect_string_begin
  }
  set failed [catch {uplevel 1 $command} message]
  set log [expr {[info commands utl::teeStringEnd] ne "" ? [utl::teeStringEnd] : [sta::redirect_string_end]}]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $log]
  if {$failed} {
    lappend warnings $message
  }
  check $name [expr {![llength $warnings]}] \
    [expr {[llength $warnings] ? "[llength $warnings] messages, first: [lindex $warnings 0]" : "read without a warning"}]
  return [expr {!$failed}]
}

if {$part eq "func_budgets"} {
  set needed [list $design.v $design.func.sdc]
} else {
  set needed [list $design.lef ${design}_$part.lib ${design}_$part.ports.tsv]
}
foreach file $needed {
  if {![file exists $views/$file]} {
    check view_files 0 "$views/$file is missing"
    finish
  }
}

# The functional SDC written back must be the grade's: its periods, uncertainties and, on every port but the
# clocks, the grade's budget as maximum delay and 0 as minimum, on the port's own clock and direction
if {$part eq "func_budgets"} {
  foreach lib [concat [kit_libs SS [concat $synth_vts $repair_vts]] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  set text [read [open $views/$design.func.sdc]]

  set clocks {}
  foreach {line name period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) } $text] {
    dict set clocks $name period $period
  }
  foreach {line side value name} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $text] {
    dict set clocks $name $side $value
  }
  set wrong {}
  foreach name [lsort -unique [concat [dict keys $clocks] [dict keys $periods]]] {
    if {![dict exists $periods $name]} {
      lappend wrong "$name is not a clock of the grade"
      continue
    }
    set expected [list period [dict get $periods $name] setup [dict get $setup_uncertainty $name] hold $hold_uncertainty]
    foreach {key value} $expected {
      if {![dict exists $clocks $name $key]} {
        lappend wrong "$name has no $key"
      } elseif {abs([dict get $clocks $name $key] - $value) > 1e-3} {
        lappend wrong "$name $key [dict get $clocks $name $key], expected $value"
      }
    }
  }
  set figures {}
  dict for {name values} $clocks {
    lappend figures "$name [expr {[dict exists $values period] ? "[dict get $values period] ps" : "without a period"}]"
  }
  check func_sdc_clocks [expr {![llength $wrong]}] \
    "[join $figures {, }]; [expr {[llength $wrong] ? "[llength $wrong] wrong, first: [lindex $wrong 0]" : "uncertainties as specified"}]"

  set delays {}
  foreach {line kind value clock side name} [regexp -all -inline -line \
      {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) .*\[get_ports \{(.+)\}\]$} $text] {
    dict lappend delays "$name $side" [list $kind $clock $value]
  }
  set wrong {}
  set checked 0
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in {clk cfg_clk}} continue
    set budget [port_budget $name]
    if {![llength $budget]} {
      lappend wrong "$name has no budget in the grade's table"
      continue
    }
    lassign $budget clock value
    set direction [get_property $port direction]
    foreach side {max min} expected [list $value 0] {
      incr checked
      if {![dict exists $delays "$name $side"]} {
        lappend wrong "$name has no $side delay"
        continue
      }
      if {[llength [dict get $delays "$name $side"]] > 1} {
        lappend wrong "$name has [llength [dict get $delays "$name $side"]] $side delays"
        continue
      }
      lassign [lindex [dict get $delays "$name $side"] 0] kind written_clock written
      if {$kind ne $direction || $written_clock ne $clock || abs($written - $expected) > 1e-3} {
        lappend wrong "$name $side $kind $written on $written_clock, expected $direction $expected on $clock"
      }
    }
  }
  check func_sdc_budgets [expr {$checked && ![llength $wrong]}] \
    "$checked port delays against the grade's budgets (re_ 400, res_ 500, axil_ and irq 1000 ps), [llength $wrong] wrong[expr {[llength $wrong] ? ", first: [lindex $wrong 0]" : ""}]"
  finish
}

# Two abstracts side by side, timed with one Liberty model against the grade's port budgets, as the release's
# read-back does at 900 MHz
if {$part ni {SS FF}} {
  error "CHECK is func_budgets, SS or FF, not $part"
}
read_lef $tech_lef
if {![read_quietly lef_read {read_lef $views/$design.lef}] ||
    ![read_quietly ${part}_liberty_read {read_liberty $views/${design}_$part.lib}]} {
  finish
}
read_verilog scripts/check_views_pair.v
link_design ${design}_pair

# Placement with a 20 um routing channel between the carriers
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design]
set channel [ord::microns_to_dbu 20]
set x 0
foreach name {u_carrier0 u_carrier1} {
  set inst [$block findInst $name]
  $inst setLocation $x 0
  $inst setPlacementStatus PLACED
  set x [expr {$x + [$master getWidth] + $channel}]
}
$block setDieArea [odb::new_Rect 0 0 [expr {$x - $channel}] [$master getHeight]]

# The budgets count from the mean clock arrival at the block's registers, which is the grade's own insertion
# delay: the SoC balances its tree to it, so the SoC side of each port runs on a virtual clock that arrives when
# the block's reference register does. The reference arrivals and the block's slacks are those without the
# derates, as in the model.
set block_slack {}
set arrival {}
set table [open $views/${design}_$part.ports.tsv]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    reference {
      dict set arrival [lindex $fields 1] [lrange $fields 5 6]
      puts [format "insertion delay at %s: %s %.1f ps early, %.1f ps late, without derates, at the budgets' reference pin %s" \
        $part [lindex $fields 1] {*}[lrange $fields 5 6] [lindex $fields 2]]
    }
    port {
      dict set block_slack [lindex $fields 1] [lrange $fields 2 5]
    }
  }
}
close $table
foreach clock {clk cfg_clk} {
  if {![dict exists $arrival $clock]} {
    check ${part}_pair_slack 0 "no reference arrival of $clock in ${design}_$part.ports.tsv"
    finish
  }
}

# The block takes the reference pin's late arrival in setup and its early one in hold, at inputs and outputs
# alike. A virtual clock's source latency is late at launch and early at capture in setup, and the other way in
# hold, so the outputs, where the SoC captures, get a clock of their own with the two figures exchanged.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  lassign [dict get $arrival $clock] early late
  create_clock -name ${clock}_inputs -period $period
  set_clock_latency -source -early $early [get_clocks ${clock}_inputs]
  set_clock_latency -source -late $late [get_clocks ${clock}_inputs]
  create_clock -name ${clock}_outputs -period $period
  set_clock_latency -source -early $late [get_clocks ${clock}_outputs]
  set_clock_latency -source -late $early [get_clocks ${clock}_outputs]
  set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks [list $clock ${clock}_inputs ${clock}_outputs]]
}
set_clock_uncertainty -hold $hold_uncertainty [get_clocks *]
set_propagated_clock [get_clocks {clk cfg_clk}]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in {clk cfg_clk scan_en}} continue
  set budget [port_budget $name]
  if {![llength $budget]} {
    check ${part}_pair_slack 0 "$name has no budget in the grade's table"
    finish
  }
  lassign $budget clock value
  set kind [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  set_${kind}_delay -clock ${clock}_${kind}s -max $value $port
  set_${kind}_delay -clock ${clock}_${kind}s -min 0 $port
}

# Port slacks of each carrier against the budgets, and the difference from the block's own slack at that port,
# reported against the tolerance but not held to it, for the release's reasons: the model's output arcs miss the
# resistance of a long port wire in front of the load, and hold the latest path alone, so an output's hold slack
# is not compared and its excess over the block's is printed instead.
set tolerance 5.0
set worst {}
set derate_share {}
set hold_excess {}
set differ {}
set missing {}
set timed 0
set compared 0
set agreement {0.0 -}
dict for {name slacks} $block_slack {
  if {$name in {scan_en VDD VSS}} continue
  lassign $slacks setup hold nominal_setup nominal_hold
  foreach carrier {0 1} {
    set top_port [get_ports -quiet [expr {$name in {rst_n cfg_rst_n} ? $name : "carrier${carrier}_$name"}]]
    if {$top_port eq ""} {
      lappend missing $name
      continue
    }
    set direction [get_property $top_port direction]
    regexp {^(re|res|axil|irq|rst_n|cfg_rst_n|scan)} $name -> group
    foreach side {max min} derated [list $setup $hold] block_value [list $nominal_setup $nominal_hold] {
      set value [get_property $top_port slack_$side]
      if {abs($block_value) > 1e20 && abs($value) > 1e20} continue
      incr timed
      set key "$group $direction $side"
      if {![dict exists $worst $key] || $value < [dict get $worst $key]} {
        dict set worst $key $value
      }
      if {abs($block_value) < 1e20 && (![dict exists $derate_share $key] || $block_value - $derated > [dict get $derate_share $key])} {
        dict set derate_share $key [expr {$block_value - $derated}]
      }
      if {$direction eq "output" && $side eq "min"} {
        if {![dict exists $hold_excess $key] || $value - $block_value > [lindex [dict get $hold_excess $key] 0]} {
          dict set hold_excess $key [list [expr {$value - $block_value}] [get_name $top_port]]
        }
        continue
      }
      incr compared
      set difference [expr {abs($value - $block_value)}]
      if {$difference > [lindex $agreement 0]} {
        set agreement [list $difference "[get_name $top_port] $side"]
      }
      if {$difference > $tolerance} {
        lappend differ [format "%s %s %.1f, block %.1f" [get_name $top_port] $side $value $block_value]
      }
    }
  }
}
foreach key [lsort [dict keys $worst]] {
  puts [format "worst %-3s slack %-22s %8.1f ps, derates take up to %5.1f ps of the block's" $part $key [dict get $worst $key] \
    [expr {[dict exists $derate_share $key] ? [dict get $derate_share $key] : 0.0}]]
}
foreach key [lsort [dict keys $hold_excess]] {
  lassign [dict get $hold_excess $key] excess port
  puts [format "model against block at %s: %s not modelled, the pair's slack is up to %.1f ps above the block's (%s)" \
    $part $key $excess $port]
}
puts [format "model against block at %s: %d port slacks, worst difference %.1f ps (%s), %d differ by more than %.0f ps%s" \
  $part $compared {*}$agreement [llength $differ] $tolerance [expr {[llength $differ] ? ", first: [lrange $differ 0 2]" : ""}]]
if {!$timed} {
  check ${part}_pair_slack 0 "no port slack timed"
  finish
}
check ${part}_pair_slack [expr {![llength $missing] && [tcl::mathfunc::min {*}[dict values $worst]] >= 0}] \
  [format "%d port slacks of two instances against the grade's budgets, %d block ports not in the pair; worst setup %.1f ps, hold %.1f ps" \
    $timed [llength $missing] [tcl::mathfunc::min {*}[dict values [dict filter $worst key *max]]] \
    [tcl::mathfunc::min {*}[dict values [dict filter $worst key *min]]]]
finish
