# Linker partition: outline, pins, taps, power grid and scan flops

source [file join [file dirname [info script]] setup.tcl]
flow_start floorplan

flow_read_views slow
read_verilog [flow_need $netlist]
link_design $block
flow_read_sdc $sdc 0
set_dont_use $dont_use

# outline and rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# North edge: candidates from the station above, with the clock, reset and
# scan pins in the middle, where the top's trees come down the north band.
set candidates [pin_names cand_data* cand_tag*]
set half [expr {[llength $candidates] / 2}]
set controls [concat [pin_names scan_en test_mode scan_in*] [pin_names clk] \
  [pin_names rst_n] [pin_names scan_out*]]
set north [concat [lrange $candidates 0 [expr {$half - 1}]] $controls [lrange $candidates $half end]]
pin_row $north north $pin_layer_vertical $edge_keepout [expr {$die_width - $edge_keepout}]

# West edge, facing the SRAM stack when placed in R0. The window words come
# from the capture registers under the stack, the offset words from those
# above it, so their pins sit near the bottom and top corners. The seed
# from the queue beside the port-1 address pins and the configuration
# writes take the middle.
set seeds [pin_names seed_valid seed_index* seed_lr seed_drift* seed_arrival* cfg_*]
pin_row $seeds west $pin_layer_horizontal \
  [expr {$die_height / 2 - $seed_span / 2}] [expr {$die_height / 2 + $seed_span / 2}]
pin_row [pin_names seed_window*] west $pin_layer_horizontal \
  $edge_keepout [expr {$edge_keepout + $table_span}]
pin_row [pin_names seed_offset*] west $pin_layer_horizontal \
  [expr {$die_height - $edge_keepout - $table_span}] [expr {$die_height - $edge_keepout}]

# South edge: tracks and keys to the merge in the south band
set tracks [pin_names trk_*]
pin_row $tracks south $pin_layer_vertical \
  [expr {($die_width - $track_span) / 2}] [expr {($die_width + $track_span) / 2}]

# scan flops, before the grid
scan_swap scan_en

# Synthesis shares one tie cell among many constant inputs across the die.
# Each input gets its own, placed beside it.
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master

# power grid
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {met1 met4}
pdngen

flow_report_area floorplan
report_design_area
flow_write_stage
