# The platform's wire values are scaled to the extraction rules, which the sign-off also uses. On the
# routed R08 layout they estimated 18% more signal capacitance and 13% less resistance than extraction,
# and fast-corner hold up to 12 ps better than extracted. Capacitance is taken by 0.84 and resistance
# by 1.2, which brings both totals within 1%. The sign-off extracts one file for every corner, so one
# set serves the slow and the fast corner alike.
foreach {layer resistance capacitance} {
  M1 0.0845 1e-10
  M2 0.05548 0.155
  M3 0.04359 0.1293
  M4 0.02437 0.1591
  M5 0.02316 0.1441
  M6 0.01423 0.148
  M7 0.01504 0.1235
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance 0.03878 -capacitance 0.1456

# vias as the platform gives them
foreach {via resistance} {V1 1.72e-2 V2 1.72e-2 V3 1.72e-2 V4 1.18e-2 V5 1.18e-2 V6 8.2e-3 V7 8.2e-3 V8 6.3e-3} {
  set_layer_rc -via $via -resistance $resistance
}
source [file join [file dirname [info script]] upper_layer_rc.tcl]

# clock trunks are routed on M5 to M7, so the tree is planned with M5 wires instead of the platform's
# clock estimate, which is close to M2
set_wire_rc -clock -layer M5
