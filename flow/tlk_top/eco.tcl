# Top level: setup, hold and slew repair on the routed database, rerouted in place

source [file join [file dirname [info script]] setup.tcl]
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
    if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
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
proc eco_reroute {before tag} {
  set touched [eco_touched_nets $before]
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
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
}

# before
eco_extract
flow_report_corners eco.before $repair_corners
set hold_before [eco_hold_ends $repair_corners 0.0]
puts "hold ends missed before: [dict size $hold_before]"
set antennas_before [check_antennas -report_file $out/reports/antenna.before.rpt]
set antenna_nets_before [eco_report_nets $out/reports/antenna.before.rpt]
eco_lap before

# slew, capacitance and hold repair
remove_fillers
set original [eco_snapshot]
global_route -start_incremental -allow_congestion

# Slew and capacitance are repaired here only when few pins miss. With 690
# buffers in 596 nets the router's first pass left 13,000 markers, which the
# small windows of finish_route could not clear.
set eco_design_max 60
set design_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "slew and capacitance misses: $design_misses"
if {$design_misses <= $eco_design_max} {
  repair_design
  eco_lap "design repair"
}

# Setup ends that miss on the kit's parasitics get bigger or smaller cells
# only. Sizing keeps every net as it is routed, where buffers and rebuilt
# logic had the repair's own timing end 2 ns worse and taken back.
set eco_setup_margin 0.05
repair_timing -setup -setup_margin $eco_setup_margin -sequence size -skip_cell_moves -skip_placing_again
eco_lap "setup repair"

# Only ends that miss are padded, to the margin. Without -hold_missed_only
# repair also pads ends that meet hold narrowly, 45 cells for one miss.
set eco_hold_margin 0.02
repair_timing -hold -hold_margin 0 -hold_beyond $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
eco_lap "hold repair"

# Repair can stop short of a few ends (RSZ-0064). Each one left gets a
# delay cell ahead of its pin.
set hold_delay_cell sky130_fd_sc_hd__dlygate4sd1_1
set hold_left [eco_hold_ends $repair_corners 0.0]
puts "hold ends left by repair: [dict size $hold_left]"
dict for {name pin} $hold_left {
  insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin \
    -buffer_name hold_end -net_name hold_end
}

eco_legalise $original
set touched [eco_reroute $original hold]

# Antennas on the rerouted nets are counted, not repaired. Diodes beside
# the pins of five such nets, legalised into the routed rows, left nine
# nets over the ratio and markers that finish_route took minutes to clear.
check_antennas -report_file $out/reports/antenna.hold.rpt
set antenna_nets [eco_new_antennas $out/reports/antenna.hold.rpt $antenna_nets_before [dict keys $touched]]
puts "new antenna violations: [llength $antenna_nets] {$antenna_nets}"

# last markers
set markers [finish_route]
eco_lap "finish route"
puts "markers left: $markers"
set antennas_after [check_antennas -report_file $out/reports/antenna.rpt]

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
