# Liberty view of one level at one corner. Each corner needs a session of
# its own: with several loaded, the fast view would take the slow corner's
# clock to output and hide hold misses at the next level up.

source [file join [file dirname [info script]] setup.tcl]
set corner [flow_env FLOW_CORNER slow]

handoff_read_libs $corner
read_db [flow_need [flow_env FLOW_IN build/$block/final/$block.odb]]
read_spef [flow_need [handoff_spef $corner]]

# The layout mode times the scan paths beside the functional ones, as the
# partition's own abstract does. The port drivers are left out, because
# write_timing_model would count them into every arc.
set tlk_mode flow
set tlk_views 1
flow_read_sdc constraints/$block.sdc 1
set_propagated_clock [all_clocks]

write_timing_model -library_name ${block}_$corner $out/${block}_$corner.lib
handoff_stamp $out/${block}_$corner.lib flow/handoff/views.tcl
