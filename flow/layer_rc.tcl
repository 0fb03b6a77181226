source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] upper_layer_rc.tcl]

# clock trunks are routed on M5 to M7, so the tree is planned with M5 wires instead of the platform's
# clock estimate, which is close to M2
set_wire_rc -clock -layer M5
