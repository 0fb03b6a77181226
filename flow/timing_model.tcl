# one corner a session, because with several loaded the fast view takes the slow clock-to-output
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# the integrating level sets its own drivers, so the view must count none of the port buffer's delay
rename set_driving_cell set_driving_cell_for_sign_off
proc set_driving_cell {args} {}

set ::clock_tree_built 1
source $::env(VIEW_SDC)

# the arcs count from the clock ports, so the tree's insertion delay must be in them
set_propagated_clock [all_clocks]

set name $::env(MODEL_NAME)
set model $::env(VIEW_DIR)/$name.lib
write_timing_model -library_name $name $model.raw

# the writer's own comments give way to the project's
set channel [open $model.raw]
set text [read $channel]
close $channel
set text [regsub -all -line {^\s*/\*.*\*/\n} $text ""]
set text [regsub -line {^library \(.*\{$} $text "&\n  /* the timing groups with an sdf_cond hold the early (min) delays */"]

# every clock must carry its insertion delay
foreach clock {pix_clk ring_clk} {
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {$start < 0 || [string first "timing_type : $kind" $group] < 0} {
      error "$model has no $kind on $clock"
    }
  }
}

set title "natal_cnr at $::env(CORNER_NAME)"
if {$::env(MODE_NAME) ne "func"} {
  set title "natal_cnr $::env(MODE_NAME) mode at $::env(CORNER_NAME)"
}
set header "/* $title, written by make views (flow/timing_model.tcl) from the routed layout */\n"
set channel [open $model w]
puts -nonewline $channel $header$text
close $channel
file delete $model.raw
