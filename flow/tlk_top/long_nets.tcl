# Layer ranges of the top's long signal nets

# Signal nets whose pins span more than length (um, half perimeter) are held
# to layers. The range is kept in the database, so later stages and the
# buffers they add on such a net keep it.
proc flow_long_net_layers {length layers} {
  set limit [flow_dbu $length]
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {[llength $boxes] < 2} {
      continue
    }
    set xs [lmap box $boxes {$box xMin}]
    set ys [lmap box $boxes {$box yMin}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $limit} {
      lappend names [$net getName]
    }
  }
  if {[llength $names]} {
    set_net_routing -layers $layers [get_nets $names]
  }
  puts "nets over $length um held to $layers: [llength $names]"
  return [llength $names]
}
