# worst setup and hold of the session, from each input and to each output
proc write_timing_figures {path} {
  set report [open $path w]
  puts $report [format "setup\tworst\t%.3f" [worst_slack -max]]
  puts $report [format "hold\tworst\t%.3f" [worst_slack -min]]
  foreach {kind delay} {setup max hold min} {
    foreach port [all_inputs -no_clocks] {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
      if {[llength $paths]} {
        puts $report [format "%s\tfrom %s\t%.3f" $kind [get_name $port] [get_property [lindex $paths 0] slack]]
      }
    }

    # one path an output and clock, so one search serves every output
    set worst {}
    foreach path [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
    foreach name [lsort -dictionary [dict keys $worst]] {
      puts $report [format "%s\tto %s\t%.3f" $kind $name [dict get $worst $name]]
    }
  }
  close $report
}
