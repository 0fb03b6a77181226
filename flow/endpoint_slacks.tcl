# libraries by corner
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB)
source $::env(LAYER_RC)
set ::clock_tree_built 1

# wires of one kind, then the constraints, as in stage_timing.tcl
switch $::env(PARASITICS) {
  placement -
  global_routing {
    read_sdc $::env(NATAL_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -$::env(PARASITICS)
  }
  spef {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF)
    }
  }
  default { error "unknown parasitics $::env(PARASITICS)" }
}
read_sdc $::env(NATAL_SDC)
set_propagated_clock [all_clocks]

# hold and setup slack of every register data pin, with the early clock arrival at its register
set out [open $::env(SLACKS) w]
puts $out "pin\thold\tsetup\tclock"
foreach inst [get_cells -filter "is_sequential == true"] {
  set clock_pin [lindex [get_pins -quiet -of_objects $inst -filter "is_clock == true"] 0]
  if {$clock_pin eq ""} {
    continue
  }
  set arrival [get_property $clock_pin arrival_min_rise]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {D SI SE}} {
      continue
    }
    puts $out [join [list [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max] $arrival] "\t"]
  }
}
close $out
