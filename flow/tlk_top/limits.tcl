# Top level: slew and capacitance limits met by sizing drivers and by
# repeaters on the long nets, on the global routes' parasitics. The groute
# stage runs it when FLOW_LIMITS_REPAIR is 1; the standing flow leaves it
# off (groute.tcl says why).
#
# On layout Y5, 515 nets missed their slew or capacitance limit at ss in
# sign-off, most of them driven by buffers that placement had sized for
# shorter wires than the router laid (1.2 to 4 mm, much of it on met1
# along the bands). On the global routes of the same layout those nets
# stood at 0.7 to 1.2 times their limits (run record Top closure, section
# Slew and capacitance on the global routes), and the groute stage
# repaired none of them. Sizing the drivers freely on the routed database
# (trial eS1) moved 453 cells, rerouted 983 nets and left the router 17,500
# markers. The ECO stage uses the procedures below to size drivers where
# they stand, in batches that it takes back when the route does not close.

# Pins over their slew or capacitance limit, from the timer's own check
# report: a dict of pin name to {kind limit value}
proc limits_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set found [dict create]
  set kind ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
      if {$kind eq ""} {
        error "limits: check report row before its heading: $line"
      }
      if {![dict exists $found $pin]} {
        dict set found $pin [list $kind $limit $value]
      }
      continue
    }
    if {$line eq "" || [regexp {^(Pin\s|-+$)} $line]} {
      continue
    }
    error "limits: check report line not understood: $line"
  }
  return $found
}

# Slew limit of a pin: the partitions' inputs take their own Liberty's
# 0.75 ns; the SRAMs' pins take the design's limit, which sign-off holds
# their address and mask pins to in place of the Liberty's 0.04 ns.
proc limits_pin_slew {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $::sram} {
    return $::limits_design_slew
  }
  if {[$master isBlock]} {
    return $::limits_block_slew
  }
  return $::limits_design_slew
}

# Worst room of a net's pins under their slew limits less the margin
# (a fraction of each limit); negative where a pin is over
proc limits_net_room {net margin} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    set limit [limits_pin_slew $iterm]
    if {$limit eq ""} {
      continue
    }
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    set room [expr {$limit * (1.0 - $margin) - $slew}]
    if {$room < $worst} {
      set worst $room
    }
  }
  return $worst
}

# Signal nets, with their drivers, that are over a slew limit less the
# margin, or whose driver is over its capacitance limit
proc limits_nets {margin} {
  set block [ord::get_db_block]
  set nets [dict create]
  dict for {pin_name entry} [limits_pins] {
    set slash [string last / $pin_name]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "limits: pin $pin_name not found"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    dict set nets [$net getName] $net
  }
  # nets under the limits but over the margin
  foreach net [$block getNets] {
    if {[dict exists $nets [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 1 && [limits_net_room $net $margin] < 0} {
      dict set nets [$net getName] $net
    }
  }
  set found [dict create]
  dict for {name net} $nets {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set found $name [list $net [$iterm getInst]]
      }
    }
  }
  return $found
}

# The driver of each such net grows within its family, to the smallest
# size that brings every pin of the net under its limit less the margin,
# or to the largest if none does. Returns the nets that stay over.
# Families are the kit's cells that differ in their drive suffix only,
# less the cells the flow does not use, the delay cells that hold repair
# sets, and cells of the clock tree.
set limits_skip {sky130_fd_sc_hd__dly* sky130_fd_sc_hd__clkdly* sky130_fd_sc_hd__*lclkp* sky130_fd_sc_hd__diode*
  sky130_fd_sc_hd__fill* sky130_fd_sc_hd__decap* sky130_fd_sc_hd__tap* sky130_fd_sc_hd__conb*}
proc limits_families {} {
  set families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $name -> family size]} {
        continue
      }
      set skip 0
      foreach pattern [concat $::dont_use $::limits_skip] {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      if {!$skip} {
        dict lappend families $family $size
      }
    }
  }
  dict for {family sizes} $families {
    dict set families $family [lsort -integer -unique $sizes]
  }
  return $families
}

proc limits_size {tag margin} {
  set families [limits_families]
  set grown 0
  set left [dict create]
  dict for {name entry} [limits_nets $margin] {
    lassign $entry net inst
    set master [[$inst getMaster] getName]
    set room [limits_net_room $net $margin]
    if {$room >= 0} {
      # over capacitance only: one step up
      set room -1e-6
    }
    if {[$inst isDoNotTouch] || [$inst isFixed]
        || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> family size]
        || ![dict exists $families $family]} {
      dict set left $name $entry
      continue
    }
    set best $master
    set best_room $room
    foreach step [dict get $families $family] {
      if {$step <= $size || $best_room >= 0} {
        continue
      }
      set cell [[ord::get_db] findMaster ${family}_$step]
      if {$cell eq "NULL"} {
        continue
      }
      if {![$inst swapMaster $cell]} {
        continue
      }
      set room [limits_net_room $net $margin]
      if {$room > $best_room || $best eq $master} {
        set best [$cell getName]
        set best_room $room
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $master} {
      incr grown
    }
    if {$best_room < 0} {
      dict set left $name $entry
    }
  }
  puts "$tag: drivers grown for the limits: $grown, nets still over: [dict size $left]"
  return $left
}

# A net that stays over gets a repeater, which takes all its loads. Where
# the driver is a buffer or inverter at its family's largest size, the
# repeater stands halfway along the line from the driver to the middle of
# the loads, so that each takes half the wire. Any other driver (a logic
# cell, a flop, a block's or SRAM's output) is weak for the wire, and the
# repeater stands beside it, where it takes the whole wire: on a first
# trial with every repeater halfway, a nand4_2 of a table collar drove
# half its net at 4.9 ns. The next call of limits_size sizes both.
proc limits_repeat {tag left} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set families [limits_families]
  set halfway 0
  set beside 0
  dict for {name entry} $left {
    lassign $entry net driver
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok driver_x driver_y
        continue
      }
      lappend loads [sta::db_to_sta_pin $iterm]
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {![llength $loads] || [llength [$net getBTerms]]} {
      continue
    }
    set load_x [expr {$sum_x / [llength $loads]}]
    set load_y [expr {$sum_y / [llength $loads]}]
    set fraction $::limits_beside
    set master [[$driver getMaster] getName]
    if {[regexp {^(sky130_fd_sc_hd__(clk)?(buf|inv))_(\d+)$} $master -> family clk kind size]
        && [dict exists $families $family] && $size == [lindex [dict get $families $family] end]} {
      set fraction 0.5
      incr halfway
    } else {
      incr beside
    }
    set x [expr {($driver_x + $fraction * ($load_x - $driver_x)) / double($units)}]
    set y [expr {($driver_y + $fraction * ($load_y - $driver_y)) / double($units)}]
    insert_buffer -buffer_cell $::limits_repeater -load_pins $loads -location [list $x $y] \
      -buffer_name limits_repeater -net_name limits_repeater
  }
  puts "$tag: repeaters on nets over the limits: [expr {$halfway + $beside}] ($halfway halfway, $beside beside the driver)"
  return [expr {$halfway + $beside}]
}

set limits_design_slew 1.5
set limits_block_slew 0.75
set limits_repeater sky130_fd_sc_hd__buf_8
set limits_beside 0.02
