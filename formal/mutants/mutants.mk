# Proofs that the surviving mutants of the top change no output

BUILD ?= build
SBY ?= sby
FORMAL_MUTANTS := $(BUILD)/formal/mutants
MUTANT_COPIES := $(abspath $(FORMAL_MUTANTS)/copies)
MUTANT_SURVIVORS := 92 93

# The .sby files take the repository and the copies from the environment.
MUTANT_SBY_ENV = REPO=$(abspath .) COPIES=$(MUTANT_COPIES)

.PHONY: formal-mutants formal-mutants-fail formal-mutant-copies formal-mutant-outputs-92 \
        $(addprefix formal-mutant-,$(MUTANT_SURVIVORS)) $(addprefix formal-mutant-fail-,$(MUTANT_SURVIVORS))

formal-mutants: $(addprefix formal-mutant-,$(MUTANT_SURVIVORS))
formal-mutants-fail: $(addprefix formal-mutant-fail-,$(MUTANT_SURVIVORS)) formal-mutant-outputs-92

# mutated copies of the RTL
formal-mutant-copies:
	mkdir -p $(FORMAL_MUTANTS)
	rm -rf $(MUTANT_COPIES)
	python3 formal/mutants/make_copies.py $(MUTANT_COPIES)

# one proof per survivor, PASS required
$(addprefix formal-mutant-,$(MUTANT_SURVIVORS)): formal-mutant-%: formal-mutant-copies
	rm -rf $(FORMAL_MUTANTS)/m$*_proof
	$(MUTANT_SBY_ENV) $(SBY) -d $(FORMAL_MUTANTS)/m$*_proof formal/mutants/mutant$*.sby proof
	grep -q '^PASS ' $(FORMAL_MUTANTS)/m$*_proof/status

# The same proofs on copies whose change does show, which must end in FAIL.
# An error or an undecided proof fails the target as well.
$(addprefix formal-mutant-fail-,$(MUTANT_SURVIVORS)): formal-mutant-fail-%: formal-mutant-copies
	rm -rf $(FORMAL_MUTANTS)/m$*_fail
	! $(MUTANT_SBY_ENV) $(SBY) -d $(FORMAL_MUTANTS)/m$*_fail formal/mutants/mutant$*.sby fail
	grep -q '^FAIL ' $(FORMAL_MUTANTS)/m$*_fail/status

# Survivor 92's proof stops first at a register of the merge, so its copy is
# also run as a plain BMC of trk_data alone.
formal-mutant-outputs-92: formal-mutant-copies
	rm -rf $(FORMAL_MUTANTS)/m92_outputs
	! $(MUTANT_SBY_ENV) $(SBY) -d $(FORMAL_MUTANTS)/m92_outputs formal/mutants/mutant92.sby outputs
	grep -q '^FAIL ' $(FORMAL_MUTANTS)/m92_outputs/status
