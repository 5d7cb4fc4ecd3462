# Bidarka-TLK build: synthesis, layout stages and the checks that CI runs

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/verify.mk

BUILD ?= build
RTL_DIR ?= rtl
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# kit views
KIT := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LIB_TYPICAL := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CELL_LIB_FAST := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS := $(PLATFORM)/gds/sky130_fd_sc_hd.gds
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF := $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
SRAM_LIB_KIT := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# The SRAM's address and mask pins carry a 0.04 ns slew limit that no cell
# meets. Synthesis and layout read this copy without it; the SDC holds
# those pins to the design limit instead.
SRAM_LIB := $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib

# sources, as the design descriptions list them
LINKER_RTL := $(patsubst rtl/%,$(RTL_DIR)/%,$(shell python3 scripts/design_files.py designs/tlk_linker.json))
TOP_RTL := $(patsubst rtl/%,$(RTL_DIR)/%,$(shell python3 scripts/design_files.py designs/tlk_top.json))

LINKER := $(BUILD)/tlk_linker
SIGNOFF_JOBS ?= 4
KLAYOUT ?= klayout
TOP := $(BUILD)/tlk_top

.PHONY: all ci cases synth synth-linker synth-top place-linker abstract-linker place-top clock-top groute-top route-top eco-top final-top \
        clock-linker route-linker final-linker abstract-linker-final signoff-linker layout-linker \
        early early-linker early-top check-floorplan layout-top signoff-quick check-cases scan-chains clean-front FORCE

all: synth

ci: check-cases synth-linker synth-top scan-chains place-linker final-linker abstract-linker-final place-top early \
    check-floorplan final-top layout-linker layout-top check-antennas equiv sim-fourstate sim-scan sim-bist-gates sim-linker formal-mutants signoff-quick

# test cases from the reference model
cases: $(BUILD)/cases/done

$(BUILD)/cases/inputs.sha: FORCE
	@scripts/stamp $@ $(wildcard model/*.py) rtl/tlk_pkg.sv

$(BUILD)/cases/done: $(BUILD)/cases/inputs.sha
	python3 model/gen_cases.py
	python3 model/linker_vectors.py
	touch $@

# run-time SRAM view
$(SRAM_LIB): $(SRAM_LIB_KIT)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	! grep -q 'max_transition *: *0\.04' $@
	test $$(grep -c 'pin *(' $@) -eq $$(grep -c 'pin *(' $<)

# synthesis
SYNTH_STAMP_VALUES = -- "$(SYNTH_VERSION)" "$(SYNTH_DONT_USE)" "$(SYNTH_KEEP_LINKER)" "$(SYNTH_KEEP_TOP)"

synth: synth-linker synth-top
synth-linker: $(LINKER)/synth/tlk_linker.v
synth-top: $(TOP)/synth/tlk_top.v

$(LINKER)/synth/inputs.sha: FORCE
	@scripts/stamp $@ $(LINKER_RTL) tools/synth.tcl constraints/tlk_linker.sdc constraints/tlk_linker_func.sdc \
	  $(SIGNOFF_SDC) $(CELL_LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(SYNTH_STAMP_VALUES)

$(LINKER)/synth/tlk_linker.v: $(LINKER)/synth/inputs.sha
	SYNTH_TOP=tlk_linker SYNTH_OUT=$(@D) SYNTH_FILES="$(LINKER_RTL)" SYNTH_BLACKBOX= \
	SYNTH_LIBS="$(CELL_LIB_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP="$(SYNTH_KEEP_LINKER)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SDC=constraints/tlk_linker_func.sdc \
	$(SYNTH_RUN) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	awk -v level=tlk_linker -f scripts/cell_counts.awk $(@D)/cells.txt > $(@D)/counts.txt
	cat $(@D)/counts.txt

# The top is built with the partition as a black box from its RTL ports,
# and with the SRAM's Liberty read last.
$(TOP)/synth/inputs.sha: FORCE
	@scripts/stamp $@ $(TOP_RTL) tools/synth.tcl constraints/tlk_top.sdc constraints/tlk_top_func.sdc \
	  $(SIGNOFF_SDC) $(CELL_LIB_SLOW) $(SRAM_LIB_KIT) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SYNTH_STAMP_VALUES)

$(TOP)/synth/tlk_top.v: $(TOP)/synth/inputs.sha $(SRAM_LIB)
	SYNTH_TOP=tlk_top SYNTH_OUT=$(@D) SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOX=tlk_linker \
	SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP="$(SYNTH_KEEP_TOP)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SDC=constraints/tlk_top_func.sdc \
	$(SYNTH_RUN) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	awk -v level=tlk_top -f scripts/cell_counts.awk $(@D)/cells.txt > $(@D)/counts.txt
	cat $(@D)/counts.txt

# scan chains from the flop counts: at most 1,000 flops a chain
scan-chains: $(LINKER)/synth/tlk_linker.v $(TOP)/synth/tlk_top.v
	scripts/scan_chains.sh $(LINKER)/synth/counts.txt $(RTL_DIR)/tlk_pkg.sv SCAN_LINKER
	scripts/scan_chains.sh $(TOP)/synth/counts.txt $(RTL_DIR)/tlk_pkg.sv SCAN_TOP

# layout stages: each script runs in a session of its own, with its inputs
# and output folder in the environment, and writes a database, a DEF,
# a netlist, an SDC and reports
FLOW_COMMON := $(wildcard flow/lib/*.tcl flow/scan/*.tcl)
LINKER_FLOW := flow/tlk_linker/setup.tcl $(FLOW_COMMON) constraints/tlk_linker.sdc constraints/tlk_linker_flow.sdc $(SIGNOFF_SDC)
TOP_FLOW := flow/tlk_top/setup.tcl flow/tlk_top/scan_order.tcl $(FLOW_COMMON) constraints/tlk_top.sdc constraints/tlk_top_flow.sdc $(SIGNOFF_SDC)
FLOW_ENV = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) FLOW_THREADS=$(PNR_THREADS) FLOW_OUT=$(@D)
LAYOUT_LOG = > $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }

place-linker: $(LINKER)/place/tlk_linker.def
abstract-linker: $(LINKER)/abstract/tlk_linker.lef
place-top: $(TOP)/place/tlk_top.def

$(LINKER)/floorplan/inputs.sha: $(LINKER)/synth/tlk_linker.v FORCE
	@scripts/stamp $@ $< flow/tlk_linker/floorplan.tcl $(LINKER_FLOW) -- "$(PNR_VERSION)"

$(LINKER)/floorplan/tlk_linker.def: $(LINKER)/floorplan/inputs.sha
	$(FLOW_ENV) FLOW_NETLIST=$(LINKER)/synth/tlk_linker.v FLOW_SDC=constraints/tlk_linker_flow.sdc \
	$(PNR_RUN) flow/tlk_linker/floorplan.tcl $(LAYOUT_LOG)

$(LINKER)/place/inputs.sha: $(LINKER)/floorplan/tlk_linker.def FORCE
	@scripts/stamp $@ $(LINKER)/floorplan/tlk_linker.odb flow/tlk_linker/place.tcl $(LINKER_FLOW) -- "$(PNR_VERSION)"

$(LINKER)/place/tlk_linker.def: $(LINKER)/place/inputs.sha
	$(FLOW_ENV) FLOW_IN=$(LINKER)/floorplan/tlk_linker.odb FLOW_SDC=constraints/tlk_linker_flow.sdc \
	$(PNR_RUN) flow/tlk_linker/place.tcl $(LAYOUT_LOG)

# one session a corner, so that each view has its own corner's delays
$(LINKER)/abstract/inputs.sha: $(LINKER)/place/tlk_linker.def FORCE
	@scripts/stamp $@ $(LINKER)/place/tlk_linker.odb flow/tlk_linker/abstract.tcl constraints/tlk_linker_views.sdc \
	  $(LINKER_FLOW) -- "$(PNR_VERSION)"

$(LINKER)/abstract/tlk_linker.lef: $(LINKER)/abstract/inputs.sha
	for corner in slow typical fast; do \
	  $(FLOW_ENV) FLOW_IN=$(LINKER)/place/tlk_linker.odb FLOW_SOURCE_STAGE=place FLOW_CORNER=$$corner \
	  FLOW_VIEWS_SDC=constraints/tlk_linker_views.sdc \
	  $(PNR_RUN) flow/tlk_linker/abstract.tcl > $(@D)/log_$$corner.txt 2>&1 || { tail -30 $(@D)/log_$$corner.txt; exit 1; }; \
	done

# Partition back end: tree, route and final views. These layout runs take
# six threads, pinned here and kept from the stages that they depend on.
clock-linker: $(LINKER)/clock/tlk_linker.def
route-linker: $(LINKER)/route/tlk_linker.def
final-linker: $(LINKER)/final/tlk_linker.gds
abstract-linker-final: $(LINKER)/abstract_final/tlk_linker.lef

LINKER_BACK := $(LINKER)/clock/tlk_linker.def $(LINKER)/route/tlk_linker.def \
  $(LINKER)/final/tlk_linker.def $(LINKER)/abstract_final/tlk_linker.lef
$(LINKER_BACK): private PNR_THREADS := 6

$(LINKER)/clock/inputs.sha: $(LINKER)/place/tlk_linker.def FORCE
	@scripts/stamp $@ $(LINKER)/place/tlk_linker.odb flow/tlk_linker/clock.tcl $(LINKER_FLOW) -- "$(PNR_VERSION)"

$(LINKER)/clock/tlk_linker.def: $(LINKER)/clock/inputs.sha
	$(FLOW_ENV) FLOW_IN=$(LINKER)/place/tlk_linker.odb FLOW_SDC=constraints/tlk_linker_flow.sdc \
	$(PNR_RUN) flow/tlk_linker/clock.tcl $(LAYOUT_LOG)

$(LINKER)/route/inputs.sha: $(LINKER)/clock/tlk_linker.def FORCE
	@scripts/stamp $@ $(LINKER)/clock/tlk_linker.odb flow/tlk_linker/route.tcl $(LINKER_FLOW) -- "$(PNR_VERSION)"

$(LINKER)/route/tlk_linker.def: $(LINKER)/route/inputs.sha
	$(FLOW_ENV) FLOW_IN=$(LINKER)/clock/tlk_linker.odb FLOW_SDC=constraints/tlk_linker_flow.sdc \
	$(PNR_RUN) flow/tlk_linker/route.tcl $(LAYOUT_LOG)

$(LINKER)/final/inputs.sha: $(LINKER)/route/tlk_linker.def FORCE
	@scripts/stamp $@ $(LINKER)/route/tlk_linker.odb flow/tlk_linker/final.tcl $(LINKER_FLOW) -- "$(PNR_VERSION)"

$(LINKER)/final/tlk_linker.def: $(LINKER)/final/inputs.sha
	$(FLOW_ENV) FLOW_IN=$(LINKER)/route/tlk_linker.odb FLOW_SDC=constraints/tlk_linker_flow.sdc \
	$(PNR_RUN) flow/tlk_linker/final.tcl $(LAYOUT_LOG)

# GDS from the final DEF and the kit's cells, with the pins drawn on their metal
$(LINKER)/final/tlk_linker.gds: $(LINKER)/final/tlk_linker.def flow/lib/stream_gds.py
	$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd def=$< -rd out=$@ -rd lyt=$(PLATFORM)/sky130hd.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF)" -rd cells="$(CELL_GDS)"

# views of the routed partition, one session a corner as for the placed ones
$(LINKER)/abstract_final/inputs.sha: $(LINKER)/final/tlk_linker.def FORCE
	@scripts/stamp $@ $(LINKER)/final/tlk_linker.odb flow/tlk_linker/abstract.tcl constraints/tlk_linker_views.sdc \
	  $(LINKER_FLOW) -- "$(PNR_VERSION)"

$(LINKER)/abstract_final/tlk_linker.lef: $(LINKER)/abstract_final/inputs.sha
	for corner in slow typical fast; do \
	  $(FLOW_ENV) FLOW_IN=$(LINKER)/final/tlk_linker.odb FLOW_SOURCE_STAGE=final FLOW_CORNER=$$corner \
	  FLOW_VIEWS_SDC=constraints/tlk_linker_views.sdc \
	  $(PNR_RUN) flow/tlk_linker/abstract.tcl > $(@D)/log_$$corner.txt 2>&1 || { tail -30 $(@D)/log_$$corner.txt; exit 1; }; \
	done

# The top reads the routed partition's views, whose clock-to-output and
# setup arcs hold the partition's own clock tree.
LINKER_VIEWS := $(LINKER)/abstract_final
TOP_VIEWS_ENV = FLOW_LINKER_VIEWS=$(LINKER_VIEWS) FLOW_VIEWS=$(TOP)/views FLOW_SRAM_LIB=$(SRAM_LIB)

$(TOP)/floorplan/inputs.sha: $(TOP)/synth/tlk_top.v $(LINKER_VIEWS)/tlk_linker.lef $(SRAM_LIB) FORCE
	@scripts/stamp $@ $(TOP)/synth/tlk_top.v $(LINKER_VIEWS)/tlk_linker.lef \
	  $(foreach corner,slow typical fast,$(LINKER_VIEWS)/tlk_linker_$(corner).lib) $(SRAM_LIB) \
	  flow/tlk_top/floorplan.tcl $(TOP_FLOW) -- "$(PNR_VERSION)"

$(TOP)/floorplan/tlk_top.def: $(TOP)/floorplan/inputs.sha
	$(FLOW_ENV) FLOW_NETLIST=$(TOP)/synth/tlk_top.v FLOW_SDC=constraints/tlk_top_flow.sdc \
	$(TOP_VIEWS_ENV) \
	$(PNR_RUN) flow/tlk_top/floorplan.tcl $(LAYOUT_LOG)

# The top's global route overflow spreads from about 200 to 3,000 tracks
# over placement seeds 1 to 5, and seed 3 gave the least.
TOP_SEED ?= 3

$(TOP)/place/inputs.sha: $(TOP)/floorplan/tlk_top.def FORCE
	@scripts/stamp $@ $(TOP)/floorplan/tlk_top.odb flow/tlk_top/place.tcl $(TOP_FLOW) -- "$(PNR_VERSION)" "$(TOP_SEED)"

$(TOP)/place/tlk_top.def: $(TOP)/place/inputs.sha
	$(FLOW_ENV) FLOW_IN=$(TOP)/floorplan/tlk_top.odb FLOW_SDC=constraints/tlk_top_flow.sdc FLOW_SEED=$(TOP_SEED) \
	$(TOP_VIEWS_ENV) \
	$(PNR_RUN) flow/tlk_top/place.tcl $(LAYOUT_LOG)

clock-top: $(TOP)/clock/tlk_top.def

$(TOP)/clock/inputs.sha: $(TOP)/place/tlk_top.def FORCE
	@scripts/stamp $@ $(TOP)/place/tlk_top.odb flow/tlk_top/clock.tcl $(TOP_FLOW) -- "$(PNR_VERSION)"

$(TOP)/clock/tlk_top.def: $(TOP)/clock/inputs.sha
	$(FLOW_ENV) FLOW_IN=$(TOP)/place/tlk_top.odb FLOW_SDC=constraints/tlk_top_flow.sdc \
	$(TOP_VIEWS_ENV) \
	$(PNR_RUN) flow/tlk_top/clock.tcl $(LAYOUT_LOG)

groute-top: $(TOP)/groute/tlk_top.def
route-top: $(TOP)/route/tlk_top.def
eco-top: $(TOP)/eco/tlk_top.def
final-top: $(TOP)/final/tlk_top.gds

$(TOP)/groute/inputs.sha: $(TOP)/clock/tlk_top.def FORCE
	@scripts/stamp $@ $(TOP)/clock/tlk_top.odb flow/tlk_top/groute.tcl flow/tlk_top/limits.tcl $(TOP_FLOW) -- "$(PNR_VERSION)"

$(TOP)/groute/tlk_top.def: $(TOP)/groute/inputs.sha
	$(FLOW_ENV) FLOW_IN=$(TOP)/clock/tlk_top.odb FLOW_SDC=constraints/tlk_top_flow.sdc $(TOP_VIEWS_ENV) \
	$(PNR_RUN) flow/tlk_top/groute.tcl $(LAYOUT_LOG)

$(TOP)/route/inputs.sha: $(TOP)/groute/tlk_top.def FORCE
	@scripts/stamp $@ $(TOP)/groute/tlk_top.odb flow/tlk_top/route.tcl $(TOP_FLOW) -- "$(PNR_VERSION)"

$(TOP)/route/tlk_top.def: $(TOP)/route/inputs.sha
	$(FLOW_ENV) FLOW_IN=$(TOP)/groute/tlk_top.odb FLOW_SDC=constraints/tlk_top_flow.sdc $(TOP_VIEWS_ENV) \
	$(PNR_RUN) flow/tlk_top/route.tcl $(LAYOUT_LOG)

# Repair on the routed database: timing on extracted wires, antennas and
# the router's last markers
$(TOP)/eco/inputs.sha: $(TOP)/route/tlk_top.def FORCE
	@scripts/stamp $@ $(TOP)/route/tlk_top.odb flow/tlk_top/eco.tcl flow/tlk_top/limits.tcl $(TOP_FLOW) -- "$(PNR_VERSION)"

$(TOP)/eco/tlk_top.def: $(TOP)/eco/inputs.sha
	$(FLOW_ENV) FLOW_IN=$(TOP)/route/tlk_top.odb FLOW_SDC=constraints/tlk_top_flow.sdc $(TOP_VIEWS_ENV) \
	$(PNR_RUN) flow/tlk_top/eco.tcl $(LAYOUT_LOG)

$(TOP)/final/inputs.sha: $(TOP)/eco/tlk_top.def FORCE
	@scripts/stamp $@ $(TOP)/eco/tlk_top.odb flow/tlk_top/final.tcl $(TOP_FLOW) -- "$(PNR_VERSION)"

$(TOP)/final/tlk_top.def: $(TOP)/final/inputs.sha
	$(FLOW_ENV) FLOW_IN=$(TOP)/eco/tlk_top.odb FLOW_SDC=constraints/tlk_top_flow.sdc $(TOP_VIEWS_ENV) \
	$(PNR_RUN) flow/tlk_top/final.tcl $(LAYOUT_LOG)

TOP_BACK := $(TOP)/groute/tlk_top.def $(TOP)/route/tlk_top.def $(TOP)/eco/tlk_top.def $(TOP)/final/tlk_top.def
$(TOP_BACK): private PNR_THREADS := 8

# The top's GDS takes the SRAM's and the routed partition's layouts in. The
# reader takes LEF paths from the DEF's folder, so the macros' are absolute.
SRAM_GDS := $(KIT)/sky130_sram_macros/gds/$(SRAM).gds
$(TOP)/final/tlk_top.gds: $(TOP)/final/tlk_top.def $(LINKER)/final/tlk_linker.gds flow/lib/stream_gds.py
	$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd def=$< -rd out=$@ -rd lyt=$(PLATFORM)/sky130hd.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(abspath $(TOP)/views/$(SRAM).lef $(TOP)/views/tlk_linker.lef)" \
	  -rd cells="$(CELL_GDS) $(SRAM_GDS) $(LINKER)/final/tlk_linker.gds"

# sign-off checks of the constraints on each level's placed DEF
early: early-linker early-top

early-linker: $(LINKER)/place/tlk_linker.def
	signoff run signoff/tlk_linker.toml --early $< --out $(BUILD)/signoff/tlk_linker.early

early-top: $(TOP)/place/tlk_top.def
	signoff run signoff/tlk_top.toml --early $< --out $(BUILD)/signoff/tlk_top.early

# Sign-off's layout and timing groups on the routed partition, which CI runs:
# a router violation, an open, an illegal cell or macro, an unconnected
# supply, an unmatched constraint or negative slack fails unless
# signoff/pending lists it.
layout-linker: $(LINKER)/final/tlk_linker.gds
	signoff run signoff/tlk_linker.toml --only placement,macros,grid,routing,antenna,sdc,constrained,exceptions,slack \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tlk_linker.layout

layout-top: $(TOP)/final/tlk_top.gds
	signoff run signoff/tlk_top.toml --only placement,macros,grid,routing,antenna,sdc,constrained,exceptions,slack \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tlk_top.layout

# full sign-off of the routed partition
signoff-linker: $(LINKER)/final/tlk_linker.gds
	signoff run signoff/tlk_linker.toml -j 6 --out $(BUILD)/signoff/tlk_linker

# floorplan and scan targets of the placed levels
FLOORPLAN_CHECK := scripts/check_floorplan.tcl

check-floorplan: $(LINKER)/place/tlk_linker.def $(TOP)/place/tlk_top.def
	mkdir -p $(BUILD)/check
	for block in tlk_linker tlk_top; do \
	  CHECK_BLOCK=$$block CHECK_DEF=$(BUILD)/$$block/place/$$block.def CHECK_NETLIST=$(BUILD)/$$block/synth/$$block.v \
	  $(TOP_VIEWS_ENV) $(PNR_RUN) $(FLOORPLAN_CHECK) > $(BUILD)/check/$$block.log 2>&1 || { tail -30 $(BUILD)/check/$$block.log; exit 1; }; \
	  grep -c '^ok ' $(BUILD)/check/$$block.log | sed "s/^/check-floorplan: $$block checks passed: /"; \
	done

signoff-quick:
	signoff run signoff/tlk_linker.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tlk_linker.quick
	signoff run signoff/tlk_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tlk_top.quick

# The committed cases must be what the model writes, and the model's own tests must pass.
check-cases: cases
	git diff --exit-code --stat -- tests/cases tests/linker
	test -z "$$(git status --porcelain -- tests/cases tests/linker)"
	python3 -m pytest -q model

# Checks beside sign-off: equivalence of each level's netlist with its RTL,
# the bench in four states on RTL and gates, a shift through every scan
# chain, and the BIST runs on gates. The netlists can be overridden, for
# example with the routed ones.
.PHONY: equiv sim-fourstate sim-scan sim-bist-gates sim-linker

VERIFY := $(BUILD)/verify
EQUIV_LINKER_NETLIST ?= $(LINKER)/final/tlk_linker.v
EQUIV_TOP_NETLIST ?= $(TOP)/final/tlk_top.v
GATES_LINKER_NETLIST ?= $(LINKER)/synth/tlk_linker.v
GATES_TOP_NETLIST ?= $(TOP)/synth/tlk_top.v
SCAN_LINKER_NETLIST ?= $(LINKER)/place/tlk_linker.v
SCAN_TOP_NETLIST ?= $(TOP)/place/tlk_top.v
SRAM_MODEL := tb/models/$(SRAM).sv
BENCH_RTL := $(TOP_RTL) $(SRAM_MODEL) tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/tlk_tb.sv
# the partition's own bench, at its pins
LINKER_BENCH_RTL := $(LINKER_RTL) tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/tlk_linker_tb.sv
sim-linker: cases
	$(VERIFY_ENV) SIM_TOP=tlk_linker_tb SIM_FILES="$(LINKER_BENCH_RTL)" \
	  $(SIM_BENCH_RUN) $(VERIFY)/linker rtl traffic=+test=traffic params=+test=params wrap=+test=wrap

BENCH_GATES = $(RTL_DIR)/tlk_pkg.sv $(GATES_LINKER_NETLIST) $(GATES_TOP_NETLIST) $(SRAM_MODEL) tb/tlk_tb.sv

$(LINKER)/place/tlk_linker.v: $(LINKER)/place/tlk_linker.def ;
$(LINKER)/final/tlk_linker.v: $(LINKER)/final/tlk_linker.def ;
$(TOP)/place/tlk_top.v: $(TOP)/place/tlk_top.def ;
$(TOP)/final/tlk_top.v: $(TOP)/final/tlk_top.def ;

equiv: $(EQUIV_LINKER_NETLIST) $(EQUIV_TOP_NETLIST)
	$(VERIFY_ENV) EQUIV_RTL="$(LINKER_RTL)" EQUIV_LIBS="$(CELL_LIB_SLOW)" EQUIV_BLACKBOX= EQUIV_MODE=$(EQUIV_MODE_LINKER) \
	  $(EQUIV_RUN) tlk_linker $(EQUIV_LINKER_NETLIST) $(VERIFY)/equiv/tlk_linker
	$(VERIFY_ENV) EQUIV_RTL="$(TOP_RTL)" EQUIV_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_KIT)" EQUIV_BLACKBOX=tlk_linker \
	  EQUIV_MODE=$(EQUIV_MODE_TOP) $(EQUIV_RUN) tlk_top $(EQUIV_TOP_NETLIST) $(VERIFY)/equiv/tlk_top

sim-fourstate: $(GATES_LINKER_NETLIST) $(GATES_TOP_NETLIST)
	$(VERIFY_ENV) SIM_FILES="$(BENCH_RTL) tools/sim/tlk_xwatch.sv" SIM_REQUIRE='^XWATCH start_unknown_bits' \
	  $(SIM_BENCH_RUN) $(VERIFY)/fourstate/rtl rtl reset=+test=reset workload=+test=workload
	$(VERIFY_ENV) SIM_FILES="$(BENCH_GATES) tools/sim/tlk_xwatch.sv" SIM_REQUIRE='^XWATCH start_unknown_bits' \
	  $(SIM_BENCH_RUN) $(VERIFY)/fourstate/gates gates reset=+test=reset workload=+test=workload

sim-scan: $(SCAN_LINKER_NETLIST) $(SCAN_TOP_NETLIST)
	$(VERIFY_ENV) RTL_DIR=$(RTL_DIR) $(SIM_SCAN_RUN) tlk_linker $(SCAN_LINKER_NETLIST) $(VERIFY)/scan/tlk_linker
	$(VERIFY_ENV) RTL_DIR=$(RTL_DIR) $(SIM_SCAN_RUN) tlk_top $(SCAN_TOP_NETLIST) $(VERIFY)/scan/tlk_top $(SCAN_LINKER_NETLIST)

# the bench's BIST runs as the design description lists them, faults included
sim-bist-gates: $(GATES_LINKER_NETLIST) $(GATES_TOP_NETLIST)
	$(VERIFY_ENV) SIM_FILES="$(BENCH_GATES) tools/sim/tlk_bistwatch.sv" SIM_REQUIRE='^BISTWATCH PASS$$' \
	  $(SIM_BENCH_RUN) $(VERIFY)/bist gates $(shell python3 scripts/bench_runs.py designs/tlk_top.json bist)

clean-front:
	rm -rf $(LINKER)/synth $(TOP)/synth $(BUILD)/views

FORCE:

include scripts/checks.mk
include scripts/handoff.mk
include formal/mutants/mutants.mk
