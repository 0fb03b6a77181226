foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# leakage needs no activity, so no constraints are read and state-dependent
# leakage is taken at the timer's default input states
set scene [sta::cmd_scene]
set out [open $::env(LEAKAGE).part w]
puts $out "name\tmaster\tarea_um2\tleakage_w"
set count 0
set priced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set sta_inst [sta::db_inst_to_sta $inst]
  if {$sta_inst eq "NULL"} {
    error "[$inst getName] ([$master getName]) is not in the timing network"
  }

  # taps and fill have no liberty cell
  if {[$sta_inst liberty_cell] eq "NULL"} {
    set leakage -
  } else {
    set power [sta::instance_power $sta_inst $scene]
    if {[llength $power] != 4} {
      error "instance_power of [$inst getName] gave '$power', not internal, switching, leakage and total"
    }
    set leakage [lindex $power 2]
    if {![string is double -strict $leakage]} {
      error "leakage of [$inst getName] is '$leakage', not a number"
    }
    incr priced
  }
  puts $out [format "%s\t%s\t%.10f\t%s" [$inst getName] [$master getName] $area $leakage]
  incr count
}
close $out
if {$count == 0 || $priced == 0} {
  error "$::env(DB): $count instances, $priced with a liberty cell"
}
file rename -force $::env(LEAKAGE).part $::env(LEAKAGE)

# core and die
if {[info exists ::env(BLOCK_FIGURES)] && $::env(BLOCK_FIGURES) ne ""} {
  set out [open $::env(BLOCK_FIGURES).part w]
  puts $out "figure\tvalue"
  foreach {name box} [list core [$block getCoreArea] die [$block getDieArea]] {
    set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    puts $out [format "%s_width_um\t%.4f" $name $width]
    puts $out [format "%s_height_um\t%.4f" $name $height]
    puts $out [format "%s_area_um2\t%.6f" $name [expr {$width * $height}]]
  }
  close $out
  file rename -force $::env(BLOCK_FIGURES).part $::env(BLOCK_FIGURES)
}
puts "leakage of $count instances, $priced with a liberty cell, in $::env(LEAKAGE)"
