# Top level: detailed route

source [file join [file dirname [info script]] setup.tcl]
flow_start route

flow_read_corners $repair_corners
flow_read_stage groute
flow_read_sdc $sdc 1
set_propagated_clock [all_clocks]
flow_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $out/reports/route.drc.rpt -verbose 1
check_antennas -report_file $out/reports/antenna.rpt

# reports
report_wire_length -net * -detailed_route -summary > $out/reports/wire_length.rpt
flow_report_corners route $repair_corners
flow_report_timing route
flow_report_area route
flow_hold_share route hold
flow_write_stage
