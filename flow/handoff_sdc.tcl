foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design natal_cnr
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
set flow_dir [file dirname [file normalize [info script]]]

set mode $::env(MODE_NAME)
set corner $::env(CORNER_NAME)
set mode_sdc [file normalize $::env(MODE_SDC)]
set constraints_dir [file dirname $mode_sdc]

# The mode's SDC is run here command by command, as sta would read it, and each command is written out
# with its figures resolved. Files of the project are written in line, and any other sourced file (the
# sign-off's port budget procedures) is only run.

# the rising clock edge at a register clock pin, early (min) or late (max), from the clock's ideal edge
proc clock_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set edge [[sta::find_clock $clock] time rise]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [expr {[$path arrival] - $edge}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# {*}$name before a port delay gives '-clock CLOCK' and, once the tree is built, '-reference_pin PIN'.
# The pin is replaced by its clock arrival, late for -max and early for -min, which is added to an input
# delay and taken from an output delay, since an output's required time counts from the pin's arrival.
proc resolve_delay {command} {
  if {![regexp {^(set_(?:input|output)_delay) (.*)\{\*\}\$(\w+)(.*)$} $command -> name before variable after]} {
    error "cannot resolve '$command'"
  }
  set words [set ::$variable]
  set clock_at [lsearch -exact $words -clock]
  set clock [lindex $words [expr {$clock_at + 1}]]
  if {$clock_at < 0 || $clock eq ""} {
    error "\$$variable names no clock in '$command'"
  }
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return "$name $before-clock $clock$after"
  }
  set pin [lindex $words [expr {$at + 1}]]
  if {[regexp -- {-clock_fall} $command]} {
    error "a falling clock edge with a reference pin is not handled: '$command'"
  }
  set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
  set sides [regexp -all -inline -- {-(?:max|min)\M} $after]
  if {[llength $sides] != 1} {
    error "give -max and -min of '$command' in separate commands"
  }
  set side [string range [lindex $sides 0] 1 end]
  if {![regexp -- "-$side (-?\[0-9.\]+)" $after -> value]} {
    error "no delay figure in '$command'"
  }
  set arrival [clock_arrival $pin $clock $side]
  set text [regsub -- "-$side -?\[0-9.\]+" $after [format "-%s %.3f" $side [expr {$value + $sign * $arrival}]]]
  dict set ::arrivals $clock $side $arrival
  dict set ::arrivals $clock pin [get_full_name $pin]
  return "$name $before-clock $clock$text"
}

proc emit_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines {}
  set chunk ""
  foreach line [split [string trimright $text "\n"] "\n"] {
    append chunk $line
    if {![info complete $chunk]} {
      append chunk "\n"
      continue
    }
    set command [string trim $chunk]
    set chunk ""
    if {$command eq "" || [string index $command 0] eq "#"} {
      lappend lines $command
      continue
    }
    set word [lindex [regexp -inline {^\S+} $command] 0]
    info script $path
    if {$word eq "source"} {
      set target [file normalize [uplevel #0 [list subst [string range $command 7 end]]]]
      if {[file dirname $target] eq $::constraints_dir} {
        lappend lines {*}[emit_file $target]
      } else {
        uplevel #0 [list source $target]
      }
    } elseif {$word eq "set"} {
      uplevel #0 $command
    } else {
      uplevel #0 $command
      if {[string first "\{*\}\$" $command] >= 0} {
        lappend lines [resolve_delay $command]
      } elseif {[regexp {\$|\[(?!(get_|all_|current_design))} $command]} {
        error "cannot resolve '$command'"
      } else {
        lappend lines $command
      }
    }
  }
  return $lines
}

set ::arrivals {}
set lines [emit_file $mode_sdc]

# the routed block is timed with its built clock trees
lappend lines "" "# clock trees of the routed block" "set_propagated_clock \[all_clocks\]"

set kept {}
foreach line $lines {
  if {$line eq "" && ([llength $kept] == 0 || [lindex $kept end] eq "")} continue
  lappend kept $line
}

set notes {}
dict for {clock sides} $::arrivals {
  lappend notes [format "# %s: port delays count from its arrival at %s, %.3f ps late (-max) and %.3f ps early (-min)" \
    $clock [dict get $sides pin] [dict get $sides max] [dict get $sides min]]
}
set header [list "# natal_cnr $mode mode at $corner, written by make views (flow/handoff_sdc.tcl) from the routed layout" {*}$notes ""]
set channel [open $::env(HANDOFF_SDC) w]
puts $channel [join [concat $header $kept] "\n"]
close $channel

source [file join $flow_dir timing_figures.tcl]
write_timing_figures $::env(FIGURES)
