# Parasitics of a routed database (EXTRACT_STAGE=8_route or 8_fix), written to EXTRACT_STAGE.spef, extracted
# with the platform's rules in a session that writes no database: extract_parasitics drops the router's patch
# wires, and a database written after it read 33,547 markers in the sign-off routing check where the routed
# one read 587 (runs/2026-12-24-closure.rst).

source flow/util.tcl
source flow/eco_util.tcl

if {![info exists ::env(EXTRACT_STAGE)] || $::env(EXTRACT_STAGE) ni {8_route 8_fix}} {
  error "EXTRACT_STAGE is 8_route or 8_fix"
}
set stage $::env(EXTRACT_STAGE)
set spef $build_dir/$stage.spef
load_stage $build_dir/$stage.odb
set_routing
rename_clashing_nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics extracted"
}
puts "wrote $spef"
