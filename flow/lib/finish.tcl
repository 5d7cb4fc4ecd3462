# Procedures of the clock, route and final stages of every block

# Technology, cells, macros and the Liberty of several corners, for repair
# that sees setup at the slow corner and hold at the fast one together
proc flow_read_corners {corners} {
  define_corners {*}$corners
  read_lef [flow_need $::tech_lef]
  read_lef [flow_need $::cell_lef]
  foreach lef $::macro_lefs {
    read_lef [flow_need $lef]
  }
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner [flow_need $lib]
    }
  }
}

# Worst slack and TNS of setup and hold at each corner, one line each
proc flow_report_corners {tag corners} {
  set path $::out/reports/$tag.corners.rpt
  set file [open $path w]
  foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set hold_tns [total_negative_slack -min -corner $corner]
    set line [format "%-6s setup WNS %7.3f TNS %8.3f  hold WNS %7.3f TNS %8.3f" \
      $corner $setup $tns $hold $hold_tns]
    puts $file $line
    puts $line
  }
  close $file
}

# Hold repair's cells are found by the name prefix that repair gives them.
# Their area is measured against all standard cells but taps and fill.
proc flow_hold_share {tag prefix} {
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isBlock]} {
      continue
    }
    set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $prefix* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  set line [format "hold cells %d, %.1f um2 of %.1f um2 cell area, %.2f%%" \
    $hold_count $hold_area $cell_area $share]
  set file [open $::out/reports/$tag.hold_share.rpt w]
  puts $file $line
  close $file
  puts $line
  return $share
}
