# libraries by corner
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
source $::env(LAYER_RC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set ::clock_tree_built 1

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc worst_slack {corner side} {
  with_output_to_variable text { report_checks -path_delay $side -corner $corner -group_path_count 1 -format end }
  set worst ""
  foreach {match slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "report_checks gave no $side slack at the $corner corner"
  }
  return $worst
}

proc leakage {corner} {
  with_output_to_variable text { report_power -corner $corner }
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leak] || ![string is double -strict $leak]} {
    error "report_power gave no total leakage at the $corner corner"
  }
  return [format %.3f [expr {$leak * 1e3}]]
}

# buffers and inverters off the clock tree, standard cell area and leakage in mW
proc figures {label} {
  set buffers 0
  set inverters 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      continue
    }
    switch -regexp -- [$master getName] {
      {^(BUF|HB)} { incr buffers }
      {^INV} { incr inverters }
    }
  }
  set line [format "%-6s setup %s/%s ps  hold %s/%s ps (slow/fast)  buffers %d  inverters %d  cell area %.1f um2  leakage %s mW" \
    $label [worst_slack slow max] [worst_slack fast max] [worst_slack slow min] [worst_slack fast min] \
    $buffers $inverters $area [leakage slow]]
  utl::info FLW 50 $line
  set report [open $::env(ECO_REPORT) a]
  puts $report $line
  close $report
}

# extracted parasitics for both corners, then the constraints on the routed tree
extract $::env(ECO_SPEF_BEFORE)
read_sdc $::env(NATAL_SDC)
set_propagated_clock [all_clocks]
close [open $::env(ECO_REPORT) w]
figures before

# places, sizes and nets of every cell, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient] $nets]
}

# logic and pins stay as they are, so that the patch is sizes, buffers and threshold voltages
remove_fillers
global_route -start_incremental

# placement repairs transitions to the limit, not below it, so routed wires can leave a load a few ps over
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS) -verbose

# only new and resized cells move while they are legalized
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [$inst getMaster]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of cells that were added, removed, resized or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq
      [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
dict for {name state} $before {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  foreach net_name [lindex $state 3] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 51 "[llength $changed] cells added or resized, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_DB)

# the result on fresh extraction
extract $::env(ECO_SPEF)
read_sdc $::env(NATAL_SDC)
set_propagated_clock [all_clocks]
figures after
