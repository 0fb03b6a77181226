# every plain flop becomes its scan twin, with SI on the D net until the chains are stitched, so that
# the function stays the same in either mode
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 1 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 2 "$master_name has no scan twin"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict get $nets D] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
utl::info FLW 3 "swapped $swapped flops for scan flops, $left plain flops left"
if {$left > 0} {
  utl::error FLW 4 "$left flops have no scan twin"
}
