# Synthesis of the ECO's netlist: yosys -c flow/eco_synth.tcl
#
# Release 1.1's synthesis script (flow/synth.tcl) maps every module on its own and flattens afterwards. Yosys
# numbers its internal objects with one counter for the whole design, and the script sorts them by name ahead of
# ABC, so a change in one module moves the order, and with it the gate mapping, of modules mapped after it: equal
# in function, different in structure. The patched RTL's flat netlist then differs from release 1.1's in modules
# that the patches leave alone, and comparing it with the ECO's database means proving deep XOR cones equal.
#
# This script runs flow/synth.tcl itself, read as text and split at its flatten command, and writes the mapped
# modules between the two parts.
# - ECO_SYNTH_RELEASE=PREFIX: release 1.1's RTL (the design description's files); writes PREFIX.mapped.il, then
#   the flat netlist as SYNTH_OUT, which the Makefile compares byte for byte with release 1.1's netlist.
# - Otherwise the patched RTL (SYNTH_FILES): writes the mapped modules and the flat netlist as SYNTH_OUT, then the
#   ECO's netlist as ECO_SYNTH_HYBRID: the patched design with every module that is defined in an unchanged source
#   file replaced by release 1.1's mapping of it (ECO_RELEASE_MAPPED, flow/eco_hybrid.py), flattened by the second
#   part of flow/synth.tcl. This is the ECO's files.synth; the Makefile proves it equal to the flat netlist of the
#   patched RTL point by point.

# ECO_SYNTH_SCRIPT names another copy of the script, for the checks in tests/cases/eco_diff
set script_path [expr {[info exists ::env(ECO_SYNTH_SCRIPT)] ? $::env(ECO_SYNTH_SCRIPT) : "flow/synth.tcl"}]
set handle [open $script_path]
set script [read $handle]
close $handle
set cut [string first "\nflatten\n" $script]
if {$cut < 0 || [string first "\nflatten\n" $script [expr {$cut + 1}]] >= 0} {
  error "$script_path: expected exactly one line 'flatten'"
}
set head [string range $script 0 $cut]
set tail [string range $script [expr {$cut + 1}] end]

# Part one: read, map, name and sort, up to the flattening
eval $head

if {[info exists ::env(ECO_SYNTH_RELEASE)] && $::env(ECO_SYNTH_RELEASE) ne ""} {
  write_rtlil $::env(ECO_SYNTH_RELEASE).mapped.il
  eval $tail
  return
}

foreach name {SYNTH_FILES SYNTH_OUT ECO_SYNTH_HYBRID ECO_RELEASE_MAPPED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# Modules defined in the source files that the patches change, matched to release 1.1's files by name
set release_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
set changed {}
foreach file $::env(SYNTH_FILES) {
  set matches [lsearch -all -inline -glob $release_files */[file tail $file]]
  if {[llength $matches] != 1} {
    error "$file: [llength $matches] release 1.1 files of that name"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set handle [open [lindex $matches 0]]
  set release_text [read $handle]
  close $handle
  if {$text ne $release_text} {
    foreach {- module} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
      lappend changed $module
    }
  }
}
if {![llength $changed]} {
  error "no source file differs from release 1.1's"
}
log "modules of changed source files: $changed"

set patched_mapped $out.mapped.il
write_rtlil $patched_mapped

# Part two on the patched design: its flat netlist
eval $tail

# Part two on the patched design with release 1.1's unchanged modules
log [exec python3 flow/eco_hybrid.py --release $::env(ECO_RELEASE_MAPPED) --patched $patched_mapped \
  --changed {*}$changed --out $::env(ECO_SYNTH_HYBRID).mapped.il]
design -reset
read_rtlil $::env(ECO_SYNTH_HYBRID).mapped.il
hierarchy -check -top $top
set out $::env(ECO_SYNTH_HYBRID)
tee -q -o $out.stat.json stat -json {*}$stat_args
eval $tail
