# Checks of the routed levels beside sign-off's own, and the whole sign-off run.
# The Makefile includes this file after its own variables and targets.

.PHONY: check-flat check-hold-share check-antennas check-floorplan-final signoff

CHECKS := $(BUILD)/check

# Flat timing: one session for each mode, corner and check, on both levels'
# final netlists and the parasitics that sign-off extracted for each level.
# Setup is timed at the slow corner, hold at both.
FLAT := $(CHECKS)/flat
FLAT_MODES := func shift bist
FLAT_CHECKS := slow_setup slow_hold fast_hold
FLAT_LINKER_NETLIST ?= $(LINKER)/final/tlk_linker.v
FLAT_TOP_NETLIST ?= $(TOP)/final/tlk_top.v
FLAT_LINKER_PARASITICS ?= $(BUILD)/signoff/tlk_linker/parasitics
FLAT_TOP_PARASITICS ?= $(BUILD)/signoff/tlk_top/parasitics
FLAT_LIB_slow := $(CELL_LIB_SLOW)
FLAT_LIB_fast := $(CELL_LIB_FAST)
FLAT_SPEF_slow := ss_100C_1v60.spef
FLAT_SPEF_fast := ff_n40C_1v95.spef
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach check,$(FLAT_CHECKS),$(FLAT)/$(mode)_$(check).rpt))

# A failed run leaves its verdict in the report, and the summary judges all.
$(FLAT)/%.rpt: $(SRAM_LIB) FORCE
	mkdir -p $(@D)
	rm -f $@
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_CHECK=$(word 3,$(subst _, ,$*)) \
	FLAT_CELL_LIB=$(FLAT_LIB_$(word 2,$(subst _, ,$*))) FLAT_SRAM_LIB=$(SRAM_LIB) \
	FLAT_LINKER_NETLIST=$(FLAT_LINKER_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_LINKER_SPEF=$(FLAT_LINKER_PARASITICS)/$(FLAT_SPEF_$(word 2,$(subst _, ,$*))) \
	FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_$(word 2,$(subst _, ,$*))) FLAT_REPORT=$@ \
	$(PNR_RUN) scripts/flat_timing.tcl > $(@:.rpt=.log) 2>&1 || tail -1 $(@:.rpt=.log)

# Each session takes the router's whole thread count, so they run one at a time.
.NOTPARALLEL: check-flat

check-flat: $(FLAT_REPORTS)
	python3 scripts/flat_summary.py $(FLAT_REPORTS) | tee $(FLAT)/summary.txt

# Hold-fix share of each level's final layout
HOLD_SHARE_LINKER_DEF ?= $(LINKER)/final/tlk_linker.def
HOLD_SHARE_TOP_DEF ?= $(TOP)/final/tlk_top.def
HOLD_SHARE_LEFS := $(foreach lef,$(TECH_LEF) $(CELL_LEF),--lef $(lef))

check-hold-share:
	mkdir -p $(CHECKS)
	status=0; \
	python3 scripts/hold_share.py --block tlk_linker --def $(HOLD_SHARE_LINKER_DEF) $(HOLD_SHARE_LEFS) \
	  > $(CHECKS)/hold_share_tlk_linker.txt || status=1; \
	python3 scripts/hold_share.py --block tlk_top --def $(HOLD_SHARE_TOP_DEF) $(HOLD_SHARE_LEFS) \
	  --lef $(TOP)/views/$(SRAM).lef --lef $(TOP)/views/tlk_linker.lef > $(CHECKS)/hold_share_tlk_top.txt || status=1; \
	grep -h '^check' $(CHECKS)/hold_share_tlk_linker.txt $(CHECKS)/hold_share_tlk_top.txt; \
	exit $$status

# Antennas of each level's final layout, with the top's macros read from
# the flow's run-time copies of their LEFs
ANTENNA_LINKER_DEF ?= $(LINKER)/final/tlk_linker.def
ANTENNA_TOP_DEF ?= $(TOP)/final/tlk_top.def
ANTENNA_LINKER_LEFS := $(TECH_LEF) $(CELL_LEF)
ANTENNA_TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(TOP)/views/$(SRAM).lef $(TOP)/views/tlk_linker.lef

check-antennas:
	mkdir -p $(CHECKS)
	status=0; \
	ANTENNA_DEF=$(ANTENNA_LINKER_DEF) ANTENNA_LEFS="$(ANTENNA_LINKER_LEFS)" ANTENNA_REPORT=$(CHECKS)/antenna_tlk_linker.rpt \
	  $(PNR_RUN) scripts/check_antennas.tcl > $(CHECKS)/antenna_tlk_linker.log 2>&1 || status=1; \
	ANTENNA_DEF=$(ANTENNA_TOP_DEF) ANTENNA_LEFS="$(ANTENNA_TOP_LEFS)" ANTENNA_REPORT=$(CHECKS)/antenna_tlk_top.rpt \
	  $(PNR_RUN) scripts/check_antennas.tcl > $(CHECKS)/antenna_tlk_top.log 2>&1 || status=1; \
	grep -h -i '^check-antennas\|^over the rule\|error' $(CHECKS)/antenna_tlk_linker.log $(CHECKS)/antenna_tlk_top.log; \
	exit $$status

# The placed levels' floorplan check, on the final layouts
check-floorplan-final:
	mkdir -p $(CHECKS)
	status=0; \
	results=; \
	for block in tlk_linker tlk_top; do \
	  log=$(CHECKS)/floorplan_final_$$block.log; \
	  CHECK_BLOCK=$$block CHECK_DEF=$(BUILD)/$$block/final/$$block.def CHECK_NETLIST=$(BUILD)/$$block/synth/$$block.v \
	  $(TOP_VIEWS_ENV) $(PNR_RUN) $(FLOORPLAN_CHECK) > $$log 2>&1 || status=1; \
	  results="$$results $$block: $$(tail -1 $$log);"; \
	done; \
	echo "check-floorplan-final:$$results"; \
	exit $$status

# Whole sign-off of both levels, then our own checks and the gate-level
# simulations on the routed netlists. Every step runs whatever the others
# gave, and the target fails at the end if any step failed.
SIGNOFF_LOGS := $(CHECKS)/signoff
SIGNOFF_RUN := signoff run
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ROUTED_NETLISTS := SCAN_LINKER_NETLIST=$(LINKER)/final/tlk_linker.v SCAN_TOP_NETLIST=$(TOP)/final/tlk_top.v \
  GATES_LINKER_NETLIST=$(LINKER)/final/tlk_linker.v GATES_TOP_NETLIST=$(TOP)/final/tlk_top.v

# Each step's line ends with its log's last line other than make's own.
signoff_step = $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 && result=pass || result=FAIL; \
  echo "signoff: $(1) $$result: $$(grep -v '^make' $(SIGNOFF_LOGS)/$(1).log | tail -1)" >> $(SIGNOFF_LOGS)/summary.txt

signoff: final-linker abstract-linker-final final-top handoff
	mkdir -p $(SIGNOFF_LOGS)
	rm -f $(SIGNOFF_LOGS)/summary.txt
	$(call signoff_step,tlk_linker,$(SIGNOFF_RUN) signoff/tlk_linker.toml -j 6 --out $(BUILD)/signoff/tlk_linker)
	$(call signoff_step,tlk_top,$(SIGNOFF_RUN) signoff/tlk_top.toml -j 6 --out $(BUILD)/signoff/tlk_top)
	$(call signoff_step,check-flat,$(CHECKS_MAKE) check-flat)
	$(call signoff_step,check-hold-share,$(CHECKS_MAKE) check-hold-share)
	$(call signoff_step,check-antennas,$(CHECKS_MAKE) check-antennas)
	$(call signoff_step,check-floorplan-final,$(CHECKS_MAKE) check-floorplan-final)
	$(call signoff_step,sim-scan,$(CHECKS_MAKE) sim-scan $(ROUTED_NETLISTS))
	$(call signoff_step,sim-fourstate,$(CHECKS_MAKE) sim-fourstate $(ROUTED_NETLISTS))
	$(call signoff_step,sim-bist-gates,$(CHECKS_MAKE) sim-bist-gates $(ROUTED_NETLISTS))
	$(call signoff_step,formal-mutants,$(CHECKS_MAKE) formal-mutants)
	cat $(SIGNOFF_LOGS)/summary.txt
	! grep -q ' FAIL' $(SIGNOFF_LOGS)/summary.txt
