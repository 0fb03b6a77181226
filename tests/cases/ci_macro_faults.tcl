read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# a fixed macro must be released before it can be moved, and is fixed again afterwards
proc move_macro {pattern dx dy {to ""}} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setPlacementStatus PLACED
      if {$to eq ""} {
        lassign [$inst getLocation] x y
      } else {
        lassign [$to getLocation] x y
      }
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      $inst setPlacementStatus FIRM
      return $inst
    }
  }
  error "no instance matches $pattern"
}

# bank 1 sits on bank 0
set bank0 [move_macro {u_store.g_bank\\\[0\\\].u_ram.u_macro} 0 0]
move_macro {u_store.g_bank\\\[1\\\].u_ram.u_macro} 0 0 $bank0

# bank 3 moves up 20 nm, which takes its pins off the M4 tracks
move_macro {u_store.g_bank\\\[3\\\].u_ram.u_macro} 0 20

# bank 7 reaches 10 um past the east edge of the core
move_macro {u_store.g_bank\\\[7\\\].u_ram.u_macro} [expr {10 * [$block getDbUnitsPerMicron]}] 0

# one accumulator macro is left free to move
set free [move_macro {u_splat.g_slot\\\[0\\\].g_par\\\[0\\\].u_ram.u_macro} 0 0]
$free setPlacementStatus PLACED

write_db $::env(FAULT_OUT)
