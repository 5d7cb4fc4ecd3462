# Procedures of the stage scripts of every block

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flow_need {path} {
  if {![file exists $path]} {
    error "missing input $path"
  }
  return $path
}

# technology, cells, macros and the Liberty of one corner
proc flow_read_views {corner} {
  read_lef [flow_need $::tech_lef]
  read_lef [flow_need $::cell_lef]
  foreach lef $::macro_lefs {
    read_lef [flow_need $lef]
  }
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty [flow_need $lib]
  }
}

# The SDC sources the sign-off procedures and asks whether the tree is built.
proc flow_read_sdc {path built} {
  set ::clock_tree_built $built
  read_sdc [flow_need $path]
}

proc flow_wire_rc {} {
  source $::platform/setRC.tcl
}

proc flow_start {stage} {
  set ::out [flow_env FLOW_OUT build/$::block/$stage]
  file mkdir $::out/reports
  set_thread_count [flow_env FLOW_THREADS 6]
}

proc flow_read_stage {stage} {
  set path [flow_env FLOW_IN build/$::block/$stage/$::block.odb]
  read_db [flow_need $path]
}

# conb_1 beside some cells breaks the npc.2 rule, so it is padded by a site
# on each side before every legalisation (sign-off command, notes on
# closing, sky130hd).
proc flow_legalise {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  check_placement -verbose
}

proc flow_write_stage {} {
  set name $::out/$::block
  write_db $name.odb
  write_def $name.def
  write_verilog $name.v
  write_sdc $name.sdc
}

proc flow_report_timing {tag} {
  set path $::out/reports/$tag
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $path.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $path.hold.rpt
  report_worst_slack -max -digits 3 > $path.summary.rpt
  report_worst_slack -min -digits 3 >> $path.summary.rpt
  report_tns -digits 3 >> $path.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path.electrical.rpt
}

proc flow_report_area {tag} {
  report_design_area > $::out/reports/$tag.area.rpt
  report_cell_usage >> $::out/reports/$tag.area.rpt
}

# Instances of one master, by query, in name order
proc flow_insts_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command flow_compare_names $found]
}

proc flow_compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# microns to database units, on the manufacturing grid
proc flow_dbu {microns} {
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set units [expr {round($microns * [$tech getDbUnitsPerMicron])}]
  return [expr {$grid * round(double($units) / $grid)}]
}

proc flow_um {dbu} {
  return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc flow_place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [flow_dbu $x] [flow_dbu $y]
  $inst setPlacementStatus FIRM
}

proc flow_blockage {x0 y0 x1 y1 soft} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [flow_dbu $x0] [flow_dbu $y0] [flow_dbu $x1] [flow_dbu $y1]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}

# Run-time copy of a macro's LEF for the layout tool's antenna repair and
# check. An input pin that states no gate area gets 0.06 um2 (sign-off
# command, notes on closing, sky130hd): the SRAM's LEF states none, so the
# check would pass nets into it that break the rule in the GDS.
#
# The partition's abstract states, for each input, the metal inside the
# partition by layer and the gate and diffusion areas on the layer from
# which they join the pin. The layout tool's check counts that metal from
# that layer up, as the GDS does; sign-off's check takes the gates and
# diodes as joined on every layer and counts none of the partition's metal.
# The copy asks for both: gates and diodes on every layer, and the
# partition's metal and cuts from the lowest layer on which its gates join. On
# layout N5's final DEF this copy flags the five nets that sign-off failed
# and on N4's the one that the GDS shows over the rule.
#
# The copy is rewritten whenever its content would change.
proc flow_antenna_lef {source target} {
  flow_need $source
  set level {met1 1 met2 2 met3 3 met4 4 met5 5 via 1 via2 2 via3 3 via4 4}
  set in [open $source]
  set lines [split [read $in] "\n"]
  close $in
  set text {}
  set pin {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin [list $line]
      set input 0
      set gate 0
      set join 0
      continue
    }
    if {[llength $pin] == 0} {
      lappend text $line
      continue
    }
    lappend pin $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      set input 1
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+\S+(?:\s+LAYER\s+(\S+))?\s*;} $line -> layer]} {
      set gate 1
      if {$layer ne ""} {
        if {![dict exists $level $layer]} {
          error "flow_antenna_lef: $source: pin $name states a gate area on $layer"
        }
        set join [expr {$join == 0 ? [dict get $level $layer] : min($join, [dict get $level $layer])}]
      }
    } elseif {[string trim $line] eq "END $name"} {
      foreach pin_line $pin {
        if {[regexp {^\s*ANTENNAPARTIAL(?:METAL|METALSIDE|CUT)AREA\s+\S+\s+LAYER\s+(\S+)\s*;} $pin_line -> layer]} {
          if {![dict exists $level $layer]} {
            error "flow_antenna_lef: $source: pin $name states metal on $layer"
          }
          if {[dict get $level $layer] < $join} {
            continue
          }
        }
        regsub {^(\s*ANTENNA(?:GATE|DIFF)AREA\s+\S+)\s+LAYER\s+\S+\s*;} $pin_line {\1 ;} pin_line
        lappend text $pin_line
        if {$input && !$gate && [regexp {^\s*DIRECTION\s+INPUT\s*;} $pin_line]} {
          lappend text "    ANTENNAGATEAREA 0.06 ;"
        }
      }
      set pin {}
    }
  }
  if {[llength $pin] > 0} {
    error "flow_antenna_lef: $source ends inside a pin"
  }
  set text [join $text "\n"]
  if {[file exists $target]} {
    set old [open $target]
    set same [expr {[read $old] eq $text}]
    close $old
    if {$same} {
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

# Take the rows out of a box, keeping the pieces beside it that are at least
# min_width wide. Rows give met1 rails and taps, which an area kept for
# wires must not have.
proc flow_cut_rows {x0 y0 x1 y1 min_width} {
  set block [ord::get_db_block]
  set x0 [flow_dbu $x0]
  set y0 [flow_dbu $y0]
  set x1 [flow_dbu $x1]
  set y1 [flow_dbu $y1]
  set min_width [flow_dbu $min_width]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    incr cut
    set left_sites [expr {($x0 - $row_x) / $pitch}]
    if {$left_sites * $pitch >= $min_width} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $pitch
    }
    set start [expr {$row_x + (($x1 - $row_x + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {($row_end - $start) / $pitch}]
    if {$right_sites * $pitch >= $min_width} {
      odb::dbRow_create $block ${name}_east $site $start $row_y $orient HORIZONTAL $right_sites $pitch
    }
  }
  return $cut
}

# Buffers that repair adds join no group. One whose movable neighbours are
# mostly in a group is added to it, so that legalising keeps it inside the
# region, and chains of such buffers follow over a few passes. Blocks do not
# vote, so a buffer between a partition pin and the merge joins the merge.
proc flow_join_groups {passes} {
  set block [ord::get_db_block]
  set joined 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set votes [dict create]
      set neighbours 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [[$peer getMaster] isBlock]} {
            continue
          }
          incr neighbours
          set group [$peer getGroup]
          if {$group ne "NULL"} {
            dict incr votes $group
          }
        }
      }
      dict for {group count} $votes {
        if {2 * $count > $neighbours} {
          $group addInst $inst
          incr added
        }
      }
    }
    incr joined $added
    if {$added == 0} {
      break
    }
  }
  puts "group members added: $joined"
  return $joined
}
