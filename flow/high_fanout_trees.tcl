# buffer trees for nets of many loads, ahead of the design repair, which would meet the fanout limit
# on such a net with a chain of buffers, each driving the next (R23: 20 deep and 559 ps late on the
# cache's row-parity select). Nets of ports and gated clocks are left to their own steps.
set natal_tree_min [expr {$::env(NATAL_TREE_MIN_LOADS)}]
set natal_tree_group [expr {$::env(NATAL_TREE_GROUP)}]
set natal_tree_cell $::env(NATAL_TREE_CELL)

# groups of at most LIMIT loads, cut at the median of the longer side
proc natal_tree_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [natal_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [natal_tree_split [lrange $sorted $half end] $limit]]
}

# loads with their instance centres in microns
proc natal_tree_loads {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set items {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst == "NULL"} {
      error "high-fanout trees: no instance for a load of $net_name"
    }
    set box [$inst getBBox]
    lappend items [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $items
}

# one level of buffers at a time until the driver has LIMIT loads or fewer
proc natal_tree_build {net_name limit cell tag} {
  set level 0
  set added 0
  set items [natal_tree_loads $net_name]
  while {[llength $items] > $limit} {
    set index 0
    foreach group [natal_tree_split $items $limit] {
      set pins [lmap item $group {lindex $item 0}]
      set cx 0.0
      set cy 0.0
      foreach item $group {
        set cx [expr {$cx + [lindex $item 1]}]
        set cy [expr {$cy + [lindex $item 2]}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$cx / $count}] [expr {$cy / $count}]] \
        -buffer_name ${tag}_l${level}_b$index -net_name ${tag}_l${level}_n$index
      incr added
      incr index
    }
    incr level
    set items [natal_tree_loads $net_name]
  }
  return [list $level $added]
}

set natal_tree_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
    if {[[$iterm getMTerm] getSigType] == "CLOCK"} {
      incr clock_pins
    }
  }
  if {$loads > $natal_tree_min && $clock_pins == 0} {
    lappend natal_tree_nets [list [$net getName] $loads]
  }
}
set natal_tree_total 0
set natal_tree_index 0
foreach entry $natal_tree_nets {
  lassign $entry name loads
  lassign [natal_tree_build $name $natal_tree_group $natal_tree_cell natal_hft$natal_tree_index] levels added
  puts [format "high-fanout tree: %-28s %5d loads, %d levels, %4d buffers" $name $loads $levels $added]
  incr natal_tree_total $added
  incr natal_tree_index
}
puts "high-fanout trees: [llength $natal_tree_nets] nets over $natal_tree_min loads, $natal_tree_total buffers"
