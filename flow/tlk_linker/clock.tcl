# Linker partition: clock tree, and repair at the slow and fast corners

source [file join [file dirname [info script]] setup.tcl]
flow_start clock

flow_read_corners $repair_corners
flow_read_stage place
flow_read_sdc $sdc 0
flow_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which is known
# only now, so the SDC is read again with the tree built.
flow_read_sdc $sdc 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
flow_legalise

# reports
estimate_parasitics -placement
report_clock_skew > $out/reports/clock.skew.rpt
report_clock_skew -hold >> $out/reports/clock.skew.rpt
report_clock_latency > $out/reports/clock.latency.rpt
flow_report_timing clock
flow_report_corners clock $repair_corners
flow_report_area clock
flow_hold_share clock hold
flow_write_stage
