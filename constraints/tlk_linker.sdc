# Bidarka-TLK linker partition, shared by every mode
# A mode file sets tlk_mode (func, shift or flow) and sources this file.
# tlk_views 1 leaves out the port drivers, for the abstract's timing views.

if {![info exists tlk_views]} {
  set tlk_views 0
}

# clock
set period [dict get {func 9.615 shift 40.0 flow 9.615} $tlk_mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
switch $tlk_mode {
  func {
    # Functional mode: the scan muxes pass functional data.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: no test override.
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Scan test. scan_en is left live, so shift and capture are both timed.
    set_case_analysis 1 [get_ports test_mode]
  }
  flow {
    # Layout only: scan_en stays live at the functional clock, so shift paths get hold repair.
    # Layout only: test_mode is static and gates only the chain outputs, so 1 keeps them timed and in the views.
    set_case_analysis 1 [get_ports test_mode]
  }
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# same design limit as the top level
set_max_transition 0.75 [current_design]

# drivers and loads
if {!$tlk_views} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets
#
# Every input and output of the partition is registered within about 50 um
# of its pin. The partition's own share of a boundary path is therefore one
# port buffer, a short wire and a flip-flop: about 0.5 ns for an input and
# 0.9 ns for an output (clock to output 0.5, buffer 0.3, wire 0.1) at the
# slow corner with derates.
#
# On the top side, cand_ and seed_ leave top registers one full cycle away:
# the crossbar station in the north band above the partition and the table
# capture registers beside its SRAM stack, at most about 450 um off, which is
# about 1.3 ns with one repeater. cfg_ and rst_n come from registers of the
# configuration decoder and the reset tree at the same distance. trk_ runs
# through the merge into its register in the south band: sector conversion,
# key compares against both neighbours and 16 cycles of history, an OR of
# the matches and the zeroing mux, plus up to 1.4 mm of wire to the far
# neighbour, planned at about 5 ns. The first top placement measured 10.7 ns
# there, which no split of the cycle covers, so it is the merge that must
# get shorter.
#
# The top has the long wires and the merge, so we give it 70% of the period
# at every port, inputs and outputs alike. In func that is 6.73 ns and leaves
# the partition 9.615 - 0.3 - 6.73 = 2.58 ns, three times what it needs. In
# shift it is 28 ns of 40: the scan pins arrive from the top's west pins at
# half the period plus up to 4 ns of wire along the strip.
#
# The minimum input delay is the fastest clock to output of a top flip-flop
# at the fast corner (dfxtp_1, 0.176 ns into 3 fF), less the early derate,
# with no credit for the wire: 0.15 ns. The minimum output delay is 0, as if
# the capturing register sat at the pin.
set top_share 0.70
set budget [expr {$top_share * $period}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# candidates, seeds, configuration and reset from the top
set inputs [get_ports {rst_n cand_* seed_* cfg_*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.15 $inputs

# tracks and duplicate keys to the merge
set tracks [get_ports trk_*]
set_output_delay {*}$outside -max $budget $tracks
set_output_delay {*}$outside -min 0.0 $tracks

# scan from the top's west pins
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0.15 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max $budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

if {$tlk_mode eq "flow"} {
  # scan_en changes and scan_out is read only at the 25 MHz shift clock,
  # four functional periods apart, so the layout mode gives these paths four
  # cycles for setup and keeps their hold checks at the launch edge.
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
  set_multicycle_path -setup 4 -to [get_ports scan_out*]
  set_multicycle_path -hold 3 -to [get_ports scan_out*]
}
