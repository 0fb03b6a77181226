read_db $::env(FINAL_ODB)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/natal_cnr.lef
write_verilog $::env(VIEW_DIR)/natal_cnr.v
file copy -force $::env(FINAL_SPEF) $::env(VIEW_DIR)/natal_cnr.spef
