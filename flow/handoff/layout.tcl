# Hand-off views of one level from its final database: abstract, netlists,
# parasitics at every corner and the table of its pins

source [file join [file dirname [info script]] setup.tcl]
read_db [flow_need [flow_env FLOW_IN build/$block/final/$block.odb]]
set db_block [ord::get_db_block]

# abstract
write_abstract_lef -bloat_occupied_layers $out/$block.lef
handoff_stamp $out/$block.lef flow/handoff/layout.tcl
handoff_check_antennas $out/$block.lef

# netlists, for timing and with the supply pins for LVS
write_verilog $out/$block.v
write_verilog -include_pwr_gnd $out/$block.lvs.v

# pins, for the pin lists
set die [$db_block getDieArea]
set table [open $work/pins.tsv w]
puts $table [join [list die [flow_um [$die xMax]] [flow_um [$die yMax]]] "\t"]
foreach bterm [lsort -command flow_compare_names [$db_block getBTerms]] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $table [join [list pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
        [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]] "\t"]
    }
  }
}
close $table

# parasitics, one rule deck a corner
foreach {layer ohms} $cut_ohms {
  [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
}
file mkdir $out/parasitics
define_process_corner -ext_model_index 0 X
dict for {corner rc} $rc_corners {
  extract_parasitics -ext_model_file [flow_need [handoff_rules $corner]]
  write_spef [handoff_spef $corner]
}
