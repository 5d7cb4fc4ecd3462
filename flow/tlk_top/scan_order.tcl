# Scan chain order of the top, which keeps chain wires off the blocks
#
# The shared order walks columns of a strip up and down, which at the top
# runs chain wires straight over the SRAMs and partitions, where no vertical
# track is free. Here the chains follow one tour through the free space
# instead: east along the south band, up and down each channel on the way,
# and back west along the north band. The flops in a stack channel are taken
# from the vertical channel at its nearer end. The tour is then cut into
# chains of equal length.

set scan_band_column 20.0

# x ranges of the block columns and of the channels between them, west to east
proc scan_channels {} {
  set block [ord::get_db_block]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set columns [lsort -integer -index 0 $columns]
  set core [$block getCoreArea]
  set merged {}
  foreach column $columns {
    lassign $column x0 x1 y0 y1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lassign [lindex $merged end] a0 a1 b0 b1
      lset merged end [list $a0 [expr {max($a1, $x1)}] [expr {min($b0, $y0)}] [expr {max($b1, $y1)}]]
    } else {
      lappend merged [list $x0 $x1 $y0 $y1]
    }
  }
  set channels {}
  set x [$core xMin]
  foreach column $merged {
    lappend channels [list $x [lindex $column 0]]
    set x [lindex $column 1]
  }
  lappend channels [list $x [$core xMax]]
  set bottom [tcl::mathfunc::min {*}[lmap column $columns {lindex $column 2}]]
  set top [tcl::mathfunc::max {*}[lmap column $columns {lindex $column 3}]]
  return [list $channels $merged $bottom $top]
}

# Flops sorted by one key, ascending or descending
proc scan_sorted {items index up} {
  return [lsort -integer [expr {$up ? "-increasing" : "-decreasing"}] -index $index $items]
}

# Band flops in columns across the band, alternate columns walked up and down
proc scan_band {items westward} {
  set width [flow_dbu $::scan_band_column]
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set column [expr {int(floor(double($x) / $width))}]
    if {$westward} {
      set column [expr {-$column}]
    }
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A stack channel beside a vertical channel: out along its lower half and
# back along its upper half
proc scan_stack {items outward} {
  if {![llength $items]} {
    return {}
  }
  set ys [lmap item $items {lindex $item 2}]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set lower {}
  set upper {}
  foreach item $items {
    if {[lindex $item 2] < $middle} {
      lappend lower $item
    } else {
      lappend upper $item
    }
  }
  return [concat \
    [lmap item [scan_sorted $lower 1 $outward] {lindex $item 0}] \
    [lmap item [scan_sorted $upper 1 [expr {!$outward}]] {lindex $item 0}]]
}

proc scan_order {flops chains side} {
  if {$side ne "west"} {
    error "scan order: the top's tour starts at chain pins on the west edge, not the $side"
  }
  lassign [scan_channels] channels columns bottom top
  set middle [expr {($bottom + $top) / 2}]
  set last [expr {[llength $channels] - 1}]

  # Sort every flop into the south or north band, the lower or upper half of
  # a channel, or a stack channel with the side it is reached from.
  set south {}
  set north {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    set item [list $inst $x $y]
    set found -1
    for {set index 0} {$index <= $last} {incr index} {
      lassign [lindex $channels $index] x0 x1
      if {$x >= $x0 && $x <= $x1} {
        set found $index
        break
      }
    }
    if {$found >= 0} {
      if {$y < $bottom} {
        lappend south $item
      } elseif {$y > $top} {
        lappend north $item
      } else {
        lappend channel([expr {$y < $middle ? "lower" : "upper"}],$found) $item
      }
      continue
    }
    for {set index 0} {$index < [llength $columns]} {incr index} {
      lassign [lindex $columns $index] x0 x1 y0 y1
      if {$x < $x0 || $x > $x1} {
        continue
      }
      if {$y < $y0} {
        lappend south $item
      } elseif {$y > $y1} {
        lappend north $item
      } elseif {$x < ($x0 + $x1) / 2} {
        lappend stack(east,$index) $item
      } else {
        lappend stack(west,[expr {$index + 1}]) $item
      }
      break
    }
  }

  # south band, west to east, with the lower half of each channel on the way
  set tour {}
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $channels $index] x0 x1
    set centre [expr {($x0 + $x1) / 2}]
    set before {}
    set after {}
    foreach item $south {
      if {[lindex $item 1] < $centre} {
        lappend before $item
      } else {
        lappend after $item
      }
    }
    set items [expr {[info exists channel(lower,$index)] ? $channel(lower,$index) : {}}]
    if {$index == 0} {
      # the west zone, from the chain pins into the stack channel beside it
      # and then down to the band
      if {[info exists stack(east,0)]} {
        lappend tour {*}[scan_stack $stack(east,0) 1]
      }
      lappend tour {*}[lmap item [scan_sorted $items 2 0] {lindex $item 0}]
    }
    lappend tour {*}[scan_band $before 0]
    set south $after
    set west {}
    set east {}
    foreach item $items {
      if {[lindex $item 1] < $centre} {
        lappend west $item
      } else {
        lappend east $item
      }
    }
    if {$index == 0} {
      continue
    }
    if {$index == $last} {
      lappend tour {*}[scan_band $south 0]
      set south {}
      lappend tour {*}[lmap item [scan_sorted $items 2 1] {lindex $item 0}]
      if {[info exists stack(west,$index)]} {
        lappend tour {*}[scan_stack $stack(west,$index) 0]
      }
      continue
    }
    lappend tour {*}[lmap item [scan_sorted $west 2 1] {lindex $item 0}]
    if {[info exists stack(west,$index)]} {
      lappend tour {*}[scan_stack $stack(west,$index) 0]
    }
    if {[info exists stack(east,$index)]} {
      lappend tour {*}[scan_stack $stack(east,$index) 1]
    }
    lappend tour {*}[lmap item [scan_sorted $east 2 0] {lindex $item 0}]
  }

  # north band, east to west, with the upper half of each channel
  for {set index $last} {$index >= 0} {incr index -1} {
    lassign [lindex $channels $index] x0 x1
    set centre [expr {($x0 + $x1) / 2}]
    set items [expr {[info exists channel(upper,$index)] ? $channel(upper,$index) : {}}]
    set before {}
    set after {}
    foreach item $north {
      if {[lindex $item 1] >= $centre} {
        lappend before $item
      } else {
        lappend after $item
      }
    }
    if {$index == $last} {
      # the east zone's upper half, up into the band
      lappend tour {*}[lmap item [scan_sorted $items 2 1] {lindex $item 0}]
      lappend tour {*}[scan_band $before 1]
      set north $after
      continue
    }
    lappend tour {*}[scan_band $before 1]
    set north $after
    if {$index == 0} {
      lappend tour {*}[scan_band $north 1]
      set north {}
      lappend tour {*}[lmap item [scan_sorted $items 2 0] {lindex $item 0}]
      continue
    }
    set west {}
    set east {}
    foreach item $items {
      if {[lindex $item 1] < $centre} {
        lappend west $item
      } else {
        lappend east $item
      }
    }
    lappend tour {*}[lmap item [scan_sorted $east 2 0] {lindex $item 0}]
    lappend tour {*}[lmap item [scan_sorted $west 2 1] {lindex $item 0}]
  }

  if {[llength $tour] != [llength $flops]} {
    error "scan order: the tour holds [llength $tour] of [llength $flops] flops"
  }

  # equal cuts of the tour
  set order {}
  set first 0
  set total [llength $tour]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {($total - $first) / ($chains - $chain)}]
    lappend order [lrange $tour $first [expr {$first + $size - 1}]]
    incr first $size
  }
  return $order
}
