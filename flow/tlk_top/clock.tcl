# Top level: clock tree, first version

source [file join [file dirname [info script]] setup.tcl]
flow_start clock

flow_read_views slow
flow_read_stage place
flow_read_sdc $sdc 0
flow_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# A first tree from the stock builder. The planned spine along the middle of
# the strip to the channel between S1 and S2 and the balanced tree from there
# (the clock plan in floorplan.tcl) are not built yet.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which is known
# only now, so the SDC is read again with the tree built.
flow_read_sdc $sdc 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
flow_join_groups 4
flow_legalise

estimate_parasitics -placement
report_clock_skew > $out/reports/clock.skew.rpt
flow_report_timing clock
flow_report_area clock
report_worst_slack -max
report_worst_slack -min
flow_write_stage
