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
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(FAST_SPEF)
  }
  default { error "unknown parasitics $::env(PARASITICS)" }
}
read_sdc $::env(NATAL_SDC)
set_propagated_clock [all_clocks]

# worst slack of every endpoint at one corner, over its path groups
proc end_slacks {corner side} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  if {[dict size $slacks] == 0} {
    error "no $side endpoint timed at the $corner corner"
  }
  return $slacks
}

# Setup is taken at the slow corner and hold at the fast one, as the sign-off reports them. A pin
# slack property would give the worst over both corners instead.
set setup [end_slacks slow max]
set hold [end_slacks fast min]

# early clock arrival at the register of each endpoint, for the clock comparison of the estimates
set out [open $::env(SLACKS) w]
puts $out "pin\thold\tsetup\tclock"
foreach pin [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set row [list $pin]
  foreach slacks [list $hold $setup] {
    lappend row [expr {[dict exists $slacks $pin] ? [dict get $slacks $pin] : "none"}]
  }
  set arrival none
  set object [get_pins -quiet $pin]
  if {$object ne ""} {
    set clock_pin [lindex [get_pins -quiet -of_objects [get_cells -of_objects $object] -filter "is_clock == true"] 0]
    if {$clock_pin ne ""} {
      set arrival [get_property $clock_pin arrival_min_rise]
    }
  }
  lappend row $arrival
  puts $out [join $row "\t"]
}
close $out
puts "[dict size $setup] setup and [dict size $hold] hold endpoints written to $::env(SLACKS)"
