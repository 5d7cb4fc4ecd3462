# Layout settings of the linker partition, by stage

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/common.tcl
source $flow_lib/pins.tcl
source $flow_lib/finish.tcl
source [file join $flow_lib .. scan swap.tcl]
source [file join $flow_lib .. scan stitch.tcl]

set block tlk_linker

# inputs
set netlist [flow_env FLOW_NETLIST build/tlk_linker/synth/tlk_linker.v]
set sdc [flow_env FLOW_SDC constraints/tlk_linker_flow.sdc]

# kit
set platform [flow_env FLOW_HOME /opt/orfs/flow]/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set macro_lefs {}
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create \
  slow [list $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib] \
  typical [list $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib] \
  fast [list $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]]

# Repair may use delay cells for hold, but never the clock gate without a test
# pin, probe or power-domain cells, or plain flops in place of scan flops.
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__macro_sparecell
  sky130_fd_sc_hd__df* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# Floorplan: 321 rows cover the SRAM stack of 871.9 um beside the partition,
# and 1,252 sites give 58% utilization for the synthesized cell area. The
# width and height both come to 2 um over a multiple of the top's 6.9 um
# routing grid, so that the top can place every edge about 1 um off a grid
# line and keep the grid cells at the pins mostly free.
set site unithd
set row_height 2.72
set site_width 0.46
set core_rows 321
set core_sites 1252
set core_margin_x 2.76
set core_margin_y 2.72
set die_width [expr {$core_sites * $site_width + 2 * $core_margin_x}]
set die_height [expr {$core_rows * $row_height + 2 * $core_margin_y}]

# layers
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_vertical met2
set pin_layer_horizontal met3

# pins, in um along the edge
set edge_keepout 10
set seed_span 200
set table_span 110
set track_span 300

# power grid: met1 rails, met4 straps that are the partition's supply pins
set rail_width 0.48
set strap_width 1.6
set strap_pitch 27.6
set strap_offset 13.8

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# clock tree and hold
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.15
set repair_corners {slow fast}
set hold_margin 0.05

# The slew aim is at the slow corner. 0.25 ns left 166 ps at the typical
# corner after routing, over the 150 ps that sign-off allows, and 0.2 ns
# left 144 ps.
set clock_max_slew 0.18

# Global route keeps back most capacity on met1, under the cells' pins and
# rails. The heavier set of 0.6, 0.45, 0.2 and 0.15 overflows by some 12,000
# tracks here, while detailed routing closes with either, so the lighter set
# keeps the global routes near what the router really builds.
set layer_adjustments {met1 0.4 met2 0.25 met3 0.15 met4 0.1}

# antennas and fill
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# placement
set output_buffer sky130_fd_sc_hd__buf_12
set place_density 0.74
set place_seed [flow_env FLOW_SEED 1]
