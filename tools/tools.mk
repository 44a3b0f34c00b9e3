# included by the Makefile, which sets TOP, RTL, MACROS and the hash_inputs macro

comma := ,
space := $(empty) $(empty)

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# the router binary, for scripts that the Makefile runs outside the stages
ROUTER := laypnr

# synthesis
SYNTH_SDC := constraints/func.sdc

build/synth/inputs.sha256: FORCE
	$(call hash_inputs,tools/synth.tcl $(SYNTH_SDC) $(RTL),$(TOP) $(MACROS) $(TOOL_VERSIONS))

build/synth/$(TOP).v: build/synth/inputs.sha256
	@test -n "$(RTL)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -rf build/synth/stages
	SYNTH_TOP=$(TOP) SYNTH_OUT=build/synth SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_MACROS="$(MACROS)" \
	  gatesyn tools/synth.tcl > build/synth/log.txt 2>&1 || { tail -20 build/synth/log.txt; exit 1; }
	@grep -E "FLOW-040|PROOF-001" build/synth/log.txt

# synthesis of release 1.1's patched RTL, the reference of its layout change
.PHONY: eco1-synth
eco1-synth: build/eco1/synth/$(TOP).v

build/eco1/synth/inputs.sha256: FORCE build/eco1/design.json
	$(call hash_inputs,tools/synth.tcl $(SYNTH_SDC) $(ECO1_RTL),$(TOP) $(MACROS) $(TOOL_VERSIONS))

build/eco1/synth/$(TOP).v: build/eco1/synth/inputs.sha256
	rm -rf build/eco1/synth/stages
	SYNTH_TOP=$(TOP) SYNTH_OUT=build/eco1/synth SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_MACROS="$(MACROS)" \
	  gatesyn tools/synth.tcl > build/eco1/synth/log.txt 2>&1 || { tail -20 build/eco1/synth/log.txt; exit 1; }
	@grep -E "FLOW-040|PROOF-001" build/eco1/synth/log.txt

# synthesis of release 1.2: every unit apart with its clock gates, and the top with the units as black boxes
# Release 1.3 (build/lp1) gives its own copy of the two-port design as LP_RTL and LP_DESIGN.
LP_RTL ?= $(ECO1_RTL)
LP_DESIGN ?= build/eco1/design.json
LP_SYNTH = SYNTH_UNITS="$(LP_UNITS)" SYNTH_RTL="$(LP_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_UNIT_SDC=$(LP_UNIT_SDC) \
  SYNTH_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) SYNTH_MACROS="$(MACROS)"

$(LP)/synth/inputs.sha256: FORCE $(LP_DESIGN)
	$(call hash_inputs,tools/synth_lp.tcl $(SYNTH_SDC) $(LP_UNIT_SDC) $(LP_RTL),$(TOP) $(MACROS) $(LP_UNITS) $(LP_GATE_MIN_BITS) $(TOOL_VERSIONS))

$(LP)/synth/parts/%/done: $(LP)/synth/inputs.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_OUT=$(@D) $(LP_SYNTH) gatesyn tools/synth_lp.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@grep -E "SEQ-011|FLOW-040" $(@D)/log.txt
	touch $@

# synthesis of release 2.0: as release 1.2's, on the derivative's copy and its single-port macros
SP_SYNTH = SYNTH_UNITS="$(LP_UNITS)" SYNTH_RTL="$(SP_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_UNIT_SDC=$(LP_UNIT_SDC) \
  SYNTH_GATE_MIN_BITS=$(SP_GATE_MIN_BITS) SYNTH_MACROS="$(SP_MACROS)"

$(SP)/synth/inputs.sha256: FORCE $(SP)/design.json
	$(call hash_inputs,tools/synth_lp.tcl $(SYNTH_SDC) $(LP_UNIT_SDC) $(SP_RTL),$(TOP) $(SP_MACROS) $(LP_UNITS) $(SP_GATE_MIN_BITS) $(TOOL_VERSIONS))

$(SP)/synth/parts/%/done: $(SP)/synth/inputs.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_OUT=$(@D) $(SP_SYNTH) gatesyn tools/synth_lp.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@grep -E "SEQ-011|FLOW-040" $(@D)/log.txt
	touch $@

# simulation
# $(call simulate,ARGS,TOP,LOG) runs a bench in four states; it fails on $error or a failed assertion.
# $(1) holds the file list and plusargs; the bench's last word must be BENCH PASS.
define simulate
@mkdir -p $(dir $(3))
poppy sim --timescale 1ns/1ps --seed 1 $(1) --top $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
@tail -5 $(3) | grep -q "BENCH PASS" || { tail -20 $(3); exit 1; }
endef

# $(call simulate_rejected,ARGS,TOP,LOG) runs a bench on an input that it must reject; it passes only when
# the bench ends with BENCH FAIL.
define simulate_rejected
@mkdir -p $(dir $(3))
poppy sim --timescale 1ns/1ps --seed 1 $(1) --top $(2) > $(3) 2>&1; tail -5 $(3) | grep -q "BENCH FAIL" || { tail -20 $(3); exit 1; }
endef

# placement and routing
# Each stage runs flow/STAGE.tcl in the router from the project's root and leaves its database and DEF
# in build/STAGE/.
define run_stage
BUILD_DIR=build NETLIST=build/synth/$(TOP).v SDC_FILE=$(SYNTH_SDC) THREADS=4 \
  laypnr -exit flow/$(1).tcl > build/$(1)/log.txt 2>&1 || { tail -20 build/$(1)/log.txt; exit 1; }
endef

# the stages of release 1.2 in build/lp, on its joined netlist
define run_lp_stage
FLOW_LEVEL=lp FLOW_MEASURES="$(LP_MEASURES)" BUILD_DIR=$(LP) NETLIST=$(LP)/synth/$(TOP).v SDC_FILE=$(SYNTH_SDC) THREADS=4 \
  laypnr -exit flow/$(1).tcl > $(LP)/$(1)/log.txt 2>&1 || { tail -20 $(LP)/$(1)/log.txt; exit 1; }
endef

# the stages of release 2.0 in build/sp, on its joined netlist
define run_sp_stage
FLOW_LEVEL=sp FLOW_MEASURES="$(SP_MEASURES)" BUILD_DIR=$(SP) NETLIST=$(SP)/synth/$(TOP).v SDC_FILE=$(SYNTH_SDC) \
  THREADS=$(SP_THREADS) laypnr -exit flow/$(1).tcl > $(SP)/$(1)/log.txt 2>&1 || { tail -20 $(SP)/$(1)/log.txt; exit 1; }
endef

# equivalence of a netlist with the RTL
# The checker refuses paths through symbolic links and inputs in its working folder, so it runs in the
# real folder behind build/equiv, with the reference, the netlist and the synthesis stages one folder below.
# The pads are given as logic (tools/pad_models.v), so that the held inputs reach the core. The stitched
# netlists of the layout are compared with test_mode low too, where the scan-out muxes pass the
# functional outputs.
# The synthesis stages, which guide the search as hints, instantiate the pads as well. Each copy gets the pad
# models appended: without them eqcheck leaves the whole ladder out ("ladder left out: no stage is read") and
# the placed netlist took 14 minutes instead of under one.
EQUIV_NETLIST ?= build/synth/$(TOP).v
EQUIV_HOLD := scan_en: 0$(if $(filter build/synth/%,$(EQUIV_NETLIST)),,$(comma) test_mode: 0)
EQUIV_DIR = $(realpath build/equiv)

build/equiv/in/ref.v: build/synth/inputs.sha256
	@mkdir -p build/equiv/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --findings build/equiv/in/ref.findings \
	  -o $@ $(RTL) > build/equiv/ref.log 2>&1 || { tail -20 build/equiv/ref.log; exit 1; }

.PHONY: equiv-run
equiv-run: build/equiv/in/ref.v $(EQUIV_NETLIST) build/synth/$(TOP).v
	rm -rf build/equiv/in/stages build/equiv/in/$(TOP).v
	cp $(EQUIV_NETLIST) build/equiv/in/$(TOP).v
	cp -r build/synth/stages build/equiv/in/stages
	cp tools/pad_models.v build/equiv/in/pads.v
	for stage in build/equiv/in/stages/*.v; do cat tools/pad_models.v >> $$stage; done
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/pads.v', 'in/ref.v.boxes']" \
	  "  - ['in/$(TOP).v', 'in/pads.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(filter-out %_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'adc_clk', 'ring_clk', 'test_clk']" \
	  "control_rule: off" \
	  "constants: {$(EQUIV_HOLD)}" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 4" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: 3600" \
	  "report_json: 'report.json'" \
	  "log_file: 'check.log'" > build/equiv/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.txt 2>&1; status=$$?; tail -1 run.txt; exit $$status
	@if grep -q "ladder left out" $(EQUIV_DIR)/run.txt; then echo "equiv: the synthesis stages served as no hint (run.txt)"; fi

# own checks
# $(call simulate_gates,ARGS,TOP,LOG,WORD) runs a bench on a netlist in four states, every register
# starting unknown and without the cells' timing; it passes when the run ends well with WORD in its last lines.
define simulate_gates
@mkdir -p $(dir $(3))
poppy sim --timescale 1ns/1ps -nospecify --seed 1 $(1) --top $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
@tail -5 $(3) | grep -q "$(4)" || { tail -20 $(3); exit 1; }
endef

# $(call simulate_bad_input,ARGS,TOP,LOG,WORD) runs a bench on an input it must reject; it passes only when
# the run fails with WORD in its last lines.
define simulate_bad_input
@mkdir -p $(dir $(3))
! poppy sim --timescale 1ns/1ps -nospecify --seed 1 $(1) --top $(2) > $(3) 2>&1
@tail -5 $(3) | grep -q "$(4)" || { tail -20 $(3); exit 1; }
endef

# $(call simulate_timed,ARGS,TOP,LOG,WORD,SDF) runs a bench on a netlist with the cells' timing, SDF given as
# CORNER:SCOPE=FILE (max or min), negative limits in force and every violated check turning its register
# unknown; it passes when the run ends well with WORD in its last lines. The violations go to LOG's stem
# with .tchk, for tests/timed/check_violations.py to judge.
define simulate_timed
@mkdir -p $(dir $(3))
poppy sim --timescale 1ns/1ps --seed 1 --threads 4 -sdf $(5) -neg_tchk -tchk_xgen -tchk_report $(basename $(3)).tchk \
  $(1) --top $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
@tail -5 $(3) | grep -q "$(4)" || { tail -20 $(3); exit 1; }
endef

# $(call simulate_timed_bad_input,ARGS,TOP,LOG,WORD,SDF) is simulate_timed on an input it must reject; it passes
# only when the run fails with WORD in its last lines.
define simulate_timed_bad_input
@mkdir -p $(dir $(3))
! poppy sim --timescale 1ns/1ps --seed 1 --threads 4 -sdf $(5) -neg_tchk -tchk_xgen -tchk_report $(basename $(3)).tchk \
  $(1) --top $(2) > $(3) 2>&1
@tail -5 $(3) | grep -q "$(4)" || { tail -20 $(3); exit 1; }
endef

# the workload run of the patched RTL with the activity of every register, unpacked arrays included, over
# the whole run as the sign-off's power window takes it
build/eco1/activity/workload.saif: build/eco1/design.json
	@mkdir -p $(@D)
	poppy sim --timescale 1ns/1ps --seed 1 --activity $@ --activity-scope tbc_tb.dut --activity-from 0 +vcd_arrays \
	  -f tests/xcheck/rtl.f $(ECO1_RTL) $(ECO1_BENCH) +test=workload --top tbc_tb > $(@D)/workload.log 2>&1 \
	  || { tail -20 $(@D)/workload.log; exit 1; }
	@tail -5 $(@D)/workload.log | grep -q "BENCH PASS" || { tail -20 $(@D)/workload.log; exit 1; }

# the same run of the derivative's RTL, for release 2.0's breakdown
$(SP)/activity/workload.saif: $(SP)/design.json
	@mkdir -p $(@D)
	poppy sim --timescale 1ns/1ps --seed 1 --activity $@ --activity-scope tbc_tb.dut --activity-from 0 +vcd_arrays \
	  -f tests/xcheck/rtl.f $(SP_RTL) $(SP_BENCH) +test=workload --top tbc_tb > $(@D)/workload.log 2>&1 \
	  || { tail -20 $(@D)/workload.log; exit 1; }
	@tail -5 $(@D)/workload.log | grep -q "BENCH PASS" || { tail -20 $(@D)/workload.log; exit 1; }

# $(call simulate_gates_rejected,ARGS,TOP,LOG) is simulate_rejected on a netlist, as simulate_gates runs it.
define simulate_gates_rejected
@mkdir -p $(dir $(3))
poppy sim --timescale 1ns/1ps -nospecify --seed 1 $(1) --top $(2) > $(3) 2>&1; tail -5 $(3) | grep -q "BENCH FAIL" || { tail -20 $(3); exit 1; }
endef

# $(call simulate_activity,ARGS,TOP,LOG,WORD,ACTIVITY,FROM_NS) is simulate_gates that also writes the
# activity of the design's nets from FROM_NS on as SAIF.
define simulate_activity
@mkdir -p $(dir $(3)) $(dir $(5))
poppy sim --timescale 1ns/1ps -nospecify --seed 1 --activity $(5) --activity-scope $(2).dut \
  --activity-from $(6)000 $(1) --top $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
@tail -5 $(3) | grep -q "$(4)" || { tail -20 $(3); exit 1; }
endef

# $(call measure_layout,SCRIPT,SETTINGS,LOG) runs a measuring script in the router from the project's root,
# with the environment SETTINGS. A failing measurement leaves its report and the note in the log to whatever
# judges it.
define measure_layout
@mkdir -p $(dir $(3))
THREADS=4 $(2) laypnr -exit $(1) > $(3) 2>&1 || echo "$(1) failed: $$(tail -1 $(3))"
endef

# $(call check_layout,SCRIPT,SETTINGS,LOG) runs a checking script in the router; it fails with the script.
define check_layout
@mkdir -p $(dir $(3))
THREADS=4 $(2) laypnr -exit $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# the tools this layer calls, which come with the machine and cannot be installed from a registry
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
