read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# every VSS via is removed, as if the grid's connect step had been lost, so rails and straps fall apart
set removed 0
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "no VSS via"
}

# the second stage of the pixel reset synchronizer loses its VDD pin
set flop ""
foreach inst [$block getInsts] {
  if {[string match {u_pix_rst_sync.sync_q*} [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no u_pix_rst_sync.sync_q flop"
}
[$flop findITerm VDD] disconnect

write_db $::env(FAULT_OUT)
