foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design natal_cnr
read_spef $::env(VIEW_SPEF)

# the lines between these two mark what reading the hand-off SDC printed
puts "reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "read $::env(HANDOFF_SDC)"

source [file join [file dirname [info script]] timing_figures.tcl]
write_timing_figures $::env(FIGURES)
