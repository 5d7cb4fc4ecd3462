# Top level: global route, the tree evened out and repair on its wires, antennas

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] limits.tcl]
flow_start groute

# Slew and capacitance repair on the global routes (limits.tcl), off in the
# standing flow: on trials S2b and S3c it took the misses at ss from 1,629
# to 214 and 353, but the routes that followed moved clock arrivals enough
# to fail port skew and clock-pin slew (run record Top closure, section
# Slew and capacitance on the global routes).
set limits_repair [flow_env FLOW_LIMITS_REPAIR 0]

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

# With the limits repair, drivers grow first, with a margin for the
# detailed route: nets that missed in sign-off on layout Y5 had stood here
# at 0.7 to 1.2 times their limits. The nets that stay over get a
# repeater, and their drivers are sized again. Setup and hold repair then
# time the grown cells.
set limits_margin 0.3
if {$limits_repair} {
  global_route -start_incremental -allow_congestion
  set limits_left [limits_size groute $limits_margin]
  if {[limits_repeat groute $limits_left]} {
    limits_size groute.repeaters $limits_margin
  }
}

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

# With the limits repair, only the nets that repair and legalising touched
# are routed again, so that the tree's nets keep the routes of the first
# pass. Routed again from scratch after the limits' 1,900 resized cells and
# 280 repeaters (trial S2b), a gated clock net of quadrant 3's station went
# from 1,352 to 2,105 um, off met5, and port skew in shift from 0.994 to
# 1.370 ns at sign-off.
if {$limits_repair} {
  global_route -end_incremental -congestion_report_file $out/reports/congestion.rpt
} else {
  global_route -congestion_report_file $out/reports/congestion.rpt -allow_congestion -verbose
}
estimate_parasitics -global_routing
flow_report_corners groute_repaired $repair_corners
if {$limits_repair} {
  # the repeaters' nets and the moved cells on their new global routes
  limits_size groute.rerouted $limits_margin
}

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
flow_legalise
check_antennas -report_file $out/reports/antenna.groute.rpt
flow_report_timing groute_final
flow_write_stage
