# release 2.1's word assembly: a copy of the line writer whose channel gates stay shut at the first sample
# of a line that follows a complete one must differ from release 1.1 at the pins in the short run
ASSEMBLY_FAULT := build/sp1_rtl/fault
ASSEMBLY_FAULT_SED := s/(rs_first | (words <= LAST_WORD))/(words <= LAST_WORD)/

.PHONY: sp-assembly-fault
sp-assembly-fault: $(COMPARE)/short/$(COMPARE_SHORT).eco1.pins $(ASSEMBLY_FAULT)/$(COMPARE_SHORT).pins
	! python3 tests/compare/compare_pins.py --name "$(COMPARE_SHORT) with shut assembly gates" $^ > $(ASSEMBLY_FAULT)/compare.txt
	@cat $(ASSEMBLY_FAULT)/compare.txt
	grep -q "FAIL, first difference" $(ASSEMBLY_FAULT)/compare.txt
	@echo "sp-assembly-fault: the line writer with shut assembly gates shows at the pins"

$(ASSEMBLY_FAULT)/line_writer.sv: FORCE sp-source
	@mkdir -p $(@D)
	sed -e '$(ASSEMBLY_FAULT_SED)' $(SP_SRC)/rtl/line_writer.sv > $@
	diff $(SP_SRC)/rtl/line_writer.sv $@ > $(@D)/edit.diff; test $$? = 1 \
	  || { echo "sp-assembly-fault: the edit changes nothing in $(SP_SRC)/rtl/line_writer.sv"; rm $@; exit 1; }
	@cat $(@D)/edit.diff

# the faulty copy's bench fails too; its record is judged by the compare
$(ASSEMBLY_FAULT)/$(COMPARE_SHORT).pins: $(ASSEMBLY_FAULT)/line_writer.sv
	rm -f $@
	$(call simulate,$(subst $(SP_SRC)/rtl/line_writer.sv,$<,$(SP_SIM)) $(SP_BENCH) $(PIN_RECORD) \
	  +test=$(COMPARE_SHORT) +pin_record=$@,pin_record_tb,$(@D)/$(COMPARE_SHORT).log)

.IGNORE: $(ASSEMBLY_FAULT)/$(COMPARE_SHORT).pins
