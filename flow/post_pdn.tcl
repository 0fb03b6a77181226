# An M8 strap that stops at a macro ends at the edge of an M9 strap, 75 nm beside the M8 pad of a
# rail stack, and its 80 nm end then asks for 80 nm of space (M8.S.5). Each such end is moved
# 0.2 um further, into the free gap between two M9 straps, where no stack stands.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set die [$block getDieArea]
set extension [$block micronsToDbu 0.2]

set moved 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps $box
      }
    }
    foreach box $straps {
      set x1 [$box xMin]
      set x2 [$box xMax]
      if {$x1 > [$die xMin]} {
        set x1 [expr {$x1 - $extension}]
        incr moved
      }
      if {$x2 < [$die xMax]} {
        set x2 [expr {$x2 + $extension}]
        incr moved
      }
      if {$x1 != [$box xMin] || $x2 != [$box xMax]} {
        set y1 [$box yMin]
        set y2 [$box yMax]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $m8 $x1 $y1 $x2 $y2 "STRIPE"
      }
    }
  }
}
utl::info FLW 40 "$moved M8 strap ends beside macros moved by 0.2 um"
