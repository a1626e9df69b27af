# Flow settings against the locked limits and the floorplan targets: tclsh scripts/check_flow_settings.tcl

source flow/setup.tcl
set failed 0
proc item {name ok detail} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

set file [open signoff/pscch_dec.limits.toml]
set limits [read $file]
close $file
set top_layer [expr {[regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> layer] ? $layer : "none"}]

item routing_layers [expr {$max_signal_layer eq $top_layer && $min_clock_layer ne "" && $max_signal_layer eq "M7"}] \
  "signals $min_signal_layer to $max_signal_layer, limits top layer $top_layer"
item supply_pins [expr {$supply_pin_layer eq "M9"}] "block supply pins on $supply_pin_layer"
item utilization [expr {$target_utilization == 0.52 && $utilization_band <= 0.03}] \
  "target [expr {100 * $target_utilization}]% +- [expr {100 * $utilization_band}]"
set fixed_ratio [expr {[llength $core_size] == 2 ? ([lindex $core_size 0] + 2.16) / ([lindex $core_size 1] + 2.16) : 2.0}]
item outline [expr {$aspect_ratio == 2.0 && abs($fixed_ratio - 2.0) < 0.01}] \
  "aspect $aspect_ratio:1, outline [expr {[llength $core_size] ? "fixed at $core_size" : "from the netlist"}]"
item keepout [expr {$keepout_size == 25.0}] "$keepout_size um square at the south-east corner"
item taps [expr {$tap_distance <= 30}] "tap distance $tap_distance um, kit limit 30"
item short_rows [expr {$row_min_width >= 14.0}] "rows under $row_min_width um removed"
item threshold_voltages [expr {[lsort $synth_vts] eq {LVT RVT} && $repair_vts eq {SLVT}}] \
  "synthesis $synth_vts, repair also $repair_vts"
item scan_twins [expr {"DFFHQx4*" in $dont_use_cells && "SDF*" in $dont_use_cells}] \
  "DFFHQx4 and scan flops kept out of synthesis"
set sides {}
foreach {pattern side} $pin_sides {
  dict lappend sides $side $pattern
}
item pin_sides [expr {[dict get $sides west] eq {re_*} && [dict get $sides east] eq {res_*} && [dict get $sides south] eq {scan_*}
  && [lsort [dict get $sides north]] eq [lsort {axil_* irq clk cfg_clk rst_n cfg_rst_n}]}] $sides

puts "check_flow_settings: $failed failed"
exit [expr {$failed ? 1 : 0}]
