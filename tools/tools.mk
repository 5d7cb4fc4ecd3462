# Tools of the flow, their command lines and options

# synthesis
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# The netlist is the same at any thread count. 4 is the development
# setting on the shared machine; production runs can take 8.
SYNTH_THREADS := 4

# Cells that synthesis must not use: probe and power-domain cells, the clock
# gate without a test pin, delay cells, scan and enable flip-flops (the
# layout swaps scan flops in itself), latches and the spare-cell macro.
SYNTH_DONT_USE := \
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
  sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__dlclkp_* \
  sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__clkdlybuf4s* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* \
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* \
  sky130_fd_sc_hd__macro_sparecell

# Modules are optimised across their borders and then grouped again, so the
# flat netlist gives each cell its module's path at no cost in area or
# timing. Kept borders (without -across) cost the partition 27% more cells.
SYNTH_KEEP_LINKER := -all -across
SYNTH_KEEP_TOP := -all -across

# place and route: each stage script runs in a session of its own
PNR := laypnr
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
PNR_THREADS := 4
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# simulation and equivalence, for the checks of verify.mk
SIM := poppy
EQUIV := eqcheck
