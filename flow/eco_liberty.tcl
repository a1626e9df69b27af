# Liberty files of the synthesis flavours and the SRAMs, one per line, for the ECO's netlist comparison

source flow/setup.tcl
puts [join [concat [kit_libs SS $synth_vts] $macro_libs] "\n"]
