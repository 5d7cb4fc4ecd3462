# Constraints of one level in one mode as read on the final layout, and the
# value that the mode holds on each port

source [file join [file dirname [info script]] setup.tcl]
set mode [flow_env HANDOFF_MODE func]

# Slow and fast corners are loaded together, so that the budgets' reference
# register is the one nearest the mean clock arrival at both.
define_corners slow fast
handoff_read_libs slow 1
handoff_read_libs fast 1
read_db [flow_need [flow_env FLOW_IN build/$block/final/$block.odb]]
read_spef -corner slow [flow_need [handoff_spef slow]]
read_spef -corner fast [flow_need [handoff_spef fast]]
flow_read_sdc constraints/${block}_$mode.sdc 1
if {$block eq "tlk_top" && $mode in {func bist}} {
  read_sdc [flow_need constraints/tlk_top_static.sdc]
}
set_propagated_clock [all_clocks]

# The written file names the slow library in every set_driving_cell, which
# a session with the fast corner alone would not find, so the name is
# dropped. The line that lists the session's libraries goes too.
set sdc [flow_env HANDOFF_SDC $out/${block}_$mode.sdc]
write_sdc $sdc
handoff_stamp $sdc flow/handoff/constraints.tcl
set in [open $sdc]
set lines [split [read $in] "\n"]
close $in
set output [open $sdc.part w]
foreach line [lrange $lines 0 end-1] {
  if {[string match "# libraries:*" $line]} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $output $line
}
close $output
file rename -force $sdc.part $sdc

# port values in the mode: 0 or 1 where case analysis fixes them, else X
set table [open [flow_env HANDOFF_PORTS $work/ports_$mode.tsv] w]
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  with_output_to_variable value {report_constant [get_ports $port]}
  puts $table "$port\t[lindex $value 1]"
}
close $table
