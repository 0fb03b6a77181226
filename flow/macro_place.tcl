set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set row_height 0.27
set site_width 0.054

proc master_size {name} {
  upvar dbu dbu
  set master [[ord::get_db] findMaster $name]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# the west macro of each pair is mirrored (MY), so that both pin edges face the shared channel
proc place_pair_member {inst x y member width channel} {
  if {$member == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

lassign [master_size fakeregfile_128x64] accumulator_width accumulator_height
lassign [master_size fakeram_256x128] store_width store_height

# each pin channel is NATAL_CHANNEL wide, and the width left over along the south edge goes between the
# two macro groups. Where that gap would be too narrow for rows with taps, the channels share it instead.
set macro_row_width [expr {2 * $accumulator_width + 8 * $store_width}]
set channel $::env(NATAL_CHANNEL)
set spare [expr {$core_right - $core_left - $macro_row_width - 5 * $channel}]
if {$spare < $channel} {
  set channel [expr {floor(($core_right - $core_left - $macro_row_width) / 5 / $site_width) * $site_width}]
}
if {$channel < $::env(NATAL_MIN_CHANNEL)} {
  utl::error FLW 10 [format "pin channels of %.2f um are under %.2f um: the core is too narrow" $channel $::env(NATAL_MIN_CHANNEL)]
}
utl::info FLW 11 [format "pin channels %.3f um wide" $channel]

set accumulators 0
set stores 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      if {![regexp {g_slot\\?\[([0-9]+)\\?\]\.g_par\\?\[([0-9]+)\\?\]} $name -> slot parity]} {
        utl::error FLW 12 "$name: no slot and parity in the name"
      }
      set y [expr {$core_bottom + $slot * [snap $accumulator_height $row_height]}]
      place_pair_member $inst $core_left $y $parity $accumulator_width $channel
      incr accumulators
    }
    fakeram_256x128 {
      if {![regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
        utl::error FLW 13 "$name: no bank in the name"
      }
      set pair_width [expr {2 * $store_width + $channel}]
      set x [expr {$core_right - (4 - $bank / 2) * $pair_width}]
      place_pair_member $inst $x $core_bottom [expr {$bank % 2}] $store_width $channel
      incr stores
    }
  }
}
if {$accumulators != 6 || $stores != 8} {
  utl::error FLW 14 "placed $accumulators accumulator and $stores grid-store macros, expected 6 and 8"
}

# soft blockages keep global placement out of the pin channels and a strip above their mouths,
# so that the channels stay free for hold buffers and their wires can leave
proc box_um {inst} {
  upvar dbu dbu
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

set channels [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} {
    continue
  }
  lassign [box_um $inst] left bottom right top
  set nearest ""
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || [$other getOrient] ne "R0"} {
      continue
    }
    lassign [box_um $other] other_left other_bottom other_right other_top
    if {$other_left >= $right && $other_bottom < $top && $other_top > $bottom
        && ($nearest eq "" || $other_left < $nearest)} {
      set nearest $other_left
    }
  }
  # a mirrored macro faces its channel east, so it needs an unmirrored macro across it
  if {$nearest eq ""} {
    utl::error FLW 17 [format "[$inst getName] (MY, x %.3f to %.3f um) has no unmirrored macro to its east across a pin channel" $left $right]
  }
  set key [list $right $nearest]
  if {[dict exists $channels $key]} {
    lassign [dict get $channels $key] low high
    set bottom [expr {min($low, $bottom)}]
    set top [expr {max($high, $top)}]
  }
  dict set channels $key [list $bottom $top]
}

set mouth 6.0
dict for {edges span} $channels {
  lassign $edges left right
  lassign $span bottom top
  create_blockage -soft -region [list $left $bottom $right [expr {$top + $mouth}]]
}
utl::info FLW 15 "blocked [dict size $channels] pin channels"

# the gap between the accumulator macros and the first grid-store pair is kept free of logic too.
# The corner cache settled there and drew the read buses of all eight banks west over bank 0, where
# M6 is the only horizontal layer, and global routing overflowed beside it.
set accumulator_right $core_left
set store_left $core_right
set store_top $core_bottom
foreach inst [$block getInsts] {
  lassign [box_um $inst] left bottom right top
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { set accumulator_right [expr {max($accumulator_right, $right)}] }
    fakeram_256x128 {
      set store_left [expr {min($store_left, $left)}]
      set store_top [expr {max($store_top, $top)}]
    }
  }
}
if {$store_left > $accumulator_right} {
  create_blockage -soft -region [list $accumulator_right $core_bottom $store_left $store_top]
  utl::info FLW 16 [format "blocked the %.2f um gap between the macro groups" [expr {$store_left - $accumulator_right}]]
}
