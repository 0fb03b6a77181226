set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ASAP7 has no 2:1 mux, so each group's AO22 with one of its inverters on the select serves as one
set group_cells {
  inv INVx2_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  mux AO22x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 2
  flop DFFHQNx1_ASAP7_75t_R 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# grid points over the core, off the macros and the soft blockages of the pin channels, with a 3 um
# margin so that the legalizer finds rows next to each point
set columns $::env(NATAL_SPARE_COLUMNS)
set rows $::env(NATAL_SPARE_ROWS)
set margin [expr {3 * $dbu}]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_out [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend keep_out [$blockage getBBox]
}
proc free_point {x y keep_out margin} {
  foreach box $keep_out {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  return 1
}

set points {}
set step_x [expr {([$core xMax] - [$core xMin]) / $columns}]
set step_y [expr {([$core yMax] - [$core yMin]) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
    if {[free_point $x $y $keep_out $margin]} {
      lappend points [list [expr {int($x)}] [expr {int($y)}]]
    }
  }
}

# each group has its own tie cells, one for the gates and one for the flop's data input.
# Gates, ties and tie nets are dont_touch so that repairs keep them; the flop is left free,
# because the tree builder must move its clock pin onto a leaf buffer.
set clock_net [[$block findBTerm pix_clk] getNet]
set group 0
set spare_count 0
set kept {}
foreach point $points {
  lassign $point x y
  set ties {}
  foreach use {gates flop} {
    set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$use"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "spare_${group}_low_$use"]
    [$tie findITerm L] connect $net
    dict set ties $use $net
    lappend kept $tie $net
  }
  foreach {kind master_name count} $group_cells {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr spare_count
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect [dict get $ties flop]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties gates]
        }
      }
      lappend kept $inst
    }
  }
  incr group
}
# dont_touch refuses later connections, so it is set once the groups are wired
foreach object $kept {
  $object setDoNotTouch 1
}
utl::info FLW 60 "placed $group spare groups of [expr {$spare_count / max($group, 1)}] cells, $spare_count spare cells and [expr {2 * $group}] tie cells"
