# Liberty files of every flavour in the database and of the SRAMs, one per line, for the ECO's netlist comparison

source flow/setup.tcl
puts [join [concat $slow_libs $macro_libs] "\n"]
