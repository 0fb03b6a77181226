set mode $::env(CHECK_MODE)
set failures 0
set report_file [open $::env(CHECK_REPORT) w]

# the report lists every problem, the log the first twenty of each check
proc verdict {check problems} {
  global mode failures report_file
  if {[llength $problems] == 0} {
    puts "ci check $mode $check: PASS"
    puts $report_file "$check: PASS"
    return
  }
  puts "ci check $mode $check: FAIL, [llength $problems] found"
  puts $report_file "$check: FAIL"
  foreach problem $problems {
    puts $report_file "  $problem"
  }
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
  incr failures
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# constraints that match nothing
# every warning or error that the constraints raise while they are read counts, because a pattern
# that finds no object is only a warning and its exception or delay silently goes away
set problems {}
if {[catch {with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }} error]} {
  lappend problems "reading stopped: $error"
  set messages ""
}
foreach line [split $messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR) } $line] || [regexp {^(Warning|Error):} $line]} {
    lappend problems $line
  }
}
if {[llength [all_clocks]] == 0} {
  lappend problems "no clock is defined"
}
verdict sdc $problems

# unconstrained endpoints
# the reset synchronizers' first stages are timed only by set_max_delay from an unclocked port,
# which the setup check still counts as unconstrained, so each listed pin is looked up again
set problems {}
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set listing 0
foreach line [split $setup_report "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^  (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend problems "$name: listed, but not found"
    } elseif {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      lappend problems "$name: no timing check"
    }
    continue
  }
  lappend problems "unread line of the setup check: $line"
}
verdict unconstrained $problems

# macro placement
set core [$block getCoreArea]
set grid_step [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc on_track {block layer centre_x centre_y} {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [expr {[lsearch -exact -integer -sorted [$grid getGridY] $centre_y] >= 0}]
  }
  expr {[lsearch -exact -integer -sorted [$grid getGridX] $centre_x] >= 0}
}

set problems {}
if {[llength $macros] == 0} {
  lappend problems "the design has no macro"
}
foreach inst $macros {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set box [$inst getBBox]
  if {$status ni {FIRM LOCKED}} {
    lappend problems "$name: status $status, not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid_step != 0 || $y % $grid_step != 0} {
    lappend problems "$name: origin off the manufacturing grid"
  }

  # the router reaches a macro pin only if its centre is on a track of its layer
  set transform [$inst getTransform]
  set off_track {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        set centre_x [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set centre_y [expr {([$rect yMin] + [$rect yMax]) / 2}]
        if {![on_track $block $layer $centre_x $centre_y]} {
          lappend off_track [$mterm getName]
        }
      }
    }
  }
  if {[llength $off_track] > 0} {
    lappend problems "$name: [llength $off_track] pin shapes off their tracks, [lindex $off_track 0] first"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict macros $problems

# supply connections
# cells are not on their rows until detailed placement, so the grid is checked as at the floorplan,
# and each instance's own supply pins are checked by their nets
set problems {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend problems "$net_name: no such net"
    continue
  }
  if {[catch {with_output_to_variable grid_report { check_power_grid -net $net_name -floorplanning }} error]} {
    lappend problems "$net_name: grid check failed, $error"
  }
}
set supply_nets {POWER VDD GROUND VSS}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $type]} {
      continue
    }
    set net [$iterm getNet]
    set expected [dict get $supply_nets $type]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName]: unconnected"
    } elseif {[$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName]: on [$net getName], not $expected"
    }
  }
}
verdict supplies $problems

close $report_file
if {$failures > 0} {
  puts "ci checks $mode: $failures of 4 failed"
  exit 1
}
puts "ci checks $mode: all 4 passed"
