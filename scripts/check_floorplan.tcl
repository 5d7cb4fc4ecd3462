# Placed design of one level held to its floorplan and scan targets
#
# Run from the repository root in OpenROAD:
#   CHECK_BLOCK=tlk_top openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_DEF (default build/BLOCK/place/BLOCK.def) and CHECK_NETLIST (the
# flow's synthesized netlist) may point elsewhere. Exit 0 only if every
# check ran and passed.

# targets of the specification
set targets [dict create \
  tlk_linker {utilization 0.58 signal_layers met1-met4 power_pin_layer met4} \
  tlk_top {utilization 0.54 signal_layers met1-met5 power_pin_layer met4}]
set chain_limit 1000
set chain_balance 0.10
set channel_limit 50.0

set failures {}
set checked 0

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc expect {condition message} {
  incr ::checked
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu_per_um}]
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# nearest side of a box to a point inside or on it
proc side_of {box x y} {
  set distances [list \
    west [expr {$x - [um [$box xMin]]}] east [expr {[um [$box xMax]] - $x}] \
    south [expr {$y - [um [$box yMin]]}] north [expr {[um [$box yMax]] - $y}]]
  set side {}
  set best inf
  foreach {name distance} $distances {
    if {$distance < $best} {
      set best $distance
      set side $name
    }
  }
  return $side
}

proc pin_side {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  lassign [centre [$bterm getBBox]] x y
  return [side_of [$::block getDieArea] $x $y]
}

proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc all_on_side {pattern side} {
  set wrong {}
  foreach name [ports $pattern] {
    if {[pin_side $name] ne $side} {
      lappend wrong $name
    }
  }
  expect {[llength $wrong] == 0} "pins $pattern on the $side edge[expr {[llength $wrong] ? ": not [lrange $wrong 0 4]" : ""}]"
}

proc pin_x {name} {
  return [lindex [centre [[$::block findBTerm $name] getBBox]] 0]
}

# boxes as lists of database units {x0 y0 x1 y1}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$w <= 0 || $h <= 0} {
    return 0.0
  }
  return [expr {double($w) * $h}]
}

proc trace_to_block {inst pin master depth} {
  set nets [list [[$inst findITerm $pin] getNet]]
  set seen {}
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq $master} {
          return [list $load [[$iterm getMTerm] getName]]
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return {}
}

proc iterm_side {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  lassign [centre [$iterm getBBox]] x y
  return [side_of [$inst getBBox] $x $y]
}

# synthesized cell area, from the netlist's cell instances
proc netlist_cell_area {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set area 0.0
  set count 0
  foreach {match cell} [regexp -all -inline -line {^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(} $text] {
    set master [$::db findMaster $cell]
    if {$master eq "NULL"} {
      error "netlist cell $cell is in no LEF"
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr count
  }
  if {$count == 0} {
    error "no standard cells in $path"
  }
  return $area
}

proc check_utilization {} {
  set rows 0.0
  set blockages {}
  foreach blockage [$::block getBlockages] {
    lappend blockages [corners [$blockage getBBox]]
  }
  foreach row [$::block getRows] {
    set box [corners [$row getBBox]]
    lassign $box x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach blocked $blockages {
      set area [expr {$area - [overlap_area $box $blocked]}]
    }
    set rows [expr {$rows + $area / $::dbu_per_um / $::dbu_per_um}]
  }
  if {$rows <= 0} {
    error "no rows"
  }
  set synthesized [netlist_cell_area $::netlist_path]
  set target [dict get $::targets $::block_name utilization]
  set utilization [expr {$synthesized / $rows}]
  expect {$utilization <= $target + 0.005} [format \
    "utilization at synthesis %.1f%% of %.0f um2 of free rows, target %.0f%%" \
    [expr {100 * $utilization}] $rows [expr {100 * $target}]]

  set placed 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "info placed utilization %.1f%%, taps and repair included" [expr {100 * $placed / $rows}]]
}

# Every placed cell in a row, outside hard blockages and block halos
proc check_keepouts {halo} {
  set hard {}
  foreach blockage [$::block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard [corners [$blockage getBBox]]
    }
  }
  set blocks {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set grow [expr {round(($halo - 0.01) * $::dbu_per_um)}]
      lappend blocks [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  set in_blockage {}
  set in_halo {}
  set unplaced {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
      continue
    }
    set box [corners [$inst getBBox]]
    foreach blocked $hard {
      if {[overlap $box $blocked]} {
        lappend in_blockage [$inst getName]
        break
      }
    }
    foreach kept $blocks {
      if {[overlap $box $kept]} {
        lappend in_halo [$inst getName]
        break
      }
    }
  }
  expect {[llength $unplaced] == 0} "every cell placed[expr {[llength $unplaced] ? ": not [lrange $unplaced 0 2]" : ""}]"
  expect {[llength $in_blockage] == 0} "no cell under a hard placement blockage[expr {[llength $in_blockage] ? ": [llength $in_blockage], such as [lindex $in_blockage 0]" : ""}]"
  if {[llength $blocks] > 0} {
    expect {[llength $in_halo] == 0} "no cell within the ${halo} um halo of a block[expr {[llength $in_halo] ? ": [llength $in_halo], such as [lindex $in_halo 0]" : ""}]"
  }
}

# Loads of a net past any buffers and inverters that repair put in
proc loads_past_buffers {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

# Scan chains from each scan input through SCD pins to a scan_out port,
# which an AND with test_mode drives. Inputs that reach a partition carry its
# chains and are checked at that level.
proc trace_chains {enable} {
  set enable_net [[$::block findBTerm $enable] getNet]
  set enable_loads [loads_past_buffers $enable_net]
  set lengths {}
  set chained [dict create]
  foreach name [ports scan_in*] {
    set net [[$::block findBTerm $name] getNet]
    set length 0
    set partition 0
    set gated 0
    for {set step 0} {$step < 100000} {incr step} {
      set next {}
      set others {}
      foreach load [loads_past_buffers $net] {
        if {[string match *BTerm* $load]} {
          lappend others $load
          continue
        }
        set inst [$load getInst]
        if {$step == 0 && [[$inst getMaster] isBlock]} {
          set partition 1
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          lappend next $inst
        } else {
          lappend others $load
        }
      }
      if {$partition} {
        break
      }
      if {[llength $next] > 1} {
        error "chain from $name forks at [[lindex $next 0] getName]"
      }
      if {[llength $next] == 0} {
        foreach load $others {
          if {[string match *BTerm* $load]} {
            continue
          }
          set gate [$load getInst]
          set output [$gate findITerm X]
          if {![string match *__and2_* [[$gate getMaster] getName]] || $output eq "NULL"} {
            continue
          }
          set enabled 0
          foreach pin {A B} {
            if {[$gate findITerm $pin] in $enable_loads} {
              set enabled 1
            }
          }
          foreach end [loads_past_buffers [$output getNet]] {
            if {$enabled && [string match *BTerm* $end] && [string match scan_out* [$end getName]]} {
              set gated 1
            }
          }
        }
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $chained $inst]} {
        error "flop [$inst getName] in two chains"
      }
      dict set chained $inst 1
      incr length
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        error "chain from $name stops at [$inst getName], whose Q is open"
      }
    }
    if {$partition} {
      continue
    }
    if {$length == 0} {
      fail "chain from $name holds no flop"
      continue
    }
    expect {$gated} "chain from $name ($length flops) ends in an AND with $enable at a scan_out port"
    lappend lengths $length
  }

  set loose 0
  foreach inst [$::block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd ne "NULL" && ![dict exists $chained $inst]} {
      incr loose
    }
  }
  expect {$loose == 0} "every scan flop in a chain ($loose left out)"
  return $lengths
}

proc check_chains {lengths} {
  if {[llength $lengths] == 0} {
    fail "no scan chain of this level found"
    return
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  expect {$longest <= $::chain_limit} "[llength $lengths] chains of at most $::chain_limit flops (longest $longest)"
  expect {$longest - $shortest <= $::chain_balance * $longest} \
    "chains balanced within [expr {int(100 * $::chain_balance)}]% ($shortest to $longest)"
}

proc check_layers {} {
  set wanted [dict get $::targets $::block_name signal_layers]
  expect {$::signal_layers eq $wanted} "flow routes signals on $::signal_layers, the specification's $wanted"
  set top_layer [lindex [split $wanted -] 1]
  set top_level [[$::tech findLayer $top_layer] getRoutingLevel]
  set high {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend high [$net getName]
        }
      }
    }
  }
  expect {[llength $high] == 0} "no pin or power wire above $top_layer[expr {[llength $high] ? ": [lsort -unique $high]" : ""}]"

  set supply_layer [dict get $::targets $::block_name power_pin_layer]
  foreach net_name {VDD VSS} {
    set net [$::block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set layers [lsort -unique $layers]
    expect {$layers eq $supply_layer} "$net_name pins on $supply_layer ([expr {$layers eq "" ? "none" : $layers}])"
  }
}

proc check_partition {} {
  all_on_side cand_* north
  all_on_side seed_* west
  all_on_side cfg_* west
  all_on_side trk_* south
  foreach pattern {clk rst_n scan_en test_mode scan_in* scan_out*} {
    all_on_side $pattern north
  }
  check_keepouts 0
}

proc check_top {} {
  set die [$::block getDieArea]
  set width [um [expr {[$die xMax] - [$die xMin]}]]
  set height [um [expr {[$die yMax] - [$die yMin]}]]

  # pins
  all_on_side seg_data* north
  set previous -inf
  set ordered 1
  set inside 1
  for {set layer 0} {$layer < 5} {incr layer} {
    set xs {}
    for {set bit [expr {80 * $layer}]} {$bit < 80 * ($layer + 1)} {incr bit} {
      lappend xs [pin_x "seg_data\[$bit\]"]
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    if {$low <= $previous} {
      set ordered 0
    }
    if {$low < $width / 4 - 1 || $high > 3 * $width / 4 + 1} {
      set inside 0
    }
    set previous $high
    set span($layer) [list $low $high]
  }
  expect {$inside} "segment pins within the middle half of the north edge"
  expect {$ordered} "segment pins grouped by superlayer, 0 to 4 from west to east"
  lassign $span(2) low high
  expect {$low <= $width / 2 && $width / 2 <= $high} "superlayer 2 in the centre of the north edge"

  foreach pattern {clk rst_n scan_en test_mode scan_in* scan_out* bist_*} {
    all_on_side $pattern west
  }
  lassign [centre [[$::block findBTerm clk] getBBox]] x y
  expect {abs($y - $height / 2) <= 2.72} [format "clk at the middle of the west edge (%.2f of %.2f um)" $y $height]

  # partitions by name, SRAMs by the partition pin that their read data reach
  set linkers {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::linker} {
      if {![regexp {u_linker([0-3])$} [$inst getName] -> quadrant]} {
        error "partition [$inst getName] is not named u_linker0 to u_linker3"
      }
      set partition($quadrant) $inst
    }
  }
  expect {[array size partition] == 4} "four partitions u_linker0 to u_linker3"
  set srams 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram} {
      continue
    }
    incr srams
    lassign [trace_to_block $inst {dout1[0]} $::linker 16] load pin
    if {$load eq "" || ![regexp {u_linker([0-3])$} [$load getName] -> quadrant] ||
        ![regexp {^seed_(window|offset)} $pin -> table]} {
      fail "SRAM [$inst getName] feeds no partition's table input"
      continue
    }
    set stack($quadrant,$table) $inst
  }
  expect {$srams == 8 && [array size stack] == 8} "eight SRAMs, one window and one offset table a quadrant"

  # track slots under their partitions
  for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
    if {![info exists partition($quadrant)]} {
      continue
    }
    set box [$partition($quadrant) getBBox]
    set outside {}
    for {set bit [expr {32 * $quadrant}]} {$bit < 32 * ($quadrant + 1)} {incr bit} {
      set name "trk_data\[$bit\]"
      set x [pin_x $name]
      if {[pin_side $name] ne "south" || $x < [um [$box xMin]] || $x > [um [$box xMax]]} {
        lappend outside $name
      }
    }
    expect {[llength $outside] == 0} "track slot $quadrant on the south edge under u_linker$quadrant"
  }

  # orientation: port-1 address pins and seed pins face each other, port 0
  # faces the channel inside the stack and dout1 faces out
  set order {}
  for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
    if {![info exists partition($quadrant)] || ![info exists stack($quadrant,window)] ||
        ![info exists stack($quadrant,offset)]} {
      continue
    }
    set linker_x [lindex [centre [$partition($quadrant) getBBox]] 0]
    set sram_x [lindex [centre [$stack($quadrant,window) getBBox]] 0]
    set toward [expr {$linker_x > $sram_x ? "east" : "west"}]
    set away [expr {$toward eq "east" ? "west" : "east"}]
    foreach table {window offset} {
      set inst $stack($quadrant,$table)
      expect {[iterm_side $inst {addr1[4]}] eq $toward} \
        "[$inst getName] ([$inst getOrient]) has its port-1 address toward u_linker$quadrant"
      set inward [expr {$table eq "window" ? "north" : "south"}]
      set outward [expr {$table eq "window" ? "south" : "north"}]
      expect {[iterm_side $inst {din0[0]}] eq $inward && [iterm_side $inst {dout1[0]}] eq $outward} \
        "[$inst getName] has port 0 on its $inward edge, inside the stack, and dout1 on its $outward edge"
    }
    expect {[iterm_side $partition($quadrant) {seed_window[0]}] eq $away} \
      "u_linker$quadrant ([$partition($quadrant) getOrient]) has its seed pins toward its stack"
    set window_box [$stack($quadrant,window) getBBox]
    set offset_box [$stack($quadrant,offset) getBBox]
    expect {[$window_box xMin] == [$offset_box xMin] && [$window_box yMax] < [$offset_box yMin]} \
      "stack $quadrant: window table below the offset table, one column"
    lappend order [list [um [$window_box xMin]] S$quadrant] [list [um [[$partition($quadrant) getBBox] xMin]] P$quadrant]
  }
  set columns {}
  foreach entry [lsort -real -index 0 $order] {
    lappend columns [lindex $entry 1]
  }
  expect {$columns eq {S0 P0 P1 S1 S2 P2 P3 S3}} "columns west to east: $columns"

  # the bus: a hard blockage across the core over the north band, no rows
  set core [$::block getCoreArea]
  set stack_top 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}]
    }
  }
  set bus {}
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax] && [$box yMin] > $stack_top} {
      set bus $box
    }
  }
  if {$bus eq ""} {
    fail "no hard blockage across the core over the north band"
  } else {
    set band [um [expr {[$bus yMax] - $stack_top}]]
    set tall [um [expr {[$bus yMax] - [$bus yMin]}]]
    expect {$tall >= 50} [format "bus blockage %.1f um tall, its top %.1f um over the blocks" $tall $band]
    set rows_under 0
    foreach row [$::block getRows] {
      if {[overlap [corners [$row getBBox]] [corners $bus]]} {
        incr rows_under
      }
    }
    expect {$rows_under == 0} "no rows under the bus blockage ($rows_under)"
  }

  # soft blockages in the channels between the partitions of a pair
  foreach {west east} {0 1 2 3} {
    if {![info exists partition($west)] || ![info exists partition($east)]} {
      continue
    }
    set gap [list [[$partition($west) getBBox] xMax] [[$partition($west) getBBox] yMin] \
      [[$partition($east) getBBox] xMin] [[$partition($west) getBBox] yMax]]
    set found 0
    foreach blockage [$::block getBlockages] {
      lassign $gap x0 y0 x1 y1
      set gap_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
      if {[$blockage isSoft] && [overlap_area [corners [$blockage getBBox]] $gap] >= 0.9 * $gap_area} {
        set found 1
      }
    }
    expect {$found} "soft blockage between u_linker$west and u_linker$east"
  }

  # supplies along the north and south edges
  foreach net_name {VDD VSS} {
    set net [$::block findNet $net_name]
    set edges {}
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[$box yMax] >= [$die yMax]} {
              lappend edges north
            }
            if {[$box yMin] <= [$die yMin]} {
              lappend edges south
            }
          }
        }
      }
    }
    expect {[lsort -unique $edges] eq {north south}} "$net_name pins reach the north and south edges"
  }

  check_keepouts $::macro_halo
}

# Gaps between neighbouring hard blocks, across and along the strip
proc check_channels {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [$inst getName] [$inst getBBox]]
      set location [$inst getLocation]
      set grid [$::tech getManufacturingGrid]
      expect {[lindex $location 0] % $grid == 0 && [lindex $location 1] % $grid == 0} \
        "[$inst getName] on the manufacturing grid"
      expect {[$inst getPlacementStatus] ne "NONE" && [$inst isFixed]} "[$inst getName] placed and fixed"
    }
  }
  set widest 0.0
  set gaps 0
  foreach entry $boxes {
    lassign $entry name box
    set east inf
    set north inf
    foreach other $boxes {
      lassign $other other_name other_box
      if {$other_name eq $name} {
        continue
      }
      if {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] && [$other_box xMin] >= [$box xMax]} {
        set east [expr {min($east, [um [expr {[$other_box xMin] - [$box xMax]}]])}]
      }
      if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && [$other_box yMin] >= [$box yMax]} {
        set north [expr {min($north, [um [expr {[$other_box yMin] - [$box yMax]}]])}]
      }
    }
    foreach gap [list $east $north] {
      if {$gap ne "inf"} {
        set widest [expr {max($widest, $gap)}]
        incr gaps
      }
    }
  }
  if {$gaps > 0} {
    expect {$widest <= $::channel_limit} [format "%d channels between blocks, widest %.2f um, limit %.0f um" $gaps $widest $::channel_limit]
  }
}

proc main {} {
  if {![info exists ::env(CHECK_BLOCK)]} {
    error "CHECK_BLOCK is not set"
  }
  set ::block_name $::env(CHECK_BLOCK)
  if {![dict exists $::targets $::block_name]} {
    error "no targets for $::block_name"
  }
  set setup flow/$::block_name/setup.tcl
  if {![file exists $setup]} {
    error "missing $setup"
  }
  uplevel #0 [list source $setup]
  set def_path [flow_env CHECK_DEF build/$::block_name/place/$::block_name.def]
  set ::netlist_path [flow_need [flow_env CHECK_NETLIST $::netlist]]

  read_lef [flow_need $::tech_lef]
  read_lef [flow_need $::cell_lef]
  foreach lef $::macro_lefs {
    read_lef [flow_need $lef]
  }
  read_def [flow_need $def_path]
  set ::db [ord::get_db]
  set ::tech [$::db getTech]
  set ::block [ord::get_db_block]
  if {$::block eq "NULL"} {
    error "no design in $def_path"
  }
  set ::dbu_per_um [$::tech getDbUnitsPerMicron]
  puts "checking $def_path against $::netlist_path"

  check_utilization
  check_layers
  check_channels
  if {$::block_name eq "tlk_top"} {
    check_top
  } else {
    check_partition
  }
  check_chains [trace_chains test_mode]
}

if {[catch main message]} {
  puts "FAIL cannot check: $message"
  exit 1
}
if {[llength $failures] > 0} {
  puts "[llength $failures] of $checked checks failed"
  exit 1
}
puts "all $checked checks passed"
exit 0
