# Scan replacement: every DFFHQNxN becomes SDFHxN, with the enable on scan_en and the scan input held
# on the flop's own output until the chains are stitched after placement

source flow/util.tcl

load_stage $build_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst $drive $vt]
  }
}

set swapped 0
set domains {}
set table [open $build_dir/4_scan_flops.tsv w]
foreach flop $flops {
  lassign $flop inst drive vt
  set name [$inst getName]
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "no clock port found behind $name/CLK"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block $name.scan_hold]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  puts $table "$name\t[$master getName]\t$clock"
  dict incr domains $clock
  incr swapped
}
close $table

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "$left flip-flops or latches have no scan twin"
}
dict for {clock count} $domains {
  puts "scan flops on $clock: $count"
}
puts "replaced $swapped flip-flops"

connect_supplies
check_supplies
write_stage $build_dir/4_scan.odb
