# placed setup at the aged slow corner, with the flow's constraints and estimated wires
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(NATAL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report

set out [open $report a]
puts $out [format "scan flops %d, plain flops %d, clock gates %d" \
  [llength [get_cells -quiet -filter "ref_name =~ SDFH*"]] \
  [llength [get_cells -quiet -filter "ref_name =~ DFF*"]] \
  [llength [get_cells -quiet -filter "ref_name =~ ICG*"]]]
set cells [get_cells -quiet -filter "is_hierarchical == false"]
set total [llength $cells]
foreach {flavour label} {R RVT L LVT SL SLVT} {
  set count [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$flavour"]]
  puts $out [format "%-5s %6d cells, %5.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts $out ""
puts $out [format "%8s %6s  %s" slack depth "startpoint -> endpoint"]

# logic depth counts the cells between the two ends of a path, buffers and inverters included
set worst [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
foreach path_end $worst {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set ends {}
  foreach pin [list $start $end] {
    if {![get_property $pin is_port]} {
      lappend ends [get_full_name [$pin instance]]
    }
  }
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [$pin instance]]
    if {$cell ni $ends && $cell ni $cells} {
      lappend cells $cell
    }
  }
  puts $out [format "%8.1f %6d  %s -> %s" [get_property $path_end slack] [llength $cells] \
    [get_full_name $start] [get_full_name $end]]
}
puts $out ""
close $out

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
