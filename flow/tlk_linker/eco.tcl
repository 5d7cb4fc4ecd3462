# Linker partition: repair round on the routed database, timed on sign-off's parasitics

source [file join [file dirname [info script]] setup.tcl]
flow_start eco
set source_stage [flow_env FLOW_SOURCE_STAGE final]
set spef_dir [flow_env FLOW_SPEF_DIR build/signoff/tlk_linker/parasitics]

flow_read_corners $repair_corners
flow_read_stage $source_stage
flow_read_sdc $sdc 1
set_propagated_clock [all_clocks]
flow_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# sign-off's parasitics, one file a corner
set spef_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
foreach corner $repair_corners {
  read_spef -corner $corner [flow_need $spef_dir/[dict get $spef_names $corner].spef]
}
flow_report_corners eco.before $repair_corners

# Cells as they stand, so that only new, resized or moved cells lose their wires
remove_fillers
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Cells that repair left alone are locked, so that legalising moves only the
# new and resized ones.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
flow_legalise
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of the changed cells' nets
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# route, antennas, fill
detailed_route -output_drc $out/reports/eco.drc.rpt -verbose 1
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_route -output_drc $out/reports/eco.drc.rpt -verbose 1
check_antennas -report_file $out/reports/eco.antenna.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $out/reports/eco.check.rpt

# Extraction can drop the router's patches, so the stage is written first.
flow_write_stage

# reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
flow_report_timing eco
flow_report_corners eco $repair_corners
flow_report_area eco
flow_hold_share eco hold
