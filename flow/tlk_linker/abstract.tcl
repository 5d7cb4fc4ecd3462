# Linker partition: abstract and timing view for the top, one corner a session

source [file join [file dirname [info script]] setup.tcl]
flow_start abstract
set corner [flow_env FLOW_CORNER slow]
set source_stage [flow_env FLOW_SOURCE_STAGE place]

flow_read_views $corner
flow_read_stage $source_stage

# write_timing_model counts a port's driving cell into every arc, so the
# views SDC leaves the drivers out.
flow_read_sdc [flow_env FLOW_VIEWS_SDC constraints/tlk_linker_views.sdc] [expr {$source_stage ne "place"}]
if {$source_stage ne "place"} {
  set_propagated_clock [all_clocks]
}
flow_wire_rc
if {$source_stage eq "final"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${block}_$corner $out/${block}_$corner.lib

# Before routing only the rails and straps stand on met1 and met4. The top
# must still keep off met1 to met4 over the whole partition, so the session
# blocks met2 and met3 over the core before the abstract is written.
if {$source_stage eq "place"} {
  set core [[ord::get_db_block] getCoreArea]
  foreach layer {met2 met3} {
    odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer $layer] \
      [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
}
write_abstract_lef -bloat_occupied_layers $out/$block.lef
