# Times at the partitions' pins on the routed top, in one mode and corner a
# session, counted from the clock at each partition's own clk pin. The
# partitions stand in by their hand-off Liberty views.

source [file join [file dirname [info script]] setup.tcl]
set mode [flow_env HANDOFF_MODE func]
set corner [flow_env FLOW_CORNER slow]

handoff_read_libs $corner
read_db [flow_need [flow_env FLOW_IN build/$block/final/$block.odb]]
read_spef [flow_need [handoff_spef $corner]]
flow_read_sdc constraints/${block}_$mode.sdc 1
if {$block eq "tlk_top" && $mode in {func bist}} {
  read_sdc [flow_need constraints/tlk_top_static.sdc]
}
set_propagated_clock [all_clocks]

proc ns {value} {
  if {$value eq "-"} {
    return -
  }
  return [format %.4f $value]
}

# A pin's earliest or latest property over both edges, or - where no path is timed
proc pin_time {pin property pick {edges {rise fall}}} {
  set values {}
  foreach edge $edges {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return -
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# An input's data arrival on the worst path into it, less the capture clock
# at the clk pin with the path's common-clock credit, each counted from its
# own clock edge. The credit depends on where the launching register's clock
# leaves the partition's, so it is read from the path itself.
proc input_time {pin clock_pin side edge} {
  with_output_to_variable text {
    report_checks -${edge}_to $pin -path_delay $side -format full_clock_expanded -digits 4
  }
  set edges {}
  set arrival ""
  set clock ""
  set credit 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> value]} {
      lappend edges $value
    } elseif {$arrival eq "" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
      set arrival [expr {$value - [lindex $edges 0]}]
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> value name] && $name eq $clock_pin} {
      set clock [expr {$value - [lindex $edges end]}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set credit $value
    }
  }
  if {$arrival eq "" || $clock eq "" || [llength $edges] != 2} {
    return -
  }
  return [expr {$arrival - $clock - $credit}]
}

set partitions [flow_insts_of $linker]
if {[llength $partitions] == 0} {
  error "no instance of $linker"
}

# For an input, setup and hold are the arrivals for the two checks, by data
# edge; for an output, they are the required times of the two checks less
# the clock that launches. A clock row gives the early and late arrival at
# the clk pin in its rising setup and hold columns. Inputs also give their
# slowest and fastest transition, outputs the load of the top's net outside
# the pin. The slack columns give each check's slack at the pin by data edge,
# from which the partition's constraints take the instance that the top
# leaves the least.
set path [flow_env HANDOFF_BUDGETS $work/budgets_${mode}_$corner.tsv]
set table [open $path.part w]
puts $table [join {instance pin kind setup_rise setup_fall hold_rise hold_fall slew_late slew_early load
  slack_setup_rise slack_setup_fall slack_hold_rise slack_hold_fall} "\t"]
foreach inst $partitions {
  set name [$inst getName]
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    dict set pins [get_property $pin name] $pin
  }
  set clock_pins {}
  foreach pin [dict values $pins] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] != 1} {
    error "$name: [llength $clock_pins] clock pins, expected one"
  }
  set clock_pin [lindex $clock_pins 0]
  set clock_early [pin_time $clock_pin arrival_min min rise]
  set clock_late [pin_time $clock_pin arrival_max max rise]
  if {$clock_early eq "-" || $clock_late eq "-"} {
    error "$name: no clock reaches [get_full_name $clock_pin]"
  }

  foreach pin_name [lsort -dictionary [dict keys $pins]] {
    set pin [dict get $pins $pin_name]
    set direction [get_property $pin direction]
    set load -
    set times {}
    if {$pin eq $clock_pin} {
      set kind clock
      set times [list $clock_early - $clock_late -]
    } elseif {$direction eq "input"} {
      set kind input
      foreach side {max min} {
        foreach edge {rise fall} {
          lappend times [input_time $pin [get_full_name $clock_pin] $side $edge]
        }
      }
    } elseif {$direction eq "output"} {
      set kind output
      foreach {side clock} [list max $clock_late min $clock_early] {
        foreach edge {rise fall} {
          set required [pin_time $pin required_$side [dict get {max min min max} $side] $edge]
          lappend times [expr {$required eq "-" ? "-" : $required - $clock}]
        }
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set load [format %.5f [expr {[get_property $net capacitance] \
          - [get_property [get_property $pin liberty_port] capacitance]}]]
      }
    } else {
      continue
    }
    set slew_late [pin_time $pin slew_max max]
    set slew_early [pin_time $pin slew_min min]
    set slacks {}
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend slacks [ns [pin_time $pin slack_$side min $edge]]
      }
    }
    puts $table [join [list $name $pin_name $kind {*}[lmap time $times {ns $time}] \
      [ns $slew_late] [ns $slew_early] $load {*}$slacks] "\t"]
  }
}
close $table
file rename -force $path.part $path
