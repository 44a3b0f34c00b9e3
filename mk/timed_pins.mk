# timed scan runs with release 2.1's tester timing at the pins, on timed-prepare's SDF, lists and reference.
# Run them with -k to see every run.
PINS = $(OWN)/pins
PINS_DRIVE := 8.0
PINS_EARLY := 0.01
PINS_STROBE := 12.0
PINS_STROBE_SHORT := 0.5
PINS_BYPASS_CHAIN := 0
PINS_RUN = -f $(PINS)/$(1)/pins.f $(BOND_MODEL) +reference=$(TIMED)/reference.mem +strobe=$(PINS_STROBE)
PINS_SDF_slow = max:timed_pins_tb.dut=$(TIMED)/slow.sdf
PINS_SDF_fast = min:timed_pins_tb.dut=$(TIMED)/fast.sdf

.PHONY: timed-pins timed-pins-prepare timed-pins-slow timed-pins-fast timed-pins-slow-setup timed-pins-slow-hold \
  timed-pins-slow-strobe timed-pins-fast-setup timed-pins-fast-hold timed-pins-fast-no-hold
timed-pins: timed-pins-slow timed-pins-fast
timed-pins-slow: timed-pins-slow-setup timed-pins-slow-strobe timed-pins-slow-hold
timed-pins-fast: timed-pins-fast-setup timed-pins-fast-hold timed-pins-fast-no-hold

timed-pins-prepare: timed-prepare
	rm -rf $(PINS)
	@mkdir -p $(PINS)/no_hold
	python3 tests/timed/pin_probes.py --chains $(CHAINS) --probes $(PINS)/slow/pin_probes.svh --sdf $(TIMED)/slow.sdf --corner max
	python3 tests/timed/pin_probes.py --chains $(CHAINS) --probes $(PINS)/fast/pin_probes.svh --sdf $(TIMED)/fast.sdf --corner min \
	  --bypass-hold $(PINS_BYPASS_CHAIN) --netlist $(CHECK_NETLIST) --out $(PINS)/no_hold/$(TOP).v > $(PINS)/no_hold/bypass.txt
	@cat $(PINS)/no_hold/bypass.txt
	for corner in slow fast; do \
	  sed -e 's|^.*/tests/timed/timed_scan_tb.sv$$|$(CURDIR)/tests/timed/timed_pins_tb.sv|' \
	    -e '2i +incdir+$(abspath $(PINS))/'$$corner $(TIMED)/scan/timed.f > $(PINS)/$$corner/pins.f; \
	done
	sed -e 's|^$(abspath $(CHECK_NETLIST))$$|$(abspath $(PINS))/no_hold/$(TOP).v|' -e 's|/pins/fast$$|/pins/no_hold|' \
	  $(PINS)/fast/pins.f > $(PINS)/no_hold/pins.f
	cp $(PINS)/fast/pin_probes.svh $(PINS)/no_hold/pin_probes.svh
	test "$$(grep -c -e /tests/timed/timed_pins_tb.sv -e '^+incdir+.*/pins/slow$$' -e '^$(abspath $(CHECK_NETLIST))$$' $(PINS)/slow/pins.f)" = 3
	test "$$(grep -c -e /tests/timed/timed_pins_tb.sv -e '^+incdir+.*/pins/no_hold$$' -e '^$(abspath $(PINS))/no_hold/$(TOP).v$$' $(PINS)/no_hold/pins.f)" = 3

# inputs at 8 ns, and just after the edge
timed-pins-slow-setup timed-pins-fast-setup: timed-pins-%-setup: timed-pins-prepare
	$(call simulate_timed,$(call PINS_RUN,$*) +drive=$(PINS_DRIVE),timed_pins_tb,$(PINS)/$*/setup.log,SCAN PASS,$(PINS_SDF_$*))
	python3 tests/timed/check_violations.py $(PINS)/$*/setup.tchk --chains $(CHAINS) --reset-end 41
	@grep -e "^latest scan output change" -e "^earliest input hold margin" $(PINS)/$*/setup.log

timed-pins-slow-hold timed-pins-fast-hold: timed-pins-%-hold: timed-pins-prepare
	$(call simulate_timed,$(call PINS_RUN,$*) +drive=$(PINS_EARLY),timed_pins_tb,$(PINS)/$*/hold.log,SCAN PASS,$(PINS_SDF_$*))
	python3 tests/timed/check_violations.py $(PINS)/$*/hold.tchk --chains $(CHAINS) --reset-end 41
	@grep -e "^latest scan output change" -e "^earliest input hold margin" $(PINS)/$*/hold.log

# the strobe 0.5 ns ahead of the latest scan output change at the slow corner must read bits wrong
timed-pins-slow-strobe: timed-pins-slow-setup
	awk '/^latest scan output change/ { printf "%.3f\n", $$5 - $(PINS_STROBE_SHORT) }' $(PINS)/slow/setup.log > $(PINS)/slow/short_strobe.txt
	test -s $(PINS)/slow/short_strobe.txt
	$(call simulate_timed_bad_input,$(subst +strobe=$(PINS_STROBE),+strobe=$$(cat $(PINS)/slow/short_strobe.txt),$(call PINS_RUN,slow)) \
	  +drive=$(PINS_DRIVE),timed_pins_tb,$(PINS)/slow/short_strobe.log,SCAN FAIL,$(PINS_SDF_slow))
	grep -Eq "^FAIL chain [0-9]+ position [0-9]+: unloaded" $(PINS)/slow/short_strobe.log
	@echo "timed-pins-slow-strobe: a strobe at $$(cat $(PINS)/slow/short_strobe.txt) ns reads" \
	  "$$(awk '/^chain / { wrong += $$(NF - 3) } END { print wrong }' $(PINS)/slow/short_strobe.log) unloaded bits wrong"

# Without its hold delay cells a chain's first flip-flop must take the new bit when the inputs change just
# after the edge, so the run must fail with loaded bits of that chain wrong and a negative margin there.
timed-pins-fast-no-hold: timed-pins-prepare
	$(call simulate_timed_bad_input,$(call PINS_RUN,no_hold) +drive=$(PINS_EARLY),timed_pins_tb,$(PINS)/no_hold/hold.log,SCAN FAIL,$(PINS_SDF_fast))
	awk '$$1 == "chain" && $$2 == $(PINS_BYPASS_CHAIN) && $$(NF - 8) < 0 && $$(NF - 6) > 0 { found = 1 } END { exit !found }' \
	  $(PINS)/no_hold/hold.log
	@grep -E "^chain +$(PINS_BYPASS_CHAIN) " $(PINS)/no_hold/hold.log
