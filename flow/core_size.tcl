foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set flop_count 0
set scan_growth 0.0
set macro_area 0.0
set macro_counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr macro_counts [$master getName]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    incr flop_count
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT)
set used [expr {$cell_area + $scan_growth + $macro_area}]
set core_area [expr {$used / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]
set height [expr {$width / $aspect}]

set out [open $::env(CORE_SIZE_REPORT) w]
puts $out [format "standard cells        %8d   %10.1f um2" $cell_count $cell_area]
puts $out [format "scan twins of flops   %8d   %10.1f um2 added" $flop_count $scan_growth]
dict for {name count} $macro_counts {
  set master [[ord::get_db] findMaster $name]
  puts $out [format "%-21s %8d x %6.2f x %6.2f um" $name $count \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
puts $out [format "macros                           %10.1f um2" $macro_area]
puts $out [format "cells and macros                 %10.1f um2" $used]
puts $out [format "core at %.0f%% utilization         %10.1f um2 = %.1f / %.2f" [expr {$utilization * 100}] $core_area $used $utilization]
puts $out [format "core width at %.1f:1               %10.1f um  = sqrt(%.1f x %.1f)" $aspect $width $core_area $aspect]
puts $out [format "core height                      %10.1f um  = %.1f / %.1f" $height $width $aspect]

# the core is snapped to whole sites and rows
set site_width 0.054
set row_height 0.27
set sites [expr {round($width / $site_width)}]
set rows [expr {round($height / $row_height)}]
set snapped_width [expr {$sites * $site_width}]
set snapped_height [expr {$rows * $row_height}]
puts $out [format "CORE_WIDTH                       %10.3f um  = %d sites x %.3f" $snapped_width $sites $site_width]
puts $out [format "CORE_HEIGHT                      %10.3f um  = %d rows x %.2f" $snapped_height $rows $row_height]
puts $out [format "snapped core                     %10.1f um2, %.1f%% utilization, %.3f:1" \
  [expr {$snapped_width * $snapped_height}] [expr {100.0 * $used / ($snapped_width * $snapped_height)}] \
  [expr {$snapped_width / $snapped_height}]]
close $out
puts [exec cat $::env(CORE_SIZE_REPORT)]
