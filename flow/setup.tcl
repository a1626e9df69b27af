# Settings shared by every stage, read by Yosys and OpenROAD alike

set design pscch_dec
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# Liberty by corner and threshold voltage
set lib_dir $platform_dir/lib/NLDM
set lib_groups {AO_%V_%C_nldm_211120.lib.gz INVBUF_%V_%C_nldm_220122.lib.gz OA_%V_%C_nldm_211120.lib.gz
  SEQ_%V_%C_nldm_220123.lib SIMPLE_%V_%C_nldm_211120.lib.gz}

proc kit_libs {corner vts} {
  set files {}
  foreach vt $vts {
    foreach group $::lib_groups {
      lappend files $::lib_dir/asap7sc7p5t_[string map [list %V $vt %C $corner] $group]
    }
  }
  return $files
}

# Synthesis maps to LVT and RVT, and SLVT is kept for timing repair
set synth_vts {LVT RVT}
set repair_vts {SLVT}
set flop_vt LVT

# Delay target of gate mapping in ps, below the 1111 ps core period
set abc_delay [expr {[info exists ::env(ABC_DELAY)] && $::env(ABC_DELAY) ne "" ? $::env(ABC_DELAY) : 650}]
set slow_libs [kit_libs SS [concat $synth_vts $repair_vts]]
set fast_libs [kit_libs FF [concat $synth_vts $repair_vts]]

# SRAM macros; the kit gives one typical view each
set macros {fakeram_256x128 fakeram7_64x256}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_libs $lib_dir/$macro.lib
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and clock gates come from the RTL only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set slvt_cells *_ASAP7_75t_SL

# Constants and buffers
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Routing layers
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# Floorplan targets
set target_utilization 0.52
set core_size [expr {[info exists ::env(CORE_SIZE)] ? $::env(CORE_SIZE) : {}}]
set utilization_band 0.03
set aspect_ratio 2.0
set keepout_size 25.0
set tap_distance 25
set row_min_width 14.0

# Decoder regions are sized for their cells, with placement padding, at this density. At 0.5 the register
# file region came out 17% short and global routing overflowed at the banks' pin edges.
set region_density 0.45
# Cell-free strip in front of each macro's pin edge, where the pin wires turn into the column
set pin_halo 8.0

# Port edges, first match wins
set pin_sides {re_* west res_* east axil_* north irq north clk north cfg_clk north rst_n north cfg_rst_n north
  scan_* south}
set supply_pin_layer M9

# Share of standard-cell area added for the clock tree and timing repair
set growth_allowance 0.12
