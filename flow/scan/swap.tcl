# Swap of every flip-flop for its mux-D scan twin

# plain flop, scan twin
set scan_twins {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
  sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__sedfxbp_1
}

# The twins have two more pins (SCD, SCE), which odb's swapMaster refuses, so
# each flop is rebuilt: a new instance takes over the nets and then the old
# name, because equivalence and sign-off pair registers by name. SCE joins the
# scan enable now and SCD stays open until the chains are stitched.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $master]]
    set name [$inst getName]
    set new [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$new findITerm $pin] connect $net
    }
    if {[$inst getPlacementStatus] ne "NONE"} {
      $new setLocation {*}[$inst getLocation]
      $new setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $new rename $name
    [$new findITerm SCE] connect $enable
    incr swapped
  }

  puts "scan swap: $swapped flops"
  return $swapped
}
