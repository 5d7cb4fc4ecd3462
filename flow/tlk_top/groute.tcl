# Top level: global route, the tree evened out and repair on its wires, antennas

source [file join [file dirname [info script]] setup.tcl]
flow_start groute

flow_read_corners $repair_corners
flow_read_stage clock
flow_read_sdc $sdc 1
set_propagated_clock [all_clocks]
flow_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route goes on past overflow, and the overflow left is judged from
# the report. The detailed router clears small overflow, and any short it
# cannot clear shows in its own report.
global_route -congestion_report_file $out/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
flow_reread_sdc $sdc
flow_report_corners groute $repair_corners
flow_report_timing groute

# Repair on global routes, with margins for the detailed route: on its
# wires the worst setup end lost 0.29 ns and the worst hold end 0.09 ns
# against this stage. The ECO stage pads the hold ends that still miss
# after routing, so the hold margin covers only part of that loss. At
# 0.1 ns and with the tree built to 0.5 ns, repair added 1,830 hold cells,
# 388 of them on the segment inputs.
set routed_setup_margin 0.3
set routed_hold_margin 0.05
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
flow_join_groups 4
flow_legalise
global_route -congestion_report_file $out/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
flow_report_corners groute_repaired $repair_corners

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
flow_legalise
check_antennas -report_file $out/reports/antenna.groute.rpt
flow_report_timing groute_final
flow_write_stage
