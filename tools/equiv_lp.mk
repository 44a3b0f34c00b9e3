# equivalence of release 1.2's stitched netlist with the patched RTL, and of release 2.0's with the
# derivative's RTL (sp-equiv in the Makefile sets the folders, the RTL and the macros)
# The hints of a unit name the unit's own ports, so a job on the whole chip reads none of them ("ladder left
# out") and ran out of 15 minutes. The proof is split instead: each unit's netlist against its RTL with its
# hints, the top's netlist against the RTL with the units as black boxes, and the stitched netlist against
# the top and unit netlists put together. scan_en and test_mode are held low wherever they are ports.
LP ?= build/lp
LP_EQUIV_NETLIST ?= $(LP)/scan_stitch/$(TOP).v
LP_EQUIV ?= $(LP)/equiv
LP_EQUIV_THREADS ?= 4
LP_EQUIV_BUDGET ?= 600
LP_PART_DIR = $(LP)/synth/parts
LP_EQUIV_RTL = $(ECO1_RTL)
LP_EQUIV_LIBS = [$(subst $(space),$(comma) ,$(foreach lib,$(filter-out %_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)),'$(lib)'))]
LP_EQUIV_CLOCKS := clk write_clk result_clk adc_clk ring_clk test_clk
LP_EQUIV_JOBS := $(LP_UNITS:%=lp-equiv-%) lp-equiv-top lp-equiv-join

.PHONY: lp-equiv $(LP_EQUIV_JOBS)
lp-equiv: $(LP_EQUIV_JOBS)
	@echo "lp-equiv: $(words $(LP_EQUIV_JOBS)) jobs passed"

# $(call lp_equiv_job,FOLDER,GOLDEN,CANDIDATE,TOP,CLOCKS,RESETS,CONSTANTS,MORE) writes FOLDER/job.yaml and runs it
# in the real folder; GOLDEN and CANDIDATE are lists of quoted paths below it, MORE is more lines of the job.
define lp_equiv_job
@printf '%s\n' \
  "input_paths:" \
  "  - [$(strip $(2))]" \
  "  - [$(strip $(3))]" \
  "verilog_design1_top: '$(strip $(4))'" \
  "verilog_design2_top: '$(strip $(4))'" \
  "liberty_files: $(LP_EQUIV_LIBS)" \
  "mode: replace" \
  "golden_x: free" \
  "clock: [$(strip $(5))]" \
  "control_rule: off" \
  "constants: {$(strip $(7))}" \
  "reset: {$(strip $(6))}" \
  "reset_cycles: 4" \
  $(8) \
  "threads: $(LP_EQUIV_THREADS)" \
  "budget_wall_s: $(LP_EQUIV_BUDGET)" \
  "report_json: 'report.json'" \
  "log_file: 'check.log'" > $(1)/job.yaml
@cd "$$(realpath $(1))" && start=$$(date +%s); eqcheck --config job.yaml > run.txt 2>&1; status=$$?; \
  echo "$(notdir $(1)): exit $$status in $$(($$(date +%s) - start)) s, $$(grep -m1 -o 'Verdict: .\{0,120\}' run.txt)"; \
  exit $$status
endef

# ports of a netlist module that the job needs, found by name
lp_inputs = $(shell sed -n 's/^ *input *\(\[[^]]*\] *\)\{0,1\}\([A-Za-z0-9_]*\);.*/\2/p' $(1))
lp_quoted = $(subst $(space),$(comma) ,$(strip $(foreach word,$(1),'$(word)')))
lp_held = $(subst :,: ,$(subst $(space),$(comma) ,$(strip $(addsuffix :0,$(1)))))

# units
$(LP_UNITS:%=lp-equiv-%): lp-equiv-%:
	rm -rf $(LP_EQUIV)/$*
	mkdir -p $(LP_EQUIV)/$*/in
	gatesyn ref --top $* $(addprefix --lib ,$(SLOW_LIBS)) --findings $(LP_EQUIV)/$*/in/ref.findings \
	  -o $(LP_EQUIV)/$*/in/ref.v $(LP_EQUIV_RTL) > $(LP_EQUIV)/$*/ref.log 2>&1 || { tail -20 $(LP_EQUIV)/$*/ref.log; exit 1; }
	cp $(LP_PART_DIR)/$*/$*.v $(LP_EQUIV)/$*/in/$*.v
	cp -r $(LP_PART_DIR)/$*/hints $(LP_EQUIV)/$*/in/hints
	$(call lp_equiv_job,$(LP_EQUIV)/$*,'in/ref.v'$(comma) 'in/ref.v.boxes',\
	  'in/$*.v'$(comma) 'in/ref.v.boxes',$*,\
	  $(call lp_quoted,$(filter $(LP_EQUIV_CLOCKS),$(call lp_inputs,$(LP_PART_DIR)/$*/$*.v))),\
	  $(call lp_held,$(filter %rst_n,$(call lp_inputs,$(LP_PART_DIR)/$*/$*.v))),\
	  $(call lp_held,$(filter scan_en test_mode,$(call lp_inputs,$(LP_PART_DIR)/$*/$*.v))),\
	  "coarse_cells: true" "clock_gates: as_enables" "hints: ['in/hints']")

# top with the units as black boxes
# The stages instantiate the pads too, and get their models appended, or no stage is read.
lp-equiv-top:
	rm -rf $(LP_EQUIV)/top
	mkdir -p $(LP_EQUIV)/top/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(LP_UNITS)) \
	  --findings $(LP_EQUIV)/top/in/ref.findings -o $(LP_EQUIV)/top/in/ref.v $(LP_EQUIV_RTL) \
	  > $(LP_EQUIV)/top/ref.log 2>&1 || { tail -20 $(LP_EQUIV)/top/ref.log; exit 1; }
	cp $(LP_PART_DIR)/$(TOP)/$(TOP).v $(LP_EQUIV)/top/in/$(TOP).v
	cp tools/pad_models.v $(LP_EQUIV)/top/in/pads.v
	cp -r $(LP_PART_DIR)/$(TOP)/stages $(LP_EQUIV)/top/in/stages
	for stage in $(LP_EQUIV)/top/in/stages/*.v; do cat tools/pad_models.v >> $$stage; done
	$(call lp_equiv_job,$(LP_EQUIV)/top,'in/ref.v'$(comma) 'in/pads.v'$(comma) 'in/ref.v.boxes',\
	  'in/$(TOP).v'$(comma) 'in/pads.v'$(comma) 'in/ref.v.boxes',$(TOP),\
	  $(call lp_quoted,clk adc_clk ring_clk test_clk),rst_n: 0,scan_en: 0$(comma) test_mode: 0,\
	  "coarse_cells: true" "hints: ['in/stages']")

# the stitched netlist against the top and unit netlists as they were joined
lp-equiv-join:
	rm -rf $(LP_EQUIV)/join
	mkdir -p $(LP_EQUIV)/join/in/parts
	cp $(LP_EQUIV_NETLIST) $(LP_EQUIV)/join/in/$(TOP).v
	cp tools/pad_models.v $(LP_EQUIV)/join/in/pads.v
	cp $(foreach part,$(TOP) $(LP_UNITS),$(LP_PART_DIR)/$(part)/$(part).v) $(LP_EQUIV)/join/in/parts
	$(call lp_equiv_job,$(LP_EQUIV)/join,$(call lp_quoted,$(foreach part,$(TOP) $(LP_UNITS),in/parts/$(part).v) in/pads.v),\
	  'in/$(TOP).v'$(comma) 'in/pads.v',$(TOP),\
	  $(call lp_quoted,clk adc_clk ring_clk test_clk),rst_n: 0,scan_en: 0$(comma) test_mode: 0,)
