# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] natal_cnr_func_common.sdc]
