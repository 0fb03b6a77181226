# scan chains by location, spare cells, then supply pins for the cells that both added
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
global_connect
