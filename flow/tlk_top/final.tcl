# Top level: fill, the final database and its timing on extracted wires

source [file join [file dirname [info script]] setup.tcl]
flow_start final

flow_read_corners $repair_corners
flow_read_stage eco
flow_read_sdc $sdc 1
set_propagated_clock [all_clocks]
flow_wire_rc

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $out/reports/final.drc.rpt
check_antennas -report_file $out/reports/final.antenna.rpt

# Extraction can drop the router's patches, so the stage is written first.
flow_write_stage

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_clock_skew > $out/reports/final.skew.rpt
report_clock_skew -hold >> $out/reports/final.skew.rpt
foreach corner $repair_corners {
  report_clock_latency -corner $corner > $out/reports/final.latency_$corner.rpt
}
flow_report_timing final
flow_report_corners final $repair_corners
flow_report_area final
flow_hold_share final hold
report_design_area
