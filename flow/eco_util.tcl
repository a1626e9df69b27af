# Helpers of the stages after detailed routing (extraction, routing ECO, timing ECO)

# Yosys reads no netlist in which a net and a cell share a name (the clock tree stage gave an SRAM clock leaf
# buffer and its output net one name), so such nets take a suffix. Every session that reads a SPEF of these
# stages renames first, so that its net names match the extraction's.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL"} {
      error "net $name shares its name with a cell, and $new_name is taken"
    }
    $net rename $new_name
    if {[$net getName] ne $new_name} {
      error "net $name shares its name with a cell and could not be renamed"
    }
    incr renamed
  }
  puts "nets renamed apart from cells: $renamed"
}

# Twins of a cell in the other threshold voltages; every pin shape and the outline are the same in the kit's
# LEF views of the three flavours, which differ only in the implant layers
proc vt_twin {master vt} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$vt]
}
proc vt_of {master} {
  return [expr {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt] ? $vt : ""}]
}
