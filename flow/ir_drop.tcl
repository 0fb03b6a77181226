# static drop at the typical corner on the placed grid, fed over the M9 straps
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(NATAL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] upper_layer_rc.tcl]
estimate_parasitics -placement

# each macro draws the fixed power that the limits give it, in place of its view's own figures
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 }
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 2.0e-3 }
  }
}

set report [open $::env(REPORT) w]
with_output_to_variable power { report_power -digits 3 }
puts $report $power
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  with_output_to_variable drop { analyze_power_grid -net $net -source_type STRAPS }
  puts $report $drop
}
close $report
