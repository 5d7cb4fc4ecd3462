# Overflow of a first global route on a placed stage, which is not saved

set stage $::env(FLOW_STAGE)
source [file join [file dirname [info script]] .. $::env(FLOW_BLOCK) setup.tcl]
flow_start $stage

flow_read_views slow
flow_read_stage $stage
set_routing_layers -signal $signal_layers -clock $clock_layers

# Before the tree each clock is one net to thousands of pins across the die,
# which the tree replaces. Marked special here, the router leaves them out.
set block [ord::get_db_block]
set clock_nets [list [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend clock_nets [$gated getNet]
  }
}
foreach net $clock_nets {
  $net setSpecial
}
set clock_nets [llength $clock_nets]
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
puts "clock nets left out: $clock_nets"
global_route -congestion_report_file $out/reports/congestion.rpt -allow_congestion -verbose
report_wire_length -net * -global_route -summary > $out/reports/wire_length.rpt
