# Times one level in one mode and corner with its hand-off constraints and
# parasitics, so that every written SDC is read back once before it is
# handed over: setup at the slow corner, hold at the fast one.

source [file join [file dirname [info script]] setup.tcl]
set mode [flow_env HANDOFF_MODE func]
set corner [flow_env FLOW_CORNER slow]
set side [dict get {slow max typical max fast min} $corner]

handoff_read_libs $corner
read_db [flow_need [flow_env FLOW_IN build/$block/final/$block.odb]]
read_spef [flow_need [handoff_spef $corner]]
read_sdc [flow_need $out/${block}_$mode.sdc]

set wns [worst_slack -$side]
set tns [total_negative_slack -$side]
if {![string is double -strict $wns] || abs($wns) > 1e6} {
  error "$block $mode $corner: no timed path"
}
set kind [dict get {max setup min hold} $side]
set line [format "%s %s %s %s WNS %.3f ns TNS %.3f ns" $block $mode $corner $kind $wns $tns]
set report [open $work/check_${mode}_$corner.txt w]
puts $report $line
close $report
puts $line
