# Pin placement by port name, on the die edge

# Ports whose names match one of the patterns, in bus order
proc pin_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread the ports evenly between from and to (um) along one edge. North and
# south pins sit on the vertical layer, west and east pins on the horizontal
# one, and the placer moves each onto the nearest free track at the edge.
proc pin_row {names side layer from to} {
  set count [llength $names]
  if {$count == 0} {
    error "no ports for the $side edge between $from and $to"
  }
  set die [[ord::get_db_block] getDieArea]
  set x0 [flow_um [$die xMin]]
  set y0 [flow_um [$die yMin]]
  set x1 [flow_um [$die xMax]]
  set y1 [flow_um [$die yMax]]
  set step [expr {double($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      north { set location [list $along $y1] }
      south { set location [list $along $y0] }
      west  { set location [list $x0 $along] }
      east  { set location [list $x1 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
