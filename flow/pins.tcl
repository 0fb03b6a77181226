set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# a pattern that matches no port stops the floorplan, instead of leaving those pins to chance
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      utl::error FLW 5 "no port matches '$pattern', so its pins cannot be placed"
    }
    foreach port [lsort -dictionary $ports] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# pins stand four tracks apart so each keeps room for its own escape
proc place_row {names edge layer start pitch} {
  upvar die_width die_width die_height die_height
  set position $start
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $die_width $position] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $position $die_height] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc centred_start {count pitch centre} {
  expr {$centre - ($count - 1) * $pitch / 2.0}
}

# the west and east pixel pins lie over the macros, which block M1 to M4, so they are drawn on M6
set side_pitch [expr {4 * 0.064}]
set pixel_in [port_names {pix_in_valid pix_in_sof pix_in_eol pix_in_y* pix_in_cb* pix_in_cr*}]
place_row $pixel_in west M6 [centred_start [llength $pixel_in] $side_pitch [expr {$die_height / 2}]] $side_pitch
set pixel_out [port_names {pix_out_valid pix_out_sof pix_out_eol pix_out_y* pix_out_cb* pix_out_cr*}]
place_row $pixel_out east M6 [centred_start [llength $pixel_out] $side_pitch [expr {$die_height / 2}]] $side_pitch

# north edge: ring node and resets at the west end, pix_clk in the middle, scan to the east of it
set top_pitch [expr {4 * 0.048}]
set ring [port_names {ring_rst_n ring_clk pix_rst_n ring_in_valid ring_in_cmd* ring_in_hop* ring_in_addr* ring_in_data*
  ring_out_valid ring_out_cmd* ring_out_hop* ring_out_addr* ring_out_data*}]
place_row $ring north M5 [expr {$die_width * 0.06}] $top_pitch
place_row pix_clk north M5 [expr {$die_width / 2}] $top_pitch
set scan [port_names {scan_en scan_in* scan_out*}]
place_row $scan north M5 [expr {$die_width * 0.6}] $top_pitch
