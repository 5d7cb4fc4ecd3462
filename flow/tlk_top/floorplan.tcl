# Top level: outline from the blocks, SRAM stacks and partitions, pins,
# blockages, scan flops, taps and power grid

source [file join [file dirname [info script]] setup.tcl]
flow_start floorplan

flow_read_views slow
read_verilog [flow_need $netlist]
link_design $block
flow_read_sdc $sdc 0
set_dont_use $dont_use

# The router's repairs buffer nets against crosstalk by default, which no
# limit of ours asks for. The setting is kept in the database for the later
# stages.
set_signoff_parts -noise_cures 0

# block sizes, from their LEFs
set db [ord::get_db]
set sram_width [flow_um [[$db findMaster $sram] getWidth]]
set sram_height [flow_um [[$db findMaster $sram] getHeight]]
set linker_width [flow_um [[$db findMaster $linker] getWidth]]
set linker_height [flow_um [[$db findMaster $linker] getHeight]]
set stack_height [expr {2 * $sram_height + $stack_gap}]

proc snap {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}

# Columns, west to east, on the met2 track pitch. Each block's west edge
# lies at a set phase of the 6.9 um routing grid: a grid cell that holds pins
# at a block's edge must be mostly outside the block, or the router sees no
# room to reach them.
proc next_phase {value phase} {
  set base [expr {floor(($value - $phase) / $::grid_line) * $::grid_line + $phase}]
  if {$base < $value - 0.001} {
    set base [expr {$base + $::grid_line}]
  }
  return [expr {round($base * 100) / 100.0}]
}

set x $west_zone
foreach column {S0 P0 P1 S1 S2 P2 P3 S3} {
  if {[string index $column 0] eq "S"} {
    set left($column) [next_phase $x $sram_phase]
    set right($column) [expr {$left($column) + $sram_width}]
  } else {
    set left($column) [next_phase $x $linker_phase]
    set right($column) [expr {$left($column) + $linker_width}]
  }
  set x [expr {$right($column) + $channel}]
}
set die_width [snap [expr {$right(S3) + $east_zone}] $site_width]

# rows: the lower SRAM's top edge just above a routing grid line, the north
# band above the stack, and whole rows between the core margins
set lowest [expr {$core_margin_y + $south_band + $sram_height - $edge_above_line}]
set stack_y [expr {ceil($lowest / $grid_line) * $grid_line + $edge_above_line - $sram_height}]
set stack_y [expr {round($stack_y * 1000) / 1000.0}]
set stack_top [expr {$stack_y + $stack_height}]
set core_rows [expr {int(ceil(($stack_top + $north_band - $core_margin_y) / $row_height))}]
set core_top [expr {$core_margin_y + $core_rows * $row_height}]
set die_height [expr {$core_top + $core_margin_y}]
set core_sites [expr {int(floor(($die_width - 2 * $core_margin_x) / $site_width))}]
set core_right [expr {$core_margin_x + $core_sites * $site_width}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
source $platform/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Partitions by name, quadrant 0 at the west. Each sits beside its own stack,
# so the odd quadrants are mirrored about the vertical axis and their seed
# pins face east.
# The partition's bottom edge goes about 1 um under a grid line, as close to
# the middle of the stack as the met3 track pitch allows.
set linker_y [snap [expr {$stack_y + ($stack_height - $linker_height) / 2}] 0.68]
set best inf
for {set step -15} {$step <= 15} {incr step} {
  set y [expr {$linker_y + $step * 0.68}]
  set phase [expr {fmod($y, $grid_line)}]
  set miss [expr {abs($phase - ($grid_line - $edge_above_line))}]
  if {$miss < $best} {
    set best $miss
    set chosen $y
  }
}
set linker_y [expr {round($chosen * 100) / 100.0}]
foreach inst [flow_insts_of $linker] {
  if {![regexp {u_linker([0-3])$} [$inst getName] -> quadrant]} {
    error "partition [$inst getName] is not named u_linker0 to u_linker3"
  }
  set orient [expr {$quadrant % 2 ? "MY" : "R0"}]
  flow_place_block $inst $left(P$quadrant) $linker_y $orient
  set linker_inst($quadrant) $inst
}

# An SRAM belongs to the partition whose seed_window (table 0) or seed_offset
# (table 1) its port-1 read data reaches through the capture register.
proc trace_to_block {inst pin master depth} {
  set nets [list [[$inst findITerm $pin] getNet]]
  set seen {}
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq $master} {
          return [list [$load getName] [[$iterm getMTerm] getName]]
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return {}
}

# Stacks: window table below, offset table above, both with port 0 facing
# the channel between them, where the collars sit and the shared write data
# reach both macros within a few microns. dout1 faces out, to the capture
# registers in the south band and in the station rows. Port 1's address pins
# lie on the macro's east edge in R0, so S0 and S2 keep the east side (MX
# below, R0 above) and S1 and S3 are mirrored (R180 below, MY above).
foreach inst [flow_insts_of $sram] {
  lassign [trace_to_block $inst {dout1[0]} $linker 4] partition pin
  if {![regexp {u_linker([0-3])$} $partition -> quadrant] ||
      ![regexp {^seed_(window|offset)} $pin -> table]} {
    error "SRAM [$inst getName] feeds no partition's seed_window or seed_offset"
  }
  if {$table eq "window"} {
    set y $stack_y
    set orient [expr {$quadrant % 2 ? "R180" : "MX"}]
  } else {
    set y [expr {$stack_y + $sram_height + $stack_gap}]
    set orient [expr {$quadrant % 2 ? "MY" : "R0"}]
  }
  if {[info exists sram_inst($quadrant,$table)]} {
    error "two SRAMs hold the $table table of quadrant $quadrant"
  }
  flow_place_block $inst $left(S$quadrant) $y $orient
  set sram_inst($quadrant,$table) $inst
}
if {[array size sram_inst] != 8 || [array size linker_inst] != 4} {
  error "placed [array size sram_inst] SRAMs and [array size linker_inst] partitions, not 8 and 4"
}

# segment pins over the middle half of the north edge, one group per
# superlayer, superlayer 2 in the centre
set segment_from [expr {$die_width * (1 - $segment_span) / 2}]
set group_width [expr {$die_width * $segment_span / 5}]
for {set layer 0} {$layer < 5} {incr layer} {
  set names {}
  for {set bit [expr {80 * $layer}]} {$bit < 80 * ($layer + 1)} {incr bit} {
    lappend names "seg_data\[$bit\]"
  }
  set from [expr {$segment_from + $layer * $group_width}]
  pin_row $names north $pin_layer_vertical $from [expr {$from + $group_width}]
}

# track slot q under partition q
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
  set names {}
  for {set bit [expr {32 * $quadrant}]} {$bit < 32 * ($quadrant + 1)} {incr bit} {
    lappend names "trk_data\[$bit\]"
  }
  set margin [expr {$linker_width * 0.2}]
  pin_row $names south $pin_layer_vertical \
    [expr {$left(P$quadrant) + $margin}] [expr {$right(P$quadrant) - $margin}]
}

# Clock plan: clk enters at the middle of the west edge, and a spine takes it
# along the middle of the strip, on met5 over the blocks with one buffer in
# each channel that it crosses, to the channel between S1 and S2. A balanced
# tree spreads from there, east and west alike, to the four quadrants, so
# that they see the same insertion delay.
#
# West edge: clk exactly in the middle, reset and BIST below it, scan above.
set middle [snap [expr {$die_height / 2}] 0.68]
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 $middle] -force_to_die_boundary
set below [pin_names bist_* rst_n]
set above [pin_names scan_en test_mode scan_in* scan_out*]
pin_row $below west $pin_layer_horizontal \
  [expr {$middle - ([llength $below] + 0.5) * $west_pin_pitch}] [expr {$middle - 0.5 * $west_pin_pitch}]
pin_row $above west $pin_layer_horizontal \
  [expr {$middle + 0.5 * $west_pin_pitch}] [expr {$middle + ([llength $above] + 0.5) * $west_pin_pitch}]

# North band: station rows over the stacks, then the bus under a hard
# blockage, but for a strip of input registers under the segment pins.
set bus_bottom [expr {max($stack_top, $linker_y + $linker_height) + $station_rows}]
set strip_bottom [expr {$core_top - $input_strip}]
set segment_to [expr {$segment_from + 5 * $group_width}]
flow_blockage $core_margin_x $bus_bottom $core_right $strip_bottom 0
flow_blockage $core_margin_x $strip_bottom $segment_from $core_top 0
flow_blockage $segment_to $strip_bottom $core_right $core_top 0

# The rows go too, so that met1 there carries the bus and not rails.
flow_cut_rows $core_margin_x $bus_bottom $core_right $strip_bottom $tap_row_min
flow_cut_rows $core_margin_x $strip_bottom $segment_from $core_top $tap_row_min
flow_cut_rows $segment_to $strip_bottom $core_right $core_top $tap_row_min

# The channels between the two partitions of a pair hold no logic of the
# top. Soft blockages keep the placer out, so they stay free for wires.
foreach {west east} {P0 P1 P2 P3} {
  flow_blockage $right($west) $linker_y $left($east) [expr {$linker_y + $linker_height}] 1
}

# scan flops, before the grid
scan_swap scan_en

# Synthesis shares one tie cell among many constant inputs across the die.
# Each input gets its own, placed beside it.
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# The south band holds the merge, and under each window table a strip for
# the capture registers of its dout1, which must sit within about 50 um of
# the pins. The placer treats regions as fences, so every cell that belongs
# in one must join its group, and the regions may not overlap. The groups
# are made after the swap, which rebuilds the flops.
set band_top [expr {$stack_y - $macro_halo}]
set strip_bottom [expr {$band_top - $capture_strip}]
set spans {}
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
  set xs {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set box [[$sram_inst($quadrant,window) findITerm "dout1\[$bit\]"] getBBox]
    lappend xs [flow_um [$box xMin]] [flow_um [$box xMax]]
  }
  set from [snap [expr {[tcl::mathfunc::min {*}$xs] - $capture_margin}] $site_width]
  set to [snap [expr {[tcl::mathfunc::max {*}$xs] + $capture_margin}] $site_width]
  lappend spans [list $quadrant $from $to]
}

# The band is cut into four slices at the middle of the channels between
# P0 and P1, S1 and S2, and P2 and P3, and merge slice q is fenced in the
# slice under partition q. Only keys and one-bit hits pass between slices.
set band_boxes [list [list $core_margin_x $core_margin_y $core_right $strip_bottom]]

# The strip under each partition stays out of the band. The partitions'
# trk_ pins stand on it, and repair puts their first buffers there, which
# legalising would otherwise push out of the band into the nearest channel,
# up to 400 um from the pin.
set cuts [lmap span $spans {lrange $span 1 2}]
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
  lappend cuts [list [snap $left(P$quadrant) $site_width] [snap $right(P$quadrant) $site_width]]
}
set x $core_margin_x
foreach cut [lsort -real -index 0 $cuts] {
  lassign $cut from to
  lappend band_boxes [list $x $strip_bottom $from $band_top]
  set x $to
}
lappend band_boxes [list $x $strip_bottom $core_right $band_top]

set slice_edges [list $core_margin_x \
  [snap [expr {($right(P0) + $left(P1)) / 2}] $site_width] \
  [snap [expr {($right(S1) + $left(S2)) / 2}] $site_width] \
  [snap [expr {($right(P2) + $left(P3)) / 2}] $site_width] \
  $core_right]
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
  set from [lindex $slice_edges $quadrant]
  set to [lindex $slice_edges [expr {$quadrant + 1}]]
  set region [odb::dbRegion_create [ord::get_db_block] merge$quadrant]
  foreach box $band_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $from)}]
    set x1 [expr {min($x1, $to)}]
    if {$x1 - $x0 > $site_width} {
      odb::dbBox_create $region [flow_dbu $x0] [flow_dbu $y0] [flow_dbu $x1] [flow_dbu $y1]
    }
  }
  set merge_group($quadrant) [odb::dbGroup_create $region merge$quadrant]
}

# Merge cells join the slice that their instance name gives. Synthesis
# leaves the inverters of keys that pass between slices, and the odd buffer
# of a net that feeds several slices, in the merge itself. They are left
# free to sit between the slices.
set merged 0
set unfenced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $merge_pattern [$inst getName]]} {
    continue
  }
  if {![regexp $merge_slice_pattern [$inst getName] -> quadrant]} {
    incr unfenced
    continue
  }
  $merge_group($quadrant) addInst $inst
  incr merged
}
if {$merged == 0} {
  error "no instance matches $merge_slice_pattern"
}
if {$unfenced > $merged / 20} {
  error "$unfenced merge cells outside the slices, against $merged in them"
}

set captured 0
foreach span $spans {
  lassign $span quadrant from to
  set region [odb::dbRegion_create [ord::get_db_block] capture$quadrant]
  odb::dbBox_create $region [flow_dbu $from] [flow_dbu $strip_bottom] [flow_dbu $to] [flow_dbu $band_top]
  set group [odb::dbGroup_create $region capture$quadrant]
  for {set bit 0} {$bit < 32} {incr bit} {
    foreach iterm [[[$sram_inst($quadrant,window) findITerm "dout1\[$bit\]"] getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set flops {}
      if {[$load findITerm SCD] ne "NULL"} {
        lappend flops $load
      } else {
        if {[$load getGroup] eq "NULL"} {
          $group addInst $load
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach next [[$output getNet] getITerms] {
              if {[$next isInputSignal] && [[$next getInst] findITerm SCD] ne "NULL"} {
                lappend flops [$next getInst]
              }
            }
          }
        }
      }
      foreach flop $flops {
        if {[$flop getGroup] eq "NULL"} {
          $group addInst $flop
          incr captured
        }
      }
    }
  }
}
puts "south band: $merged merge cells in slices, $unfenced between them, $captured capture registers under the window tables"

# Seed queue and read side of each table: the station rows over the half of
# the stack next to its partition, and the top of the channel between them.
# There the queue is beside port 1's address pins of the upper SRAM and
# above the partition's seed pins. Left free, the queues of quadrants 0 and
# 3 drift to the input stage in the middle and push those of quadrants 1 and
# 2 into the stack channels, whose nets then cross the SRAMs.
set read_side {^g_quadrant\[([0-3])\]\.(u_queue\.|u_table\.(read_|seed_|u_read_gate\.|u_seed_gate\.))}
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
  if {$quadrant % 2} {
    set from [expr {$right(P$quadrant) + $macro_halo}]
    set to [expr {$left(S$quadrant) - $macro_halo}]
    set north_from $from
    set north_to [expr {$left(S$quadrant) + $queue_reach}]
  } else {
    set from [expr {$right(S$quadrant) + $macro_halo}]
    set to [expr {$left(P$quadrant) - $macro_halo}]
    set north_from [expr {$right(S$quadrant) - $queue_reach}]
    set north_to $to
  }
  set region [odb::dbRegion_create [ord::get_db_block] queue$quadrant]
  odb::dbBox_create $region [flow_dbu [snap $north_from $site_width]] [flow_dbu [expr {$stack_top + $macro_halo}]] \
    [flow_dbu [snap $north_to $site_width]] [flow_dbu $bus_bottom]
  odb::dbBox_create $region [flow_dbu [snap $from $site_width]] [flow_dbu [expr {$stack_top - $queue_drop}]] \
    [flow_dbu [snap $to $site_width]] [flow_dbu [expr {$stack_top + $macro_halo}]]
  set queue_group($quadrant) [odb::dbGroup_create $region queue$quadrant]
}
set queued 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $read_side [string map {\\ ""} [$inst getName]] -> quadrant]} {
    $queue_group($quadrant) addInst $inst
    incr queued
  }
}
puts "queue regions: $queued cells"

# Taps, with rows cut back by the halo around the blocks. Row pieces under
# 14 um, as beside the blocks, would get no tap and are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min

# power grid
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The met4 straps run to the north and south die edges, where the chip's
# grid meets the strip, and are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch \
  -offset $strap4_offset -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch \
  -offset $strap5_offset

# edge straps over the partitions, ground first as in the other met5 sets
set core_y [flow_um [[[ord::get_db_block] getCoreArea] yMin]]
set edge_south [expr {$linker_y + $edge_strap_inset + $edge_strap_width / 2 - $core_y}]
set edge_north [expr {$linker_y + $linker_height - $edge_strap_inset - 1.5 * $edge_strap_width - $edge_strap_gap - $core_y}]
add_pdn_stripe -grid core -layer met5 -width $edge_strap_width -spacing $edge_strap_gap \
  -pitch [expr {$edge_north - $edge_south}] -offset $edge_south -number_of_straps 4
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# partitions and SRAMs join the met5 straps over them
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells [list $linker $sram] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid blocks -layers {met4 met5}
pdngen

flow_report_area floorplan
report_design_area
flow_write_stage
