# Linker partition: global placement, scan stitch, repair and legal placement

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

# Chains and port buffers. The outputs drive the top's wires, far more than
# the 10 fF of the SDC, so they get a stronger buffer, which the timing views
# then show at the top. Repair sized that buffer down to clkbuf_1 (81 fF
# limit) against the SDC's load, and at the top the partitions' scan_out,
# trk_key and trk_valid wires of 100 to 260 fF then broke the slew limit of
# 0.75 ns at ss (4.76 ns on scan_out[4] of layout R). Each output buffer is
# therefore held at its size: buf_12 gives about 0.46 ns into 260 fF at ss.
set chain_lengths [scan_stitch test_mode]
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $output_buffer} {
      [$iterm getInst] setDoNotTouch 1
      incr held
    }
  }
}
puts "output buffers held at $output_buffer: $held"

# Placement with the chains, by timing. The placer is kept from resizing and
# buffering on its own, which cost four points of utilization in buffers for
# the clock and the limits. The tree rebuilds the clock nets later, and
# repair_design does the limits.
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
flow_legalise
estimate_parasitics -placement
repair_timing -setup
flow_legalise

estimate_parasitics -placement
flow_report_timing place
flow_report_area place
report_design_area
report_worst_slack -max
report_tns
flow_write_stage
