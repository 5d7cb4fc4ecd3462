# Hand-off views of both levels, made from the finished final layouts. The
# Makefile includes this file after its own variables and targets.
#
# No rule here rebuilds a layout. They read the final databases and GDS as
# they stand in HANDOFF_FROM and fail where one is missing, so a run against
# another build folder only reads it.

.PHONY: handoff handoff-update

HANDOFF := $(BUILD)/handoff
HANDOFF_FROM ?= $(BUILD)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LINKER := $(HANDOFF)/tlk_linker
HANDOFF_TOP := $(HANDOFF)/tlk_top
HANDOFF_LINKER_ODB := $(HANDOFF_FROM)/tlk_linker/final/tlk_linker.odb
HANDOFF_TOP_ODB := $(HANDOFF_FROM)/tlk_top/final/tlk_top.odb

# The views take seconds each, so every session gets few threads.
HANDOFF_THREADS ?= 3
$(HANDOFF)/%: private PNR_THREADS := $(HANDOFF_THREADS)

# FLOW_OUT is each level's own folder, where the scripts also find its
# parasitics, so rules whose outputs stay in work/ name it again.
HANDOFF_ENV = HANDOFF_WORK=$(HANDOFF_WORK) FLOW_LINKER_VIEWS=$(HANDOFF_LINKER) FLOW_VIEWS=$(HANDOFF_WORK)/tlk_top/views \
  FLOW_SRAM_LIB=$(HANDOFF_FROM)/views/$(SRAM)_TT_1p8V_25C.lib
handoff_log = > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { tail -30 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }

HANDOFF_LINKER_SETUP := flow/handoff/setup.tcl flow/tlk_linker/setup.tcl $(FLOW_COMMON)
HANDOFF_TOP_SETUP := flow/handoff/setup.tcl flow/tlk_top/setup.tcl flow/tlk_top/scan_order.tcl $(FLOW_COMMON)

# abstract, netlists, parasitics and the pin table of each level
HANDOFF_SPEFS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LINKER_LAYOUT := $(addprefix $(HANDOFF_LINKER)/,tlk_linker.lef tlk_linker.v tlk_linker.lvs.v \
  $(foreach spef,$(HANDOFF_SPEFS),parasitics/$(spef).spef)) $(HANDOFF_WORK)/tlk_linker/pins.tsv
HANDOFF_TOP_LAYOUT := $(addprefix $(HANDOFF_TOP)/,tlk_top.lef tlk_top.v tlk_top.lvs.v \
  $(foreach spef,$(HANDOFF_SPEFS),parasitics/$(spef).spef)) $(HANDOFF_WORK)/tlk_top/pins.tsv

$(HANDOFF_LINKER_LAYOUT) &: $(HANDOFF_LINKER_ODB) flow/handoff/layout.tcl $(HANDOFF_LINKER_SETUP)
	mkdir -p $(HANDOFF_LINKER) $(HANDOFF_WORK)/logs
	$(FLOW_ENV) $(HANDOFF_ENV) HANDOFF_BLOCK=tlk_linker FLOW_IN=$< FLOW_OUT=$(HANDOFF_LINKER) \
	  $(PNR_RUN) flow/handoff/layout.tcl $(call handoff_log,tlk_linker_layout)

# The top's settings copy the partition's abstract, so it comes first.
$(HANDOFF_TOP_LAYOUT) &: $(HANDOFF_TOP_ODB) $(HANDOFF_LINKER)/tlk_linker.lef flow/handoff/layout.tcl $(HANDOFF_TOP_SETUP)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/logs
	$(FLOW_ENV) $(HANDOFF_ENV) HANDOFF_BLOCK=tlk_top FLOW_IN=$< FLOW_OUT=$(HANDOFF_TOP) \
	  $(PNR_RUN) flow/handoff/layout.tcl $(call handoff_log,tlk_top_layout)

# Liberty, one session a corner; the top reads the partition's of its corner
HANDOFF_CORNERS := slow typical fast
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LINKER)/tlk_linker_$(corner).lib $(HANDOFF_TOP)/tlk_top_$(corner).lib)

$(HANDOFF_LINKER)/tlk_linker_%.lib: $(HANDOFF_LINKER_LAYOUT) flow/handoff/views.tcl constraints/tlk_linker.sdc $(SIGNOFF_SDC)
	$(FLOW_ENV) $(HANDOFF_ENV) HANDOFF_BLOCK=tlk_linker FLOW_IN=$(HANDOFF_LINKER_ODB) FLOW_CORNER=$* \
	  $(PNR_RUN) flow/handoff/views.tcl $(call handoff_log,tlk_linker_$*_lib)

$(HANDOFF_TOP)/tlk_top_%.lib: $(HANDOFF_TOP_LAYOUT) $(HANDOFF_LINKER)/tlk_linker_%.lib flow/handoff/views.tcl \
  constraints/tlk_top.sdc $(SIGNOFF_SDC)
	$(FLOW_ENV) $(HANDOFF_ENV) HANDOFF_BLOCK=tlk_top FLOW_IN=$(HANDOFF_TOP_ODB) FLOW_CORNER=$* \
	  $(PNR_RUN) flow/handoff/views.tcl $(call handoff_log,tlk_top_$*_lib)

# Constraints as read on the final layouts, and the values that each mode
# holds on the ports. The top's are handed over as written; the partition's
# go on to take the budgets measured on the top.
HANDOFF_TOP_MODES := func shift bist
HANDOFF_LINKER_MODES := func shift
HANDOFF_TOP_SDC := $(foreach mode,$(HANDOFF_TOP_MODES),$(HANDOFF_TOP)/tlk_top_$(mode).sdc)
HANDOFF_LINKER_SDC := $(foreach mode,$(HANDOFF_LINKER_MODES),$(HANDOFF_LINKER)/tlk_linker_$(mode).sdc)

$(HANDOFF_TOP)/tlk_top_%.sdc $(HANDOFF_WORK)/tlk_top/ports_%.tsv: $(HANDOFF_TOP_LAYOUT) \
  $(HANDOFF_LINKER)/tlk_linker_slow.lib $(HANDOFF_LINKER)/tlk_linker_fast.lib flow/handoff/constraints.tcl \
  constraints/tlk_top_%.sdc constraints/tlk_top.sdc constraints/tlk_top_static.sdc $(SIGNOFF_SDC)
	$(FLOW_ENV) $(HANDOFF_ENV) HANDOFF_BLOCK=tlk_top FLOW_IN=$(HANDOFF_TOP_ODB) FLOW_OUT=$(HANDOFF_TOP) HANDOFF_MODE=$* \
	  $(PNR_RUN) flow/handoff/constraints.tcl $(call handoff_log,tlk_top_$*_sdc)

$(HANDOFF_WORK)/tlk_linker/tlk_linker_%.sdc $(HANDOFF_WORK)/tlk_linker/ports_%.tsv: $(HANDOFF_LINKER_LAYOUT) \
  flow/handoff/constraints.tcl constraints/tlk_linker_%.sdc constraints/tlk_linker.sdc $(SIGNOFF_SDC)
	$(FLOW_ENV) $(HANDOFF_ENV) HANDOFF_BLOCK=tlk_linker FLOW_IN=$(HANDOFF_LINKER_ODB) FLOW_OUT=$(HANDOFF_LINKER) \
	  HANDOFF_MODE=$* HANDOFF_SDC=$(HANDOFF_WORK)/tlk_linker/tlk_linker_$*.sdc \
	  $(PNR_RUN) flow/handoff/constraints.tcl $(call handoff_log,tlk_linker_$*_sdc)

# Times at the partitions' pins on the routed top, one session for each mode
# and corner (func_slow and so on), and the partition's constraints with them
HANDOFF_BUDGETS := $(foreach mode,$(HANDOFF_LINKER_MODES),$(foreach corner,slow fast,\
  $(HANDOFF_WORK)/tlk_top/budgets_$(mode)_$(corner).tsv))

$(HANDOFF_WORK)/tlk_top/budgets_%.tsv: $(HANDOFF_TOP_LAYOUT) $(HANDOFF_LINKER)/tlk_linker_slow.lib \
  $(HANDOFF_LINKER)/tlk_linker_fast.lib flow/handoff/budgets.tcl constraints/tlk_top.sdc \
  $(foreach mode,$(HANDOFF_LINKER_MODES),constraints/tlk_top_$(mode).sdc) constraints/tlk_top_static.sdc $(SIGNOFF_SDC)
	$(FLOW_ENV) $(HANDOFF_ENV) HANDOFF_BLOCK=tlk_top FLOW_IN=$(HANDOFF_TOP_ODB) FLOW_OUT=$(HANDOFF_TOP) \
	  HANDOFF_MODE=$(firstword $(subst _, ,$*)) FLOW_CORNER=$(lastword $(subst _, ,$*)) \
	  $(PNR_RUN) flow/handoff/budgets.tcl $(call handoff_log,budgets_$*)

$(HANDOFF_LINKER_SDC) $(HANDOFF_LINKER)/tlk_linker_budgets.csv &: scripts/handoff_budgets.py $(HANDOFF_BUDGETS) \
  $(foreach mode,$(HANDOFF_LINKER_MODES),$(HANDOFF_WORK)/tlk_linker/tlk_linker_$(mode).sdc)
	python3 scripts/handoff_budgets.py --measured $(HANDOFF_WORK)/tlk_top --written $(HANDOFF_WORK)/tlk_linker \
	  --out $(HANDOFF_LINKER) --modes $(HANDOFF_LINKER_MODES)

# Every SDC is read back once with the level's own views: setup at the slow
# corner, hold at the fast one. The slack is reported, not judged.
HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_LINKER_MODES),$(foreach corner,slow fast,\
  $(HANDOFF_WORK)/tlk_linker/check_$(mode)_$(corner).txt)) \
  $(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,slow fast,$(HANDOFF_WORK)/tlk_top/check_$(mode)_$(corner).txt))

$(HANDOFF_WORK)/tlk_linker/check_%.txt: $(HANDOFF_LINKER_SDC) $(HANDOFF_LINKER)/tlk_linker.lef flow/handoff/check.tcl
	$(FLOW_ENV) $(HANDOFF_ENV) HANDOFF_BLOCK=tlk_linker FLOW_IN=$(HANDOFF_LINKER_ODB) FLOW_OUT=$(HANDOFF_LINKER) \
	  HANDOFF_MODE=$(firstword $(subst _, ,$*)) FLOW_CORNER=$(lastword $(subst _, ,$*)) \
	  $(PNR_RUN) flow/handoff/check.tcl $(call handoff_log,tlk_linker_check_$*)

$(HANDOFF_WORK)/tlk_top/check_%.txt: $(HANDOFF_TOP_SDC) $(HANDOFF_LINKER)/tlk_linker_slow.lib \
  $(HANDOFF_LINKER)/tlk_linker_fast.lib flow/handoff/check.tcl
	$(FLOW_ENV) $(HANDOFF_ENV) HANDOFF_BLOCK=tlk_top FLOW_IN=$(HANDOFF_TOP_ODB) FLOW_OUT=$(HANDOFF_TOP) \
	  HANDOFF_MODE=$(firstword $(subst _, ,$*)) FLOW_CORNER=$(lastword $(subst _, ,$*)) \
	  $(PNR_RUN) flow/handoff/check.tcl $(call handoff_log,tlk_top_check_$*)

# pin lists, chains and BIST flags
HANDOFF_LINKER_PINS := $(foreach view,test_pins scan_chains scan_order,$(HANDOFF_LINKER)/tlk_linker_$(view).csv)
HANDOFF_TOP_PINS := $(foreach view,test_pins scan_chains scan_order bist_flags,$(HANDOFF_TOP)/tlk_top_$(view).csv)

$(HANDOFF_LINKER_PINS) &: scripts/pin_lists.py scripts/scan_lengths.py $(HANDOFF_LINKER_LAYOUT) \
  $(foreach mode,$(HANDOFF_LINKER_MODES),$(HANDOFF_WORK)/tlk_linker/ports_$(mode).tsv)
	python3 scripts/pin_lists.py --level tlk_linker --netlist $(HANDOFF_LINKER)/tlk_linker.v \
	  --pins $(HANDOFF_WORK)/tlk_linker/pins.tsv \
	  $(foreach mode,$(HANDOFF_LINKER_MODES),--mode $(mode)=$(HANDOFF_WORK)/tlk_linker/ports_$(mode).tsv) \
	  --out $(HANDOFF_LINKER)

$(HANDOFF_TOP_PINS) &: scripts/pin_lists.py scripts/scan_lengths.py $(HANDOFF_TOP_LAYOUT) $(HANDOFF_LINKER)/tlk_linker.v \
  $(foreach mode,$(HANDOFF_TOP_MODES),$(HANDOFF_WORK)/tlk_top/ports_$(mode).tsv) runs/signoff.csv
	python3 scripts/pin_lists.py --level tlk_top --netlist $(HANDOFF_TOP)/tlk_top.v \
	  --pins $(HANDOFF_WORK)/tlk_top/pins.tsv --partition tlk_linker=$(HANDOFF_LINKER)/tlk_linker.v \
	  $(foreach mode,$(HANDOFF_TOP_MODES),--mode $(mode)=$(HANDOFF_WORK)/tlk_top/ports_$(mode).tsv) \
	  --figures runs/signoff.csv --out $(HANDOFF_TOP)

# The GDS are copied whenever they differ from the final ones, which make
# cannot tell from the databases alone. A fresh copy is newer than the
# manifest, which is then written again.
HANDOFF_GDS := $(HANDOFF_LINKER)/tlk_linker.gds $(HANDOFF_TOP)/tlk_top.gds

$(HANDOFF_GDS): FORCE
	mkdir -p $(@D)
	cmp -s $(HANDOFF_FROM)/$(basename $(@F))/final/$(@F) $@ || \
	  { cp $(HANDOFF_FROM)/$(basename $(@F))/final/$(@F) $@.part && mv -f $@.part $@; }

# The small views are also committed under handoff/, by handoff-update.
HANDOFF_COMMITTED := handoff
HANDOFF_SMALL := $(HANDOFF_LINKER)/tlk_linker.lef $(HANDOFF_TOP)/tlk_top.lef $(HANDOFF_LIBS) \
  $(HANDOFF_LINKER_SDC) $(HANDOFF_TOP_SDC) $(HANDOFF_LINKER)/tlk_linker_budgets.csv $(HANDOFF_LINKER_PINS) \
  $(HANDOFF_TOP_PINS)
HANDOFF_VIEWS := $(sort $(HANDOFF_SMALL) $(HANDOFF_GDS) $(filter-out $(HANDOFF_WORK)/%,$(HANDOFF_LINKER_LAYOUT) \
  $(HANDOFF_TOP_LAYOUT)))

$(HANDOFF)/manifest.csv: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	cd $(HANDOFF) && { echo path,bytes,sha256; \
	  for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)); do \
	    echo "$$file,$$(stat -c %s $$file),$$(sha256sum $$file | cut -c1-64)"; \
	  done; } > manifest.csv.part
	mv -f $@.part $@

handoff: $(HANDOFF)/manifest.csv
	cat $(HANDOFF_CHECKS)
	echo "handoff: $$(($$(wc -l < $<) - 1)) views in $(HANDOFF), listed in $<"

handoff-update: handoff
	rm -rf $(HANDOFF_COMMITTED)/tlk_linker $(HANDOFF_COMMITTED)/tlk_top
	mkdir -p $(HANDOFF_COMMITTED)/tlk_linker $(HANDOFF_COMMITTED)/tlk_top
	cp $(filter $(HANDOFF_LINKER)/%,$(HANDOFF_SMALL)) $(HANDOFF_COMMITTED)/tlk_linker/
	cp $(filter $(HANDOFF_TOP)/%,$(HANDOFF_SMALL)) $(HANDOFF_COMMITTED)/tlk_top/
