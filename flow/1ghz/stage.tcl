# Runs one stage script of the 1 GHz grade: STAGE_SCRIPT=flow/place.tcl openroad -exit flow/1ghz/stage.tcl

# The released stage scripts are kept byte for byte, since the release's content stamps hash them, and a stage
# that works the same for the grade runs them unchanged. Each begins with `source flow/util.tcl`, so the
# grade's settings are sourced right after that file, each time a script sources it: later procs and values
# replace the release's, and every step of the stage reads the grade's. A stage that works differently gets
# its own script under flow/1ghz/, which runs here the same way.
proc lay_grade_settings {command code result op} {
  if {$code == 0 && [llength $command] == 2 && [lindex $command 1] eq "flow/util.tcl"} {
    uplevel #0 {source flow/1ghz/settings.tcl}
    set ::grade_settings_laid 1
    puts "1 GHz grade settings laid over flow/util.tcl"
  }
}
trace add execution source leave lay_grade_settings

if {![info exists ::env(STAGE_SCRIPT)] || ![file exists $::env(STAGE_SCRIPT)]} {
  error "STAGE_SCRIPT names no stage script"
}
set grade_settings_laid 0
source $::env(STAGE_SCRIPT)

# A script that never sourced flow/util.tcl ran with the release's settings
if {!$grade_settings_laid} {
  error "$::env(STAGE_SCRIPT) did not source flow/util.tcl, so the grade's settings were not applied"
}
