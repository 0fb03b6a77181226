set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {name} {
  string map {\\ {}} $name
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock root of a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# points are {payload x y}; sizes add up to the number of points
proc bisect {points sizes} {
  if {[llength $sizes] == 1} {
    return [list $points]
  }
  set half [expr {[llength $sizes] / 2}]
  set first_sizes [lrange $sizes 0 [expr {$half - 1}]]
  set count [tcl::mathop::+ {*}$first_sizes]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  concat [bisect [lrange $sorted 0 [expr {$count - 1}]] $first_sizes] \
    [bisect [lrange $sorted $count end] [lrange $sizes $half end]]
}

# serpentine through horizontal strips of equal height, started at the end nearer the anchor
proc serpentine {points anchor} {
  set count [llength $points]
  if {$count < 2} {
    return $points
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set strips [expr {max(1, int(round(sqrt($count * double($height) / (3.0 * $width)))))}]
  set rows [dict create]
  foreach point $points {
    set strip [expr {min($strips - 1, int(($strips * double([lindex $point 2] - $bottom)) / $height))}]
    dict lappend rows $strip $point
  }
  set order {}
  set forward 1
  foreach strip [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $strip]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  set head [lrange [lindex $order 0] 1 2]
  set tail [lrange [lindex $order end] 1 2]
  if {[distance $tail $anchor] < [distance $head $anchor]} {
    set order [lreverse $order]
  }
  return [untangle $order 64]
}

# windowed 2-opt on an open path, first point fixed
proc untangle {points window} {
  set count [llength $points]
  for {set pass 0} {$pass < 8} {incr pass} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      set first [expr {abs($ax - $bx) + abs($ay - $by)}]
      set best 0
      set best_j -1
      for {set j [expr {$i + 2}]} {$j < min($count, $i + $window)} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        if {$j + 1 < $count} {
          set dx [lindex $xs $j+1]
          set dy [lindex $ys $j+1]
          set gain [expr {$first + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        } else {
          set gain [expr {$first - abs($ax - $cx) - abs($ay - $cy)}]
        }
        if {$gain > $best} {
          set best $gain
          set best_j $j
        }
      }
      if {$best_j > 0} {
        set points [concat [lrange $points 0 $i] [lreverse [lrange $points $i+1 $best_j]] [lrange $points $best_j+1 end]]
        set xs [concat [lrange $xs 0 $i] [lreverse [lrange $xs $i+1 $best_j]] [lrange $xs $best_j+1 end]]
        set ys [concat [lrange $ys 0 $i] [lreverse [lrange $ys $i+1 $best_j]] [lrange $ys $best_j+1 end]]
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }
  return $points
}

proc centroid {points} {
  set count [llength $points]
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# scan ports
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs $index
  }
}
set chain_count [llength $scan_inputs]
if {$chain_count == 0} {
  utl::error FLW 21 "no scan_in ports"
}
set port_x {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  lappend port_x [list $index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock domain
# A synchronizer's first stage is stitched directly in front of its own second stage, so that
# scan_en switches off its input from the other clock in shift, and its output still reaches
# no flop but the second stage, on D and on SI. It is held apart here and placed in the chain
# when its second stage is stitched.
proc sync_key {name} {
  if {[regexp {^(.*)(meta_q|sync_q)(\[[0-9]+\])?($|\$)} $name -> path stage bit]} {
    return [list $stage $path$bit]
  }
  return {}
}
set domains [dict create pix_clk {} ring_clk {}]
set first_stages [dict create]
set second_stages [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDFHx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set name [plain_name [$inst getName]]
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 22 "$name is clocked from '$clock', neither pix_clk nor ring_clk"
  }
  set key [sync_key $name]
  if {[lindex $key 0] eq "meta_q"} {
    dict set first_stages [lindex $key 1] [list $inst $clock]
    continue
  }
  if {[lindex $key 0] eq "sync_q"} {
    dict set second_stages [lindex $key 1] $clock
  }
  dict lappend domains $clock [list [$inst getName] {*}[center_of $inst]]
}
dict for {key entry} $first_stages {
  if {![dict exists $second_stages $key]} {
    utl::error FLW 61 "[plain_name [[lindex $entry 0] getName]] is a synchronizer's first stage with no second stage ${key}"
  }
  if {[dict get $second_stages $key] ne [lindex $entry 1]} {
    utl::error FLW 62 "[plain_name [[lindex $entry 0] getName]] is clocked from [lindex $entry 1], its second stage from [dict get $second_stages $key]"
  }
}

# chain lengths within one flop of each other, before the first stages go in front of their second stages
set ring_flops [dict get $domains ring_clk]
set pix_flops [dict get $domains pix_clk]
set total [expr {[llength $ring_flops] + [llength $pix_flops]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# ring flops fill whole chains first, and the chain where they run out
# finishes with pix_clk flops behind a lock-up latch
set ring_left [llength $ring_flops]
set ring_sizes {}
set pix_sizes {}
set mixed_ring 0
set mixed_pix 0
foreach length $lengths {
  if {$ring_left >= $length} {
    lappend ring_sizes $length
    incr ring_left -$length
  } elseif {$ring_left > 0} {
    set mixed_ring $ring_left
    set mixed_pix [expr {$length - $ring_left}]
    set ring_left 0
  } else {
    lappend pix_sizes $length
  }
}

set chains {}
set ring_regions {}
if {[llength $ring_flops] > 0} {
  set sizes $ring_sizes
  if {$mixed_ring > 0} {
    lappend sizes $mixed_ring
  }
  set ring_regions [bisect $ring_flops $sizes]
}
foreach region [lrange $ring_regions 0 [expr {[llength $ring_sizes] - 1}]] {
  lappend chains [dict create ring $region pix {}]
}
set pix_rest $pix_flops
if {$mixed_ring > 0} {
  set ring_part [lindex $ring_regions end]
  set ring_part [serpentine $ring_part [lrange [lindex [lsort -integer -index 1 $port_x] 0] 1 2]]
  set latch_place [lrange [lindex $ring_part end] 1 2]
  set by_distance [lsort -integer -index 3 [lmap point $pix_flops {
    list {*}$point [distance [lrange $point 1 2] $latch_place]
  }]]
  set pix_part [lmap point [lrange $by_distance 0 [expr {$mixed_pix - 1}]] {lrange $point 0 2}]
  set pix_rest [lmap point [lrange $by_distance $mixed_pix end] {lrange $point 0 2}]
  lappend chains [dict create ring $ring_part pix [serpentine $pix_part $latch_place] latch $latch_place]
}
if {[llength $pix_sizes] > 0} {
  foreach region [bisect $pix_rest $pix_sizes] {
    lappend chains [dict create ring {} pix $region]
  }
}

# ports go to chains from west to east
set by_x {}
foreach chain $chains {
  set points [concat [dict get $chain ring] [dict get $chain pix]]
  lappend by_x [list $chain [lindex [centroid $points] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set ports [lsort -integer -index 1 $port_x]

# stitch
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set described {}
set lockups {}
set paired 0
for {set position 0} {$position < $chain_count} {incr position} {
  set chain [lindex $by_x $position 0]
  set index [lindex $ports $position 0]
  set port_place [lrange [lindex $ports $position] 1 2]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set ring_part [dict get $chain ring]
  set pix_part [dict get $chain pix]
  if {![dict exists $chain latch]} {
    set ring_part [serpentine $ring_part $port_place]
    set pix_part [serpentine $pix_part $port_place]
  }
  set cells {}
  set flops 0
  set last_flop NULL
  foreach {part clock} [list $ring_part ring_clk $pix_part pix_clk] {
    if {$clock eq "pix_clk" && [llength $ring_part] > 0 && [llength $pix_part] > 0} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
      $latch setLocation {*}[dict get $chain latch]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      set previous [output_net $latch Q]
      lappend lockups $latch
      lappend cells [list [$latch getName] ring_clk latch]
    }
    foreach point $part {
      set flop [$block findInst [lindex $point 0]]
      set key [sync_key [plain_name [$flop getName]]]
      if {[lindex $key 0] eq "sync_q" && [dict exists $first_stages [lindex $key 1]]} {
        set first [lindex [dict get $first_stages [lindex $key 1]] 0]
        set scan_pin [$first findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $previous
        set previous [output_net $first QN]
        lappend cells [list [plain_name [$first getName]] $clock flop]
        incr flops
        incr paired
      }
      set scan_pin [$flop findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [output_net $flop QN]
      lappend cells [list [plain_name [$flop getName]] $clock flop]
      incr flops
      set last_flop $flop
    }
  }

  # the port's tie cell gives way to a buffer beside the last flop
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $scan_out connect $out_net
  }
  set tie [driver_of $out_net]
  # buffers that synthesis put between the tie cell and the port go first (global placement removes them
  # only when it is timing-driven)
  while {$tie ne "NULL" && [string match BUF* [[[$tie getInst] getMaster] getName]]} {
    set port_buffer [$tie getInst]
    set buffer_input [$port_buffer findITerm A]
    set input_net [$buffer_input getNet]
    if {$input_net eq "NULL" || [llength [$out_net getITerms]] != 1} {
      utl::error FLW 28 "scan_out\[$index\] is driven by the buffer [$port_buffer getName], which does not lead only from a tie cell to the port"
    }
    odb::dbInst_destroy $port_buffer
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal]} {
        utl::error FLW 28 "scan_out\[$index\]: the net before the buffer [$input_net getName] has other loads"
      }
    }
    set tie [driver_of $input_net]
    odb::dbNet_destroy $input_net
    if {$tie ne "NULL"} {
      $tie connect $out_net
    }
  }
  if {$tie ne "NULL"} {
    set tie_inst [$tie getInst]
    if {![string match TIE* [[$tie_inst getMaster] getName]]} {
      utl::error FLW 23 "scan_out\[$index\] is driven by [$tie_inst getName], not by a tie cell"
    }
    $tie disconnect
    set used 0
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie_inst
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$index"]
  $buffer setLocation {*}[center_of $last_flop]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  lappend described [dict create index $index cells $cells flops $flops]
}

# lock-up latches keep their cell through later repairs
foreach latch $lockups {
  set_dont_touch [list [get_cells [$latch getName]]]
}

# scan_en tree, clustered by location
# the placer's own enable tree is taken down and rebuilt here, because repair alone
# left it up to 38 buffers deep
set enable_root [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$enable_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set enable_root [output_net [[lindex $port_loads 0] getInst] Y]
}
set enable_pins {}
set old_buffers {}
set frontier [list [list $enable_root 0]]
while {[llength $frontier] > 0} {
  lassign [lindex $frontier 0] net parity
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master_name]} {
      lappend old_buffers $inst
      set inverting [string match INV* $master_name]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] [expr {$parity ^ $inverting}]]
        }
      }
    } elseif {[regexp {^(SDFH|ICG)} $master_name] && [[$iterm getMTerm] getName] eq "SE" && !$parity} {
      lappend enable_pins [list $iterm {*}[center_of $inst]]
    } else {
      utl::error FLW 26 "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] with parity $parity"
    }
  }
}
foreach pin $enable_pins {
  [lindex $pin 0] disconnect
}
set old_nets [dict create]
foreach buffer $old_buffers {
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set old_nets [$iterm getNet] 1
    }
  }
  odb::dbInst_destroy $buffer
}
foreach net [dict keys $old_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set enable_fanout 12
set nodes $enable_pins
set level 0
set tree_buffers 0
while {[llength $nodes] > $enable_fanout} {
  set groups [expr {([llength $nodes] + $enable_fanout - 1) / $enable_fanout}]
  set sizes {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend sizes [expr {[llength $nodes] / $groups + ($group < [llength $nodes] % $groups ? 1 : 0)}]
  }
  set master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]]
  set next {}
  set group 0
  foreach members [bisect $nodes $sizes] {
    set place [centroid $members]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$group"]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_en_${level}_$group"]
    [$buffer findITerm Y] connect $net
    foreach member $members {
      [lindex $member 0] connect $net
    }
    lappend next [list [$buffer findITerm A] {*}$place]
    incr group
    incr tree_buffers
  }
  set nodes $next
  incr level
}
foreach node $nodes {
  [lindex $node 0] connect $enable_root
}
utl::info FLW 27 "scan_en reaches [llength $enable_pins] enable pins through $tree_buffers buffers in $level levels, in place of [llength $old_buffers]"

# chain description
if {[info exists ::env(NATAL_SCAN_CHAINS)] && $::env(NATAL_SCAN_CHAINS) ne ""} {
  set chain_file $::env(NATAL_SCAN_CHAINS)
} else {
  set chain_file [file join $::env(RESULTS_DIR) scan_chains.json]
}
set described [lsort -command {apply {{a b} {expr {[dict get $a index] - [dict get $b index]}}}} $described]
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "\{"
puts $out "  \"design\": [json_string [$block getName]],"
puts $out "  \"chains\": \["
set chain_texts {}
foreach chain $described {
  set index [dict get $chain index]
  set cell_texts [lmap cell [dict get $chain cells] {
    format {        {"name": %s, "clock": "%s", "kind": "%s"}} [json_string [lindex $cell 0]] [lindex $cell 1] [lindex $cell 2]
  }]
  lappend chain_texts [join [list \
    "    \{" \
    "      \"scan_in\": \"scan_in\[$index\]\"," \
    "      \"scan_out\": \"scan_out\[$index\]\"," \
    "      \"length\": [dict get $chain flops]," \
    "      \"inversion\": [expr {[dict get $chain flops] % 2}]," \
    "      \"cells\": \[" \
    [join $cell_texts ",\n"] \
    "      \]" \
    "    \}"] "\n"]
}
puts $out [join $chain_texts ",\n"]
puts $out "  \]"
puts $out "\}"
close $out

if {$paired != [dict size $first_stages]} {
  utl::error FLW 63 "stitched $paired of [dict size $first_stages] synchronizer first stages"
}
set counts [lmap chain $described {dict get $chain flops}]
utl::info FLW 24 "stitched [expr {$total + $paired}] scan flops into $chain_count chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts], [llength $lockups] lock-up latches, $paired synchronizer first stages in front of their second stages"
utl::info FLW 25 "chain description in $chain_file"
