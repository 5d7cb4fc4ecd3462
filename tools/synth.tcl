# Synthesis of one level at the slow corner
# make sets SYNTH_TOP, SYNTH_FILES, SYNTH_BLACKBOX, SYNTH_LIBS, SYNTH_LEFS,
# SYNTH_DONT_USE, SYNTH_SDC, SYNTH_THREADS, SYNTH_KEEP and SYNTH_OUT.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries, the cells first since they set the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# sources
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Registers keep their names and are never merged, dropped as constant or
# stored inverted, so that the sign-off RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}
set_thread_count $::env(SYNTH_THREADS)

set_reset_inputs rst_n

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The port budgets count from the mean clock arrival at the registers, so
# the depth of the clock tree must not be charged to the ports here.
set_clock_latency 0 [all_clocks]

synthesize

# reports and netlist
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_cell_usage > $out/modules.txt
report_estimate > $out/estimate.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist -flat -paths $out/$top.v
