# Layout settings of the top level, by stage

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/common.tcl
source $flow_lib/pins.tcl
source $flow_lib/finish.tcl
source [file join $flow_lib .. scan swap.tcl]
source [file join $flow_lib .. scan stitch.tcl]

# The top's chains follow the free space around the blocks, so this takes
# the place of the shared scan_order.
source [file join [file dirname [info script]] scan_order.tcl]

set block tlk_top

# inputs
set netlist [flow_env FLOW_NETLIST build/tlk_top/synth/tlk_top.v]
set sdc [flow_env FLOW_SDC constraints/tlk_top_flow.sdc]
set linker_views [flow_env FLOW_LINKER_VIEWS build/tlk_linker/abstract]
set views [flow_env FLOW_VIEWS build/tlk_top/views]

# The kit's technology LEF gives met3 and met4 no hole rule, so the router
# can close a U-turn around a hole under 0.2 um2 (m3.7, m4.7). The run-time
# copy adds the rule for both layers.
proc hole_rule_lef {source target} {
  flow_need $source
  set in [open $source]
  set lines [split [read $in] "\n"]
  close $in
  set text {}
  set layer ""
  foreach line $lines {
    lappend text $line
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {[regexp {^\s*END\s} $line]} {
      set layer ""
    }
    if {$layer in {met3 met4} && [regexp {^\s*AREA\s} $line]} {
      lappend text "  MINENCLOSEDAREA 0.2 ;"
    }
  }
  set text [join $text "\n"]
  if {[file exists $target]} {
    set in [open $target]
    set old [read $in]
    close $in
    if {$old eq $text} {
      return $target
    }
  }
  file mkdir [file dirname $target]
  set out [open $target.part w]
  puts -nonewline $out $text
  close $out
  file rename -force $target.part $target
  return $target
}

# kit
set platform [flow_env FLOW_HOME /opt/orfs/flow]/platforms/sky130hd
set tech_lef [hole_rule_lef $platform/lef/sky130_fd_sc_hd.tlef $views/sky130_fd_sc_hd.tlef]
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# macros, both with antenna values added at run time
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_lib [flow_env FLOW_SRAM_LIB build/views/${sram}_TT_1p8V_25C.lib]
set linker tlk_linker
set macro_lefs [list \
  [flow_antenna_lef $sram_kit/lef/$sram.lef $views/$sram.lef] \
  [flow_antenna_lef $linker_views/$linker.lef $views/$linker.lef]]

# The SRAM has a typical view only, which serves every corner.
set corner_libs [dict create \
  slow [list $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_lib $linker_views/${linker}_slow.lib] \
  typical [list $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $sram_lib $linker_views/${linker}_typical.lib] \
  fast [list $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_lib $linker_views/${linker}_fast.lib]]

set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__macro_sparecell
  sky130_fd_sc_hd__df* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# floorplan, west to east: | west | S0 | P0 | P1 | S1 | S2 | P2 | P3 | S3 | east |
set site unithd
set row_height 2.72
set site_width 0.46
set west_zone 100.0
set east_zone 60.0
set channel 43.0
set south_band 190.0
set north_band 240.0
set core_margin_x 10.12
set core_margin_y 10.88

# The two SRAMs of a stack stand 38.86 um apart, so that both top edges lie
# 1 um above a line of the 6.9 um global routing grid, the offset that the
# sign-off command's notes on closing (sky130hd) give as one that routes.
set stack_gap 38.86
set grid_line 6.9
set edge_above_line 1.0

# West edges on that grid. The SRAM is a whole number of grid cells wide, so
# both of its sides stand half a cell in. The partition is 1.84 um over a
# whole number, so its west edge stands 0.92 um short of a line and its east
# edge 0.92 um past one.
set sram_phase 3.68
set linker_phase 5.98

# The merge, over half of the top's cell area, is kept in the south band
# beside the track pins and the partitions' trk_ pins, one slice under each
# partition. With the 27-cycle history a band of 120 um overflowed at the
# channels' mouths, and 150 um took the global route's overflow from 17,100
# to 8,000 tracks. At 150 um the detailed route still stopped at 51 markers,
# with the slices' nets going round at the S2-P2 channel mouth; 190 um took
# that to 17 and the worst routed setup slack from -2.98 to -0.22 ns.
set merge_pattern u_merge.*
set merge_slice_pattern {^u_merge\.g_slice\\?\[([0-3])\\?\]\.}
set capture_strip 24.48
set capture_margin 10.0

# north band: station rows above the stacks, a strip of input registers
# under the segment pins, and the bus in between. With 50 um of station
# rows the middle of the band held the input stage, two stations and two
# queues at over 80% and spilled them into the channels. The bus needs the
# rest: at 180 um the band overflowed by 27,500 tracks over S1 and S2, at
# 240 um by 2,500, and more station rows only took room from the bus.
set station_rows 80.0
set input_strip 13.6
set macro_halo 4.0
set tap_row_min 14.0

# each seed queue: over this much of its stack's station rows, and this far
# down the channel beside the partition
set queue_reach 340.0
set queue_drop 150.0

# layers
set signal_layers met1-met5
set clock_layers met3-met5
set pin_layer_vertical met2
set pin_layer_horizontal met3

# pins
set segment_span 0.5
set west_pin_pitch 4.08

# power grid: met1 rails, met4 straps in the rows and channels, sparse met5
# straps across the whole strip that join the partitions and SRAMs
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.6
set strap4_offset 13.8
set strap5_width 3.2
set strap5_pitch 173.4
set strap5_offset 55.0

# Wide met5 straps just inside each partition's south and north edges join
# the partition's own met4 straps to the channel straps, so that the
# partition is fed over its whole width from both ends. Fed only by the
# straps that cross it, its middle dropped 2.9% (partition pins start 2.48 um
# inside its edge). With the regular straps 40 um above the core's edge, the
# south VDD edge strap overlapped a regular VSS strap and the grid generator
# left it out, and VDD dropped 2.10%. At 55 um all four are drawn.
set edge_strap_width 8.0
set edge_strap_gap 2.0
set edge_strap_inset 3.48

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# clock tree and hold
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.3
set clock_max_slew 0.5

# Sign-off holds register clock pins to 150 ps at the typical corner, about
# 0.25 ns at ss. Built to 0.5 ns at ss, 5,113 of 10,449 pins missed it.
# Trees behind clock gates get the tighter figure, because their registers
# spread along the strip and their branches came out slowest.
set clock_sink_slew 0.25
# A leaf buffer more than this far from the middle of its loads is moved there
# before legalising (microns).
set clock_leaf_recentre 20.0
set clock_gated_sink_slew 0.2
set hold_margin 0.05
set repair_corners {slow fast}

# trunk: the spine's first buffer this far (um) into the core from the
# clock pin, its layers, and the buffers that even out the quarters
set clock_spine_buffer sky130_fd_sc_hd__clkbuf_16
set clock_spine_start 20.0
set clock_trunk_layers met4-met5
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_4
set clock_balance_step 0.15

# The partition's own clock tree: mean arrival at its registers (ns) at the
# slow corner, 2.27 to 2.71 ns in the routed partition's latency report. A
# block clock pin is hung on the tree buffer that best trades arrival
# against distance, at this many ns per mm. A partition's comes from the
# trunk through a buffer of its own at the pin, whose delay is the last
# figure.
set linker_insertion 2.5
set clock_tap_ns_per_mm 3.0
set clock_block_buffer_delay 0.4

# Global route keeps back capacity on met1 to met4 for the cells' pins and
# the rails, as the detailed router finds it. At the stock settings the
# global route counted 470 tracks of overflow where the detailed router
# left 400,000 shorts.
set layer_adjustments {met1 0.4 met2 0.25 met3 0.15 met4 0.1}

# antennas and fill
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# placement
set place_density 0.60
set place_seed [flow_env FLOW_SEED 1]

# The port budgets of the SDC count from a register whose clock arrives at
# the mean, which the SDC picks from the timer's arrivals as it is read.
# Read before a stage's wires were estimated, it took a reference that came
# 0.17 ns before the mean at the fast corner on the routed layout, and the
# input budgets grew the hold padding of the segment inputs from 618 to
# 1,192 cells (layout W). A stage reads the SDC again once its wires are in
# place.
proc flow_reread_sdc {path} {
  flow_read_sdc $path 1
  set_propagated_clock [all_clocks]
}
