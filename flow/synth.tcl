# Synthesis with Yosys: yosys -c flow/synth.tcl

yosys -import
source flow/setup.tcl

set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : $design}]
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "$build_dir/1_synth"}]
file mkdir [file dirname $out]

# Kit cells and macros as black boxes
set map_libs [kit_libs SS $synth_vts]
foreach lib [concat $map_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL in the order of the design description
if {[info exists ::env(SYNTH_FILES)]} {
  set files $::env(SYNTH_FILES)
} else {
  set files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
}
set parameters {}
if {[info exists ::env(LIST_SIZE)] && $::env(LIST_SIZE) ne ""} {
  lappend parameters -G LIST_SIZE=$::env(LIST_SIZE)
}
read_slang --keep-hierarchy --no-implicit-memories --ignore-assertions --top $top {*}$parameters {*}$files
setattr -unset init
hierarchy -check -top $top

# Registers with one next state kept apart. Merged, the dropped register (scl_busy beside decoding,
# reading_slot beside the last group's read_rows) turns up in the RTL comparison as a free input in the
# fan-in of others. Both registers of a pair need the attribute.
setattr -set keep 1 {*/c:$driver$scl_busy} {*/c:$driver$decoding} {*/c:$driver$reading_slot} {*/c:$driver$read_rows*}

# Coarse and fine synthesis per module. Kogge-Stone carry trees in place of ripple adders.
set adder_map $flow_home/platforms/common/lcu_kogge_stone.v
synth -top $top -booth -noabc -extra-map $adder_map -run :check
opt -purge

# Flip-flops named after the register bit that they hold, so that the final netlist can be compared with the
# RTL register by register (the enumeration below names every other cell cell_N)
splitnets
yosys rename -wire -suffix _reg t:*DFF*
# Single-bit unpacked arrays (logic above [2]) flatten with element 0 as the top bit, so their flip-flops
# would carry the other element's name. They stay unnamed.
yosys rename -hide {eq_demap*/c:above*_reg} {eq_demap*/c:below*_reg}
# splitnets leaves the design's objects in an order that changes from run to run, and ABC then maps a different
# netlist each time; sorted, two runs give the same netlist
yosys sort

# Flip-flops onto DFFHQNx1, which has a scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_220123.lib {*}$dont_use_args
opt

# Gate mapping for delay. ABC relaxes to area once a path meets its target, so the target leaves
# room for wires, derates and the clock uncertainty.
set constraints $out.abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $abc_delay -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Public cell names, so that the instance path survives flattening
yosys rename -enumerate -pattern cell_%
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $out.stat.json stat -json {*}$stat_args

flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
opt_clean -purge

tee -o $out.check.txt check -mapped
tee -o $out.stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out.v
