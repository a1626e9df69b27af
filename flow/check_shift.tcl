# Shift-mode constraints on the placed design

source flow/util.tcl

load_stage $build_dir/5_place.odb
read_constraints shift
set_estimate_rc
estimate_parasitics -placement

# With scan_en at 1 the clock gates' SE pins are held high, and OpenSTA then passes no clock edge through
# them, so their registers show as unclocked here. signoff times them; check_setup is reported, not enforced.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_slack_per_clock
