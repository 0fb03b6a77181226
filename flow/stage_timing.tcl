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

# The constraints are read once the wires are known, because port budgets count from the register
# nearest the mean clock arrival and that register is chosen when they are read. Extraction reaches
# the timer only through a SPEF file, read for each corner.
switch $::env(PARASITICS) {
  placement {
    read_sdc $::env(NATAL_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  routed {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF)
    }
  }
  default { error "unknown parasitics $::env(PARASITICS)" }
}
read_sdc $::env(NATAL_SDC)
set_propagated_clock [all_clocks]

proc worst_slack {corner side} {
  with_output_to_variable text { report_checks -path_delay $side -corner $corner -group_path_count 1 -format end }
  set worst ""
  foreach {match slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "report_checks gave no $side slack at the $corner corner"
  }
  return $worst
}

set report [open $::env(REPORT) w]
puts $report "[file tail $::env(DB)] with $::env(PARASITICS) parasitics, [file tail $::env(NATAL_SDC)]"
foreach corner {slow fast} {
  puts $report [format "%-5s setup %8s ps   hold %8s ps" $corner [worst_slack $corner max] [worst_slack $corner min]]
}
close $report

with_output_to_variable text {
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_clock_skew -setup -corner slow -digits 1
  report_clock_skew -hold -corner fast -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  foreach corner {slow fast} {
    puts "worst setup path at $corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -fields {slew cap fanout} -digits 1
    puts "worst hold path at $corner"
    report_checks -path_delay min -corner $corner -group_path_count 1 -fields {slew cap fanout} -digits 1
  }
}
set report [open $::env(REPORT) a]
puts $report $text
close $report
