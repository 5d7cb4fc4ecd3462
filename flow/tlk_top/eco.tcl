# Top level: setup, hold and slew repair on the routed database, rerouted in place

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] limits.tcl]
flow_start eco
set eco_start [clock seconds]

proc eco_lap {step} {
  puts [format "eco time %-18s %6d s" $step [expr {[clock seconds] - $::eco_start}]]
}

proc eco_net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc eco_signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[eco_signal_net $net]} {
      dict set pins [$net getName] [eco_net_pins $net]
    }
  }
  return [dict create cells $cells pins $pins]
}

# Cells that repair left as they were are locked while the new and resized
# ones are legalised, then set back, so that no routed cell moves.
proc eco_legalise {before} {
  set cells [dict get $before cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName] && $name ni $::eco_in_place} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  flow_join_groups 4

  # The router's own antenna diodes can stand beside a tie cell, inside the
  # padding that legalising keeps around it, and as locked cells they fail
  # the placement check. The padding is dropped here, for the new cells too.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# Signal nets with a new or lost pin, or a pin on a cell that is new,
# resized or moved
proc eco_touched_nets {before} {
  set cells [dict get $before cells]
  set pins [dict get $before pins]
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[eco_signal_net $net]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![eco_signal_net $net] || [dict exists $touched $name]} {
      continue
    }
    if {![dict exists $pins $name] || [dict get $pins $name] ne [eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}

# The touched nets lose their wires, so that the router takes them from
# new guides. The rest of the route is loaded as it stands. The router stops
# after its first pass and finish_route mends what is left in small windows,
# because the later passes rip up whole regions of the south band: with 45
# hold cells there the markers went from 174 to over 7,000. Its own antenna
# cure is left out too, because it works on every violating net of the top
# and not only on the touched ones.
proc eco_reroute {before tag {keep_wires 0}} {
  set touched [eco_touched_nets $before]
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && !$keep_wires} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$tag: [dict size $touched] nets touched, $destroyed wires taken out"
  global_route -end_incremental -congestion_report_file $::out/reports/$tag.congestion.rpt
  eco_lap "$tag groute"
  detailed_route -output_drc $::out/reports/$tag.drc.rpt -verbose 1 -droute_end_iter 0 -skip_antennas
  eco_lap "$tag droute"
  return $touched
}

proc eco_report_nets {report} {
  set names {}
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $in
  return $names
}

# Nets in an antenna report that break the rule anew, or were rerouted and
# still break it, but for dont_touch and clock nets. The router also rewires
# some neighbours of the touched nets, and a few of those come out over the
# rule.
proc eco_new_antennas {report earlier rerouted} {
  set block [ord::get_db_block]
  set found {}
  foreach name [eco_report_nets $report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {$name ni $earlier || $name in $rerouted} {
      lappend found $name
    }
  }
  return $found
}

proc eco_new_cells {before} {
  set cells [dict get $before cells]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      puts "added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
      incr count
    }
  }
  return $count
}

# Hold ends below this slack at one corner, each once
proc eco_hold_ends {corners limit} {
  set ends [dict create]
  foreach corner $corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $limit \
                   -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      dict set ends [get_full_name $pin] $pin
    }
  }
  return $ends
}

flow_read_corners $repair_corners
flow_read_stage route
flow_read_sdc $sdc 1
set_propagated_clock [all_clocks]
flow_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
eco_lap read

# Parasitics from the kit's own extraction decks, one a corner, with the
# kit's via resistances. On the flow's deck long nets came out about 0.4 ns
# faster than in sign-off, and ends that met setup here missed by 0.42 ns
# there.
set eco_decks {slow max fast min}
set eco_cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
proc eco_extract {} {
  foreach {layer ohms} $::eco_cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 deck
  foreach {corner deck} $::eco_decks {
    extract_parasitics -ext_model_file [flow_need $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$deck.calibre]
    write_spef $::out/$corner.spef
  }
  foreach {corner deck} $::eco_decks {
    read_spef -corner $corner $::out/$corner.spef
  }
  flow_reread_sdc $::sdc
}

# before
eco_extract
flow_report_corners eco.before $repair_corners
set hold_before [eco_hold_ends $repair_corners 0.0]
puts "hold ends missed before: [dict size $hold_before]"
set antennas_before [check_antennas -report_file $out/reports/antenna.before.rpt]
set antenna_nets_before [eco_report_nets $out/reports/antenna.before.rpt]
eco_lap before
remove_fillers
set original [eco_snapshot]

# Clock buffers whose register pins come out slow on the routed wires grow
# a step. Sign-off holds these pins to 150 ps at typical, about 0.23 ns at
# ss with this tree.
set eco_clock_pin_slew 0.23
set eco_clock_steps {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
proc eco_grow_clock_buffers {} {
  set grown {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::eco_clock_pin_slew} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      # The trunk's and the blocks' own buffers are held as they are.
      if {[$driver isDoNotTouch]} {
        continue
      }
      if {[dict exists $::eco_clock_steps $master] && [$driver getName] ni $grown} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $::eco_clock_steps $master]]
        $driver setPlacementStatus PLACED
        lappend grown [$driver getName]
      }
    }
  }
  puts "clock buffers grown for pin slew: [llength $grown] {$grown}"
}

# A leaf whose register pins come out slow and that also drives an SRAM's
# clock pin hands that pin to a buffer of its own, fed from the leaf's
# input beside it, so that the SRAM keeps about its arrival. On layout Y the 17 pins over 150 ps at typical (150.84 ps, 0.247
# ns at ss) were the registers of one clkbuf_16 leaf with 522 um of wire,
# which also ran 80 to 180 um to an SRAM's clock pin. Layouts W, X and Y2
# did this for every such leaf in the clock stage, and their routes missed
# port skew; here only leaves over the limit are changed.
set eco_block_clock_buffer sky130_fd_sc_hd__clkbuf_8
proc eco_split_block_clock_pins {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::eco_block_clock_buffer]
  set done {}
  foreach pin [all_registers -clock_pins] {
    # The SRAMs' and partitions' own clock pins count as register pins
    # here; only cells' pins decide.
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]
        || [get_property $pin slew_max] <= $::eco_clock_pin_slew} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[dict exists $done [$net getName]]} {
      continue
    }
    set driver ""
    set block_pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] getName] eq $::sram} {
        lappend block_pins $iterm
      }
    }
    if {$driver eq "" || ![llength $block_pins] || [$driver isDoNotTouch]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    set name eco_block_clock_[dict size $done]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    foreach iterm $block_pins {
      $iterm disconnect
      $iterm connect $output
    }
    dict set done [$net getName] $name
    puts "clock leaf [$driver getName]: [llength $block_pins] SRAM clock pins moved to $name"
  }
  return [dict size $done]
}

# Port registers whose clock comes more than the guard ahead of the port
# registers' mean arrival at the slow corner get a clock buffer ahead of
# their leaves, the first of the list that brings them within the guard of
# the mean. On layout N2 the track registers of merge slice 1, behind two
# buf_16 leaves after their clock gate, came 0.553 ns ahead of the mean in
# sign-off (0.5 allowed), where the input stage's latest came 0.467 ns after
# it. Shrinking those leaves made them earlier, since a smaller buffer is
# faster into that load, and a clkbuf_2 ahead of them moved them by about
# 0.33 ns in this stage's timing.
set eco_port_skew_guard 0.42
set eco_port_delay_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
proc eco_port_clock_pins {} {
  set cells [dict create]
  foreach end [find_timing_paths -from [get_ports seg_data*] -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1] {
    dict set cells [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
  }
  foreach end [find_timing_paths -to [get_ports trk_data*] -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1] {
    dict set cells [get_full_name [get_cells -of_objects [get_property $end startpoint]]] 1
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "eco: no port registers found"
  }
  return $pins
}

proc eco_port_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $arrivals]
}

proc eco_center_port_registers {} {
  set pins [eco_port_clock_pins]
  lassign [eco_port_arrivals $pins] mean arrivals
  puts [format "port registers: %d, mean arrival %.3f ns at slow, %.3f to %.3f ns from it" [llength $pins] $mean \
          [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]

  # early registers by the net that feeds their leaf
  set groups [dict create]
  set early [dict create]
  foreach pin $pins arrival $arrivals {
    if {$arrival >= $mean - $::eco_port_skew_guard} {
      continue
    }
    foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set leaf [$iterm getInst]
      set input [$leaf findITerm A]
      if {$input eq "NULL" || [$leaf isDoNotTouch]} {
        puts "port registers: [get_full_name $pin] left, behind [$leaf getName]"
        continue
      }
      set feed [[$input getNet] getName]
      dict set groups $feed [$leaf getName] 1
      dict lappend early $feed $pin
    }
  }

  set added 0
  dict for {feed leaves} $groups {
    set loads [get_pins [lmap leaf [dict keys $leaves] {string cat $leaf /A}]]
    set registers [dict get $early $feed]
    set kept ""
    foreach cell $::eco_port_delay_cells {
      set name eco_port_delay_$added
      insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name ${name}_net
      lassign [eco_port_arrivals $pins] mean arrivals
      lassign [eco_port_arrivals $registers] group_mean group_arrivals
      set low [expr {[tcl::mathfunc::min {*}$group_arrivals] - $mean}]
      set high [expr {[tcl::mathfunc::max {*}$group_arrivals] - $mean}]
      if {$low >= -$::eco_port_skew_guard && $high <= $::eco_port_skew_guard} {
        set kept $cell
        break
      }
      remove_buffers [get_cells ${name}*]
    }
    if {$kept eq ""} {
      puts "port registers: [llength $registers] behind $feed left early"
      continue
    }
    incr added
    puts [format "port registers: %d behind %s, %s ahead of %s, now %.3f to %.3f ns from the mean" \
            [llength $registers] $feed $kept [dict keys $leaves] $low $high]
  }
  lassign [eco_port_arrivals $pins] mean arrivals
  puts [format "port registers: %d delay cells, %.3f to %.3f ns from the mean" $added \
          [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
}

# The specification asks 0.5 ns of setup slack on the functional SRAM
# paths. On layout Y a read path from an offset SRAM's dout1 ran through a
# buf_2 that capacitance repair had left on 480 fF (2.7 ns at ss), and flat
# timing read 0.236 ns; the flow's sizing, at its 0.05 ns margin, left it.
# Every buffer under buf_4 on a read path under this margin, at the slow
# corner, grows to buf_4, which keeps the footprint small in routed rows.
proc eco_grow_sram_read_paths {} {
  set douts [get_pins -hierarchical *u_macro/dout*]
  if {![llength $douts]} {
    error "eco: no SRAM data outputs found"
  }
  set grown {}
  set master [[ord::get_db] findMaster $::eco_sram_buffer]
  foreach end [find_timing_paths -path_delay max -corner slow -from $douts -slack_max $::eco_sram_margin \
                 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
      set name [$inst getName]
      if {$name in $grown || [$inst isDoNotTouch]} {
        continue
      }
      if {[regexp {^sky130_fd_sc_hd__(clk)?buf_(\d+)$} [[$inst getMaster] getName] -> clk size] && $size < 4} {
        $inst swapMaster $master
        lappend grown $name
      }
    }
  }
  puts "buffers grown on SRAM read paths: [llength $grown] {$grown}"
}

# Free space along each row, for sizing cells where they stand: per row,
# its spans and the cells, blockages and foreign fences that take room in
# it, as x intervals (database units)
proc eco_row_space {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]]
    }
  }
  return [dict create rows $rows taken $taken boxes $boxes]
}

# The x range free around a placed cell in its row: from the nearest
# neighbour, blockage or row end on the left to the one on the right. A
# fenced cell keeps to its fence; any other keeps out of every fence.
proc eco_free_range {space inst} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set left ""
  set right ""
  set site 0
  if {[dict exists $space rows $y0]} {
    foreach span [dict get $space rows $y0] {
      lassign $span row_x0 row_x1 row_y1 row_site
      if {$row_x0 <= $x0 && $x1 <= $row_x1} {
        set left $row_x0
        set right $row_x1
        set origin $row_x0
        set site $row_site
      }
    }
  }
  if {$left eq ""} {
    return ""
  }
  set own ""
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    set own [[$group getRegion] getName]
  }
  set intervals {}
  foreach cell [dict get $space taken $y0] {
    lassign $cell cell_x0 cell_x1 name
    if {$name ne [$inst getName]} {
      lappend intervals [list $cell_x0 $cell_x1]
    }
  }
  foreach entry [dict get $space boxes] {
    lassign $entry bx0 by0 bx1 by1 region
    if {$by0 >= $y1 || $by1 <= $y0} {
      continue
    }
    if {$region ne "" && $region eq $own} {
      if {$bx0 <= $x0 && $x1 <= $bx1} {
        set left [expr {max($left, $bx0)}]
        set right [expr {min($right, $bx1)}]
      }
      continue
    }
    lappend intervals [list $bx0 $bx1]
  }
  foreach interval $intervals {
    lassign $interval ix0 ix1
    if {$ix1 <= $x0} {
      set left [expr {max($left, $ix1)}]
    } elseif {$ix0 >= $x1} {
      set right [expr {min($right, $ix0)}]
    } else {
      # overlaps the cell itself: a blockage or fence edge under it
      return ""
    }
  }
  return [list $left $right $origin $site]
}

# Drivers of nets over their slew or capacitance limit, on the routed
# parasitics, may grow within their family where they stand: a size is
# taken only if it fits the free space beside the cell, which then moves by
# at most the growth. Trial eS1 sized the same drivers freely, and
# legalising moved one 1,712 um and rerouted 983 nets. Registers and the
# tree's cells keep their sizes, since their clock pins belong to the tree.
# Returns the sizes chosen, as {name master x y}, and leaves the cells as
# they were.
set eco_in_place {}
proc eco_limits_plan {margin} {
  set families [limits_families]
  set space [eco_row_space]
  set plan {}
  set no_room 0
  set skipped 0
  set left 0
  dict for {name entry} [limits_nets $margin] {
    lassign $entry net inst
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$inst isFixed] || [$master isSequential] || [$master isBlock]
        || [string match clkbuf_* [$inst getName]] || [string match clock_* [$inst getName]]
        || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [$master getName] -> family size]
        || ![dict exists $families $family]} {
      incr skipped
      continue
    }
    set range [eco_free_range $space $inst]
    if {$range eq ""} {
      incr no_room
      continue
    }
    lassign $range free_x0 free_x1 origin site
    lassign [$inst getLocation] x0 y0
    set room [limits_net_room $net $margin]
    if {$room >= 0} {
      # over capacitance only: one step up
      set room -1e-6
    }
    set best [$master getName]
    set best_room $room
    set best_x $x0
    foreach step [dict get $families $family] {
      if {$step <= $size || $best_room >= 0} {
        continue
      }
      set cell [[ord::get_db] findMaster ${family}_$step]
      if {$cell eq "NULL" || [$cell getWidth] > $free_x1 - $free_x0} {
        continue
      }
      set x [expr {min($x0, $free_x1 - [$cell getWidth])}]
      set x [expr {$x - ($x - $origin) % $site}]
      if {$x < $free_x0} {
        continue
      }
      if {![$inst swapMaster $cell]} {
        continue
      }
      set room [limits_net_room $net $margin]
      if {$room > $best_room || $best eq [$master getName]} {
        set best [$cell getName]
        set best_room $room
        set best_x $x
      }
    }
    $inst swapMaster $master
    if {$best eq [$master getName]} {
      incr no_room
      continue
    }
    lappend plan [list [$inst getName] $best $best_x $y0]

    # the cell's room as it will stand, for its neighbours
    set cells {}
    foreach cell [dict get $space taken $y0] {
      if {[lindex $cell 2] ne [$inst getName]} {
        lappend cells $cell
      }
    }
    lappend cells [list $best_x [expr {$best_x + [[[ord::get_db] findMaster $best] getWidth]}] [$inst getName]]
    dict set space taken $y0 $cells
    if {$best_room < 0} {
      incr left
    }
  }
  puts "limits plan: [llength $plan] drivers to grow in place, $no_room without room, $skipped not sized, $left still over"
  return $plan
}

# The plan goes in in batches along the strip, each a trial that is kept
# only if the route closes. The touched nets keep their wires, which the
# router mends at the moved pins: on Y's route, 256 drivers with their
# wires taken out left 15,583 violations after the router's first pass,
# and 4,317 with them kept; the full passes then opened up the bands and
# the channel mouths and did not close.
proc eco_limits_batches {plan size} {
  set block [ord::get_db_block]
  set plan [lsort -integer -index 2 $plan]
  set kept 0
  set undone 0
  for {set first 0} {$first < [llength $plan]} {incr first $size} {
    set batch [lrange $plan $first [expr {$first + $size - 1}]]
    set tag limits_batch_[expr {$first / $size + 1}]
    begin_trial
    set before [eco_snapshot]
    global_route -start_incremental -allow_congestion
    foreach entry $batch {
      lassign $entry name master x y
      set inst [$block findInst $name]
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend ::eco_in_place $name
    }
    eco_legalise $before
    eco_reroute $before $tag 1
    set markers [finish_route]
    if {$markers > 0} {
      detailed_route -output_drc $::out/reports/limits.full.drc.rpt -verbose 1
      set markers [finish_route]
    }
    if {$markers == 0} {
      end_trial -keep
      incr kept [llength $batch]
      puts "$tag: [llength $batch] drivers kept"
    } else {
      end_trial -undo
      set ::eco_in_place [lrange $::eco_in_place 0 end-[llength $batch]]
      incr undone [llength $batch]
      puts "$tag: $markers markers, [llength $batch] drivers taken back"
    }
    eco_lap $tag
  }
  puts "limits: $kept drivers grown in place, $undone taken back"
  return $kept
}

# The partitions' timing views give their clock-to-output shorter than
# their netlists take on the top's clock: on layout N6 the view gave
# u_linker3's trk_key_tag[21] 3.63 ns from its clk pin and the flat timing
# 3.75 ns, and a merge slice's flag behind it missed setup by 0.006 ns in
# the flat timing where this stage read +0.12 ns. Setup repair therefore
# derates the partitions' arcs late by 8.5% in place of the SDC's 5%; on
# N6's database that reads the same path at -0.001 ns, and the stage's worst
# setup at -0.04 ns with -0.10 ns in all.
set eco_block_late_derate 1.085
set eco_sdc_late_derate 1.05
proc eco_block_derate {derate} {
  set cells [get_lib_cells */tlk_linker]
  if {[llength $cells] == 0} {
    error "eco: no timing view of the partition is loaded"
  }
  set_timing_derate -late -cell_delay $derate $cells
}

# One round of repair: slew and capacitance where few pins miss, setup by
# sizing, hold on the ends that miss, then the touched nets rerouted.
proc eco_repair_round {tag grow_clocks} {
  set before [eco_snapshot]
  global_route -start_incremental -allow_congestion
  if {$grow_clocks} {
    eco_split_block_clock_pins
    eco_grow_clock_buffers
    eco_center_port_registers
  }

  # Slew and capacitance are repaired here only when few pins miss. With
  # 690 buffers in 596 nets the router's first pass left 13,000 markers,
  # which the small windows of finish_route could not clear.
  set design_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "$tag: slew and capacitance misses: $design_misses"
  if {$design_misses <= $::eco_design_max} {
    repair_design
    eco_lap "$tag design repair"
  }

  # Sizing keeps every net as it is routed, where buffers and rebuilt logic
  # had the repair's own timing end 2 ns worse and taken back. The
  # partitions' arcs are derated by eco_block_late_derate meanwhile.
  eco_block_derate $::eco_block_late_derate
  repair_timing -setup -setup_margin $::eco_setup_margin -sequence size -skip_cell_moves -skip_placing_again
  eco_grow_sram_read_paths
  eco_lap "$tag setup repair"

  # The flow's mode holds bist_en at 0, so bist's paths get a sizing pass of
  # their own: on layout S a table write into an SRAM, through the collar,
  # missed setup by 0.19 ns in bist alone.
  set_case_analysis 1 [get_ports bist_en]
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::eco_setup_margin -sequence size -skip_cell_moves -skip_placing_again
  set_case_analysis 0 [get_ports bist_en]
  unset_case_analysis [get_ports scan_en]
  eco_block_derate $::eco_sdc_late_derate
  eco_lap "$tag bist setup repair"

  # Only ends that miss are padded, to the margin. Without -hold_missed_only
  # repair also pads ends that meet hold narrowly, 45 cells for one miss.
  repair_timing -hold -hold_margin 0 -hold_beyond $::eco_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
  eco_lap "$tag hold repair"

  # Repair can stop short of a few ends (RSZ-0064), and sign-off reads some
  # ends worse than this stage does. Each end under its corner's guard gets
  # a delay cell ahead of its pin, unless that would cost its setup.
  set hold_left [dict create]
  foreach {corner guard} $::eco_hold_guards {
    set hold_left [dict merge $hold_left [eco_hold_ends $corner $guard]]
  }
  puts "$tag: hold ends under the guards: [dict size $hold_left]"
  dict for {name pin} $hold_left {
    set setup [get_property $pin slack_max]
    if {$setup < $::eco_hold_guard_setup} {
      puts [format "%s: hold end %s kept as it is, setup slack %.3f ns" $tag $name $setup]
      continue
    }
    insert_buffer -buffer_cell $::hold_delay_cell -load_pins $pin \
      -buffer_name hold_end -net_name hold_end
  }

  eco_legalise $before
  set touched [eco_reroute $before $tag]
  set markers [finish_route]
  eco_lap "$tag finish route"

  # What the small windows leave goes to the router's full passes, which
  # closed each antenna round's route.
  # On layout Y with two buffers grown on an SRAM read path, one full pass
  # left 10 markers, so the passes repeat while markers are left.
  for {set pass 1} {$markers > 0 && $pass <= $::eco_full_passes} {incr pass} {
    puts "$tag: $markers markers before full pass $pass"
    detailed_route -output_drc $::out/reports/$tag.full.drc.rpt -verbose 1
    set markers [finish_route]
    eco_lap "$tag full route $pass"
  }
  puts "$tag: markers left: $markers"
  return [list $markers [dict keys $touched]]
}

# Antennas left by the route: bridges, which move no cell, then diodes
# with every routed cell locked, each with the router's full passes. Nets
# that stay over the ratio run over the blocks, far from any row.
proc eco_antenna_round {} {
  repair_antennas $::diode_cell -jumper_only -ratio_margin $::eco_antenna_margin
  detailed_route -output_drc $::out/reports/bridges.drc.rpt -verbose 1
  eco_lap "antenna bridges"
  set bridged [check_antennas -report_file $::out/reports/antenna.bridges.rpt]
  if {$bridged > 0} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    repair_antennas $::diode_cell -diode_only -ratio_margin $::eco_antenna_margin
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    detailed_placement
    check_placement -verbose
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    detailed_route -output_drc $::out/reports/diodes.drc.rpt -verbose 1
    eco_lap "antenna diodes"
  }
  set markers [finish_route]
  set left [check_antennas -report_file $::out/reports/antenna.diodes.rpt]
  puts "antenna nets after bridges $bridged, after diodes $left, markers left: $markers"
  return $markers
}

# Pins in an antenna report that break the rule, each with how many times
# over it the worst layer is. A partition pin's figures count its gates on
# every layer and the partition's own metal from the layer on which they
# join the pin (the flow's run-time copy of its LEF).
proc eco_antenna_pins {report} {
  set found [dict create]
  set net ""
  set pin ""
  set layer ""
  set master ""
  set ratio 0
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set net [string map {\\ {}} $net]
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
      set pin [string map {\\ {}} $pin]
    } elseif {[regexp {^\s+Pin:} $line]} {
      error "eco: antenna report line not understood: $line"
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> required]} {
      if {$net eq "" || $pin eq "" || $layer eq "" || $required <= 0} {
        error "eco: antenna report line not understood: $line"
      }
      set over [expr {$ratio / $required}]
      if {![dict exists $found $net|$pin] || [dict get $found $net|$pin] < $over} {
        dict set found $net|$pin $over
      }
    }
  }
  close $in
  return $found
}

# The free row spot nearest to a point, for a cell of the given width, at
# least a site clear of its neighbours, outside every fence, within the
# radius (all in database units); empty if there is none
proc eco_free_spot {x y width radius {own ""}} {
  set block [ord::get_db_block]
  set fences {}
  set own_boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$own ne "" && [$region getName] eq $own} {
        lappend own_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $radius || [$box xMax] < $x - $radius || [$box xMin] > $x + $radius} {
      continue
    }
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  # spots lie within the radius across; cells a little beyond it count
  set window_x0 [expr {$x - $radius}]
  set window_x1 [expr {$x + $radius}]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $window_x0 - $width || [$box xMin] > $window_x1 + $width} {
      continue
    }
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] row_x0 row_y0 row_x1 row_y1
      if {[$box yMin] < $row_y1 && [$box yMax] > $row_y0 && [$box xMin] < $row_x1 && [$box xMax] > $row_x0} {
        dict lappend taken $index [list [$box xMin] [$box xMax]]
      }
    }
  }
  set best ""
  set best_distance [expr {2 * $radius + 1}]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_x0 row_y row_x1 row_y1 site orient
    set cells {}
    if {[dict exists $taken $index]} {
      set cells [dict get $taken $index]
    }
    set start $row_x0
    foreach cell [concat [lsort -integer -index 0 $cells] [list [list $row_x1 $row_x1]]] {
      lassign $cell cell_x0 cell_x1
      # a site clear on each side
      set from [expr {max($start + ($start > $row_x0 ? $site : 0), $window_x0)}]
      set to [expr {min($cell_x0 - ($cell_x0 < $row_x1 ? $site : 0), $window_x1) - $width}]
      if {$to >= $from} {
        set spot_x [expr {min(max($x - $width / 2, $from), $to)}]
        set spot_x [expr {$row_x0 + (($spot_x - $row_x0 + $site - 1) / $site) * $site}]
        if {$spot_x <= $to} {
          set inside 0
          foreach fence $fences {
            lassign $fence fx0 fy0 fx1 fy1
            if {$spot_x < $fx1 && $spot_x + $width > $fx0 && $row_y < $fy1 && $row_y1 > $fy0} {
              set inside 1
            }
          }
          # a member of a fence stays inside it
          if {$own ne ""} {
            set within 0
            foreach box $own_boxes {
              lassign $box fx0 fy0 fx1 fy1
              if {$spot_x >= $fx0 && $spot_x + $width <= $fx1 && $row_y >= $fy0 && $row_y1 <= $fy1} {
                set within 1
              }
            }
            if {!$within} {
              set inside 1
            }
          }
          set distance [expr {abs($spot_x + $width / 2 - $x) + abs($row_y - $y)}]
          if {!$inside && $distance < $best_distance} {
            set best [list $spot_x $row_y $orient]
            set best_distance $distance
          }
        }
      }
      set start [expr {max($start, $cell_x1)}]
    }
  }
  return $best
}

# A cell pin that stays over the ratio after the diode pass goes behind a
# buffer with a wide input gate, which then carries the long wire alone.
# The kit's diode adds diffusion only: on layout T four diodes beside a
# flop's D pin raised the allowed met5 ratio from 2,970 to 3,665, against
# 17,809, while buf_16's gate of 1.485 um2 takes that wire to about 1,900.
# Pins of the blocks take a buffer placed by eco_antenna_block_buffer.
proc eco_antenna_buffers {report} {
  set block [ord::get_db_block]
  set count 0
  dict for {key over} [eco_antenna_pins $report] {
    lassign [split $key |] net_name pin_name
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "eco: antenna pin $pin_name on $net_name not found"
    }
    if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
      puts [format "antenna pin %s: %.2f times the rule, left" $pin_name $over]
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      incr count [eco_antenna_block_buffer $net $inst $pin_name $over]
      continue
    }

    # A buffer of this stage that is itself over the rule carries the wire
    # that its load had, so another one behind it reads the same ratio: on
    # layout N2 three buffers in a row each stayed 1.31 times over on met4,
    # and the last failed sign-off. Its input gets a diode instead, which
    # lifts the allowed ratio up to met4 from 400 to about 2,700.
    if {[string match eco_antenna* [$inst getName]]} {
      incr count [eco_antenna_diode $net $inst $pin_name $over]
      continue
    }

    # The wide gate loads the net's driver: behind a weak input delay cell
    # of a segment input, whose path is padded for hold, it cost 0.59 ns
    # of setup. Pins with less slack than this keep their violation; at
    # 1.5 ns a merge buffer's input at 1.368 ns stayed three times over the
    # rule on trial L3 and failed sign-off.
    set slack [get_property [get_pins $pin_name] slack_max]
    if {$slack < $::eco_antenna_buffer_slack} {
      puts [format "antenna pin %s: %.2f times the rule, left at %.3f ns of setup slack" $pin_name $over $slack]
      continue
    }
    insert_buffer -buffer_cell $::eco_antenna_buffer -load_pins [get_pins $pin_name] \
      -buffer_name eco_antenna -net_name eco_antenna
    puts [format "antenna pin %s: %.2f times the rule, behind %s" $pin_name $over $::eco_antenna_buffer]
    incr count
  }
  return $count
}

# A partition pin over the ratio gets its buffer in the nearest free spot
# outside the fences, placed and locked there before legalising, since the
# rows by the partitions' north pins are full and a buffer left to the
# legaliser had gone 680 um away. On layout Y5 the one net left over the
# rule (into u_linker1/cand_data[261]) ran some 550 um of met5 along the
# partition's north edge, and free rows stood about 40 um north of its pin.
# The buffer's gate then carries the long wire.
proc eco_antenna_block_buffer {net inst pin_name over} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
  # A pin gets one buffer. Where the buffer's own net is over the rule,
  # a second buffer ahead of the first would leave that net as it is, so
  # the pin gets a diode beside it, which joins it below the layer over the
  # rule.
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match eco_antenna_block_* [[$other getInst] getName]]} {
      puts [format "antenna pin %s: %.2f times the rule, behind %s" $pin_name $over [[$other getInst] getName]]
      return [eco_antenna_diode $net $inst $pin_name $over]
    }
  }
  set box [$iterm getBBox]
  set master [[ord::get_db] findMaster $::eco_antenna_buffer]
  set radius [expr {round($::eco_antenna_block_radius * [$block getDbUnitsPerMicron])}]
  set spot [eco_free_spot [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
              [$master getWidth] $radius]
  if {$spot eq ""} {
    puts [format "antenna pin %s: %.2f times the rule, left: no free spot within %.0f um" \
            $pin_name $over $::eco_antenna_block_radius]
    return 0
  }
  set slack [get_property [get_pins $pin_name] slack_max]
  if {$slack < $::eco_antenna_block_slack} {
    puts [format "antenna pin %s: %.2f times the rule, left at %.3f ns of setup slack" $pin_name $over $slack]
    return 0
  }
  set name eco_antenna_block_[llength $::eco_block_buffers]
  set buffer [odb::dbInst_create $block $master $name]
  set input [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $input
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $input
  lassign $spot spot_x spot_y orient
  $buffer setOrient $orient
  $buffer setLocation $spot_x $spot_y
  set placed [$buffer getBBox]
  if {[$placed xMin] != $spot_x || [$placed yMin] != $spot_y} {
    error "eco: $name placed at [$placed xMin] [$placed yMin], not at $spot_x $spot_y"
  }
  $buffer setPlacementStatus LOCKED
  lappend ::eco_block_buffers $buffer
  puts [format "antenna pin %s: %.2f times the rule, behind %s at %.2f %.2f" $pin_name $over $name \
          [expr {$spot_x / 1000.0}] [expr {$spot_y / 1000.0}]]
  return 1
}
# A diode beside the input of one of this stage's antenna buffers, or
# beside a partition pin, placed and locked in the nearest free spot like a
# partition pin's buffer
proc eco_antenna_diode {net inst pin_name over} {
  set block [ord::get_db_block]
  foreach other [$net getITerms] {
    if {[string match eco_antenna_diode_* [[$other getInst] getName]]} {
      puts [format "antenna pin %s: %.2f times the rule, left beside %s" $pin_name $over [[$other getInst] getName]]
      return 0
    }
  }
  set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
  set box [$iterm getBBox]
  set master [[ord::get_db] findMaster $::diode_cell]
  set radius [expr {round($::eco_antenna_diode_radius * [$block getDbUnitsPerMicron])}]
  set spot [eco_free_spot [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
              [$master getWidth] $radius]
  if {$spot eq ""} {
    puts [format "antenna pin %s: %.2f times the rule, left: no free spot within %.0f um" \
            $pin_name $over $::eco_antenna_diode_radius]
    return 0
  }
  set name eco_antenna_diode_[llength $::eco_antenna_diodes]
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm DIODE] connect $net
  lassign $spot spot_x spot_y orient
  $diode setOrient $orient
  $diode setLocation $spot_x $spot_y
  $diode setPlacementStatus LOCKED
  lappend ::eco_antenna_diodes $diode
  puts [format "antenna pin %s: %.2f times the rule, beside %s at %.2f %.2f" $pin_name $over $name \
          [expr {$spot_x / 1000.0}] [expr {$spot_y / 1000.0}]]
  return 1
}
set eco_antenna_diodes {}
set eco_antenna_diode_radius 30

set eco_block_buffers {}
set eco_antenna_block_radius 150
set eco_antenna_block_slack 0.3

# One pass of those buffers, rerouted like a repair round
proc eco_antenna_buffer_round {report} {
  set before [eco_snapshot]
  global_route -start_incremental -allow_congestion
  set count [eco_antenna_buffers $report]
  puts "antenna buffers: $count"
  eco_legalise $before
  foreach cell [concat $::eco_block_buffers $::eco_antenna_diodes] {
    $cell setPlacementStatus PLACED
  }
  eco_reroute $before buffers
  set markers [finish_route]
  if {$markers > 0} {
    puts "buffers: $markers markers after the small windows"
    detailed_route -output_drc $::out/reports/buffers.full.drc.rpt -verbose 1 -skip_antennas
    set markers [finish_route]
  }
  eco_lap "antenna buffers"
  puts "buffers: markers left: $markers"
  return [list $markers $count]
}

set eco_antenna_buffer sky130_fd_sc_hd__buf_16
set eco_antenna_buffer_slack 1.2
set eco_antenna_buffer_rounds 5
set eco_design_max 60
set eco_limits [flow_env FLOW_ECO_LIMITS 1]
set eco_limits_margin 0.15
set eco_limits_batch 40
set eco_sram_margin 0.6
set eco_sram_buffer sky130_fd_sc_hd__buf_4
set eco_full_passes 3
set eco_setup_margin 0.05
set eco_hold_margin 0.02
set eco_antenna_margin 10
set hold_delay_cell sky130_fd_sc_hd__dlygate4sd1_1

# Hold guards by corner (ns). On layout X sign-off read hold 0.04 ns worse
# than this stage at the fast corner on register paths (-0.022 ns at
# ff_n40C_1v95 where the stage read +0.019), and about 0.2 ns worse at the
# slow corner on the segment inputs (-0.085 ns at ss_100C_1v60): there each
# corner has a reference register of its own at its mean, where the flow's
# two-corner session takes one register for both, and the input budgets'
# early clock path at ss is 0.14 ns earlier in sign-off. Only ends under a
# guard get a delay cell: 12 at the slow corner and 10 at the fast one on X.
set eco_hold_guards {slow 0.2 fast 0.06}
set eco_hold_guard_setup 0.5

# Slew and capacitance first, so that the repair and antenna rounds below
# work on the grown drivers' wires. Run after those rounds (trials L8 and
# L10), the batches left new antenna violations that no later round mends.
if {$eco_limits} {
  set plan [eco_limits_plan $eco_limits_margin]
  if {[eco_limits_batches $plan $eco_limits_batch]} {
    eco_extract
    flow_report_corners eco.limits $repair_corners
  }
}

# Repair, then the antennas, then repair again for what the antenna
# rounds cost: on layout R's routed database the rounds took the router's
# antenna count from 63 nets to 28 and setup from -0.505 to -0.511 ns.
lassign [eco_repair_round repair 1] markers rerouted
if {$markers == 0 && [check_antennas -report_file $out/reports/antenna.repair.rpt] > 0} {
  set markers [eco_antenna_round]
  if {$markers == 0} {
    eco_extract
    flow_report_corners eco.antennas $repair_corners
    set antenna_nets_before [eco_report_nets $out/reports/antenna.diodes.rpt]
    lassign [eco_repair_round again 0] markers rerouted

    # Antennas on the nets that this round rerouted are counted, not
    # repaired. Diodes beside the pins of five such nets, legalised into the
    # routed rows, left nine nets over the ratio and markers that
    # finish_route took minutes to clear.
    check_antennas -report_file $out/reports/antenna.again.rpt
    set antenna_nets [eco_new_antennas $out/reports/antenna.again.rpt $antenna_nets_before $rerouted]
    puts "new antenna violations: [llength $antenna_nets] {$antenna_nets}"
    # The router's full passes after a round of buffers rewire neighbours
    # too, and some come out over the rule: on a trial of this stage on Y's
    # route, eight cell pins that had met it. Rounds repeat while they add
    # buffers; on trial S2b the third of three rounds left one cell pin
    # over, so up to five are run.
    set report $out/reports/antenna.again.rpt
    for {set round 1} {$markers == 0 && $round <= $eco_antenna_buffer_rounds} {incr round} {
      lassign [eco_antenna_buffer_round $report] markers count
      if {$count == 0} {
        break
      }
      set report $out/reports/antenna.buffers$round.rpt
      check_antennas -report_file $report
    }
  }
}
# Last touches in place, after the rounds above, on the few cells that they
# leave over a limit. Each cell keeps to the free space of its own row, so
# nothing else moves and only the touched nets are routed again. On layout
# N4a a clkbuf_8 leaf and a buf_8 gated leaf beside quadrant 3's SRAMs each
# ran over 520 um to registers south of the stack, and their pins read 0.26
# to 0.29 ns at ss (181 ps at typical in sign-off). Growing them in the
# repair round moved their neighbours, and the antenna rounds that followed
# ran away to 152 nets (trial N4c). One antenna buffer of the rounds also
# stayed 1.04 times over the met4 rule, with no free site outside the
# capture registers' fence for its diode, so here the diode joins the
# buffer's own fence beside it.
set eco_clock_in_place {
  sky130_fd_sc_hd__clkbuf_8 {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_12}
  sky130_fd_sc_hd__buf_8 {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12}
}
proc eco_place_in_range {inst width range} {
  lassign $range left right origin site
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set x [expr {max($left, min($right - $width, $center - $width / 2))}]
  set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
  if {$x + $width > $right} {
    set x [expr {$x - $site}]
  }
  if {$x < $left} {
    return ""
  }
  return $x
}
# A diode beside a pin that is over the antenna rule: a cell's in the free
# space of the cell's row and inside its fence, as a member of its group; a
# partition's in the nearest free spot outside every fence
proc eco_touch_diode {space net_name pin_name over} {
  set block [ord::get_db_block]
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: antenna pin $pin_name on $net_name not found"
  }
  foreach other [$net getITerms] {
    if {[string match eco_antenna_touch_* [[$other getInst] getName]]} {
      puts [format "antenna pin %s: %.2f times the rule, left beside %s" $pin_name $over [[$other getInst] getName]]
      return 0
    }
  }
  set master [[ord::get_db] findMaster $::diode_cell]
  set range [eco_free_range $space $inst]
  set box [$inst getBBox]
  lassign $range left right
  if {$range ne "" && [$box xMax] + [$master getWidth] <= $right} {
    set x [$box xMax]
  } elseif {$range ne "" && [$box xMin] - [$master getWidth] >= $left} {
    set x [expr {[$box xMin] - [$master getWidth]}]
  } else {
    # the nearest free spot of its fence, or outside every fence
    set own ""
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      set own [[$group getRegion] getName]
    }
    set pin_box [[$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]] getBBox]
    set spot [eco_free_spot [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] \
                [$master getWidth] [expr {round($::eco_antenna_diode_radius * [$block getDbUnitsPerMicron])}] $own]
    if {$spot eq ""} {
      puts [format "antenna pin %s: %.2f times the rule, left: no free spot within %.0f um" \
              $pin_name $over $::eco_antenna_diode_radius]
      return 0
    }
  }
  set name eco_antenna_touch_[llength $::eco_touch_diodes]
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm DIODE] connect $net
  if {[info exists spot]} {
    lassign $spot x y orient
    $diode setOrient $orient
    $diode setLocation $x $y
  } else {
    $diode setOrient [$inst getOrient]
    $diode setLocation $x [$box yMin]
  }
  $diode setPlacementStatus LOCKED
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $diode
  }
  lappend ::eco_touch_diodes $diode
  set location [$diode getLocation]
  puts [format "antenna pin %s: %.2f times the rule, beside %s at %.2f %.2f" $pin_name $over $name \
          [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  return 1
}
set eco_touch_diodes {}
set eco_touch_passes 4

# Slow clock leaves grow where their row has room, and cell pins over the
# antenna rule get a diode beside them. The reroute can rewire a neighbour
# over the rule, or the grown leaf's own net, so the diodes repeat on what
# it leaves, a few times.
proc eco_last_touches {} {
  set block [ord::get_db_block]
  eco_extract
  set grown {}
  set markers 0
  for {set pass 0} {$markers == 0 && $pass < $::eco_touch_passes} {incr pass} {
    set space [eco_row_space]
    set before [eco_snapshot]
    global_route -start_incremental -allow_congestion

    if {$pass == 0} {
      foreach pin [all_registers -clock_pins] {
        set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]
            || [get_property $pin slew_max] <= $::eco_clock_pin_slew} {
          continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set driver [$iterm getInst]
          set master [[$driver getMaster] getName]
          if {[$driver isDoNotTouch] || [$driver getName] in $grown || ![dict exists $::eco_clock_in_place $master]} {
            continue
          }
          set range [eco_free_range $space $driver]
          if {$range eq ""} {
            continue
          }
          foreach bigger [dict get $::eco_clock_in_place $master] {
            set bigger_master [[ord::get_db] findMaster $bigger]
            set x [eco_place_in_range $driver [$bigger_master getWidth] $range]
            if {$x ne ""} {
              lassign [$driver getLocation] old_x y
              set status [$driver getPlacementStatus]
              $driver swapMaster $bigger_master
              $driver setPlacementStatus PLACED
              $driver setLocation $x $y
              $driver setPlacementStatus $status
              lappend grown [$driver getName]
              puts [format "clock leaf %s: %s to %s in place, %.2f to %.2f um" [$driver getName] $master $bigger \
                      [expr {$old_x / 1000.0}] [expr {$x / 1000.0}]]
              break
            }
          }
        }
      }
      set space [eco_row_space]
    }

    set report $::out/reports/antenna.touches$pass.rpt
    check_antennas -report_file $report
    set diodes 0
    dict for {key over} [eco_antenna_pins $report] {
      lassign [split $key |] net_name pin_name
      if {[eco_touch_diode $space $net_name $pin_name $over]} {
        incr diodes
        set space [eco_row_space]
      }
    }
    puts "last touches $pass: [llength $grown] clock leaves grown, $diodes diodes"
    if {(!$pass && ![llength $grown] && !$diodes) || ($pass && !$diodes)} {
      global_route -end_incremental
      break
    }
    global_connect
    eco_reroute $before touches$pass
    set markers [finish_route]
    if {$markers > 0} {
      puts "last touches $pass: $markers markers after the small windows"
      detailed_route -output_drc $::out/reports/touches$pass.full.drc.rpt -verbose 1 -skip_antennas
      set markers [finish_route]
    }
    eco_lap "last touches $pass"
    puts "last touches $pass: markers left: $markers"
  }
  return $markers
}
if {$markers == 0} {
  set markers [eco_last_touches]
}

# The router's own antenna cure, last, on the nets that the touches leave
# over the rule: it bridges each of them and reroutes those alone. Each
# reroute of the touches rewires a few neighbours over the rule again; on
# layout N5a's database four passes left six cell pins over, and the cure
# put eight jumpers on those six nets, with no router marker, in seconds.
proc eco_antenna_cure {} {
  set count [check_antennas -report_file $::out/reports/antenna.cure.rpt]
  if {$count == 0} {
    return 0
  }
  puts "antenna cure: $count nets over the rule"
  detailed_route -output_drc $::out/reports/cure.drc.rpt -verbose 1 -droute_end_iter 0
  set markers [finish_route]
  eco_lap "antenna cure"
  puts "antenna cure: markers left: $markers"
  return $markers
}
if {$markers == 0} {
  set markers [eco_antenna_cure]
}

set antennas_after [check_antennas -report_file $out/reports/antenna.rpt]
if {$markers > 0} {
  error "eco: $markers router markers left"
}

# after
eco_extract
flow_report_corners eco $repair_corners
set hold_after [eco_hold_ends $repair_corners 0.0]
set added [eco_new_cells $original]
puts "hold ends missed after: [dict size $hold_after]"
puts "cells added: $added"
puts "antenna violations before $antennas_before, after $antennas_after"
flow_report_timing eco
flow_report_area eco
flow_hold_share eco hold
eco_lap after

if {$markers > 0} {
  error "eco: $markers router markers left"
}
flow_write_stage
eco_lap done
