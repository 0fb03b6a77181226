read_db $::env(FINAL_ODB)
set views $::env(VIEW_DIR)

# abstract
write_abstract_lef -bloat_occupied_layers $views/natal_cnr.lef.raw

# supply straps on M8 and M9, in microns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      dict lappend straps $supply $layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
      }]
    }
  }
}

proc supply_pin {name use layers} {
  set lines [list "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer {M8 M9} {
    lappend lines "      LAYER $layer ;"
    foreach {strap_layer box} $layers {
      if {$strap_layer eq $layer} {
        lappend lines [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
      }
    }
  }
  lappend lines "    END" "  END $name"
  return $lines
}

# The writer covers M8, M9 and the threshold implants over the whole die, which would hide the
# supply pins from the top's grid, and gives only the M8 strap ends as pins. The supply pins are
# written afresh from the straps, and M8 is obstructed only under the M9 straps, where the rail
# stacks have their M8 pads.
set kept {M1 M2 M3 M4 M5 M6 M7}
set source [open $views/natal_cnr.lef.raw]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set out [list "# natal_cnr abstract, written by make views (flow/handoff_views.tcl) from the routed layout"]
set section ""
foreach line $lines {
  if {[string match "# *" $line]} continue
  set words [regexp -all -inline {\S+} $line]
  if {$line in {"  PIN VDD" "  PIN VSS"}} {
    set section supply
  } elseif {$section eq "supply" && [lindex $words 0] eq "END" && [lindex $words 1] in {VDD VSS}} {
    set section ""
    continue
  } elseif {$line eq "  OBS"} {
    lappend out {*}[supply_pin VDD POWER [dict get $straps VDD]] {*}[supply_pin VSS GROUND [dict get $straps VSS]]
    set section obstruction
    set dropping 0
  } elseif {$section eq "obstruction" && $line eq "  END"} {
    lappend out "    LAYER M8 ;"
    foreach {layer box} [concat [dict get $straps VDD] [dict get $straps VSS]] {
      if {$layer eq "M9"} {
        lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
      }
    }
    set section ""
  } elseif {$section eq "obstruction" && [lindex $words 0] eq "LAYER"} {
    set dropping [expr {[lindex $words 1] ni $kept}]
  }
  if {$section eq "supply" || ($section eq "obstruction" && $dropping)} continue
  lappend out $line
}
set target [open $views/natal_cnr.lef w]
puts $target [join $out "\n"]
close $target
file delete $views/natal_cnr.lef.raw

# every supply pin must reach the top's grid on M8 and M9
foreach supply {VDD VSS} {
  foreach layer {M8 M9} {
    if {[lsearch -exact [dict get $straps $supply] $layer] < 0} {
      error "$supply has no strap on $layer"
    }
  }
}

# netlists without and with physical cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $views/natal_cnr.v
write_verilog -include_pwr_gnd $views/natal_cnr_physical.v

# the kit's extraction rules hold one RC model, so one SPEF serves every corner
file copy -force $::env(FINAL_SPEF) $views/natal_cnr.spef
