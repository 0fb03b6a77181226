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

# the M8 straps are narrow and sit midway between two rails, because a wider one cuts off the stacked
# vias of every rail of the other net beneath it. The offset is the strap's centre, and at 0.095 um
# their V8 cuts stood 55 nm from those of the rail stack below, under the 57 nm cut spacing.
# They also run to the die's edges. Trimmed to the outer M9 straps, each strap ended beside a rail
# stack's M8 pad 75 nm away, and a strap end of 80 nm asks for 80 nm of space (M8.S.5).
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 6.67 -pitch 13.5 -offset 0.135 -extend_to_boundary

# VDD and VSS straps alternate every half pitch. At a 10 um pitch both cross every 16.2 um pin channel
# and, at this offset, both accumulator macro columns. Each strap and its via stacks block the vertical
# tracks beneath it. At 5 um they took about 40% of M3, M5 and M7 and detailed routing did not close,
# and at 20 um the channel rows lost their supplies.
# the straps are 0.6 um wide, because each rail's via stack takes the strap's width on every layer
# below it, and at 1.0 um its M7 pads broke the 640 nm maximum width of M7 (M7.W.2)
set strap_pitch $::env(NATAL_M9_PITCH)
add_pdn_stripe -grid core -layer M9 -width 0.6 -spacing [expr {$strap_pitch / 2 - 0.6}] -pitch $strap_pitch -offset 1.0

# every stack keeps the V6 and V8 cut spacing of the rule deck. Across the strap the cuts stand 0.112 um
# apart: at 0.114 um the five V4 cuts made M5 pads 480 nm wide, an even multiple of the M5 minimum width
# (M5.W.3), and at 0.110 um six cuts fit and made them 574 nm, over the 480 nm maximum (M5.W.2). At
# 0.112 um five cuts make M5 pads of 472 nm and M7 pads of 480 nm, which both rules allow.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.112 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros join the M9 straps from their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.112 0.114}
