# Top level: timing repair on a saved stage, first version

source [file join [file dirname [info script]] setup.tcl]
flow_start eco
set source_stage [flow_env FLOW_SOURCE_STAGE clock]

flow_read_views slow
flow_read_stage $source_stage
flow_read_sdc $sdc 1
set_propagated_clock [all_clocks]
flow_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
flow_join_groups 4
flow_legalise

estimate_parasitics -placement
flow_report_timing eco
flow_report_area eco
report_worst_slack -max
report_worst_slack -min
flow_write_stage
