# Hand-off views of the 1 GHz grade: the released views script with the grade's functional constraints

# flow/views.tcl reads constraints/$mode.sdc itself and never sources flow/util.tcl, so flow/1ghz/stage.tcl
# cannot lay the grade's settings over it. Its read of the functional constraints is sent to the grade's file
# instead; the shift mode and the written model SDC are read as they are.
rename read_sdc release_read_sdc
proc read_sdc {args} {
  set path [lindex $args end]
  if {$path eq "constraints/func.sdc"} {
    set path constraints/func_1ghz.sdc
    puts "1 GHz grade: functional constraints read from $path"
  }
  release_read_sdc {*}[lreplace $args end end $path]
}

source flow/views.tcl
