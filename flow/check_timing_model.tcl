set side $::env(CHECK_SIDE)

if {$side eq "flat"} {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FINAL_ODB)
  read_spef $::env(FINAL_SPEF)
} else {
  read_liberty $::env(MODEL_LIB)
  set ports {}
  foreach pin [get_lib_pins */natal_cnr/*] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend ports $base $bit
    } elseif {![dict exists $ports $name]} {
      dict set ports $name {}
    }
  }
  set lines {}
  set connections {}
  foreach {name bits} $ports {
    set direction [expr {[get_property [lindex [get_lib_pins */natal_cnr/$name*] 0] direction] eq "output" ? "output" : "input"}]
    if {[llength $bits]} {
      lappend lines "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    } else {
      lappend lines "  $direction $name;"
    }
    lappend connections ".$name\($name\)"
  }
  set wrapper [file join $::env(CHECK_DIR) wrapper.v]
  set channel [open $wrapper w]
  puts $channel "module natal_cnr_wrapper ([join [dict keys $ports] {, }]);"
  puts $channel [join $lines "\n"]
  puts $channel "  natal_cnr u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design natal_cnr_wrapper
}

# The block's loads and derates apply on both sides, since the model's delay arcs and clock tree
# arcs are written without derates and take the top's, like the flat cells. Its check arcs carry the
# macros' wider derate already, so in the model session the derates that name library cells are left out.
rename set_driving_cell set_driving_cell_for_sign_off
proc set_driving_cell {args} {}
if {$side eq "model"} {
  rename set_timing_derate set_timing_derate_on_cells
  proc set_timing_derate {args} {
    if {[llength $args] == 3} {
      set_timing_derate_on_cells {*}$args
    }
  }
  rename get_lib_cells get_lib_cells_of_macros
  proc get_lib_cells {args} {}

  # arcs that a mode disables inside the block are left out of the model's tables already
  rename set_disable_timing set_disable_timing_inside
  proc set_disable_timing {args} {}
  rename get_cells get_cells_inside
  proc get_cells {args} {}
}
if {$::env(CHECK_MODE) eq "func"} {
  source $::env(ELECTRICAL_SDC)

  create_clock -name pix_clk -period 909 [get_ports pix_clk]
  create_clock -name ring_clk -period 20000 [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_input_transition $::env(CHECK_SLEW) [all_inputs]

  set pix_inputs [get_ports {pix_in_* scan_in* pix_rst_n}]
  set ring_inputs [get_ports {ring_in_* ring_rst_n}]
  set pix_outputs [get_ports {pix_out_* scan_out*}]
  set ring_outputs [get_ports ring_out_*]
  set_input_delay 0 -clock pix_clk $pix_inputs
  set_input_delay 0 -clock ring_clk $ring_inputs
  set_output_delay 0 -clock pix_clk $pix_outputs
  set_output_delay 0 -clock ring_clk $ring_outputs

  # The resets keep their missing hold check, but are timed as plain inputs. The block bounds them by
  # a maximum delay that ignores the clock latency, which the model's arcs count from the clock port.
  set_false_path -hold -from [get_ports {pix_rst_n ring_rst_n}]

  set inputs [concat $pix_inputs $ring_inputs]
  set outputs [concat $pix_outputs $ring_outputs]
  set clocks {pix_clk ring_clk}
} else {
  # Other modes take clocks, case analysis, port delays and exceptions from their own SDC, with the port
  # delays against the ideal clock edge on both sides. Maximum delays are left out, because they ignore
  # the clock latency that the model's arcs count from the clock port.
  rename set_max_delay set_max_delay_of_mode
  proc set_max_delay {args} {}
  source $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set_input_transition $::env(CHECK_SLEW) [all_inputs]

  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set clocks [lmap clock [all_clocks] { get_name $clock }]
}

set report [open $::env(CHECK_REPORT) w]

# setup and hold slack from every input
foreach port $inputs {
  set name [get_name $port]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    if {[llength $paths]} {
      puts $report [format "%s\t%s\t%.3f" $kind $name [get_property [lindex $paths 0] slack]]
    }
  }
}

# latest and earliest arrival at every output
foreach port $outputs {
  set name [get_name $port]
  foreach {kind delay} {output_max max output_min min} {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    if {[llength $paths]} {
      puts $report [format "%s\t%s\t%.3f" $kind $name [get_property [lindex $paths 0] arrival]]
    }
  }
}

# insertion delay without derates, as the model's clock tree arcs give it: the flat tree's
# registers and macros, or those arcs
unset_timing_derate
foreach clock $clocks {
  with_output_to_variable text { report_clock_latency -clock $clock -include_internal_latency -digits 3 }
  set found [regexp -all -inline -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $text]
  if {[llength $found] != 6} {
    error "no rise and fall latency for $clock"
  }
  foreach edge {rise fall} {line min max} $found {
    puts $report [format "latency_min\t%s/%s\t%s" $clock $edge $min]
    puts $report [format "latency_max\t%s/%s\t%s" $clock $edge $max]
  }
}
close $report
