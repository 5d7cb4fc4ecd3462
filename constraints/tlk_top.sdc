# Bidarka-TLK top level, shared by every mode
# A mode file sets tlk_mode (func, shift, bist or flow) and sources this file.
# tlk_views 1 leaves out the port drivers, for timing views.

if {![info exists tlk_views]} {
  set tlk_views 0
}

# clock
set period [dict get {func 9.615 shift 40.0 bist 9.615 flow 9.615} $tlk_mode]
set half [expr {$period / 2.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
switch $tlk_mode {
  func {
    # Functional mode: scan and BIST are off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the SRAM ports are free and the quadrant enables work.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: the collars pass the functional requests.
    set_case_analysis 0 [get_ports bist_en]
  }
  shift {
    # Scan test: the SRAM ports stay deselected. scan_en is left live, so shift and capture are both timed.
    set_case_analysis 1 [get_ports test_mode]
    # Scan test: the collars pass the functional requests.
    set_case_analysis 0 [get_ports bist_en]
  }
  bist {
    # Memory BIST: scan is off.
    set_case_analysis 0 [get_ports scan_en]
    # Memory BIST: the SRAM ports are free for the collars.
    set_case_analysis 0 [get_ports test_mode]
    # Memory BIST: the collars drive both SRAM ports.
    set_case_analysis 1 [get_ports bist_en]
  }
  flow {
    # Layout only: scan_en stays live at the functional clock, so shift paths get hold repair.
    set_case_analysis 0 [get_ports bist_en]
    # Layout only: test_mode is a static setting that no mode times, and 0 keeps the functional SRAM paths timed.
    set_case_analysis 0 [get_ports test_mode]
  }
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# The kit marks the SRAM address and mask pins at 0.04 ns, which no cell
# meets. We hold them to the cells' own limit at the slow corner instead. A
# limit of 0.75 ns cost 3,600 repair buffers in the top's placement and
# 0.3 ns of slack.
set_max_transition 1.5 [current_design]

# drivers and loads
if {!$tlk_views} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
}
set_load 0.010 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# segments from the finders, north edge
set segments [get_ports seg_data*]
set_input_delay {*}$outside -max 3.8 $segments
set_input_delay {*}$outside -min 0.15 $segments

# tracks to the decision logic, south edge
set tracks [get_ports trk_data*]
set_output_delay {*}$outside -max 4.3 $tracks
set_output_delay {*}$outside -min 0.0 $tracks

# reset, scan and BIST pins, west edge
set west_inputs [get_ports {rst_n scan_en test_mode scan_in* bist_en bist_start}]
set_input_delay {*}$outside -max $half $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set west_outputs [get_ports {scan_out* bist_done bist_fail*}]
set_output_delay {*}$outside -max $half $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# scan_in reaches only the scan inputs of flip-flops, in the top and in the
# partitions, and scan_en = 0 leaves those unselected. The bench drives
# scan_in at random in every cycle of every functional run.
if {$tlk_mode in {func bist}} {
  set_false_path -from [get_ports scan_in*]
}

if {$tlk_mode eq "flow"} {
  # scan_en changes only at the 25 MHz shift clock, four functional periods
  # apart, so the layout mode gives its paths four cycles for setup and
  # keeps their hold checks at the launch edge. The layout mode holds
  # test_mode at 0, which also holds every scan_out at 0.
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]

  # Shift allows one shift period less the input budget, 20 ns, from
  # scan_in to the first flop of a chain. Three functional periods less the
  # layout mode's budget give 24 ns.
  set_multicycle_path -setup 3 -from [get_ports scan_in*]
  set_multicycle_path -hold 2 -from [get_ports scan_in*]
}
