set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# aged standard cells first, since the first library sets the units, then the macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

read_rtl -top $::env(DESIGN_NAME) -parameter LUMA_BINS=$::env(LUMA_BINS) {*}$::env(SYNTH_SOURCES)

# registers keep their names and stored polarity, so that the sign-off checks can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# modules stay only to be counted; logic is still optimized across their borders
set_keep_hierarchy -all -across

link_design $::env(DESIGN_NAME)
# the constraints source the sign-off's own port budget procedures from its folder
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# the clock gates are instantiated by hand and must stay even where always enabled
foreach gate [get_cells -hierarchical -quiet *u_icg] {
  set_dont_touch $gate
}

# a higher price on leakage holds SLVT to its share of the cells
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
# high effort: at medium the netlist missed the clock by 35 ps by gatesyn's own estimate (FLOW-040), and
# the setup repair after placement then rebuffered some 20,000 nets; high misses by 19 ps with 1,909 fewer
# cells, and that repair adds 301 buffers
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 10 > $out_dir/checks.rpt
report_estimate > $out_dir/estimate.rpt
write_netlist -flat -paths $out_dir/netlist.v

# cells by unit and by threshold voltage, from the flat netlist
set units [dict create]
set flavours [dict create]
set total 0
set netlist [open $out_dir/netlist.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?([^\s(]+)\s*\($} $line -> cell name]} {
    continue
  }
  if {$cell in {module input output wire}} {
    continue
  }
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit] || $unit eq $name} {
    set unit (top)
  }
  dict incr units $unit
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
    dict incr flavours $flavour
  }
  incr total
}
close $netlist

# a line of the netlist that the pattern above misses would drop a cell from the count and the SLVT share
# without a word, so the count must equal the cells that report_results gives
set synthesized ""
set results [open $out_dir/results.rpt]
while {[gets $results line] >= 0} {
  regexp {^cells\s+([0-9]+)$} $line -> synthesized
}
close $results
if {$synthesized eq ""} {
  puts "Error: no line 'cells N' in $out_dir/results.rpt, so the count of netlist.v cannot be checked"
  exit 1
}
if {$total != $synthesized} {
  puts "Error: counted $total cells in $out_dir/netlist.v, but report_results gives $synthesized: a line of the netlist was not read"
  exit 1
}

set report [open $out_dir/units.rpt w]
puts $report [format "%-18s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-18s %8d" $unit [dict get $units $unit]]
}
puts $report [format "%-18s %8d" total $total]
puts $report ""
set cells 0
foreach count [dict values $flavours] {
  incr cells $count
}
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts $report [format "%-18s %8d %6.1f%%" $label $count [expr {100.0 * $count / $cells}]]
}
close $report

set slvt [expr {[dict exists $flavours SL] ? double([dict get $flavours SL]) / $cells : 0.0}]
if {$slvt > $::env(SYNTH_MAX_SLVT)} {
  puts "Error: SLVT is [format %.1f [expr {100 * $slvt}]]% of the cells, over [expr {100 * $::env(SYNTH_MAX_SLVT)}]%"
  exit 1
}
