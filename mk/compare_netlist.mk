include tools/compare_netlist.mk

# pin compare of release 1.1's patched RTL and a final netlist of the derivative
# Every run of the pin compare is simulated on the final netlist of NETLIST_COMPARE_BUILD, gate level with
# the kit's cell models and no timing, and its record must equal release 1.1's RTL record of the same run.
# The recorder binds to the pins of tbc_chip, whose names the flat netlist keeps. The netlist's scan
# outputs share the Y/C pads, so words taken in test mode are compared without those bits, and the ring
# run's scan shift and all after it are left out. Each run stops at NETLIST_COMPARE_LIMIT seconds of wall
# time and is then listed as a miss.
NETLIST_COMPARE_BUILD ?= build/sp1
NETLIST_COMPARE_LIMIT ?= 1800
NETLIST_COMPARE := build/compare_netlist/$(notdir $(NETLIST_COMPARE_BUILD))
NETLIST_COMPARE_NETLIST = $(NETLIST_COMPARE_BUILD)/finish/$(TOP).v
NETLIST_COMPARE_SRC = $(NETLIST_COMPARE_BUILD)/src
NETLIST_COMPARE_BENCH = $(NETLIST_COMPARE_SRC)/tb/tbc_tb.sv +cases=$(NETLIST_COMPARE_SRC)/tests/cases
NETLIST_COMPARE_RUNS = $(COMPARE_RUNS:%=$(NETLIST_COMPARE)/%.pins)
NETLIST_COMPARE_CHECKS = $(COMPARE_RUNS:%=pin-compare-netlist-%)

# $(call judge_netlist_run,RUN,REFERENCE,FOLDER) writes the verdict of a netlist run to FOLDER/RUN.txt
define judge_netlist_run
-python3 tests/compare/judge_netlist_run.py $(2) $(3)/$(1).pins --log $(3)/$(1).log --time $(3)/$(1).time \
  --limit $(NETLIST_COMPARE_LIMIT) --name "$(1) on $(NETLIST_COMPARE_NETLIST)" > $(3)/$(1).txt
endef

.PHONY: pin-compare-netlist pin-compare-netlist-fault netlist-compare-inputs $(NETLIST_COMPARE_CHECKS)
pin-compare-netlist: $(COMPARE_RUNS:%=$(NETLIST_COMPARE)/%.txt) pin-compare-netlist-fault
	@cat $(COMPARE_RUNS:%=$(NETLIST_COMPARE)/%.txt) | grep "^pin compare" > $(NETLIST_COMPARE)/summary.txt
	@cat $(NETLIST_COMPARE)/summary.txt
	@test $$(grep -c ": PASS, same pins" $(NETLIST_COMPARE)/summary.txt) = $(words $(COMPARE_RUNS)) \
	  || { echo "pin-compare-netlist: $$(grep -vc ': PASS' $(NETLIST_COMPARE)/summary.txt) of $(words $(COMPARE_RUNS)) runs fail or miss"; exit 1; }
	@echo "pin-compare-netlist: $(words $(COMPARE_RUNS)) runs give the same pins on $(NETLIST_COMPARE_NETLIST) as on release 1.1's RTL"

$(NETLIST_COMPARE_CHECKS): pin-compare-netlist-%: $(NETLIST_COMPARE)/%.txt
	@cat $<
	@head -1 $< | grep -q ": PASS, same pins"

netlist-compare-inputs:
	@for file in $(NETLIST_COMPARE_NETLIST) $(NETLIST_COMPARE_SRC)/tb/tbc_tb.sv $(NETLIST_COMPARE_SRC)/tests/cases; do \
	  test -s $$file || { echo "pin-compare-netlist: $$file is missing"; exit 1; }; \
	done

# records of the netlist; a run takes minutes, and every call runs it again as the RTL records do
$(NETLIST_COMPARE_RUNS): $(NETLIST_COMPARE)/%.pins: FORCE netlist-compare-inputs
	$(call simulate_gates_limited,-f tests/xcheck/netlist.f $(NETLIST_COMPARE_NETLIST) $(NETLIST_COMPARE_BENCH) \
	  $(PIN_RECORD) +test=$* +pin_record=$@,pin_record_tb,$(NETLIST_COMPARE)/$*.log,$(NETLIST_COMPARE_LIMIT))

$(NETLIST_COMPARE)/%.txt: $(COMPARE)/all/%.eco1.pins $(NETLIST_COMPARE)/%.pins
	$(call judge_netlist_run,$*,$<,$(NETLIST_COMPARE))

# The planted fault: a copy of the netlist with one write data bit of a line memory macro inverted, so
# channel 0 stores and reads back wrong samples. The short run on that copy must finish and then differ
# from release 1.1's RTL at a Y/C word. A run that is cut or does not start is no such failure.
NETLIST_FAULT_INSTANCE ?= u_core.u_line_memory.g_pair[0].g_macro[0].u_sram.u_macro
NETLIST_FAULT_PIN ?= A_DIN
NETLIST_FAULT_BIT ?= 5
NETLIST_FAULT := $(NETLIST_COMPARE)/fault

pin-compare-netlist-fault: $(NETLIST_FAULT)/rejected.txt
	@echo "pin-compare-netlist-fault: the planted fault in the netlist shows at the pins"

$(NETLIST_FAULT)/$(TOP).v: FORCE netlist-compare-inputs
	@mkdir -p $(@D)
	python3 tests/compare/plant_netlist_fault.py $(NETLIST_COMPARE_NETLIST) --instance '$(NETLIST_FAULT_INSTANCE)' \
	  --pin $(NETLIST_FAULT_PIN) --bit $(NETLIST_FAULT_BIT) --out $@

$(NETLIST_FAULT)/$(COMPARE_SHORT).pins: $(NETLIST_FAULT)/$(TOP).v
	$(call simulate_gates_limited,-f tests/xcheck/netlist.f $< $(NETLIST_COMPARE_BENCH) \
	  $(PIN_RECORD) +test=$(COMPARE_SHORT) +pin_record=$@,pin_record_tb,$(NETLIST_FAULT)/$(COMPARE_SHORT).log,$(NETLIST_COMPARE_LIMIT))

$(NETLIST_FAULT)/$(COMPARE_SHORT).txt: $(COMPARE)/all/$(COMPARE_SHORT).eco1.pins $(NETLIST_FAULT)/$(COMPARE_SHORT).pins
	$(call judge_netlist_run,$(COMPARE_SHORT),$<,$(NETLIST_FAULT))

$(NETLIST_FAULT)/rejected.txt: $(NETLIST_FAULT)/$(COMPARE_SHORT).txt
	@cat $<
	grep -q ": FAIL, first difference at Y/C word" $<
	cp $< $@
