# Top level: clock spine and tree, first version

source [file join [file dirname [info script]] setup.tcl]
flow_start clock

flow_read_views slow
flow_read_stage place
flow_read_sdc $sdc 0
flow_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set top_block [ord::get_db_block]
set port [$top_block findBTerm clk]
set clock_net [$port getNet]
set buffer_master [[ord::get_db] findMaster $clock_spine_buffer]
set die [$top_block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]

# quarter of the die's width, 0 to 3 from the west, that holds a cell
proc quarter_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$::die xMin]}]
  return [expr {min(3, max(0, 4 * $x / $::die_width))}]
}

# clock arrival at the registers' clock pins, the gates' left out
proc register_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals [list $arrival [quarter_of $inst]]
    }
  }
  return $arrivals
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

proc arrival_summary {arrivals} {
  set sorted [lsort -real [lmap entry $arrivals {lindex $entry 0}]]
  set count [llength $sorted]
  return [format "mean %.3f ns, %.3f to %.3f ns, 1%% to 99%% %.3f to %.3f ns, over %d registers" \
    [mean $sorted] [lindex $sorted 0] [lindex $sorted end] \
    [lindex $sorted [expr {$count / 100}]] [lindex $sorted [expr {$count * 99 / 100}]] $count]
}

# The SRAMs' and partitions' clock pins leave the net while the tree is
# built. The builder would put them on a tree of their own, whose arrival
# has nothing to do with the registers'.
set block_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend block_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

# A trunk buffer at x, y (database units), moved 20 um into the nearest
# channel when x falls on a partition and into the stack channel when it
# falls on a stack. Legalising later puts it on a free site nearby.
proc trunk_buffer {name x y input} {
  global top_block buffer_master columns stack_channel_y
  foreach column $columns {
    lassign $column x0 x1 y0 y1 kind
    if {$x <= $x0 || $x >= $x1} {
      continue
    }
    if {$kind eq "partition"} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 - [flow_dbu 20] : $x1 + [flow_dbu 20]}]
    } else {
      set y $stack_channel_y
    }
  }
  set buffer [odb::dbInst_create $top_block $buffer_master $name]
  set x [expr {$x - [$buffer_master getWidth] / 2}]
  set y [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setLocation [expr {$x - $x % [flow_dbu $::site_width]}] [expr {$y - $y % [flow_dbu $::row_height]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $top_block ${name}_net]
  [$buffer findITerm X] connect $output
  return $output
}

# block columns: x range, y range and kind
set columns {}
set stack_y {}
foreach inst [$top_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] getName] eq $linker ? "partition" : "stack"}]
  lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $kind]
  if {$kind eq "stack"} {
    lappend stack_y [$box yMin] [$box yMax]
  }
}
set stack_y [lsort -integer -unique $stack_y]
set stack_channel_y [expr {([lindex $stack_y 1] + [lindex $stack_y 2]) / 2}]

# Spine: from the clock pin along the middle of the strip to the channel
# between S1 and S2, with a buffer in each channel on the way. The wires
# between them run straight over the blocks on met5.
set pin_box [$port getBBox]
set middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set die_centre [expr {[$die xMin] + $die_width / 2}]
lassign [scan_channels] channels
set sinks [lmap iterm [$clock_net getITerms] {list [$iterm getInst] [[$iterm getMTerm] getName]}]

set net [trunk_buffer clock_spine_0 [expr {[[$top_block getCoreArea] xMin] + [flow_dbu $clock_spine_start]}] $middle $clock_net]
set index 1
foreach channel [lrange $channels 1 end] {
  lassign $channel x0 x1
  set net [trunk_buffer clock_spine_$index [expr {($x0 + $x1) / 2}] $middle $net]
  incr index
  if {$x1 >= $die_centre} {
    break
  }
}
puts "clock spine: $index buffers to the centre"

# From the centre, an H of two levels: halves at a quarter of the width
# from either edge, and quarters at an eighth. Each quarter's tap drives
# the registers in its eighth of the width on either side.
set taps {}
foreach half {1 3} {
  set half_net [trunk_buffer clock_half_$half [expr {[$die xMin] + $die_width * $half / 4}] $middle $net]
  foreach quarter [list [expr {2 * $half - 1}] [expr {2 * $half + 1}]] {
    lappend taps [trunk_buffer clock_quarter_$quarter [expr {[$die xMin] + $die_width * $quarter / 8}] $middle $half_net]
  }
}
set trunk_nets {}
foreach inst [$top_block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm X] getNet] getName]
  }
}
set_net_routing -layers $clock_trunk_layers [get_nets $trunk_nets]
foreach sink $sinks {
  lassign $sink inst pin
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [lindex $taps [quarter_of $inst]]
}

flow_legalise
foreach inst [$top_block getInsts] {
  if {[string match clock_spine_* [$inst getName]] || [string match clock_half_* [$inst getName]] ||
      [string match clock_quarter_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# The nets behind the clock gates get their trees first. The trees of the
# four taps then balance their branches against them.
set gated_nets {}
foreach inst [$top_block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend gated_nets [[$gated getNet] getName]
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -max_slew $clock_max_slew \
  -max_sink_slew $clock_gated_sink_slew
clock_tree_synthesis -clk_nets [lmap tap $taps {$tap getName}] -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -max_sink_slew $clock_sink_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The builder's buffers join no group, so legalising puts those of a tree
# inside a fenced region outside it. The history gates of merge slice 2 then
# had their buffers 300 to 700 um away, above the band and in the S1-S2
# channel, and clocked their registers up to 2.7 ns late. Each buffer whose
# loads all lie in one group joins that group.
set joined 0
foreach inst [$top_block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set groups {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set group [[$iterm getInst] getGroup]
      lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
    [[ord::get_db_block] findGroup [lindex $groups 0]] addInst $inst
    incr joined
  }
}
puts "tree buffers joined to their loads' groups: $joined"

# The builder places its buffers clear of every fence, since they belong to
# none, so a leaf buffer of a fenced block stood at the fence's edge, up to
# 450 um from its registers (layout R: 0.25 ns at typical on the merge's
# history leaves). Each buffer that drives only clock pins now starts from
# the middle of its loads, and legalising finds it a site there.
set centred 0
set moved_um 0.0
foreach inst [$top_block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set leaf 0
      break
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || ![llength $xs]} {
    continue
  }
  set x [expr {round([mean $xs] - [[$inst getMaster] getWidth] / 2)}]
  set y [expr {round([mean $ys] - [[$inst getMaster] getHeight] / 2)}]
  lassign [$inst getLocation] x0 y0
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double([flow_dbu 1.0])}]
  if {$distance > $clock_leaf_recentre} {
    $inst setLocation $x $y
    incr centred
    set moved_um [expr {$moved_um + $distance}]
  }
}
puts [format "leaf buffers moved to the middle of their loads: %d, %.0f um in all" $centred $moved_um]
flow_legalise
estimate_parasitics -placement

# The quarters' trees come out with different delays, mostly for the
# branches behind their clock gates. Buffers in front of the early taps
# bring each quarter's mean arrival to within a step of the latest.
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
for {set round 0} {$round < 12} {incr round} {
  array unset by_quarter
  foreach entry [register_arrivals] {
    lassign $entry arrival quarter
    lappend by_quarter($quarter) $arrival
  }
  set means [lmap quarter {0 1 2 3} {mean $by_quarter($quarter)}]
  set latest [tcl::mathfunc::max {*}$means]
  puts "quarter means, round $round: [lmap value $means {format %.3f $value}]"
  set added 0
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    if {$latest - [lindex $means $quarter] < $clock_balance_step} {
      continue
    }
    set tap [$top_block findInst clock_quarter_[expr {2 * $quarter + 1}]]
    set input [$tap findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $top_block $delay_master clock_delay_${quarter}_$round]
    $delay setLocation {*}[$tap getLocation]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $feed
    set net [odb::dbNet_create $top_block clock_delay_${quarter}_${round}_net]
    [$delay findITerm X] connect $net
    $input disconnect
    $input connect $net
    incr added
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

# The tree's cells are legalised now and then held, so that repair and
# the group joining after it cannot move them. flow_join_groups would
# otherwise pull leaf buffers into the regions of their registers, hundreds
# of microns from where the tree put them.
flow_legalise
foreach inst [$top_block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement

# The trunk's nets are made here, not by the tree builder, so they are
# marked as clock nets and held, or later repair buffers them as data. The
# router's antenna repair then leaves them alone too, so every input on a
# trunk net first gets a diode beside it: the long met4 and met5 arms broke
# the antenna ratio at the buffers and block pins they feed.
proc hold_trunk {} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $::diode_cell]
  set trunk {}
  foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
      lappend trunk $inst
    }
  }
  set diodes 0
  foreach inst $trunk {
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set diode [odb::dbInst_create $block $diode_master clock_diode_$diodes]
      $diode setLocation [expr {[$box xMin] - [$box xMin] % [flow_dbu $::site_width]}] \
        [expr {[$box yMin] - [$box yMin] % [flow_dbu $::row_height]}]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      incr diodes
    }
  }
  global_connect
  flow_legalise
  foreach inst $trunk {
    $inst setDoNotTouch 1
    set net [[$inst findITerm X] getNet]
    $net setSigType CLOCK
    $net setDoNotTouch 1
  }
  puts "trunk: $diodes diodes at the inputs on its nets"
}

set arrivals [register_arrivals]
set register_mean [mean [lmap entry $arrivals {lindex $entry 0}]]
puts "register clock arrival: [arrival_summary $arrivals]"

# Each block clock pin is driven from the tree net that best trades
# arrival against distance, aiming at the registers' mean for an SRAM and
# at that less the partition's own insertion delay for a partition. The
# partition's placed view gives its clock pin about 1 pF, the whole of its
# unbuffered clock net, so each partition gets a buffer of its own at the
# pin, whose delay the aim allows for.
set taps {}
foreach inst [$top_block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match clock_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set box [$inst getBBox]
  lappend taps [list [$output getNet] $arrival [$box xMin] [$box yMin] [$inst getName]]
}
set index 0
foreach entry $block_pins {
  lassign $entry inst pin
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set aim $register_mean
  if {[[$inst getMaster] getName] eq $linker} {
    set aim [expr {$register_mean - $linker_insertion - $clock_block_buffer_delay}]
  }
  set best ""
  set best_cost inf
  foreach tap $taps {
    lassign $tap net arrival x y driver
    if {[[$inst getMaster] getName] eq $linker && ![string match clock_* $driver]} {
      continue
    }

    # Only the free tree may clock a block. A branch behind a clock gate
    # would stop the SRAM whenever the gate is closed.
    if {![string match clock_* $driver] && ![string match *clock_quarter_* $driver]} {
      continue
    }

    # The delay cells in front of the early taps are weak. Two SRAMs and a
    # partition's buffer hung on one of them made its whole quarter 0.8 ns
    # late.
    if {[string match clock_delay_* $driver]} {
      continue
    }
    set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double([flow_dbu 1000.0])}]
    set cost [expr {abs($arrival - $aim) + $distance * $clock_tap_ns_per_mm}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {[[$inst getMaster] getName] eq $linker} {
    set buffer [odb::dbInst_create $top_block $buffer_master clock_block_$index]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [flow_dbu $macro_halo]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set best [odb::dbNet_create $top_block clock_block_${index}_net]
    [$buffer findITerm X] connect $best
    set_net_routing -layers $clock_trunk_layers [get_nets [[[$buffer findITerm A] getNet] getName]]
    incr index
  }
  $iterm connect $best
}
flow_legalise
hold_trunk
puts "block clock pins hung on the tree: [llength $block_pins], $index of them behind buffers of their own"

# Port budgets count from the mean arrival at the registers, which is known
# only now, so the SDC is read again with the tree built and its wires
# estimated.
estimate_parasitics -placement
flow_reread_sdc $sdc
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
flow_join_groups 4
flow_legalise

estimate_parasitics -placement
report_clock_skew > $out/reports/clock.skew.rpt
report_clock_skew -hold >> $out/reports/clock.skew.rpt
report_clock_latency > $out/reports/clock.latency.rpt
set report [open $out/reports/clock.blocks.rpt w]
puts $report "registers: [arrival_summary [register_arrivals]]"
foreach entry $block_pins {
  lassign $entry inst pin
  puts $report [format "%-50s %-5s %.3f ns" [$inst getName] $pin \
    [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]]
}
close $report
flow_report_timing clock
flow_report_area clock
report_worst_slack -max
report_worst_slack -min
flow_write_stage
