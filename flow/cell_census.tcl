read_db $::env(DB)
set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# what a net reaches through repeaters: macro, port, scan (a scan flop's SI) or logic
proc sink_kinds {net} {
  global sinks_of
  if {[info exists sinks_of($net)]} {
    return $sinks_of($net)
  }
  set sinks_of($net) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend kinds macro
    } elseif {[is_repeater $inst]} {
      set next [output_iterm $inst]
      if {$next ne "NULL" && [$next getNet] ne "NULL"} {
        lappend kinds {*}[sink_kinds [$next getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend kinds scan
    } else {
      lappend kinds logic
    }
  }
  set sinks_of($net) [lsort -unique $kinds]
}

# where a net's signal starts, back through repeaters
proc source_kind {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {[[$driver getMaster] isBlock]} {
      return macro
    }
    if {![is_repeater $driver]} {
      return logic
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return none
    }
    set net $next
  }
  return logic
}

# path class of a repeater: macro pins first, then ports, then scan shift, else functional
proc path_class {inst} {
  set output [output_iterm $inst]
  set sinks {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set sinks [sink_kinds [$output getNet]]
  }
  set source none
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [source_kind [$iterm getNet]]
    }
  }
  if {"macro" in $sinks || $source eq "macro"} {
    return macro
  }
  if {"port" in $sinks || $source eq "port"} {
    return port
  }
  if {"scan" in $sinks && "logic" ni $sinks} {
    return scan
  }
  return functional
}

set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CENSUS) w]
puts $out "name\tmaster\ttype\tarea\tclass\tclock"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class -
  set clock 0
  if {[is_repeater $inst]} {
    set output [output_iterm $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      set clock 1
    } else {
      set class [path_class $inst]
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $out [format "%s\t%s\t%s\t%.4f\t%s\t%d" [$inst getName] [$master getName] [$master getType] $area $class $clock]
}
close $out
