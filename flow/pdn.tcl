# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# the M8 straps are narrow and sit between two rails: a wider one cuts off the stacked vias
# of every rail of the other net beneath it
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 6.67 -pitch 13.5 -offset 0.095

# VDD and VSS straps alternate every 2.5 um, so both cross each 8.36 um accumulator macro; the
# pitch is set by the drop in the rail stacks, whose cuts carry most of it
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 1.5 -pitch 5.0 -offset 1.0

# every stack keeps the V6 and V8 cut spacing of the rule deck
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros join the M9 straps from their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}
