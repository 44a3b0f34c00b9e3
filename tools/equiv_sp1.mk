# proofs on release 2.0's copy (or release 2.1's, under make sp1-...): a surviving mutant's unit against the
# original unit from reset, and the burst loop's synthesized part against its RTL
# SURVIVOR_SRC is the copy of the design to read, and the proofs run in the real folder behind EQUIV_SP1.
SURVIVOR_SRC ?= $(SP_SRC)
SURVIVOR_RTL = $(addprefix $(SURVIVOR_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SURVIVOR_SRC)/design.json"))["files"]))' 2>/dev/null))
EQUIV_SP1 ?= build/equiv_sp1/$(notdir $(SP))
SURVIVOR_THREADS ?= 4
SURVIVOR_BUDGET ?= 900
SURVIVOR_CLOCKS_sync_separator := clk result_clk
SURVIVOR_CLOCKS_line_writer := clk write_clk

# $(call survivor_proof,NAME,UNIT,MUTANT_FILE) synthesizes UNIT with MUTANT_FILE in place of its RTL, as
# release 2.0's units are synthesized, and proves it against the original UNIT from a reset of rst_n.
# Mode reset compares both designs after the reset, and a register that the mutant leaves without a reset
# may power up with any value. scan_en and test_mode are held low where the unit has them (release 2.1's
# line writer takes scan_en for its clock gates). The checker's exit code goes to FOLDER/exit.txt, which
# the target judges.
define survivor_proof
rm -rf $(EQUIV_SP1)/$(1)
mkdir -p $(EQUIV_SP1)/$(1)/in $(EQUIV_SP1)/$(1)/synth
SYNTH_TOP=$(2) SYNTH_OUT=$(EQUIV_SP1)/$(1)/synth SYNTH_UNITS="$(LP_UNITS)" SYNTH_SDC=$(SYNTH_SDC) \
  SYNTH_RTL="$(subst $(SURVIVOR_SRC)/rtl/$(2).sv,$(3),$(SURVIVOR_RTL))" SYNTH_UNIT_SDC=$(LP_UNIT_SDC) \
  SYNTH_GATE_MIN_BITS=$(SP_GATE_MIN_BITS) SYNTH_MACROS="$(SP_MACROS)" \
  gatesyn tools/synth_lp.tcl > $(EQUIV_SP1)/$(1)/synth/log.txt 2>&1 || { tail -20 $(EQUIV_SP1)/$(1)/synth/log.txt; exit 1; }
gatesyn ref --top $(2) $(addprefix --lib ,$(filter $(KIT)/sg13g2_stdcell/% $(KIT)/sg13g2_io/%,$(SLOW_LIBS))) --findings $(EQUIV_SP1)/$(1)/in/ref.findings \
  -o $(EQUIV_SP1)/$(1)/in/ref.v $(SURVIVOR_RTL) > $(EQUIV_SP1)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_SP1)/$(1)/ref.log; exit 1; }
cp $(EQUIV_SP1)/$(1)/synth/$(2).v $(EQUIV_SP1)/$(1)/in/$(2).v
cp -r $(EQUIV_SP1)/$(1)/synth/hints $(EQUIV_SP1)/$(1)/in/hints
@held=$$(sed -n 's/^ *input *\(scan_en\|test_mode\);.*/\1: 0/p' $(EQUIV_SP1)/$(1)/in/$(2).v | paste -sd, - | sed 's/,/, /g'); \
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/$(2).v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: ['$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib']" \
  "mode: reset" \
  "golden_x: free" \
  "clock: [$(call lp_quoted,$(SURVIVOR_CLOCKS_$(2)))]" \
  "control_rule: off" \
  "constants: {$$held}" \
  "reset: {rst_n: 0}" \
  "reset_cycles: 4" \
  "coarse_cells: true" \
  "clock_gates: as_enables" \
  "hints: ['in/hints']" \
  "threads: $(SURVIVOR_THREADS)" \
  "budget_wall_s: $(SURVIVOR_BUDGET)" \
  "report_json: 'report.json'" \
  "log_file: 'check.log'" > $(EQUIV_SP1)/$(1)/job.yaml
@cd "$$(realpath $(EQUIV_SP1)/$(1))" && start=$$(date +%s); eqcheck --config job.yaml > run.txt 2>&1; status=$$?; \
  echo $$status > exit.txt; \
  echo "$(1): exit $$status in $$(($$(date +%s) - start)) s, $$(grep -m1 -o 'Verdict: .\{0,160\}' run.txt)"
endef

# the verdicts that the targets require
survivor_equivalent = @grep -qx 0 $(EQUIV_SP1)/$(1)/exit.txt || { echo "$(1): not proved (exit $$(cat $(EQUIV_SP1)/$(1)/exit.txt))"; exit 1; }
survivor_different = @grep -qx 1 $(EQUIV_SP1)/$(1)/exit.txt && grep -q "Verdict: NOT-EQUIVALENT" $(EQUIV_SP1)/$(1)/run.txt \
  && grep -q "Found difference for PO: $(2)" $(EQUIV_SP1)/$(1)/run.txt \
  || { echo "$(1): a difference at $(2) was expected (exit $$(cat $(EQUIV_SP1)/$(1)/exit.txt))"; exit 1; }

# the burst loop's table products: the part that the joined netlist holds, against the unit's RTL, and a
# copy of the part whose b2_i_term[10] takes b2_i_term[11] as its input, which must fail
.PHONY: sp-table-proof
sp-table-proof: sp-source
	$(MAKE) lp-equiv-burst_loop LP_PART_DIR=$(SP)/synth/parts LP_EQUIV=$(EQUIV_SP1)/table LP_EQUIV_RTL="$(SP_RTL)" \
	  MACROS=$(SP_MACROS) LP_EQUIV_THREADS=$(SURVIVOR_THREADS) LP_EQUIV_BUDGET=$(SURVIVOR_BUDGET)
	rm -rf $(EQUIV_SP1)/table_cut
	mkdir -p $(EQUIV_SP1)/table_cut/parts/burst_loop
	cp -r $(SP)/synth/parts/burst_loop/hints $(EQUIV_SP1)/table_cut/parts/burst_loop/hints
	sed -E '/^ *sg13g2_dfrbpq_1 \\b2_i_term\[10\]\$$_DFF_PN0_ /,/\);/s/\.D\([^)]*\)/.D(\\b2_i_term[11] )/' \
	  $(SP)/synth/parts/burst_loop/burst_loop.v > $(EQUIV_SP1)/table_cut/parts/burst_loop/burst_loop.v
	! cmp -s $(SP)/synth/parts/burst_loop/burst_loop.v $(EQUIV_SP1)/table_cut/parts/burst_loop/burst_loop.v
	! $(MAKE) lp-equiv-burst_loop LP_PART_DIR=$(EQUIV_SP1)/table_cut/parts LP_EQUIV=$(EQUIV_SP1)/table_cut \
	  LP_EQUIV_RTL="$(SP_RTL)" MACROS=$(SP_MACROS) LP_EQUIV_THREADS=$(SURVIVOR_THREADS) LP_EQUIV_BUDGET=$(SURVIVOR_BUDGET)
	grep -q "Verdict: NOT-EQUIVALENT" $(EQUIV_SP1)/table_cut/burst_loop/run.txt
	@echo "sp-table-proof: the burst loop's part is proved against its RTL, and the cut copy is not"
