# nets that the detailed route took far round the macro rows, counted before the ECO stage bounds their
# length; none may remain
DETOUR_BUILD ?= build/sp1
DETOUR_STAGE ?= route
DETOUR_ALLOWED ?= 0
DETOUR_DIR = build/detour/$(notdir $(DETOUR_BUILD))
DETOUR_DEF = $(DETOUR_BUILD)/$(DETOUR_STAGE)/$(TOP).def
DETOUR_SETTINGS = FLOW_LEVEL=sp DETOUR_ALLOWED=$(DETOUR_ALLOWED)

.PHONY: detour-report
detour-report:
	@test -s $(DETOUR_DEF) || { echo "missing layout: $(DETOUR_DEF)"; exit 1; }
	@tail -1 $(DETOUR_DEF) | grep -q "^END DESIGN" || { echo "cut layout: $(DETOUR_DEF)"; exit 1; }
	rm -rf $(DETOUR_DIR)
	mkdir -p $(DETOUR_DIR)

# bad input: the first routed signal net gets a 1 mm wire out and back, which must be reported
	awk -v named=$(DETOUR_DIR)/long_net.txt ' \
	  /^NETS / { nets = 1 } \
	  nets && /^    - / { name = $$2; signal = 0 } \
	  nets && /\+ USE SIGNAL/ { signal = 1 } \
	  nets && signal && !done && match($$0, /\+ ROUTED [A-Za-z0-9]+ \( -?[0-9]+ -?[0-9]+ \)/) { \
	    split(substr($$0, RSTART, RLENGTH), part, " "); \
	    x = part[5]; y = part[6]; far = (x > 1100000) ? x - 1000000 : x + 1000000; \
	    print "      + ROUTED Metal3 ( " x " " y " ) ( " far " * )"; \
	    print "      NEW Metal3 ( " far " " y " ) ( " x " * )"; \
	    sub(/\+ ROUTED/, "NEW"); print; \
	    print name > named; done = 1; next } \
	  { print }' $(DETOUR_DEF) > $(DETOUR_DIR)/long.def
	@test -s $(DETOUR_DIR)/long_net.txt || { echo "no routed signal net to lengthen"; exit 1; }
	! THREADS=4 $(DETOUR_SETTINGS) DETOUR_DEF=$(DETOUR_DIR)/long.def DETOUR_REPORT=$(DETOUR_DIR)/long.txt \
	  $(ROUTER) -exit flow/detour_report.tcl > $(DETOUR_DIR)/long.log 2>&1
	grep -q -F "OVER  $$(cat $(DETOUR_DIR)/long_net.txt) " $(DETOUR_DIR)/long.txt
	@echo "lengthened net $$(cat $(DETOUR_DIR)/long_net.txt) failed as it must"

	$(call check_layout,flow/detour_report.tcl,$(DETOUR_SETTINGS) DETOUR_DEF=$(DETOUR_DEF) DETOUR_REPORT=$(DETOUR_DIR)/report.txt,$(DETOUR_DIR)/log.txt)
	@cat $(DETOUR_DIR)/report.txt
