# Read-back of the hand-off views (CHECK_VIEWS, the views folder by default). CHECK=func_sdc and shift_sdc run
# in sta, CHECK=lef, SS and FF in openroad.

source flow/setup.tcl

set part [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "lef"}]
set views [expr {[info exists ::env(CHECK_VIEWS)] && $::env(CHECK_VIEWS) ne "" ? $::env(CHECK_VIEWS) : "$build_dir/views"}]
set odb $build_dir/9_final.odb
set results {}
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

# A step that stops with an error fails with the message as its figure
proc run_check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    check $name 0 "error: [lindex [split $message \n] 0]"
  }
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

foreach file [list $design.v $design.lef $design.func.sdc $design.shift.sdc ${design}_SS.lib ${design}_FF.lib \
  ${design}_SS.ports.tsv ${design}_FF.ports.tsv] {
  if {![file exists $views/$file]} {
    check view_files 0 "$views/$file is missing"
    finish
  }
}

# One mode's SDC (func_sdc or shift_sdc) in a fresh session, on the hand-off netlist with the slow Liberty
if {[regexp {^(func|shift)_sdc$} $part -> mode]} {
  foreach lib [concat [kit_libs SS [concat $synth_vts $repair_vts]] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  set path $views/$design.$mode.sdc
  set text [read [open $path]]
  set sourced [regexp -all -inline -line {^\s*source\M.*$} $text]
  check ${mode}_sdc_plain [expr {![llength $sourced]}] \
    [expr {[llength $sourced] ? "sources [lindex $sourced 0]" : "no source command"}]
  if {![read_quietly ${mode}_sdc_read {read_sdc $path}]} {
    finish
  }

  # The constraints written back from this session equal the file line for line, so no port budget, clock,
  # uncertainty, derate or case setting was lost or changed
  set again [file rootname $path].readback.sdc
  write_sdc -no_timestamp $again
  proc commands {text} {
    return [lsort -unique [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#.*)?$}]]
  }
  set written [commands $text]
  set read_back [commands [read [open $again]]]
  file delete $again
  set missing [lmap line $written {expr {$line in $read_back ? [continue] : $line}}]
  set added [lmap line $read_back {expr {$line in $written ? [continue] : $line}}]

  # A maximum and a minimum delay on every port but the clocks, in the port's own direction
  set delays {}
  foreach line $written {
    if {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{\S+\}\] -(max|min) .*\[get_ports \{(.+)\}\]$} $line -> kind side name]} {
      dict set delays "$name $side" $kind
    }
  }
  set wrong {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in {clk cfg_clk}} continue
    foreach side {max min} {
      if {![dict exists $delays "$name $side"] || [dict get $delays "$name $side"] ne [get_property $port direction]} {
        lappend wrong "$name $side"
      }
    }
  }
  check ${mode}_sdc_same [expr {![llength $missing] && ![llength $added] && ![llength $wrong]}] \
    "[llength $written] commands, [llength $missing] lost, [llength $added] changed, [dict size $delays] port delays, [llength $wrong] missing[expr {[llength [concat $missing $added $wrong]] ? ", first: [lindex [concat $missing $added $wrong] 0]" : ""}]"
  finish
}

# LEF against the final database, and both Liberty models against the LEF
if {$part eq "lef"} {
  read_lef $tech_lef
  if {![read_quietly lef_read {read_lef $views/$design.lef}]} {
    finish
  }
  set master [[ord::get_db] findMaster $design]
  set final [odb::dbDatabase_create]
  odb::read_db $final $odb
  set block [[$final getChip] getBlock]
  set die [$block getDieArea]
  set origin_x [$die xMin]
  set origin_y [$die yMin]
  proc shape {layer box {dx 0} {dy 0}} {
    return [list $layer [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
  }

  # Pins: name, direction, use, and every shape with its layer
  run_check lef_pins {
    set final_pins {}
    foreach bterm [$block getBTerms] {
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [shape [[$box getTechLayer] getName] $box $origin_x $origin_y]
        }
      }
      set net [$bterm getNet]
      if {[$bterm getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
              lappend shapes [shape M8 $box $origin_x $origin_y]
            }
          }
        }
      }
      dict set final_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [shape [[$box getTechLayer] getName] $box]
        }
      }
      dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    }
    set differ {}
    foreach name [lsort -unique [concat [dict keys $final_pins] [dict keys $lef_pins]]] {
      if {![dict exists $lef_pins $name]} {
        lappend differ "$name missing"
      } elseif {![dict exists $final_pins $name]} {
        lappend differ "$name not in the database"
      } elseif {[dict get $lef_pins $name] ne [dict get $final_pins $name]} {
        lappend differ "$name differs"
      }
    }

    # Sides and layers of the signal pins, and the supply layers
    set width [$die dx]
    set height [$die dy]
    set sides {}
    dict for {name pin} $lef_pins {
      lassign $pin direction use shapes
      if {$use in {POWER GROUND}} {
        dict incr sides "$name [lsort -unique [lmap item $shapes {lindex $item 0}]]"
        continue
      }
      foreach item $shapes {
        lassign $item layer x1 y1 x2 y2
        set side [expr {$x1 == 0 ? "west" : $x2 == $width ? "east" : $y1 == 0 ? "south" : $y2 == $height ? "north" : "inside"}]
        dict incr sides "$side $layer"
        if {$side eq "inside"} {
          lappend differ "$name is not on an edge"
        }
      }
    }
    check lef_pins [expr {![llength $differ]}] \
      "[dict size $lef_pins] pins in the LEF, [dict size $final_pins] in the database, [llength $differ] differ[expr {[llength $differ] ? " ([lrange $differ 0 2])" : ""}]; [join [lmap {key count} $sides {list $key $count}] {, }]"
    set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    check lef_size [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
      "LEF $size um, database [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] um"
  }

  # Obstructions on a 2.5 um grid: M1 to M4 everywhere but the keep-out, M5 to M7 everywhere, and nothing else
  run_check lef_obstructions {
    set boxes {}
    foreach box [$master getObstructions] {
      dict lappend boxes [[$box getTechLayer] getName] [lrange [shape - $box] 1 end]
    }
    set keepout [ord::microns_to_dbu $keepout_size]
    set step [ord::microns_to_dbu 2.5]
    set wrong {}
    foreach layer [dict keys $boxes] {
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend wrong "obstruction on $layer"
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      set layer_boxes [expr {[dict exists $boxes $layer] ? [dict get $boxes $layer] : {}}]
      set points 0
      for {set x [expr {$step / 2}]} {$x < [$master getWidth]} {incr x $step} {
        for {set y [expr {$step / 2}]} {$y < [$master getHeight]} {incr y $step} {
          set covered 0
          foreach box $layer_boxes {
            lassign $box x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
              set covered 1
              break
            }
          }
          set open [expr {$layer in {M1 M2 M3 M4} && $x > [$master getWidth] - $keepout && $y < $keepout}]
          if {$covered == $open} {
            incr points
          }
        }
      }
      if {$points} {
        lappend wrong "$layer wrong at $points points"
      }
    }
    check lef_obstructions [expr {![llength $wrong]}] \
      "[join [lmap {layer list} $boxes {list $layer [llength $list]}] {, }] boxes; [expr {[llength $wrong] ? [join $wrong {, }] : "keep-out open on M1 to M4"}]"
  }

  # Both models load together, each in its own corner, with the LEF's signal pins and directions
  define_corners SS FF
  foreach corner {SS FF} {
    if {![read_quietly ${corner}_liberty_read {read_liberty -corner $corner $views/${design}_$corner.lib}]} continue
    run_check ${corner}_liberty_pins {
      set cell [[sta::find_liberty ${design}_$corner] find_liberty_cell $design]
      set lib_pins {}
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
          set bits [$port member_iterator]
          while {[$bits has_next]} {
            set bit [$bits next]
            dict set lib_pins [$bit name] [get_property $bit direction]
          }
          $bits finish
        } else {
          dict set lib_pins [$port name] [get_property $port direction]
        }
      }
      $ports finish
      set differ {}
      foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set direction [string tolower [$mterm getIoType]]
        if {![dict exists $lib_pins $name]} {
          lappend differ "$name missing"
        } elseif {[dict get $lib_pins $name] ne $direction} {
          lappend differ "$name [dict get $lib_pins $name], LEF $direction"
        }
      }
      set extra [lmap name [dict keys $lib_pins] {expr {[$master findMTerm $name] eq "NULL" ? $name : [continue]}}]
      check ${corner}_liberty_pins [expr {![llength $differ] && ![llength $extra]}] \
        "[dict size $lib_pins] pins; [llength $differ] differ from the LEF[expr {[llength $differ] ? " ([lrange $differ 0 2])" : ""}], [llength $extra] not in the LEF"
    }
  }
  finish
}

# Two abstracts side by side, timed with one Liberty model against the specification's port budgets
if {$part ni {SS FF}} {
  error "CHECK is func_sdc, shift_sdc, lef, SS or FF, not $part"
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
puts [format "placed u_carrier0 at 0 0 and u_carrier1 at %.1f 0 um, die %.1f x %.1f um" \
  [ord::dbu_to_microns [expr {[$master getWidth] + $channel}]] [ord::dbu_to_microns [expr {$x - $channel}]] \
  [ord::dbu_to_microns [$master getHeight]]]

# The budgets count from the mean clock arrival at the block's registers, so the SoC side of each port runs
# on a virtual clock that arrives when the block's reference register does. The reference arrivals and the block's
# slacks are those without the derates, as in the model.
set block_slack {}
set arrival {}
set table [open $views/${design}_$part.ports.tsv]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    reference {
      dict set arrival [lindex $fields 1] [lrange $fields 5 6]
    }
    port {
      dict set block_slack [lindex $fields 1] [lrange $fields 2 5]
    }
  }
}
close $table
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name cfg_clk -period 2222 [get_ports cfg_clk]

# The block takes the reference pin's late arrival in setup and its early one in hold, at inputs and outputs
# alike. A virtual clock's source latency is late at launch and early at capture in setup, and the other way in
# hold, so the outputs, where the SoC captures, get a clock of their own with the two figures exchanged.
foreach {clock period} {clk 1111 cfg_clk 2222} {
  lassign [dict get $arrival $clock] early late
  create_clock -name ${clock}_inputs -period $period
  set_clock_latency -source -early $early [get_clocks ${clock}_inputs]
  set_clock_latency -source -late $late [get_clocks ${clock}_inputs]
  create_clock -name ${clock}_outputs -period $period
  set_clock_latency -source -early $late [get_clocks ${clock}_outputs]
  set_clock_latency -source -late $early [get_clocks ${clock}_outputs]
}
set_clock_uncertainty -setup 35 [get_clocks {clk clk_inputs clk_outputs}]
set_clock_uncertainty -setup 67 [get_clocks {cfg_clk cfg_clk_inputs cfg_clk_outputs}]
set_clock_uncertainty -hold 8 [get_clocks *]
set_propagated_clock [get_clocks {clk cfg_clk}]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
set budgets {
  clk 445 {re_tdata re_tuser re_tvalid re_tlast re_tready}
  clk 555 {res_ready res_valid res_payload res_crc_ok res_passes rst_n scan_in scan_out}
  cfg_clk 555 {cfg_rst_n}
  cfg_clk 1111 {axil_awaddr axil_awvalid axil_awready axil_wdata axil_wstrb axil_wvalid axil_wready
    axil_bresp axil_bvalid axil_bready axil_araddr axil_arvalid axil_arready axil_rdata axil_rresp axil_rvalid
    axil_rready irq}
}
foreach port [get_ports *] {
  regexp {^(?:carrier[01]_)?([^\[]+)} [get_name $port] -> base
  foreach {clock budget names} $budgets {
    if {$base in $names} {
      set kind [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
      set_${kind}_delay -clock ${clock}_${kind}s -max $budget $port
      set_${kind}_delay -clock ${clock}_${kind}s -min 0 $port
    }
  }
}

# Port slacks of each carrier against the budgets, and the difference from the block's own slack at that port
# (from the final database with its parasitics), reported against the tolerance but not yet held to it: the
# model's output arcs take the load at the driver, so the resistance of a long port wire in front of the load is
# missing, and scan_out[2] and scan_out[7] read up to 14 ps optimistic. The output arcs also hold the latest path
# alone, since write_timing_model writes no early arcs, so the hold slack of an output comes from that path. It
# is not compared, and its excess over the block's is printed instead.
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
check ${part}_pair_slack [expr {$timed && ![llength $missing] && [tcl::mathfunc::min {*}[dict values $worst]] >= 0}] \
  [format "%d port slacks of two instances against the budgets, %d block ports not in the pair; worst setup %.1f ps, hold %.1f ps" $timed [llength $missing] \
    [tcl::mathfunc::min {*}[dict values [dict filter $worst key *max]]] \
    [tcl::mathfunc::min {*}[dict values [dict filter $worst key *min]]]]
finish
