# scan chains by location, then supply pins for the cells that the stitching added
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
