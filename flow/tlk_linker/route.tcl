# Linker partition: global route, repair on its wires, antennas, detailed route

source [file join [file dirname [info script]] setup.tcl]
flow_start route

flow_read_corners $repair_corners
flow_read_stage clock
flow_read_sdc $sdc 1
set_propagated_clock [all_clocks]
flow_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/reports/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
flow_report_corners groute $repair_corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
flow_legalise
global_route -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report_corners groute_repaired $repair_corners

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
flow_legalise
check_antennas -report_file $out/reports/antenna.groute.rpt

# detailed route
detailed_route -output_drc $out/reports/route.drc.rpt -verbose 1
check_antennas -report_file $out/reports/antenna.rpt

# reports
report_wire_length -net * -detailed_route -summary > $out/reports/wire_length.rpt
flow_report_corners route $repair_corners
flow_report_area route
flow_hold_share route hold
flow_write_stage
