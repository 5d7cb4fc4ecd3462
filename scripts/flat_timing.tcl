# Flat timing of the top with its four partitions, one mode, corner and check a session

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc input {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
  return $path
}

proc say {line} {
  puts $::report $line
  puts $line
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc ns {value} {
  return [format %.3f $value]
}

set failures {}

proc check {name ok text} {
  if {$ok} {
    say "check $name pass $text"
  } else {
    say "check $name FAIL $text"
    lappend ::failures $name
  }
}

# Top register clock pin nearest the mean arrival of the top's registers,
# at this session's corner
proc top_reference {} {
  set pins {}
  set total 0.0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_linker* $name] || [get_property [get_cells -of_objects $pin] ref_name] eq $::sram} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    lappend pins [list $name $arrival]
    set total [expr {$total + $arrival}]
  }
  if {[llength $pins] == 0} {
    error "no clocked register of the top"
  }
  set mean [expr {$total / [llength $pins]}]
  set best [lindex [lsort -real -index 1 [lmap entry $pins {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0 0]
  say "top registers: [llength $pins], mean arrival [ns $mean] ns, reference $best"
  return $best
}

# Copy of the mode SDC and the shared one beside it, with the shared one's
# reference taken from the mean over all registers replaced by a named pin
proc reference_copy {sdc reference} {
  set mode_file [lindex $sdc 0]
  set folder [file join [file dirname $::report_path] [file rootname [file tail $::report_path]].sdc]
  file mkdir $folder
  file copy -force $mode_file $folder
  set shared [file join [file dirname $mode_file] tlk_top.sdc]
  set in [open [input $shared]]
  set text [read $in]
  close $in
  set line {set outside [at_mean_arrival clk]}
  set first [string first $line $text]
  if {$first < 0 || [string first $line $text [expr {$first + 1}]] >= 0} {
    error "$shared does not set the port reference once as '$line'"
  }
  set text [string map [list $line "set outside \[list -clock clk -reference_pin \[get_pins {$reference}\]\]"] $text]
  set out [open [file join $folder tlk_top.sdc] w]
  puts -nonewline $out $text
  close $out
  return [file join $folder [file tail $mode_file]]
}

# Worst path through or to some pins, as {slack start end}, or empty
proc worst_path {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc path_text {path} {
  lassign $path slack start end
  return "[ns $slack] ns from $start to $end"
}

# mid arrival of the rising clock at a register clock pin, early and late
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return "[ns [tcl::mathfunc::min {*}$values]] / [ns $mean] / [ns [tcl::mathfunc::max {*}$values]]"
}

proc main {} {
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
  set kind [setting FLAT_CHECK]
  if {$corner ni {slow fast} || $kind ni {setup hold}} {
    error "unknown corner $corner or check $kind"
  }
  set side [dict get {setup max hold min} $kind]
  set dry [expr {[setting FLAT_DRY_RUN 0] eq "1"}]

  say "flat timing, $mode mode, $corner corner ($kind)"
  if {$dry} {
    say "dry run: these are no sign-off figures"
  }

  # design
  read_liberty [input [setting FLAT_CELL_LIB]]
  read_liberty [input [setting FLAT_SRAM_LIB]]
  set linker_netlist [input [setting FLAT_LINKER_NETLIST]]
  set top_netlist [input [setting FLAT_TOP_NETLIST]]
  read_verilog $linker_netlist
  read_verilog $top_netlist
  link_design tlk_top
  say "netlist tlk_linker $linker_netlist"
  say "netlist tlk_top $top_netlist"

  set ::sram [setting FLAT_SRAM sky130_sram_2kbyte_1rw1r_32x512_8]
  set macros [get_cells -quiet -filter "ref_name == $::sram"]
  set partitions [get_cells -quiet -filter "ref_name == tlk_linker"]
  if {[llength $partitions] != 4 || [names $partitions] ne {u_linker0 u_linker1 u_linker2 u_linker3}} {
    error "expected the partitions u_linker0 to u_linker3, found [names $partitions]"
  }
  if {[llength $macros] != 8} {
    error "expected eight $::sram, found [llength $macros]"
  }

  # parasitics
  set top_spef [setting FLAT_TOP_SPEF none]
  if {$top_spef eq "none" && !$dry} {
    error "FLAT_TOP_SPEF is not set"
  }
  if {$top_spef ne "none"} {
    read_spef [input $top_spef]
  }
  say "parasitics tlk_top $top_spef"
  set linker_spef [input [setting FLAT_LINKER_SPEF]]
  foreach quadrant {0 1 2 3} {
    read_spef -path u_linker$quadrant $linker_spef
  }
  say "parasitics u_linker0 to u_linker3 $linker_spef"

  check_annotation [expr {$top_spef ne "none"}]

  # constraints: the tree is built, so port budgets count from the mean arrival
  set ::clock_tree_built 1
  set sdc [input [setting FLAT_SDC constraints/tlk_top_$mode.sdc]]
  read_sdc $sdc
  if {$mode in {func bist}} {
    set static [input [setting FLAT_STATIC_SDC constraints/tlk_top_static.sdc]]
    read_sdc $static
    append sdc " $static"
  }
  set_propagated_clock [all_clocks]

  # The mode SDC takes the port budgets' reference register from every
  # register of the session, the partitions' with them, which arrived
  # 0.74 ns ahead of the top's own on layout R. The budgets are the top's
  # and count from the top's registers, as in sign-off, so the constraints
  # are read again from a copy that names the top register nearest their
  # mean arrival.
  set reference [top_reference]
  set copy [reference_copy $sdc $reference]
  read_sdc $copy
  if {$mode in {func bist}} {
    read_sdc $static
  }
  set_propagated_clock [all_clocks]
  say "constraints $sdc, port budgets from $reference"

  # worst slack
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set failing 0
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $end slack] < 0} {
      incr failing
    }
  }
  if {![string is double -strict $wns] || abs($wns) > 1e6} {
    check timing 0 "no timed path"
    return
  }
  say ""
  say "$kind WNS [ns $wns] ns, TNS [ns $tns] ns, $failing failing endpoints"
  say "figure wns [ns $wns]"
  say "figure tns [ns $tns]"
  check timing [expr {$wns >= 0}] "$kind WNS [ns $wns] ns"
  set details [setting FLAT_PATHS [file rootname $::report_path].paths.rpt]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 3 > $details

  check_crossing $side $kind $details

  if {$mode eq "func" && $kind eq "setup"} {
    check_sram $macros
  }

  # skew once a corner
  if {$mode eq "func" && ($kind eq "setup" || $corner eq "fast")} {
    check_skew
  }
}

# Drivers without parasitics. Nets that drive no load or hold a constant
# need none.
proc check_annotation {top_read} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {}
  set loadless 0
  set constant 0
  set partial 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) partially} $line]} {
      set section partial
      continue
    }
    if {[regexp {^Found (\d+) unannotated} $line]} {
      set section missing
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    if {$section eq "partial"} {
      incr partial
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    with_output_to_variable value {report_constant $pin}
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr loadless
    } elseif {[lindex $value end] in {0 1}} {
      incr constant
    } else {
      lappend missing $name
    }
  }
  set text "[llength $missing] drivers have no parasitics, $partial only in part\
    ($loadless drive no load and $constant a constant)"
  if {[llength $missing]} {
    append text ", such as [lrange $missing 0 2]"
  }
  if {$top_read} {
    check annotation [expr {[llength $missing] == 0 && $partial == 0}] $text
  } else {
    say "annotation (dry run without the top's parasitics): $text"
  }
}

# Paths across the partition boundary, by port group
proc check_crossing {side kind details} {
  set groups {cand_ {cand_*} seed_ {seed_*} cfg_ {cfg_*} trk_ {trk_*} rst_n {rst_n} scan {scan_* test_mode}}
  say ""
  say "Worst $kind slack (ns) across the partition boundary"
  say [format "%-8s %10s %10s %10s %10s" port u_linker0 u_linker1 u_linker2 u_linker3]
  set crossing_pins {}
  set reached {}
  foreach {group patterns} $groups {
    set row [format %-8s $group]
    foreach quadrant {0 1 2 3} {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat u_linker$quadrant/ $pattern}]]
      lappend crossing_pins {*}$pins
      set worst [worst_path $side -through $pins]
      if {$worst eq ""} {
        append row [format " %10s" -]
      } else {
        append row [format " %10s" [ns [lindex $worst 0]]]
        dict set reached $quadrant 1
      }
    }
    say $row
  }
  set crossing [find_timing_paths -through $crossing_pins -path_delay $side -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  say ""
  say "Worst paths across the boundary"
  foreach end [lrange $crossing 0 9] {
    say "  [path_text [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]]"
  }
  check crossing [expr {[dict size $reached] == 4}] "paths cross into [dict size $reached] of 4 partitions"
  report_checks -through $crossing_pins -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -digits 3 >> $details
}

# Functional SRAM paths: the write port's inputs, the read address and
# select, and the read data. Pins that the mode holds constant (the masks are
# tied high, and port 0 only writes) have no path and are counted as fixed.
proc check_sram {macros} {
  set limit [setting FLAT_SRAM_SLACK 0.5]
  say ""
  say "Setup slack of the functional SRAM paths, at least $limit ns"
  say [format "%-7s %6s %6s %9s  %s" pins timed fixed "worst ns" "worst path"]
  set worst_all ""
  set ok 1
  foreach pin_name {addr0 din0 wmask0 web0 csb0 addr1 csb1 dout1} {
    set pins [get_pins [lmap macro [names $macros] {string cat $macro / $pin_name *}]]
    set timed {}
    set worst {}
    if {$pin_name eq "dout1"} {
      set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    }
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set stop [get_full_name [get_property $end endpoint]]
      dict set timed [expr {$pin_name eq "dout1" ? $start : $stop}] 1
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $start $stop]
      }
    }

    # A pin without a path must be constant, tied or set by the mode.
    set constant 0
    set loose {}
    foreach pin $pins {
      if {[dict exists $timed [get_full_name $pin]]} {
        continue
      }
      with_output_to_variable value {report_constant $pin}
      if {[lindex $value end] in {0 1}} {
        incr constant
      } else {
        lappend loose [get_full_name $pin]
      }
    }
    if {$worst eq ""} {
      say [format "%-7s %6d %6d %9s" $pin_name [dict size $timed] $constant -]
    } else {
      lassign $worst slack start stop
      say [format "%-7s %6d %6d %9s  from %s to %s" $pin_name [dict size $timed] $constant [ns $slack] $start $stop]
    }
    if {[llength $loose]} {
      say "  neither timed nor constant: [llength $loose], such as [lindex $loose 0]"
      set ok 0
    }
    if {$worst ne ""} {
      if {[lindex $worst 0] < $limit} {
        set ok 0
      }
      if {$worst_all eq "" || [lindex $worst 0] < [lindex $worst_all 0]} {
        set worst_all [concat $worst $pin_name]
      }
    }
  }
  if {$worst_all eq ""} {
    check sram 0 "no functional SRAM path timed"
    return
  }
  say "figure sram_slack [ns [lindex $worst_all 0]]"
  check sram $ok "worst [lindex $worst_all 3] [path_text [lrange $worst_all 0 2]], limit $limit ns"
}

# Clock arrival at the registers on each side of a partition port, and the
# skew between the two ends of each path (capture less launch). Arrivals are
# midway between early and late, as for the port budgets.
proc check_skew {} {
  set arrivals {}
  set partition_all {}
  set top_all {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set arrival [clock_arrival $pin]
    if {[get_property $cell ref_name] eq $::sram || $arrival eq ""} {
      continue
    }
    set name [get_full_name $cell]
    dict set arrivals $name $arrival
    if {[regexp {^u_linker\d/} $name]} {
      lappend partition_all $arrival
    } else {
      lappend top_all $arrival
    }
  }
  say ""
  say "Clock arrival at the registers (ns, min / mean / max)"
  say "  every partition register  [spread $partition_all]"
  say "  every top register        [spread $top_all]"

  say ""
  say "Port registers by interface: skew is capture less launch arrival (ns)"
  say [format "%-10s %-6s %6s %17s %26s %26s" partition port pairs "skew min / max" \
    "partition arrival" "top arrival"]
  set measured 1
  set worst {}
  foreach quadrant {0 1 2 3} {
    foreach port {cand seed cfg trk} {
      set pins [get_pins u_linker$quadrant/${port}_*]
      set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
      set skews {}
      set inside {}
      set outside {}
      foreach end $ends {
        set launch [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
        set capture [get_full_name [get_cells -of_objects [get_property $end endpoint_clock_pin]]]
        if {![dict exists $arrivals $launch] || ![dict exists $arrivals $capture]} {
          continue
        }
        set launch_at [dict get $arrivals $launch]
        set capture_at [dict get $arrivals $capture]
        lappend skews [expr {$capture_at - $launch_at}]
        if {$port eq "trk"} {
          dict set inside $launch $launch_at
          dict set outside $capture $capture_at
        } else {
          dict set inside $capture $capture_at
          dict set outside $launch $launch_at
        }
      }
      if {[llength $skews] == 0} {
        say [format "%-10s %-6s %6d   nothing measured" u_linker$quadrant ${port}_ 0]
        set measured 0
        continue
      }
      set low [tcl::mathfunc::min {*}$skews]
      set high [tcl::mathfunc::max {*}$skews]
      say [format "%-10s %-6s %6d %17s %26s %26s" u_linker$quadrant ${port}_ [llength $skews] \
        "[ns $low] / [ns $high]" [spread [dict values $inside]] [spread [dict values $outside]]]
      set size [expr {max(abs($low), abs($high))}]
      if {![dict exists $worst $port] || $size > [lindex [dict get $worst $port] 0]} {
        dict set worst $port [list $size u_linker$quadrant]
      }
    }
  }
  say ""
  dict for {port entry} $worst {
    say "figure skew_${port} [ns [lindex $entry 0]]"
    say "worst skew at ${port}_ [ns [lindex $entry 0]] ns, at [lindex $entry 1]"
  }
  check skew $measured "skew measured at every interface of every partition (no limit set)"
}

set report_path [setting FLAT_REPORT]
file mkdir [file dirname $report_path]
set report [open $report_path w]
if {[catch main message]} {
  say "check run FAIL cannot check: $message"
  lappend failures run
}
if {[llength $failures] > 0} {
  say "verdict FAIL [join $failures {, }]"
  close $report
  exit 1
}
if {[setting FLAT_DRY_RUN 0] eq "1"} {
  say "verdict DRY"
} else {
  say "verdict PASS"
}
close $report
exit 0
