# the tests of release 2.1's repairs on its RTL without them (the copy in build/sp1/before, with the
# repaired copy's bench and cases), where each must end in BENCH FAIL
REPAIR_TESTS := fullbars625 fullbars525 field625 read_start_lower
REPAIR_BEFORE := $(SP1)/before
REPAIR_RTL = $(addprefix $(REPAIR_BEFORE)/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SP1)/src/design.json"))["files"]))' 2>/dev/null))

.PHONY: sp1-repairs-before
sp1-repairs-before:
	$(MAKE) sp1-source
	$(MAKE) sp-source SP=$(REPAIR_BEFORE) SP_PATCHES="$(SP_PATCH) $(SP1_PATCH)"
	$(MAKE) $(REPAIR_TESTS:%=sp1-repair-before-%)
	@echo "sp1-repairs-before: $(words $(REPAIR_TESTS)) tests fail on release 2.1's RTL without its repairs"

sp1-repair-before-%: FORCE
	@test -n "$(REPAIR_RTL)" || { echo "sp1-repairs-before: $(SP1)/src/design.json lists no RTL"; exit 1; }
	$(call simulate_rejected,-f tests/xcheck/rtl.f $(REPAIR_RTL) $(SP1)/src/tb/tbc_tb.sv +cases=$(SP1)/src/tests/cases +test=$*,tbc_tb,$(SP1)/repairs_before/$*.log)
	@grep ERROR $(SP1)/repairs_before/$*.log | head -3

# the separator whose tip takes every sample (the mutant that survived the repairs' first sign-off) must
# fail the tilted sync tips
TIP_MUTANT := $(SP1)/tip_mutant
TIP_MUTANT_SED := s/if (tip_open \& (tip_input < tip_level)) begin/if (1'b1) begin/

.PHONY: sp1-tip-mutant sp1-tip-mutant-run
sp1-tip-mutant:
	$(MAKE) sp1-source
	$(MAKE) sp1-tip-mutant-run

sp1-tip-mutant-run:
	@test -n "$(REPAIR_RTL)" || { echo "sp1-tip-mutant: $(SP1)/src/design.json lists no RTL"; exit 1; }
	@mkdir -p $(TIP_MUTANT)
	sed -e "$(TIP_MUTANT_SED)" $(SP1)/src/rtl/sync_separator.sv > $(TIP_MUTANT)/sync_separator.sv
	diff $(SP1)/src/rtl/sync_separator.sv $(TIP_MUTANT)/sync_separator.sv > $(TIP_MUTANT)/edit.diff; test $$? = 1 \
	  || { echo "sp1-tip-mutant: the edit changes nothing in $(SP1)/src/rtl/sync_separator.sv"; exit 1; }
	$(call simulate_rejected,-f tests/xcheck/rtl.f $(subst $(SP1)/src/rtl/sync_separator.sv,$(TIP_MUTANT)/sync_separator.sv,$(REPAIR_RTL:$(REPAIR_BEFORE)/src/%=$(SP1)/src/%)) $(SP1)/src/tb/tbc_tb.sv +cases=$(SP1)/src/tests/cases +test=sync_tilt,tbc_tb,$(TIP_MUTANT)/sync_tilt.log)
	@echo "sp1-tip-mutant: the tilted sync tips catch the separator whose tip takes every sample"
