# one corner a session, because with several loaded the fast corner is timed with the slow delays
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNER_NAME)
set launch_clock ring_clk
set capture_clock pix_clk

# The arrival at a register's clock pin is read from the expanded report, and counted from the
# edge of its clock, so a latch that opens on the falling edge shows its insertion delay too.
proc read_path {text} {
  if {![regexp {Startpoint: (\S+)\s+\([^)]*clocked by (\S+)\)} $text -> start start_clock]} {
    error "no clocked startpoint in the report"
  }
  if {![regexp {Endpoint: (\S+)\s+\([^)]*clocked by (\S+)\)} $text -> end end_clock]} {
    error "no clocked endpoint in the report"
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "no slack for $end"
  }
  set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
  if {[llength $edges] != 8} {
    error "expected a launch and a capture edge for $end, read [expr {[llength $edges] / 4}]"
  }
  lassign [lrange $edges 1 3] launch_edge launch_name
  lassign [lrange $edges 5 7] capture_edge capture_name
  set start_pin [string map {\\ {}} $start]/CLK
  set end_base [string map {\\ {}} [regsub {/[^/]+$} $end {}]]
  set arrivals {}
  foreach {line time pin} [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $text] {
    lappend arrivals [string map {\\ {}} $pin] $time
  }
  set launch_at [lsearch -exact -all $arrivals $start_pin]
  set capture_at [lsearch -exact -all $arrivals $end_base/CLK]
  if {[llength $launch_at] < 1 || [llength $capture_at] < 1} {
    error "no clock pin arrival at $start_pin or $end_base/CLK"
  }
  set launch [format %.1f [expr {[lindex $arrivals [lindex $launch_at 0]+1] - $launch_edge}]]
  set capture [format %.1f [expr {[lindex $arrivals [lindex $capture_at end]+1] - $capture_edge}]]
  return [list $start $start_clock $end $end_clock $launch $capture $slack]
}

proc checked_report {args} {
  with_output_to_variable text {
    report_checks {*}$args -format full_clock_expanded -digits 1
  }
  if {[string first "Startpoint:" $text] < 0} {
    error "empty report: report_checks $args"
  }
  return $text
}

set latches [get_cells -quiet scan_lockup_*]
if {[llength $latches] == 0} {
  error "no lock-up latch (scan_lockup_*) in [file tail $::env(FINAL_ODB)]"
}

set rows {}
set reports {}
foreach latch $latches {
  set name [get_full_name $latch]
  if {![regexp {^scan_lockup_([0-9]+)$} $name -> chain]} {
    error "$name does not name its chain"
  }

  # the bit from the last ring_clk flop into the latch
  foreach {check delay} {setup max hold min} {
    set text [checked_report -path_delay $delay -to [get_pins -quiet $name/D]]
    lassign [read_path $text] start start_clock end end_clock launch capture slack
    if {$start_clock ne $launch_clock || $end_clock ne $launch_clock} {
      error "$name: the path into the latch runs from $start_clock to $end_clock, not within $launch_clock"
    }
    lappend rows [list $chain into $check $start $end $start_clock $launch $end_clock $capture $slack]
    append reports "chain $chain, into the latch, $check at $corner\n$text\n"
  }

  # the latch's only load must be the first pix_clk flop of the chain
  set ends {}
  foreach path_end [find_timing_paths -through [get_pins -quiet $name/Q] -path_delay max \
    -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
  set ends [lsort -unique $ends]
  if {[llength $ends] != 1} {
    error "$name reaches [llength $ends] endpoints ([join $ends {, }]), where one flop is expected"
  }
  set first [lindex $ends 0]
  foreach {check delay} {setup max hold min} {
    set text [checked_report -path_delay $delay -through [get_pins -quiet $name/Q] -to [get_pins -quiet $first]]
    lassign [read_path $text] start start_clock end end_clock launch capture slack
    if {$start_clock ne $launch_clock || $end_clock ne $capture_clock} {
      error "$name: the path out of the latch runs from $start_clock to $end_clock, not from $launch_clock to $capture_clock"
    }
    lappend rows [list $chain out $check $start $end $start_clock $launch $end_clock $capture $slack]
    append reports "chain $chain, out of the latch, $check at $corner\n$text\n"
  }
}

# every other path between the two clocks, by endpoint
set others {}
foreach {from to} [list $launch_clock $capture_clock $capture_clock $launch_clock] {
  foreach {check delay} {setup max hold min} {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      if {[regexp {^scan_lockup_[0-9]+/} $start]} {
        continue
      }
      lappend others [list $from $to $check $start $end [format %.1f [get_property $path_end slack]]]
    }
  }
}

set out [open $::env(SHIFT_PATH_TSV) w]
puts $out [join {chain path check startpoint endpoint launch_clock launch_ps capture_clock capture_ps slack_ps} "\t"]
foreach row $rows {
  puts $out [join $row "\t"]
}
close $out

set out [open $::env(SHIFT_OTHER_TSV) w]
puts $out [join {from to check startpoint endpoint slack_ps} "\t"]
foreach row $others {
  puts $out [join $row "\t"]
}
close $out

set out [open $::env(SHIFT_PATH_REPORT) w]
puts -nonewline $out $reports
close $out
puts "shift paths at $corner: [llength $latches] lock-up latches, [llength $rows] checks, [llength $others] other paths between the clocks"
