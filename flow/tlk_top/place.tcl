# Top level: global placement, scan stitch, repair and legal placement

source [file join [file dirname [info script]] setup.tcl]
flow_start place

flow_read_views slow
flow_read_stage floorplan
flow_read_sdc $sdc 0
flow_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the chain order
global_placement -density $place_density -random_seed $place_seed

# chains and port buffers
set chain_lengths [scan_stitch test_mode]

# test_mode and bist_en are static, and the SDC holds them by case analysis,
# which port buffering and repair skip. Their nets reach every partition and
# collar, and unbuffered they had slews of 7 ns, so both steps see them free.
set static_inputs [get_ports {test_mode bist_en}]
unset_case_analysis $static_inputs
buffer_ports

# Placement with the chains, by timing. The placer is kept from resizing and
# buffering on its own, which cost four points of utilization in buffers for
# the clock and the limits. The tree rebuilds the clock nets later, and
# repair_design does the limits.
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
set_case_analysis 0 $static_inputs
flow_join_groups 4
flow_legalise
estimate_parasitics -placement
repair_timing -setup
flow_join_groups 4
flow_legalise

estimate_parasitics -placement
flow_report_timing place
flow_report_area place
report_design_area
report_worst_slack -max
report_tns
flow_write_stage
