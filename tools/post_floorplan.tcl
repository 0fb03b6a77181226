# the router's noise cures (resets, macro inputs, wires over the macros) answer no limit of the
# specification, which has no crosstalk check; the part is kept in the database for every later stage
set_signoff_parts -noise_cures 0

source [file join [file dirname [info script]] .. flow scan_swap.tcl]
