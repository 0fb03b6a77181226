# one corner a session, because with several loaded the fast view takes the slow clock-to-output
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# the integrating level sets its own drivers, so the view must count none of the port buffer's delay
rename set_driving_cell set_driving_cell_for_sign_off
proc set_driving_cell {args} {}

set ::clock_tree_built 1
source $::env(VIEW_SDC)

write_timing_model -library_name natal_cnr_$::env(CORNER_NAME) $::env(VIEW_DIR)/natal_cnr_$::env(CORNER_NAME).lib
