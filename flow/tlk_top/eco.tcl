# Top level: the router's last markers on the routed database

source [file join [file dirname [info script]] setup.tcl]
flow_start eco

flow_read_corners $repair_corners
flow_read_stage route
flow_read_sdc $sdc 1
set_propagated_clock [all_clocks]
flow_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

extract_parasitics {*}$extract_args -for_timing
flow_report_corners eco.before $repair_corners

# The detailed route stops with a few dozen markers. finish_route mends them
# in small windows and leaves the wires elsewhere as they are. Repair of
# timing and antennas here was tried and dropped: each round of repair put
# back thousands of markers that the router did not clear again (run record
# *Top routing*).
set markers [finish_route]
puts "markers left: $markers"
check_antennas -report_file $out/reports/antenna.rpt

extract_parasitics {*}$extract_args -for_timing
flow_report_corners eco $repair_corners
flow_report_timing eco
flow_report_area eco
flow_hold_share eco hold
flow_write_stage
