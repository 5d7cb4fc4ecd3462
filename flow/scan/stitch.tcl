# Scan chains stitched by location after a first global placement

set scan_gate_master sky130_fd_sc_hd__and2_1

# Chain ports that the netlist leaves free: inputs that drive nothing and
# outputs tied low, directly or through buffers. At the top the partitions'
# chains pass through their own ports, which are taken.
proc scan_free_ports {direction pattern} {
  set free {}
  foreach name [pin_names $pattern] {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$direction eq "in"} {
      set taken 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            set taken 1
          }
        }
      }
      if {!$taken} {
        lappend free $bterm
      }
    } elseif {$net eq "NULL" || [scan_tied $net]} {
      lappend free $bterm
    }
  }
  return $free
}

proc scan_tied {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__conb_* $master]} {
      return 1
    }
    if {[string match *__buf_* $master] || [string match *__clkbuf_* $master]} {
      return [scan_tied [[$inst findITerm A] getNet]]
    }
    return 0
  }
  return 0
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd ne "NULL" && [$scd getNet] eq "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Which die edge the chain pins sit on
proc scan_pin_side {bterm} {
  lassign [scan_bterm_centre $bterm] x y
  set die [[ord::get_db_block] getDieArea]
  set distances [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side north
  set best inf
  foreach {name distance} $distances {
    if {$distance < $best} {
      set side $name
      set best $distance
    }
  }
  return $side
}

# Boustrophedon through one half of a strip: rows across the along axis,
# alternate rows walked in opposite directions.
proc scan_serpentine {items along_index away row} {
  set cross_index [expr {1 - $along_index}]
  set keyed {}
  foreach item $items {
    set along [lindex $item [expr {$along_index + 1}]]
    set cross [lindex $item [expr {$cross_index + 1}]]
    set band [expr {int(floor(double($along) / $row))}]
    if {!$away} {
      set band [expr {-$band}]
    }
    if {$band % 2} {
      set cross [expr {-$cross}]
    }
    lappend keyed [list $band $cross [lindex $item 0]]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Split the flops into one strip per chain across the die's long axis, with
# counts that differ by one at most. Each chain runs away from its pins
# through one half of its strip and comes back through the other, so both of
# its ends lie on the pin side.
proc scan_order {flops chains side} {
  set items {}
  foreach inst $flops {
    lappend items [list $inst {*}[scan_centre $inst]]
  }
  set items [lsort -index 1 -integer $items]

  switch $side {
    north { set along 1; set away 0 }
    south { set along 1; set away 1 }
    west  { set along 0; set away 1 }
    east  { set along 0; set away 0 }
  }
  set row [flow_dbu 2.72]

  set total [llength $items]
  set order {}
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {($total - $first) / ($chains - $chain)}]
    set strip [lrange $items $first [expr {$first + $size - 1}]]
    incr first $size

    set split_index [expr {1 - $along + 1}]
    set strip [lsort -index $split_index -integer $strip]
    set half [expr {[llength $strip] / 2}]
    set out [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] $along $away $row]
    set back [scan_serpentine [lrange $strip $half end] $along [expr {!$away}] $row]
    lappend order [concat $out $back]
  }
  return $order
}

proc scan_output_net {inst name} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $q connect $net
  }
  return $net
}

# Remove the tie cells and buffers that drove a chain output in the netlist.
proc scan_prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_prune $input
  }
}

# The chain output leaves through an AND with test_mode, placed at its pin,
# so scan_out is 0 outside scan test and shows the capture of the chain's
# last flop before the first shift.
proc scan_gate_output {bterm last gate_net chain} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_gate_master]
  set gate [odb::dbInst_create $block $master "scan_out_gate_$chain"]
  [$gate findITerm A] connect [scan_output_net $last "scan_chain_${chain}_end"]
  [$gate findITerm B] connect $gate_net

  set old [$bterm getNet]
  set net [odb::dbNet_create $block "scan_out_net_$chain"]
  $bterm connect $net
  [$gate findITerm X] connect $net
  if {$old ne "NULL"} {
    scan_prune $old
  }

  lassign [scan_bterm_centre $bterm] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

proc scan_stitch {gate_port} {
  set block [ord::get_db_block]
  set gate_bterm [$block findBTerm $gate_port]
  set gate_net [$gate_bterm getNet]

  # the partition's netlist leaves test_mode unconnected
  if {$gate_net eq "NULL"} {
    set gate_net [odb::dbNet_create $block $gate_port]
    $gate_bterm connect $gate_net
  }
  set inputs [scan_free_ports in {scan_in*}]
  set outputs [scan_free_ports out {scan_out*}]
  set chains [llength $inputs]
  if {$chains == 0 || $chains != [llength $outputs]} {
    error "scan stitch: $chains free scan inputs against [llength $outputs] free outputs"
  }

  set side [scan_pin_side [lindex $inputs 0]]
  set order [scan_order [scan_flops] $chains $side]

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $order $chain]
    set net [[lindex $inputs $chain] getNet]
    set index 0
    foreach inst $flops {
      [$inst findITerm SCD] connect $net
      set net [scan_output_net $inst "scan_chain_${chain}_$index"]
      incr index
    }
    scan_gate_output [lindex $outputs $chain] [lindex $flops end] $gate_net $chain
    lappend lengths [llength $flops]
  }

  puts "scan stitch: $chains chains from the $side edge, lengths $lengths"
  return $lengths
}
