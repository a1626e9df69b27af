# Cells of release 1.1's final database by their netlist names, for the netlist comparison of the ECO

source flow/setup.tcl

read_db $::env(ECO_RELEASE_ODB)
set file [open $build_dir/release_cells.tsv w]
puts $file "instance\tmaster"
foreach inst [[ord::get_db_block] getInsts] {
  puts $file "[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]"
}
close $file
puts "wrote $build_dir/release_cells.tsv"
