read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# every tap cell is removed, so the tap rule of the early sign-off run must fail
set removed 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no tap cell"
}
puts "removed $removed tap cells"

write_def $::env(FAULT_OUT)
