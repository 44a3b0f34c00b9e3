include tools/equiv_sp1.mk

# the two survivors of release 2.0's mutant draw that no directed test reaches
# Each mutant copy is written from SURVIVOR_SRC, so make sp1-survivors takes release 2.1's copy.
MUTANTS_SP1 ?= build/mutants_sp1/$(notdir $(SP))

$(MUTANTS_SP1)/%/sync_separator.sv: FORCE sp-source
	python3 tests/mutants/make_mutant.py $* --rtl $(SURVIVOR_SRC)/rtl --out $(@D)

$(MUTANTS_SP1)/%/line_writer.sv: FORCE sp-source
	python3 tests/mutants/make_mutant.py $* --rtl $(SURVIVOR_SRC)/rtl --out $(@D)

.PHONY: sp-survivors sp-survivor-previous-good sp-survivor-header
sp-survivors: sp-survivor-previous-good sp-survivor-header sp-table-proof

# sync_separator.previous_good without its reset, proved against the original unit from reset
# The bad input also takes good out of lock_now, so that previous_good's power-up value reaches sep_lock
# at the first accepted edge.
sp-survivor-previous-good: $(MUTANTS_SP1)/previous_good/sync_separator.sv $(MUTANTS_SP1)/previous_good_ungated/sync_separator.sv
	$(call survivor_proof,previous_good_ungated,sync_separator,$(MUTANTS_SP1)/previous_good_ungated/sync_separator.sv)
	$(call survivor_different,previous_good_ungated,chan_locked)
	$(call survivor_proof,previous_good,sync_separator,$(MUTANTS_SP1)/previous_good/sync_separator.sv)
	$(call survivor_equivalent,previous_good)
	@echo "sp-survivor-previous-good: the mutant is equivalent from reset, and the ungated copy is not"

# line_writer's accept inverted in the line_header enable
# At the unit's pins the mutant differs: header_entry shows the entry of the next ring index while a
# channel waits for its first sample. The chip never reads that entry then, which is an argument and no
# proof, so this target only confirms the difference that the argument has to cover.
sp-survivor-header: $(MUTANTS_SP1)/header_accept_any/line_writer.sv
	$(call survivor_proof,header_accept_any,line_writer,$(MUTANTS_SP1)/header_accept_any/line_writer.sv)
	$(call survivor_different,header_accept_any,header_entry)
	@echo "sp-survivor-header: the mutant differs at the line writer's pins"
