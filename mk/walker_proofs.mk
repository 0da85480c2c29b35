# Property checks of the walker's mutants

.PHONY: mutant-105-proof mutant-105-proof-bad-input mutant-108-proof mutant-108-proof-bad-input

# Run check $(1) of walker $(2) against its mutant made by edit $(3), in folder $(4)
# The reader takes no concurrent assertion with an implication, so both copies drop the walker's own four
# checks, and the check's environment assumes the two that it needs. Mutants 105 and 108 each change one
# register of the walker, and each check proves, by induction from the first reset, that the register
# changes no output that the block reads.
define walker_proof_run
	rm -rf $(4) && mkdir -p $(4) && \
	sed '/^  assert property/d' $(2) > $(4)/ptw_walker.sv && \
	{ [ "$$(diff $(2) $(4)/ptw_walker.sv | grep -c '^<')" = 4 ] || \
		{ echo "$@: FAIL, $(2) does not hold exactly four checks to drop"; exit 1; }; } && \
	sed -f $(3) $(4)/ptw_walker.sv > $(4)/ptw_walker_mutant.sv && \
	{ [ "$$(diff $(4)/ptw_walker.sv $(4)/ptw_walker_mutant.sv | grep -c '^>')" -gt 1 ] || \
		{ echo "$@: FAIL, $(3) changed nothing but the module name"; exit 1; }; } && \
	sed -e "s|RTL_FOLDER|$(abspath rtl)|" -e "s|PROOF_FOLDER|$(abspath tests/proofs)|" \
		-e "s|WALKER_FILE|$(abspath $(4))/ptw_walker.sv|" -e "s|MUTANT_FILE|$(abspath $(4))/ptw_walker_mutant.sv|" \
		tests/proofs/$(1).sby > $(4)/$(1).sby && \
	cd $(4) && timeout 600 sby -f $(1).sby > proof.log 2>&1
endef

# Property check that mutant 105 of the mutant draw changes no output
# The mutant clears bit 1 of walker 0's guest level when a guest entry is not present. The walk then
# ends with a fault, and the guest probe of the next walk writes the level before it is read again.
MUTANT_105_PROOF ?= $(BUILD)/mutant_105_proof
MUTANT_105_RTL ?= rtl/ptw_walker.sv
mutant-105-proof:
	@echo "mutant-105-proof: $(MUTANT_105_RTL) against mutant 105, the guest level after a guest entry that is not present"
	@if ! ( $(call walker_proof_run,walker_level_check,$(MUTANT_105_RTL),tests/cases/walker_mutant_105.sed,$(MUTANT_105_PROOF)) ); then \
		grep -E "Assert failed|DONE|ERROR" $(MUTANT_105_PROOF)/proof.log 2>/dev/null | sed 's/^/    /'; \
		echo "mutant-105-proof: FAIL, the property check did not prove the guest level ($(MUTANT_105_PROOF)/proof.log)"; exit 1; fi
	@grep -q "successful proof by k-induction" $(MUTANT_105_PROOF)/proof.log || \
		{ echo "mutant-105-proof: FAIL, no proof by induction in $(MUTANT_105_PROOF)/proof.log"; exit 1; }
	@echo "mutant-105-proof: passed, every output equals the mutant's after reset, the read address and entry select while a read is requested (proof by induction)"

# The same check on a copy that reads a guest entry that is not present again, which it must fail
MUTANT_105_BAD_INPUT := $(BUILD)/mutant_105_proof_bad_input
mutant-105-proof-bad-input:
	@rm -rf $(MUTANT_105_BAD_INPUT)
	@mkdir -p $(MUTANT_105_BAD_INPUT)
	@sed -f tests/cases/walker_guest_entry_read_again.sed rtl/ptw_walker.sv > $(MUTANT_105_BAD_INPUT)/ptw_walker.sv
	@if cmp -s rtl/ptw_walker.sv $(MUTANT_105_BAD_INPUT)/ptw_walker.sv; then \
		echo "mutant-105-proof-bad-input: FAIL, the edit changed nothing in ptw_walker.sv"; exit 1; fi
	@echo "mutant-105-proof-bad-input: the check on a copy that reads a guest entry that is not present again"
	@if ( $(call walker_proof_run,walker_level_check,$(MUTANT_105_BAD_INPUT)/ptw_walker.sv,tests/cases/walker_mutant_105.sed,$(MUTANT_105_BAD_INPUT)/proof) ) \
		> $(MUTANT_105_BAD_INPUT)/check.log 2>&1; then \
		echo "mutant-105-proof-bad-input: FAIL, the check proved a copy that reads a guest entry that is not present again"; exit 1; fi
	@grep -q "DONE (FAIL" $(MUTANT_105_BAD_INPUT)/proof/proof.log && grep -q "Assert failed" $(MUTANT_105_BAD_INPUT)/proof/proof.log || \
		{ cat $(MUTANT_105_BAD_INPUT)/check.log; echo "mutant-105-proof-bad-input: FAIL, the check failed for another reason"; exit 1; }
	@grep "Assert failed" $(MUTANT_105_BAD_INPUT)/proof/proof.log | sed 's/^.*Assert/    Assert/' | sort -u
	@echo "mutant-105-proof-bad-input: passed, the check failed on the guest level read again"

# Property check that mutant 108 of the mutant draw changes no output
# The mutant lets walker 2, in its host read state, take the read bit of any host leaf on the read data
# path. Its own response then writes the bit again at a leaf or ends the walk with a fault.
MUTANT_108_PROOF ?= $(BUILD)/mutant_108_proof
MUTANT_108_RTL ?= rtl/ptw_walker.sv
mutant-108-proof:
	@echo "mutant-108-proof: $(MUTANT_108_RTL) against mutant 108, the host read bit taken from other walkers' beats"
	@if ! ( $(call walker_proof_run,walker_host_read_check,$(MUTANT_108_RTL),tests/cases/walker_mutant_108.sed,$(MUTANT_108_PROOF)) ); then \
		grep -E "Assert failed|DONE|ERROR" $(MUTANT_108_PROOF)/proof.log 2>/dev/null | sed 's/^/    /'; \
		echo "mutant-108-proof: FAIL, the property check did not prove the host read bit ($(MUTANT_108_PROOF)/proof.log)"; exit 1; fi
	@grep -q "successful proof by k-induction" $(MUTANT_108_PROOF)/proof.log || \
		{ echo "mutant-108-proof: FAIL, no proof by induction in $(MUTANT_108_PROOF)/proof.log"; exit 1; }
	@echo "mutant-108-proof: passed, every output equals the mutant's after reset, the nested TLB read permission with a fill and the result's read bit with a completion without fault (proof by induction)"

# The same check on a copy whose host leaf keeps the read bit, which it must fail
MUTANT_108_BAD_INPUT := $(BUILD)/mutant_108_proof_bad_input
mutant-108-proof-bad-input:
	@rm -rf $(MUTANT_108_BAD_INPUT)
	@mkdir -p $(MUTANT_108_BAD_INPUT)
	@sed -f tests/cases/walker_host_leaf_read_kept.sed rtl/ptw_walker.sv > $(MUTANT_108_BAD_INPUT)/ptw_walker.sv
	@if cmp -s rtl/ptw_walker.sv $(MUTANT_108_BAD_INPUT)/ptw_walker.sv; then \
		echo "mutant-108-proof-bad-input: FAIL, the edit changed nothing in ptw_walker.sv"; exit 1; fi
	@echo "mutant-108-proof-bad-input: the check on a copy whose host leaf keeps the read bit"
	@if ( $(call walker_proof_run,walker_host_read_check,$(MUTANT_108_BAD_INPUT)/ptw_walker.sv,tests/cases/walker_mutant_108.sed,$(MUTANT_108_BAD_INPUT)/proof) ) \
		> $(MUTANT_108_BAD_INPUT)/check.log 2>&1; then \
		echo "mutant-108-proof-bad-input: FAIL, the check proved a copy whose host leaf keeps the read bit"; exit 1; fi
	@grep -q "DONE (FAIL" $(MUTANT_108_BAD_INPUT)/proof/proof.log && grep -q "Assert failed" $(MUTANT_108_BAD_INPUT)/proof/proof.log || \
		{ cat $(MUTANT_108_BAD_INPUT)/check.log; echo "mutant-108-proof-bad-input: FAIL, the check failed for another reason"; exit 1; }
	@grep "Assert failed" $(MUTANT_108_BAD_INPUT)/proof/proof.log | sed 's/^.*Assert/    Assert/' | sort -u
	@echo "mutant-108-proof-bad-input: passed, the check failed on the host read bit kept past its leaf"
