# Timing of a saved stage in one mode and corner, in a session of its own

set stage $::env(FLOW_STAGE)
source [file join [file dirname [info script]] .. $::env(FLOW_BLOCK) setup.tcl]
flow_start $stage
set mode [flow_env FLOW_MODE func]
set corner [flow_env FLOW_CORNER slow]

flow_read_views $corner
flow_read_stage $stage
flow_read_sdc [flow_env FLOW_REPORT_SDC constraints/${block}_$mode.sdc] [expr {$stage in {clock route eco}}]
if {$stage in {clock route eco}} {
  set_propagated_clock [all_clocks]
}
flow_wire_rc
estimate_parasitics -placement

flow_report_timing ${mode}_$corner
report_worst_slack -max
report_tns
