TOP := tbc_chip
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SIGNOFF := signoff run -j 4 signoff/$(TOP).toml

# physical stages, in order; each is flow/STAGE.tcl
STAGES := floorplan scan_swap pdn global_place scan_stitch place cts route eco finish
# scripts that only measure or check a layout are no input of its stages
# the release 1.1 change of the finished layout is no input of release 1.0's stages
ECO1_SCRIPTS := flow/eco1.tcl scripts/eco_spares.py scripts/gds_masks.py scripts/eco_picture.py scripts/eco_design.py
# nor are the scripts that only release 1.2 runs
LP_SCRIPTS := scripts/lp_netlist.py scripts/power_breakdown.py scripts/lp_spares.py scripts/lp_gates.py
# nor those that only measure release 2.0's layout
SP_SCRIPTS := scripts/channel_nets.py scripts/densest_window.py
# nor release 1.3's change of its finished layout
LP1_SCRIPTS := flow/lp1_divider.tcl
MEASURING := $(ECO1_SCRIPTS) $(LP_SCRIPTS) $(SP_SCRIPTS) $(LP1_SCRIPTS) flow/scan_clocks.tcl flow/shift_duty.tcl flow/clock_report.tcl flow/picture.tcl scripts/check_floorplan.py \
  scripts/scan_report.py flow/views.tcl scripts/scan_description.py scripts/pad_map.py scripts/ir_map.py \
  flow/scan_en_timing.tcl flow/timed_sdf.tcl flow/correlation.tcl scripts/correlation.py flow/detour_report.tcl
# timing reports and extraction, shared by the stages from the clock tree on
BACK_END := flow/timing.tcl
FLOW_SHARED = $(filter-out $(STAGES:%=flow/%.tcl) $(MEASURING) $(BACK_END),$(wildcard flow/*.tcl) $(wildcard scripts/*.py)) \
  $(wildcard constraints/*.sdc) $(wildcard constraints/release-2.1/*.sdc)

.PHONY: all synth $(STAGES) gds equiv early test floorplan-check picture routed-picture clock-report signoff clean FORCE
.DELETE_ON_ERROR:

all: gds

# $(call hash_inputs,FILES,WORDS) writes the content hash of FILES and WORDS to the target, and touches
# it only when the hash changes, so that a step reruns on new content and never on a new date alone.
# Each call writes a file of its own first, since two makes side by side may hash the same inputs.
define hash_inputs
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } > $@.new.$$PPID || { rm -f $@.new.$$PPID; exit 1; }
@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; fi
endef

# release 1.2's and release 2.0's build folders, which tools/tools.mk reads too
LP ?= build/lp
SP ?= build/sp

include tools/tools.mk

# synthesis
synth: build/synth/$(TOP).v build/synth/$(TOP).sdc

build/synth/$(TOP).sdc: $(SYNTH_SDC)
	cp $< $@

# physical stages
define stage_rules
build/$(1)/inputs.sha256: FORCE $(2)
	$$(call hash_inputs,flow/$(1).tcl $$(FLOW_SHARED) $(2),$$(TOOL_VERSIONS))

build/$(1)/$(TOP).odb: build/$(1)/inputs.sha256
	$$(call run_stage,$(1))

$(1): build/$(1)/$(TOP).odb
endef

$(eval $(call stage_rules,floorplan,build/synth/$(TOP).v))
$(eval $(call stage_rules,scan_swap,build/floorplan/$(TOP).odb))
$(eval $(call stage_rules,pdn,build/scan_swap/$(TOP).odb))
$(eval $(call stage_rules,global_place,build/pdn/$(TOP).odb))
$(eval $(call stage_rules,scan_stitch,build/global_place/$(TOP).odb))
$(eval $(call stage_rules,place,build/scan_stitch/$(TOP).odb))
$(eval $(call stage_rules,cts,build/place/$(TOP).odb $(BACK_END)))
$(eval $(call stage_rules,route,build/cts/$(TOP).odb $(BACK_END)))
$(eval $(call stage_rules,eco,build/route/$(TOP).odb $(BACK_END)))
$(eval $(call stage_rules,finish,build/eco/$(TOP).odb $(BACK_END)))

# GDS: the finished DEF with the layouts of the cells, pads, bond pads and SRAMs, then the kit's seal ring
# on the die's edge and the fill, all in the top cell. The seal ring's PCell takes the die's height as
# its width.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
  $(PLATFORM)/lef/bondpad_70x70.lef $(KIT)/sg13g2_sram/lef/$(MACROS).lef
GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
  $(KIT)/sg13g2_sram/gds/$(MACROS).gds
DIE_PLAN = build/floorplan/floorplan.json
DIE = $(shell python3 -c 'import json; x0, y0, x1, y1 = json.load(open("$(DIE_PLAN)"))["die"]; print(x1 - x0, y1 - y0)')
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz

gds: build/finish/$(TOP).gds

build/finish/gds.sha256: FORCE build/finish/$(TOP).odb
	$(call hash_inputs,build/finish/$(TOP).def flow/gds_merge.py flow/gds_fill.py $(GDS_LEFS) $(GDS_CELLS),gds)

# $(call layout_gds,FOLDER,FILL) streams FOLDER/$(TOP).def to FOLDER/$(TOP).gds, with the fill options FILL
define layout_gds
klayout -zz -r flow/gds_merge.py -rd def=$(1)/$(TOP).def -rd out=$(1)/merged.gds \
  -rd map=$(PLATFORM)/sg13g2.map -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" > $(1)/gds.log 2>&1 \
  || { tail -5 $(1)/gds.log; exit 1; }
$(KIT_KLAYOUT) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd input=$(1)/merged.gds \
  -rd width=$(word 2,$(DIE)) -rd height=$(word 1,$(DIE)) -rd output=$(1)/sealed.gds >> $(1)/gds.log 2>&1 \
  || { tail -5 $(1)/gds.log; exit 1; }
klayout -zz -r flow/gds_fill.py -rd input=$(1)/sealed.gds -rd output=$(1)/$(TOP).gds.new $(2) >> $(1)/gds.log 2>&1 \
  || { tail -5 $(1)/gds.log; exit 1; }
mv $(1)/$(TOP).gds.new $(1)/$(TOP).gds
endef

build/finish/$(TOP).gds: build/finish/gds.sha256
	$(call layout_gds,build/finish)

# release 1.1
# The metal-only change of the finished layout: scripts/eco_spares.py plans it on the finished DEF,
# flow/eco1.tcl makes it with the spare gates on the finished database, and its GDS gets the seal ring
# and fill as release 1.0's does. Release 1.0 builds as before, and neither script is an input of its
# stages.
ECO1 := build/eco1
ECO1_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef

.PHONY: eco1-layout eco1-gds eco1/layout
eco1-layout: $(ECO1)/layout/$(TOP).odb
eco1/layout: eco1-layout
eco1-gds: $(ECO1)/layout/$(TOP).gds

$(ECO1)/layout/plan.sha256: FORCE build/finish/$(TOP).odb
	$(call hash_inputs,scripts/eco_spares.py build/finish/$(TOP).def $(ECO1_LEFS),plan)

$(ECO1)/layout/changes.tcl: $(ECO1)/layout/plan.sha256
	python3 scripts/eco_spares.py --def build/finish/$(TOP).def $(addprefix --lef ,$(ECO1_LEFS)) \
	  --out $(ECO1)/layout/changes.json --tcl $@ > $(ECO1)/layout/plan.txt || { cat $(ECO1)/layout/plan.txt; exit 1; }
	@cat $(ECO1)/layout/plan.txt

$(ECO1)/layout/inputs.sha256: FORCE $(ECO1)/layout/changes.tcl
	$(call hash_inputs,flow/eco1.tcl $(FLOW_SHARED) $(BACK_END) build/finish/$(TOP).odb build/finish/$(TOP).spef \
	  $(ECO1)/layout/changes.tcl,$(TOOL_VERSIONS))

$(ECO1)/layout/$(TOP).odb: export ECO_PLAN = $(ECO1)/layout/changes.tcl
$(ECO1)/layout/$(TOP).odb: $(ECO1)/layout/inputs.sha256
	$(call run_stage,eco1)

$(ECO1)/layout/gds.sha256: FORCE $(ECO1)/layout/$(TOP).odb
	$(call hash_inputs,$(ECO1)/layout/$(TOP).def flow/gds_merge.py flow/gds_fill.py $(GDS_LEFS) $(GDS_CELLS),gds)

$(ECO1)/layout/$(TOP).gds: $(ECO1)/layout/gds.sha256
	$(call layout_gds,$(ECO1)/layout)

# pictures of release 1.1: the finished die, and the change over the die's outline and SRAMs (new nets
# red, nets with new pins blue, spare gates used green)
.PHONY: eco1-picture
eco1-picture: eco1-layout
	BUILD_DIR=build PICTURE_STAGE=eco1/layout QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
	convert $(ECO1)/layout/$(TOP).png -resize 480x -colors 64 PNG8:doc/layout_1.1.png
	python3 scripts/eco_picture.py --def $(ECO1)/layout/$(TOP).def --plan $(ECO1)/layout/changes.json \
	  --png $(ECO1)/layout/changes.png
	convert $(ECO1)/layout/changes.png -resize 480x -colors 64 PNG8:doc/eco1_changes.png

# hand-off views of the finished layouts: GDS, abstract, timing models at three corners, netlists, SDC of
# every mode, parasitics at the sign-off's three RC corners, pad map and scan description, for release
# 1.0 in build/views and for each later release beside it in build/views-RELEASE
# The maximum and minimum parasitics scale the nominal extraction's capacitance by 1.12 and 0.88, as the
# sign-off does.
VIEWS := build/views
VIEWS_ECO1 := build/views-1.1
VIEWS_LP := build/views-1.2
VIEWS_SP := build/views-2.0

# $(call hand_off_views,STAGE,FOLDER,SETTINGS,PADMAP,SCAN_SDC) writes the views of the layout in build/STAGE to
# build/FOLDER, with the router settings SETTINGS, the pad map PADMAP (release 1.0's by default) and the shift
# and capture constraints of the folder SCAN_SDC (constraints by default)
define hand_off_views
@mkdir -p build/$(2)
cp build/$(1)/$(TOP).spef build/$(2)/$(TOP)_nom.spef
sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' build/$(1)/$(TOP).spef > build/$(2)/$(TOP)_max.spef
sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' build/$(1)/$(TOP).spef > build/$(2)/$(TOP)_min.spef
grep -q '^\*C_UNIT 1.12 PF$$' build/$(2)/$(TOP)_max.spef
grep -q '^\*C_UNIT 0.88 PF$$' build/$(2)/$(TOP)_min.spef
grep -v "^set_driving_cell" constraints/func.sdc > build/$(2)/func_no_drivers.sdc
$(call check_layout,flow/views.tcl,$(3) BUILD_DIR=build VIEW_STAGE=$(1) VIEW_FOLDER=$(2) VIEW_STEP=slow VIEW_SDC=build/$(2)/func_no_drivers.sdc,build/$(2)/slow.log)
$(call check_layout,flow/views.tcl,$(3) BUILD_DIR=build VIEW_STAGE=$(1) VIEW_FOLDER=$(2) VIEW_STEP=typ VIEW_SDC=build/$(2)/func_no_drivers.sdc,build/$(2)/typ.log)
$(call check_layout,flow/views.tcl,$(3) BUILD_DIR=build VIEW_STAGE=$(1) VIEW_FOLDER=$(2) VIEW_STEP=fast VIEW_SDC=build/$(2)/func_no_drivers.sdc,build/$(2)/fast.log)
$(call check_layout,flow/views.tcl,$(3) BUILD_DIR=build VIEW_STAGE=$(1) VIEW_FOLDER=$(2) VIEW_STEP=design,build/$(2)/design.log)
for mode in func bist shift capture; do \
  sdc=constraints/$$mode.sdc; \
  case $$mode in shift|capture) sdc=$(or $(5),constraints)/$$mode.sdc;; esac; \
  { cat $$sdc; printf '\n# the netlist carries its clock trees\nset_propagated_clock [all_clocks]\n'; } \
    > build/$(2)/$(TOP)_$$mode.sdc; \
done
cp build/$(1)/$(TOP).gds build/$(2)/
cp $(or $(4),doc/padmap.csv) build/$(2)/$(TOP)_padmap.csv
@ls build/$(2)
endef

.PHONY: views lp-padmap
views: gds eco1-gds lp-gds sp-gds sp1-gds lp1-divider scan-description padmap lp-padmap sp-padmap
	$(call hand_off_views,finish,views)
	$(MAKE) scan-description CHECK_STAGE=eco1/layout VIEWS=$(VIEWS_ECO1) OWN=$(ECO1)/owncheck
	$(call hand_off_views,eco1/layout,views-1.1)
	$(MAKE) scan-description CHECK_BUILD=$(LP) VIEWS=$(VIEWS_LP) OWN=$(LP)/owncheck
	$(call hand_off_views,lp/finish,views-1.2)
	$(MAKE) scan-description CHECK_BUILD=$(SP) VIEWS=$(VIEWS_SP) OWN=$(SP)/owncheck
	$(call hand_off_views,sp/finish,views-2.0,FLOW_LEVEL=sp,$(SP)/padmap/padmap.csv)
	$(MAKE) sp1-padmap
	$(MAKE) scan-description CHECK_BUILD=$(SP1) VIEWS=build/views-2.1 OWN=$(SP1)/owncheck
	$(call hand_off_views,sp1/finish,views-2.1,FLOW_LEVEL=sp SCAN_SDC_DIR=$(SP1_SCAN_SDC),$(SP1)/padmap/padmap.csv,$(SP1_SCAN_SDC))
	$(MAKE) scan-description CHECK_BUILD=$(LP1) CHECK_STAGE=divider VIEWS=build/views-1.3 OWN=$(LP1)/owncheck
	$(call hand_off_views,lp1/divider,views-1.3)

# release 1.2's pad map from its finished layout, which must equal release 1.0's and 1.1's below the line
# that names its source
lp-padmap: lp-finish
	@mkdir -p $(LP)/padmap
	python3 scripts/pad_map.py --def $(LP)/$(LP_FINAL)/$(TOP).def --manual doc/interface.rst --out $(LP)/padmap/padmap.csv
	tail -n +2 $(LP)/padmap/padmap.csv > $(LP)/padmap/lp.rows
	tail -n +2 doc/padmap.csv > $(LP)/padmap/release.rows
	cmp $(LP)/padmap/lp.rows $(LP)/padmap/release.rows
	@echo "lp-padmap: the $$(wc -l < $(LP)/padmap/lp.rows) rows of the pad map of $(LP)/$(LP_FINAL) equal release 1.0's and 1.1's"

# pad map of the finished layout in bonding order, checked against the interface manual's pad tables; a
# manual with two pads of the west edge swapped must fail
.PHONY: padmap
padmap: finish
	@mkdir -p $(OWN)/padmap
	python3 scripts/pad_map.py --def build/finish/$(TOP).def --manual doc/interface.rst --out doc/padmap.csv
	sed 's/``adc_sel``, VSS, ``adc_clk``/``adc_sel``, ``adc_clk``, VSS/' doc/interface.rst > $(OWN)/padmap/interface.rst
	! python3 scripts/pad_map.py --def build/finish/$(TOP).def --manual $(OWN)/padmap/interface.rst \
	  --out $(OWN)/padmap/padmap.csv > $(OWN)/padmap/log.txt
	grep -q "FAIL  west  position 12" $(OWN)/padmap/log.txt

# unit benches, each against its own model or expected data
KIT_MODELS := -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UNIT := build/unit

.PHONY: unit unit-input unit-output unit-receiver unit-infra unit-macro-fault
unit: unit-input unit-output unit-receiver unit-infra unit-macro-fault

# deck timing ramps in samples a line, inside the accepted range of 107 (525) and 108 (625) and outside it
RAMP_EDGE := 104
RAMP_OUTSIDE := 112

unit-input:
	for std in 525 625; do \
	  python3 tests/unit/input_chain/make_stimulus.py --std $$std --gain 1 --seed 1 --out $(UNIT)/input_chain/$$std || exit 1; \
	done
	$(call simulate,$(KIT_MODELS) -f tests/unit/input_chain/files.f +data=$(UNIT)/input_chain/525 +std=525 +gain=1,input_chain_tb,$(UNIT)/input_chain/525.log)
	$(call simulate,$(KIT_MODELS) -f tests/unit/input_chain/files.f +data=$(UNIT)/input_chain/625 +std=625 +gain=1,input_chain_tb,$(UNIT)/input_chain/625.log)
	python3 tests/unit/input_chain/make_stimulus.py --std 625 --gain 3 --seed 2 --aligned --out $(UNIT)/input_chain/625aligned
	$(call simulate,$(KIT_MODELS) -f tests/unit/input_chain/files.f +data=$(UNIT)/input_chain/625aligned +std=625 +gain=3,input_chain_tb,$(UNIT)/input_chain/625aligned.log)
	for std in 525 625; do \
	  python3 tests/unit/input_chain/make_stimulus.py --std $$std --gain 1 --seed 3 --ramp $(RAMP_EDGE) --out $(UNIT)/input_chain/$${std}ramp || exit 1; \
	done
	$(call simulate,$(KIT_MODELS) -f tests/unit/input_chain/files.f +data=$(UNIT)/input_chain/525ramp +std=525 +gain=1 +full_lines,input_chain_tb,$(UNIT)/input_chain/525ramp.log)
	$(call simulate,$(KIT_MODELS) -f tests/unit/input_chain/files.f +data=$(UNIT)/input_chain/625ramp +std=625 +gain=1 +full_lines,input_chain_tb,$(UNIT)/input_chain/625ramp.log)
	python3 tests/unit/input_chain/make_stimulus.py --std 625 --gain 1 --seed 3 --ramp $(RAMP_OUTSIDE) --out $(UNIT)/input_chain/625outside
	$(call simulate_bad_input,$(KIT_MODELS) -f tests/unit/input_chain/files.f +data=$(UNIT)/input_chain/625outside +std=625 +gain=1 +full_lines,input_chain_tb,$(UNIT)/input_chain/625outside.log,BENCH FAIL)
	grep -q "sync lost" $(UNIT)/input_chain/625outside.log
	python3 tests/model/check_phase_step.py
	@mkdir -p $(UNIT)/phase_step
	! python3 tests/model/check_phase_step.py --checks steady --step 0xc000 > $(UNIT)/phase_step/step_270.txt
	grep -q "^FAIL tau spread" $(UNIT)/phase_step/step_270.txt
	! python3 tests/model/check_phase_step.py --checks steady --swing 0 > $(UNIT)/phase_step/no_swing.txt
	grep -q "^FAIL tau spread" $(UNIT)/phase_step/no_swing.txt
	! python3 tests/model/check_phase_step.py --checks steady --late-vswitch > $(UNIT)/phase_step/late_vswitch.txt
	grep -q "^FAIL V-switch" $(UNIT)/phase_step/late_vswitch.txt
	! python3 tests/model/check_phase_step.py --checks steady --truncated-index > $(UNIT)/phase_step/truncated_index.txt
	grep -q "^FAIL line phase" $(UNIT)/phase_step/truncated_index.txt
	! python3 tests/model/check_phase_step.py --checks blanking --any-start > $(UNIT)/phase_step/any_start.txt
	grep -q "^FAIL lock before blanking: V-switch" $(UNIT)/phase_step/any_start.txt
	! python3 tests/model/check_phase_step.py --checks noise --no-flywheel > $(UNIT)/phase_step/no_flywheel.txt
	grep -q "^FAIL noise" $(UNIT)/phase_step/no_flywheel.txt
	! python3 tests/model/check_phase_step.py --checks jumps --sign-realign > $(UNIT)/phase_step/sign_realign.txt
	grep -q "^FAIL phase jump" $(UNIT)/phase_step/sign_realign.txt

OUTPUT_CASES := steady625 drift525 events625 gain525 start525 mean625
unit-output:
	for case in $(OUTPUT_CASES); do \
	  python3 tests/unit/output_chain/make_stimulus.py $$case $(UNIT)/output_chain/$$case || exit 1; \
	done
	$(call simulate,-f tests/unit/output_chain/output_chain.f +data=$(UNIT)/output_chain/steady625 +core_reset=60001,output_chain_tb,$(UNIT)/output_chain/steady625.log)
	$(call simulate,-f tests/unit/output_chain/output_chain.f +data=$(UNIT)/output_chain/drift525,output_chain_tb,$(UNIT)/output_chain/drift525.log)
	$(call simulate,-f tests/unit/output_chain/output_chain.f +data=$(UNIT)/output_chain/events625,output_chain_tb,$(UNIT)/output_chain/events625.log)
	$(call simulate,-f tests/unit/output_chain/output_chain.f +data=$(UNIT)/output_chain/gain525,output_chain_tb,$(UNIT)/output_chain/gain525.log)
	$(call simulate,-f tests/unit/output_chain/output_chain.f +data=$(UNIT)/output_chain/steady625 +test=bist,output_chain_tb,$(UNIT)/output_chain/bist.log)
	$(call simulate,-f tests/unit/output_chain/output_chain.f +data=$(UNIT)/output_chain/steady625 +test=bist +fault,output_chain_tb,$(UNIT)/output_chain/bist_fault.log)
	$(call simulate,-f tests/unit/output_chain/output_chain.f +data=$(UNIT)/output_chain/start525,output_chain_tb,$(UNIT)/output_chain/start525.log)
	$(call simulate,-f tests/unit/output_chain/output_chain.f +data=$(UNIT)/output_chain/mean625,output_chain_tb,$(UNIT)/output_chain/mean625.log)
	$(call simulate,-f tests/unit/output_chain/output_chain.f +data=$(UNIT)/output_chain/steady625 +test=start,output_chain_tb,$(UNIT)/output_chain/start.log)

# colour bars decoded from the model's output with each line's header, around a repeat and a skip;
# a receiver that ignores the headers and expects the nominal phase sequence must go wrong there,
# and so must the headers of a model that carries their phase with the nominal DTHETA on a deck 1% off speed
RECEIVER_SPEEDS := 1 -1
unit-receiver:
	@mkdir -p $(UNIT)/receiver
	for std in 525 625; do \
	  python3 tests/unit/receiver/decode_bars.py --std $$std > $(UNIT)/receiver/$$std.txt \
	    || { tail -5 $(UNIT)/receiver/$$std.txt; exit 1; }; \
	  ! python3 tests/unit/receiver/decode_bars.py --std $$std --nominal > $(UNIT)/receiver/nominal$$std.txt || exit 1; \
	  grep -q "after the repeat" $(UNIT)/receiver/nominal$$std.txt || exit 1; \
	  grep -q "after the skip" $(UNIT)/receiver/nominal$$std.txt || exit 1; \
	  for speed in $(RECEIVER_SPEEDS); do \
	    python3 tests/unit/receiver/decode_bars.py --std $$std --speed $$speed > $(UNIT)/receiver/speed$$std$$speed.txt \
	      || { tail -5 $(UNIT)/receiver/speed$$std$$speed.txt; exit 1; }; \
	    ! python3 tests/unit/receiver/decode_bars.py --std $$std --speed $$speed --nominal-turn \
	      > $(UNIT)/receiver/nominal_turn$$std$$speed.txt || exit 1; \
	    grep -q "^RECEIVER FAIL" $(UNIT)/receiver/nominal_turn$$std$$speed.txt || exit 1; \
	  done; \
	done
	@echo "unit-receiver: hue within 10 degrees with the headers, also on decks 1% fast and slow; the nominal receiver goes wrong at the first repeat and skip, and headers carried with the nominal DTHETA go wrong off speed"

unit-infra:
	@mkdir -p $(UNIT)/infra
	python3 tests/unit/infra/make_fault_macro.py $(UNIT)/infra/sram_2p_core_fault.v
	$(call simulate,-f tests/unit/infra/adc_capture.f,adc_capture_tb,$(UNIT)/infra/adc_capture.log)
	$(call simulate,-f tests/unit/infra/register_ring.f,register_ring_tb,$(UNIT)/infra/register_ring.log)
	$(call simulate,-f tests/unit/infra/memory_bist.f,memory_bist_tb,$(UNIT)/infra/memory_bist.log)
	$(call simulate,-f tests/unit/infra/memory_bist_fault.f +fault=stuck +fault_macro=7,memory_bist_tb,$(UNIT)/infra/memory_bist_stuck.log)
	$(call simulate,-f tests/unit/infra/memory_bist_fault.f +fault=decoder +fault_macro=2,memory_bist_tb,$(UNIT)/infra/memory_bist_decoder.log)
	$(call simulate,-f tests/unit/infra/reset_state.f,reset_state_tb,$(UNIT)/infra/reset_state.log)
	$(call simulate,-f tests/unit/infra/reset_state.f +ring_in_reset,reset_state_tb,$(UNIT)/infra/reset_state_ring.log)
	$(call simulate,-f tests/unit/infra/reset_state.f +bist,reset_state_tb,$(UNIT)/infra/reset_state_bist.log)

# the top bench's BIST run with a bit of macro 7 stuck at 1, planted by tb/tbc_macro_fault_tb.sv; the same
# fault must fail the run that expects fault-free memories
FAULT_BENCH := -f tests/xcheck/rtl.f $(RTL) tb/tbc_tb.sv tb/tbc_macro_fault_tb.sv +test=bist
unit-macro-fault:
	$(call simulate,$(FAULT_BENCH) +fault_macro=7,tbc_macro_fault_tb,$(UNIT)/macro_fault/expected.log)
	$(call simulate_rejected,$(FAULT_BENCH),tbc_macro_fault_tb,$(UNIT)/macro_fault/unexpected.log)
	grep -q "bist_fail is high with fault-free memories" $(UNIT)/macro_fault/unexpected.log
	@echo "unit-macro-fault: the BIST reports macro 7; the run that expects no fault fails"

# equivalence of the synthesized netlist with the RTL (EQUIV_NETLIST=... for another netlist)
equiv: equiv-run

# constraints and taps before routing
early: build/synth/$(TOP).v
	$(SIGNOFF) --early build/synth/$(TOP).v

# continuous integration
# The branches share no files, so make -j runs them side by side. Release 2.1's sign-off run of the bench,
# coverage and mutants is the longest, and FUNCTION_CORES sizes it (.ci/run sets it from the machine).
FUNCTION_CORES ?= 4

.PHONY: test-function test-layout test-sp1-function test-sp1-layout test-lp1-function test-lp1-layout
test: test-function test-layout unit test-eco1 test-lp test-sp test-sp1-function test-sp1-layout test-lp1-function \
  test-lp1-layout

# release 1.0, whose RTL is locked: its coverage and mutants are judged on release 2.1's copy
test-function:
	signoff run -j 2 signoff/$(TOP).toml --only lock,design,bench --out build/signoff/ci_function

# release 1.1 on its patched copy: the lock, design and bench checks of its configuration, the directed
# tests on both RTL versions, and a patch with a damaged hunk, which must stop the copy
.PHONY: test-eco1
test-eco1: eco1-source
	signoff run -j 2 signoff/$(TOP)_eco1.toml --only lock,design,bench --out build/signoff/ci_eco1
	$(MAKE) eco1-directed-rtl eco1-directed-release-rtl
	@mkdir -p build/eco1-damaged
	sed 's/^-        if (!chan_locked\[c\]) begin/-        if (!chan_held[c]) begin/' $(ECO1_PATCH) \
	  > build/eco1-damaged/release-1.1.patch
	! cmp -s $(ECO1_PATCH) build/eco1-damaged/release-1.1.patch
	! $(MAKE) eco1-source ECO1=build/eco1-damaged ECO1_PATCH=build/eco1-damaged/release-1.1.patch \
	  > build/eco1-damaged/log.txt 2>&1
	grep -q "FAILED" build/eco1-damaged/patch.log

# release 1.2 through global placement and the scan stitch, the early sign-off of that layout, and the proof
# of its stitched netlist against the patched RTL
.PHONY: test-lp
test-lp: eco1-source
	$(MAKE) lp-scan_stitch
	signoff run -j 2 signoff/$(TOP)_lp.toml --early $(LP)/scan_stitch/$(TOP).def --out build/signoff/ci_lp_early
	$(MAKE) lp-equiv

# release 2.0's pin compare with release 1.1 on a short case
# Its layout is left to test-sp1-layout, which runs the same stages, checks and proof on release 2.0's copy
# with release 2.1's patch and scan constraints.
.PHONY: test-sp
test-sp: sp-source
	$(MAKE) pin-compare-short

# release 2.1, the current release: the sign-off checks of its sources, bench, coverage and mutants
test-sp1-function: sp1-source
	signoff run -j $(FUNCTION_CORES) signoff/$(TOP)_sp1.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_sp1_function

# release 2.1 through placement with its floorplan and scan check, the early sign-off of the stitched
# layout with its own scan constraints, the proof of the placed netlist against its RTL, and the unit bench
# of its single-port wrapper
test-sp1-layout: sp1-source
	$(MAKE) sp1-place
	python3 scripts/check_floorplan.py $(SP1)/place/$(TOP).def
	signoff run -j 2 signoff/$(TOP)_sp1.toml --early $(SP1)/scan_stitch/$(TOP).def --out build/signoff/ci_sp1_early
	$(MAKE) sp1-equiv SP_EQUIV_STAGE=place
	$(MAKE) unit-sp-wrapper $(SP1_SETTINGS)

# release 1.3, the latest of the two-port design: the sign-off checks of its sources, bench, coverage and
# mutants, and the separator's unit bench that catches the survivor of its draw
test-lp1-function: lp1-source
	signoff run -j $(FUNCTION_CORES) signoff/$(TOP)_lp1.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_lp1_function
	$(MAKE) lp1-unlock-edge

# release 1.3 through placement with its floorplan and scan check, the early sign-off of the stitched layout,
# and the proof of the placed netlist against its RTL
test-lp1-layout: lp1-source
	$(MAKE) lp1-place
	python3 scripts/check_floorplan.py $(LP1)/place/$(TOP).def
	signoff run -j 2 signoff/$(TOP)_lp1.toml --early $(LP1)/scan_stitch/$(TOP).def --out build/signoff/ci_lp1_early
	$(MAKE) lp1-equiv LP_EQUIV_NETLIST=$(LP1)/place/$(TOP).v

test-layout: floorplan-check
	$(SIGNOFF) --early build/place/$(TOP).def --out build/signoff/ci_early
	$(MAKE) equiv EQUIV_NETLIST=build/place/$(TOP).v

# floorplan and scan targets on the placed layout; a copy with one macro turned must fail the check
floorplan-check: place
	python3 scripts/check_floorplan.py build/place/$(TOP).def
	sed -E '0,/(RM_IHPSG13_2P_512x32_c2_bm_bist \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) FS ;/s//\1 N ;/' \
	  build/place/$(TOP).def > build/place/turned.def
	! python3 scripts/check_floorplan.py --plan build/floorplan/floorplan.json --chains build/scan_stitch/chains.json \
	  build/place/turned.def > build/place/turned.txt
	grep -q "FAIL  macros" build/place/turned.txt

picture: place
	BUILD_DIR=build PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# the README's picture: the routed layout, reduced to 480 pixels and 64 colours
routed-picture: finish
	BUILD_DIR=build PICTURE_STAGE=finish QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
	convert build/finish/$(TOP).png -resize 480x -colors 64 PNG8:doc/layout.png

# insertion delay and skew of each clock tree at both corners, after the tree and on the routed wires
clock-report: cts finish
	$(call check_layout,flow/clock_report.tcl,BUILD_DIR=build CLOCK_STAGE=cts CLOCK_CORNER=slow,build/cts/clock_report_slow.log)
	$(call check_layout,flow/clock_report.tcl,BUILD_DIR=build CLOCK_STAGE=cts CLOCK_CORNER=fast,build/cts/clock_report_fast.log)
	$(call check_layout,flow/clock_report.tcl,BUILD_DIR=build CLOCK_STAGE=finish CLOCK_CORNER=slow,build/finish/clock_report_slow.log)
	$(call check_layout,flow/clock_report.tcl,BUILD_DIR=build CLOCK_STAGE=finish CLOCK_CORNER=fast,build/finish/clock_report_fast.log)

# own checks of the final layout, for what the sign-off command does not check
# CHECK_STAGE=place runs them on the placed layout before the back end exists, and CHECK_BUILD on the
# stages of another build folder, which make then leaves as they are. Each also runs a bad input that
# must fail.
CHECK_STAGE ?= finish
CHECK_BUILD ?= build
CHECK_LAYOUT = $(if $(filter build,$(CHECK_BUILD)),$(CHECK_STAGE))
CHECK_DIR = $(CHECK_BUILD)/$(CHECK_STAGE)
CHECK_NETLIST = $(CHECK_DIR)/$(TOP).v
CHAINS = $(CHECK_BUILD)/scan_stitch/chains.json
OWN := build/owncheck
BOND_MODEL := -v tests/models/bondpad_70x70.v
XCHECK_RTL ?= $(RTL)
XCHECK_BAD_RTL = $(patsubst %rtl/memory_bist.sv,$(OWN)/xcheck/bad/memory_bist.sv,$(XCHECK_RTL))
BENCH_TB ?= tb/tbc_tb.sv
BENCH_CASES ?= tests/cases

.PHONY: own-checks shift-sim scan-modes scan-exit xcheck bist-sim targets-check shift-duty ir-shift
own-checks: shift-sim scan-modes scan-exit xcheck bist-sim targets-check shift-duty ir-shift

# every chain shifted with the staggered tester timing and scan_en high throughout; a chain cut must show
shift-sim: $(CHECK_LAYOUT)
	python3 tests/scan/prepare.py --report $(CHAINS) --netlist $(CHECK_NETLIST) --out $(OWN)/shift
	$(call simulate_gates,-f $(OWN)/shift/shift.f $(BOND_MODEL),scan_shift_tb,$(OWN)/shift/log.txt,SHIFT PASS)
	python3 tests/scan/prepare.py --report $(CHAINS) --netlist $(CHECK_NETLIST) --out $(OWN)/shift_cut --break-chain 9
	$(call simulate_bad_input,-f $(OWN)/shift_cut/shift.f $(BOND_MODEL),scan_shift_tb,$(OWN)/shift_cut/log.txt,SHIFT FAIL)
	@echo "shift-sim: 16 chains of $(CHECK_NETLIST) pass; the copy with chain 9 cut fails"

# load, capture and unload across the tester's scan_en changes, with test_clk stopped low in one run and high,
# one shift cycle longer, in the other; every loaded and unloaded bit is checked and none may be unknown.
# A copy whose scan clock muxes follow scan_en past the mode register must show, and so must macros that
# were not written before the test, whose read registers capture unknowns.
scan-modes: $(CHECK_LAYOUT)
	python3 tests/scan/prepare.py --report $(CHAINS) --netlist $(CHECK_NETLIST) --out $(OWN)/modes
	$(call simulate_gates,-f $(OWN)/modes/modes.f $(BOND_MODEL) +stop=low,scan_modes_tb,$(OWN)/modes/low.log,MODES PASS)
	$(call simulate_gates,-f $(OWN)/modes/modes.f $(BOND_MODEL) +stop=high +extra_shifts=1,scan_modes_tb,$(OWN)/modes/high.log,MODES PASS)
	python3 tests/scan/prepare.py --report $(CHAINS) --netlist $(CHECK_NETLIST) --out $(OWN)/modes_bypass --bypass-mode
	$(call simulate_bad_input,-f $(OWN)/modes_bypass/modes.f $(BOND_MODEL) +stop=low,scan_modes_tb,$(OWN)/modes_bypass/log.txt,MODES FAIL)
	$(call simulate_bad_input,-f $(OWN)/modes/modes.f $(BOND_MODEL) +stop=low +unwritten,scan_modes_tb,$(OWN)/modes/unwritten.log,MODES FAIL)
	grep -Eq " [1-9][0-9]* captured an unknown" $(OWN)/modes/unwritten.log
	@echo "scan-modes: both stops pass on $(CHECK_NETLIST); the copy without the mode register and the unwritten macros fail"

# a scan load, capture and unload, the exit from test mode through a chip reset, and the bench's workload run
# after it on the netlist; the same run with test_mode left high at the exit must fail
EXIT_BENCH = -f tests/xcheck/netlist.f $(CHECK_NETLIST) $(BENCH_TB) +cases=$(BENCH_CASES) +test=workload +scan_first
scan-exit: $(CHECK_LAYOUT)
	$(call simulate_gates,$(EXIT_BENCH),tbc_tb,$(OWN)/exit/pass.log,BENCH PASS)
	$(call simulate_gates_rejected,$(EXIT_BENCH) +keep_test_mode,tbc_tb,$(OWN)/exit/test_mode_high.log)
	grep -q "no Y/C pair seen" $(OWN)/exit/test_mode_high.log
	@echo "scan-exit: $(CHECK_NETLIST) passes the workload run after scan test; with test_mode left high it fails"

# no control output unknown after the reset, on the RTL and the netlist; a register without its reset must show
xcheck: $(CHECK_LAYOUT)
	$(call simulate,-f tests/xcheck/rtl.f $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv,xcheck_tb,$(OWN)/xcheck/rtl.log)
	@mkdir -p $(OWN)/xcheck/bad
	sed "0,/bist_done <= 1'b0;/{//d}" $(filter %rtl/memory_bist.sv,$(XCHECK_RTL)) > $(OWN)/xcheck/bad/memory_bist.sv
	$(call simulate_bad_input,-f tests/xcheck/rtl.f $(XCHECK_BAD_RTL) tests/xcheck/xcheck_tb.sv,xcheck_tb,$(OWN)/xcheck/bad.log,BENCH FAIL)
	$(call simulate_gates,-f tests/xcheck/netlist.f $(CHECK_NETLIST) tests/xcheck/xcheck_tb.sv,xcheck_tb,$(OWN)/xcheck/netlist.log,BENCH PASS)
	@echo "xcheck: the RTL and $(CHECK_NETLIST) pass; the RTL without the reset of bist_done fails"

# BIST on the netlist passes with the kit's macro model and fails with a faulty copy of it, two-port or
# single-port as the netlist instantiates
bist-sim: $(CHECK_LAYOUT)
	@mkdir -p $(OWN)/bist build/owncheck/bist
	python3 tests/unit/infra/make_fault_macro.py build/owncheck/bist/sram_2p_core_fault.v
	python3 tests/unit/infra/make_fault_macro.py --single-port build/owncheck/bist/sram_1p_core_fault.v
	$(call simulate_gates,-f tests/bist/netlist.f $(CHECK_NETLIST) tests/bist/bist_tb.sv,bist_tb,$(OWN)/bist/pass.log,BENCH PASS)
	$(call simulate_gates,-f tests/bist/netlist_fault.f $(CHECK_NETLIST) tests/bist/bist_tb.sv +fault=stuck +fault_macro=7 +expect_fail,bist_tb,$(OWN)/bist/stuck.log,BENCH PASS)
	$(call simulate_bad_input,-f tests/bist/netlist_fault.f $(CHECK_NETLIST) tests/bist/bist_tb.sv +fault=decoder +fault_macro=2,bist_tb,$(OWN)/bist/decoder.log,BENCH FAIL)
	@echo "bist-sim: $(CHECK_NETLIST) passes; a stuck bit in macro 7 and a read decoder fault in macro 2 set bist_fail"

# hold buffer area, utilization, chains, group clock spacing at every corner, clock trees; a layout whose
# logic is named as hold buffers must fail
targets-check: $(CHECK_LAYOUT)
	rm -f $(foreach corner,slow typ fast,$(CHECK_BUILD)/scan_clocks/arrivals_$(corner).txt) \
	  $(foreach corner,slow fast,$(CHECK_DIR)/clock_tree_$(corner).txt)
	$(call measure_layout,flow/scan_clocks.tcl,BUILD_DIR=$(CHECK_BUILD) SCAN_CLOCK_STAGE=$(CHECK_STAGE) SCAN_CLOCK_CORNER=slow,$(OWN)/targets/scan_clocks_slow.log)
	$(call measure_layout,flow/scan_clocks.tcl,BUILD_DIR=$(CHECK_BUILD) SCAN_CLOCK_STAGE=$(CHECK_STAGE) SCAN_CLOCK_CORNER=typ,$(OWN)/targets/scan_clocks_typ.log)
	$(call measure_layout,flow/scan_clocks.tcl,BUILD_DIR=$(CHECK_BUILD) SCAN_CLOCK_STAGE=$(CHECK_STAGE) SCAN_CLOCK_CORNER=fast,$(OWN)/targets/scan_clocks_fast.log)
	$(call measure_layout,flow/clock_report.tcl,BUILD_DIR=$(CHECK_BUILD) CLOCK_STAGE=$(CHECK_STAGE) CLOCK_CORNER=slow,$(OWN)/targets/clock_report_slow.log)
	$(call measure_layout,flow/clock_report.tcl,BUILD_DIR=$(CHECK_BUILD) CLOCK_STAGE=$(CHECK_STAGE) CLOCK_CORNER=fast,$(OWN)/targets/clock_report_fast.log)
	python3 tests/targets/check_targets.py --stage $(CHECK_STAGE) --def $(CHECK_DIR)/$(TOP).def \
	  --placed $(CHECK_BUILD)/place/$(TOP).def --plan $(CHECK_BUILD)/floorplan/floorplan.json --chains $(CHAINS) \
	  --arrivals $(CHECK_BUILD)/scan_clocks --trees $(CHECK_DIR) > $(OWN)/targets/targets.txt; \
	  status=$$?; cat $(OWN)/targets/targets.txt; exit $$status
	sed -E 's/^( *- )([A-Za-z0-9_.]*\.)?_([0-9]+)_ /\1hold\3 /' $(CHECK_DIR)/$(TOP).def > $(OWN)/targets/renamed.def
	! python3 tests/targets/check_targets.py --stage $(CHECK_STAGE) --def $(OWN)/targets/renamed.def \
	  --placed $(CHECK_BUILD)/place/$(TOP).def --plan $(CHECK_BUILD)/floorplan/floorplan.json --chains $(CHAINS) \
	  --arrivals $(CHECK_BUILD)/scan_clocks --trees $(CHECK_DIR) > $(OWN)/targets/renamed.txt
	grep -q "FAIL  hold buffers" $(OWN)/targets/renamed.txt

# setup, hold and group clock spacing in shift with test_clk at both ends of its duty tolerance, at the slow
# and fast corners; a duty of 30% must fail
DUTY_ENDS := 49 55
shift-duty: $(CHECK_LAYOUT)
	rm -rf $(OWN)/duty
	$(call check_layout,flow/shift_duty.tcl,BUILD_DIR=$(CHECK_BUILD) DUTY_STAGE=$(CHECK_STAGE) DUTY_OUT=$(OWN)/duty DUTY_PERCENT=$(word 1,$(DUTY_ENDS)) DUTY_CORNER=slow,$(OWN)/duty/low_slow.log)
	$(call check_layout,flow/shift_duty.tcl,BUILD_DIR=$(CHECK_BUILD) DUTY_STAGE=$(CHECK_STAGE) DUTY_OUT=$(OWN)/duty DUTY_PERCENT=$(word 1,$(DUTY_ENDS)) DUTY_CORNER=fast,$(OWN)/duty/low_fast.log)
	$(call check_layout,flow/shift_duty.tcl,BUILD_DIR=$(CHECK_BUILD) DUTY_STAGE=$(CHECK_STAGE) DUTY_OUT=$(OWN)/duty DUTY_PERCENT=$(word 2,$(DUTY_ENDS)) DUTY_CORNER=slow,$(OWN)/duty/high_slow.log)
	$(call check_layout,flow/shift_duty.tcl,BUILD_DIR=$(CHECK_BUILD) DUTY_STAGE=$(CHECK_STAGE) DUTY_OUT=$(OWN)/duty DUTY_PERCENT=$(word 2,$(DUTY_ENDS)) DUTY_CORNER=fast,$(OWN)/duty/high_fast.log)
	! THREADS=4 BUILD_DIR=$(CHECK_BUILD) DUTY_STAGE=$(CHECK_STAGE) DUTY_OUT=$(OWN)/duty DUTY_PERCENT=30 DUTY_CORNER=slow \
	  $(ROUTER) -exit flow/shift_duty.tcl > $(OWN)/duty/bad_slow.log 2>&1
	grep -q "^FAIL group" $(OWN)/duty/duty30_slow.txt
	@cat $(OWN)/duty/duty*_*.txt

# static drop in shift at 1.25 times the power of a shift simulation of the netlist, fed at the supply pads;
# the activity starts with the bench's first shift edge at 100 ns
ir-shift: $(CHECK_LAYOUT)
	python3 tests/scan/prepare.py --report $(CHAINS) --netlist $(CHECK_NETLIST) --out $(OWN)/ir
	$(call simulate_activity,-f $(OWN)/ir/shift.f $(BOND_MODEL),scan_shift_tb,$(OWN)/ir/shift.log,SHIFT PASS,$(OWN)/ir/shift.saif,100)
	$(call check_layout,tests/ir/ir_shift.tcl,BUILD_DIR=$(CHECK_BUILD) IR_STAGE=$(CHECK_STAGE) IR_OUT=$(OWN)/ir IR_SAIF=$(OWN)/ir/shift.saif,$(OWN)/ir/ir.log)
	@cat $(OWN)/ir/ir_shift.txt

# scan chains of the final netlist for the tester, in shift order, checked against the stitch's chain report;
# a netlist with chain 9 cut must fail
.PHONY: scan-description
scan-description: $(CHECK_LAYOUT)
	@mkdir -p $(VIEWS)
	python3 scripts/scan_description.py --netlist $(CHECK_NETLIST) --chains $(CHAINS) --shift-sdc constraints/shift.sdc \
	  --padmap doc/padmap.csv --out $(VIEWS)/$(TOP)_scan.txt --order $(VIEWS)/$(TOP)_scan_order.csv
	python3 tests/scan/prepare.py --report $(CHAINS) --netlist $(CHECK_NETLIST) --out $(OWN)/scan_cut --break-chain 9
	! python3 scripts/scan_description.py --netlist $(OWN)/scan_cut/broken_$(TOP).v --chains $(CHAINS) \
	  --shift-sdc constraints/shift.sdc --padmap doc/padmap.csv --out $(OWN)/scan_cut/scan.txt --order $(OWN)/scan_cut/order.csv > /dev/null
	grep -q "FAIL chain 9 forks" $(OWN)/scan_cut/scan.txt

# static drop of both modes per rail, with a drop map of each (doc/ir_func.png, doc/ir_shift.png): the sign-off's
# power and ir checks at the workload's power, and the shift analysis of ir-shift; a functional VDD file with
# one pin 40 mV low must fail
IR_FUNC := build/signoff/ir_func
IR_SHIFT_CASES := --case slow,VDD,1.08,$(OWN)/ir/vdd_slow.voltage.csv --case slow,VSS,1.08,$(OWN)/ir/vss_slow.voltage.csv \
  --case typ,VDD,1.2,$(OWN)/ir/vdd_typ.voltage.csv --case typ,VSS,1.2,$(OWN)/ir/vss_typ.voltage.csv \
  --case fast,VDD,1.32,$(OWN)/ir/vdd_fast.voltage.csv --case fast,VSS,1.32,$(OWN)/ir/vss_fast.voltage.csv

.PHONY: ir-func ir-report
ir-func: $(CHECK_LAYOUT) $(IR_FUNC)/report.json

$(IR_FUNC)/report.json: $(CHECK_BUILD)/finish/$(TOP).def
	$(SIGNOFF) $(if $(filter build,$(CHECK_BUILD)),,-D build=$(CHECK_BUILD)) --only power,ir --out $(IR_FUNC)

ir-report: ir-func ir-shift
	python3 scripts/ir_map.py --case typ,VDD,1.2,$(IR_FUNC)/ir/VDD.voltage.csv --case typ,VSS,1.2,$(IR_FUNC)/ir/VSS.voltage.csv \
	  --floorplan $(CHECK_BUILD)/floorplan/floorplan.json --png doc/ir_func.png --report $(OWN)/ir/func_map.txt
	python3 scripts/ir_map.py $(IR_SHIFT_CASES) \
	  --floorplan $(CHECK_BUILD)/floorplan/floorplan.json --png doc/ir_shift.png --report $(OWN)/ir/shift_map.txt
	awk -F, 'BEGIN { OFS = "," } NR == 2 { $$NF = $$NF - 0.04 } { print }' $(IR_FUNC)/ir/VDD.voltage.csv > $(OWN)/ir/low_pin.csv
	! python3 scripts/ir_map.py --case typ,VDD,1.2,$(OWN)/ir/low_pin.csv --case typ,VSS,1.2,$(IR_FUNC)/ir/VSS.voltage.csv \
	  --floorplan $(CHECK_BUILD)/floorplan/floorplan.json --png $(OWN)/ir/low_pin.png --report $(OWN)/ir/low_pin.txt > /dev/null
	grep -q "FAIL typ VDD" $(OWN)/ir/low_pin.txt

# strict antenna check of the final GDS, outside CI (over an hour on one core)
# A run-time copy of the kit's antenna deck counts a driver's diffusion on a net only from the metal
# level that joins it, and so marks gates that the router's check and the kit's deck both pass.
# ANTENNA_BUILD=FOLDER checks the GDS of another build, and ANTENNA_STAGE=eco1/layout that of release 1.1. Two inverters whose 110 um Metal2 wire reaches
# the driver only over Metal3 must fail, and the same pair joined on Metal2 must pass. The deck reads
# relative paths from its own folder and exits 0 when it cannot write its report, so every path is
# absolute and a missing report fails the check.
ANTENNA_BUILD ?= build
ANTENNA_STAGE ?= finish
ANTENNA_OUT := build/antenna/$(if $(filter build,$(ANTENNA_BUILD)),$(if $(filter finish,$(ANTENNA_STAGE)),final,$(subst /,-,$(ANTENNA_STAGE))),$(notdir $(abspath $(ANTENNA_BUILD))))
ANTENNA_DECKS := $(KLAYOUT_TECH)/tech/drc/rule_decks
STRICT_ANTENNA = klayout -b -r build/antenna/strict.drc -rd threads=4

.PHONY: antenna-strict
antenna-strict: $(if $(filter build,$(ANTENNA_BUILD)),$(if $(filter finish,$(ANTENNA_STAGE)),gds,eco1-gds))
	@mkdir -p $(ANTENNA_OUT) build/antenna/case
	rm -f build/antenna/case/*.lyrdb $(ANTENNA_OUT)/markers.lyrdb
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > build/antenna/strict.drc
	test "$$(grep -c -e "put('has_diode', 0)" -e 'area(d) > 0.16 ? 0 : area(' -e "script_dir = '/" build/antenna/strict.drc)" = 3
	for joined in metal2 metal3; do \
	  klayout -b -r tests/antenna/make_case.py -rd cells=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    -rd joined=$$joined -rd output=build/antenna/case/$$joined.gds > build/antenna/case/$$joined.log 2>&1 || exit 1; \
	  $(STRICT_ANTENNA) -rd input=$(CURDIR)/build/antenna/case/$$joined.gds -rd topcell=antenna_case \
	    -rd report=$(CURDIR)/build/antenna/case/$$joined.lyrdb >> build/antenna/case/$$joined.log 2>&1 || exit 1; \
	done
	python3 tests/antenna/report.py build/antenna/case/metal2.lyrdb > build/antenna/case/metal2.txt
	! python3 tests/antenna/report.py build/antenna/case/metal3.lyrdb > build/antenna/case/metal3.txt
	grep -q "ANTENNA FAIL: 12 markers" build/antenna/case/metal3.txt
	$(STRICT_ANTENNA) -rd input=$(abspath $(ANTENNA_BUILD)/$(ANTENNA_STAGE)/$(TOP).gds) -rd topcell=$(TOP) \
	  -rd report=$(abspath $(ANTENNA_OUT))/markers.lyrdb \
	  > $(ANTENNA_OUT)/log.txt 2>&1 || { tail -5 $(ANTENNA_OUT)/log.txt; exit 1; }
	python3 tests/antenna/report.py $(ANTENNA_OUT)/markers.lyrdb --def $(ANTENNA_BUILD)/$(ANTENNA_STAGE)/$(TOP).def \
	  > $(ANTENNA_OUT)/report.txt; status=$$?; head -12 $(ANTENNA_OUT)/report.txt; tail -1 $(ANTENNA_OUT)/report.txt; exit $$status

# scan_en from its pad to every scan enable, clock gate test enable and scan clock generator register, at the
# slow and fast corners with the layout's parasitics, against the settle window of the interface manual (Scan
# test): the first test_clk edge comes at least 10 ns after a change of scan_en, and the first group clock edge
# of the new mode comes two drain periods later. A window 0.5 ns shorter than the latest arrival must fail.
SCAN_EN_LEAD := 10.0
SCAN_EN_DRAINS := 2
TEST_CLK_PERIOD := 10.0
# the derivative's layouts read its single-port macros
CHECK_FLOW_LEVEL = $(if $(filter %/sp %/sp1,$(CHECK_BUILD)),FLOW_LEVEL=sp)
SCAN_EN_SETTINGS = $(CHECK_FLOW_LEVEL) BUILD_DIR=$(CHECK_BUILD) SCAN_EN_STAGE=$(CHECK_STAGE) SCAN_EN_CHAINS=$(CHAINS) \
  SCAN_EN_LEAD=$(SCAN_EN_LEAD) SCAN_EN_DRAINS=$(SCAN_EN_DRAINS) SCAN_EN_PERIOD=$(TEST_CLK_PERIOD)

.PHONY: scan-en-timing
scan-en-timing: $(CHECK_LAYOUT)
	rm -rf $(OWN)/scan_en
	$(call check_layout,flow/scan_en_timing.tcl,$(SCAN_EN_SETTINGS) SCAN_EN_OUT=$(OWN)/scan_en SCAN_EN_CORNER=slow,$(OWN)/scan_en/slow.log)
	$(call check_layout,flow/scan_en_timing.tcl,$(SCAN_EN_SETTINGS) SCAN_EN_OUT=$(OWN)/scan_en SCAN_EN_CORNER=fast,$(OWN)/scan_en/fast.log)
	window=$$(awk -F'\t' '$$1 == "flop" || $$1 == "gate" { if ($$3 > worst) worst = $$3 } END { printf "%.3f", worst - 0.5 }' \
	  $(OWN)/scan_en/scan_en_slow.tsv); \
	! THREADS=4 $(SCAN_EN_SETTINGS) SCAN_EN_OUT=$(OWN)/scan_en/short SCAN_EN_CORNER=slow SCAN_EN_WINDOW=$$window \
	  $(ROUTER) -exit flow/scan_en_timing.tcl > $(OWN)/scan_en/short.log 2>&1
	grep -q "^FAIL flop" $(OWN)/scan_en/short/scan_en_slow.txt
	@cat $(OWN)/scan_en/scan_en_slow.txt $(OWN)/scan_en/scan_en_fast.txt
	@echo "scan-en-timing: every scan enable of $(CHECK_DIR) settles in the window; a window 0.5 ns short of the latest arrival fails:"
	@grep -m 1 "^window" $(OWN)/scan_en/short/scan_en_slow.txt

# timed gate-level simulation of the final netlist with SDF of the layout at the slow (max delays) and fast
# (min delays) corners: a flush, load, capture and unload of every chain with the tester's staggered groups,
# every unloaded bit checked against the untimed run of the same patterns, and the memory BIST to bist_done.
# Run it with -k to see every run, as own-checks. A copy with chain 9 cut must fail at the fast corner.
# The kit's scan flip-flops check D whatever SCE selects, so a false path into D from another group (shift
# constraints, staggered groups) would turn a shifting register unknown. A run-time copy of the cell models
# checks D and a gate's GATE only with SCE low and SCD only with SCE high.
# Violations before the benches release the chip reset at power-up (40 ns in the BIST bench, 41 ns in the
# scan bench) and on first synchronizer stages are listed, and any other fails.
TIMED = $(OWN)/timed
TIMED_MODELS = $(TIMED)/models/sg13g2_stdcell.v
TIMED_SCAN = -f $(TIMED)/scan/timed.f $(BOND_MODEL) +reference=$(TIMED)/reference.mem
TIMED_BIST = -f $(TIMED)/bist.f $(CHECK_NETLIST) tests/bist/bist_tb.sv

.PHONY: timed-sim timed-prepare timed-cut timed-scan-fast timed-scan-slow timed-bist-fast timed-bist-slow
timed-sim: timed-cut timed-scan-fast timed-scan-slow timed-bist-fast timed-bist-slow

timed-prepare: $(CHECK_LAYOUT)
	rm -rf $(TIMED)
	$(call check_layout,flow/timed_sdf.tcl,$(CHECK_FLOW_LEVEL) BUILD_DIR=$(CHECK_BUILD) SDF_STAGE=$(CHECK_STAGE) SDF_CORNER=slow SDF_OUT=$(TIMED)/slow.sdf,$(TIMED)/sdf_slow.log)
	$(call check_layout,flow/timed_sdf.tcl,$(CHECK_FLOW_LEVEL) BUILD_DIR=$(CHECK_BUILD) SDF_STAGE=$(CHECK_STAGE) SDF_CORNER=fast SDF_OUT=$(TIMED)/fast.sdf,$(TIMED)/sdf_fast.log)
	@mkdir -p $(dir $(TIMED_MODELS))
	sed -E -e '/^module sg13g2_sdf/,/^endmodule/{s/\$$setuphold \(posedge CLK, (pos|neg)edge D,/$$setuphold (posedge CLK \&\&\& ~SCE, \1edge D,/' \
	  -e 's/\$$setuphold \(posedge CLK, (pos|neg)edge SCD,/$$setuphold (posedge CLK \&\&\& SCE, \1edge SCD,/}' \
	  -e '/^module sg13g2_slgcp_1/,/^endmodule/s/\$$setuphold \(posedge CLK, (pos|neg)edge GATE,/$$setuphold (posedge CLK \&\&\& ~SCE, \1edge GATE,/' \
	  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(TIMED_MODELS)
	test "$$(grep -c '&&&' $(TIMED_MODELS))" = 22
	python3 tests/scan/prepare.py --report $(CHAINS) --netlist $(CHECK_NETLIST) --out $(TIMED)/scan
	sed -e 's|^-v .*/sg13g2_stdcell/verilog/sg13g2_stdcell.v$$|-v $(abspath $(TIMED_MODELS))|' \
	  -e 's|^.*/scan_modes_tb.sv$$|$(CURDIR)/tests/timed/timed_scan_tb.sv|' $(TIMED)/scan/modes.f > $(TIMED)/scan/timed.f
	python3 tests/scan/prepare.py --report $(CHAINS) --netlist $(CHECK_NETLIST) --out $(TIMED)/cut --break-chain 9
	sed -e 's|^-v .*/sg13g2_stdcell/verilog/sg13g2_stdcell.v$$|-v $(abspath $(TIMED_MODELS))|' \
	  -e 's|^.*/scan_modes_tb.sv$$|$(CURDIR)/tests/timed/timed_scan_tb.sv|' $(TIMED)/cut/modes.f > $(TIMED)/cut/timed.f
	grep -v FUNCTIONAL tests/bist/netlist.f | sed 's|^-v .*/sg13g2_stdcell/verilog/sg13g2_stdcell.v$$|-v $(abspath $(TIMED_MODELS))|' \
	  > $(TIMED)/bist.f
	test "$$(grep -c -F -e $(abspath $(TIMED_MODELS)) -e /tests/timed/timed_scan_tb.sv $(TIMED)/scan/timed.f)" = 2
	test "$$(grep -c -F $(abspath $(TIMED_MODELS)) $(TIMED)/bist.f)" = 1
	$(call simulate_gates,-f $(TIMED)/scan/timed.f $(BOND_MODEL) +write_reference=$(TIMED)/reference.mem,timed_scan_tb,$(TIMED)/scan_untimed.log,SCAN PASS)

timed-scan-fast timed-scan-slow: timed-scan-%: timed-prepare
	$(call simulate_timed,$(TIMED_SCAN),timed_scan_tb,$(TIMED)/scan_$*.log,SCAN PASS,$(if $(filter fast,$*),min,max):timed_scan_tb.dut=$(TIMED)/$*.sdf)
	python3 tests/timed/check_violations.py $(TIMED)/scan_$*.tchk --chains $(CHAINS) --reset-end 41
	@grep "latest scan-out" $(TIMED)/scan_$*.log

timed-bist-fast timed-bist-slow: timed-bist-%: timed-prepare
	$(call simulate_timed,$(TIMED_BIST),bist_tb,$(TIMED)/bist_$*.log,BENCH PASS,$(if $(filter fast,$*),min,max):bist_tb.dut=$(TIMED)/$*.sdf)
	python3 tests/timed/check_violations.py $(TIMED)/bist_$*.tchk --chains $(CHAINS) --reset-end 40

# the copy with chain 9 cut, at the fast corner, must fail the unload and its comparison
timed-cut: timed-prepare
	$(call simulate_timed_bad_input,-f $(TIMED)/cut/timed.f $(BOND_MODEL) +reference=$(TIMED)/reference.mem,timed_scan_tb,$(TIMED)/cut_fast.log,SCAN FAIL,min:timed_scan_tb.dut=$(TIMED)/fast.sdf)
	grep -Eq "^FAIL chain 9 position [0-9]+: unloaded" $(TIMED)/cut_fast.log

# own checks of release 1.1's layout and netlist, on the patched copy's RTL and bench, and its masks
.PHONY: own-checks-eco1
own-checks-eco1: eco1-layout eco1-source
	$(MAKE) -k own-checks CHECK_STAGE=eco1/layout OWN=$(ECO1)/owncheck XCHECK_RTL="$(ECO1_RTL)" \
	  BENCH_TB=$(ECO1)/src/tb/tbc_tb.sv BENCH_CASES=$(ECO1)/src/tests/cases; checks=$$?; \
	  $(MAKE) -k eco1-masks eco1-spares eco1-directed; eco=$$?; \
	  test $$checks -eq 0 -a $$eco -eq 0

# spare cells of release 1.1's layout by kind, used and free; release 1.0's layout, which uses none, must fail
ECO1_SPARES_USED := 16
.PHONY: eco1-spares
eco1-spares: eco1-layout
	python3 scripts/eco_spares.py --def $(ECO1)/layout/$(TOP).def $(addprefix --lef ,$(ECO1_LEFS)) \
	  --count-used $(ECO1_SPARES_USED) > $(ECO1)/spares.txt; status=$$?; cat $(ECO1)/spares.txt; exit $$status
	! python3 scripts/eco_spares.py --def build/finish/$(TOP).def $(addprefix --lef ,$(ECO1_LEFS)) \
	  --count-used $(ECO1_SPARES_USED) > $(ECO1)/spares_release.txt
	grep -q "FAIL spare cells used: 0, not $(ECO1_SPARES_USED)" $(ECO1)/spares_release.txt

# the metal and via masks that release 1.1 changes, from the GDS of both releases; a copy of release 1.1
# with one TopMetal1 shape added must fail
ECO1_MASKS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
.PHONY: eco1-masks
eco1-masks: gds eco1-gds
	@mkdir -p $(ECO1)/masks
	python3 scripts/gds_masks.py build/finish/$(TOP).gds $(ECO1)/layout/$(TOP).gds --may-change $(ECO1_MASKS) \
	  > $(ECO1)/masks/masks.txt; status=$$?; cat $(ECO1)/masks/masks.txt; exit $$status
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 2000, 2000)); layout.write(sys.argv[2])' \
	  $(ECO1)/layout/$(TOP).gds $(ECO1)/masks/top_metal.gds
	! python3 scripts/gds_masks.py build/finish/$(TOP).gds $(ECO1)/masks/top_metal.gds --may-change $(ECO1_MASKS) \
	  > $(ECO1)/masks/top_metal.txt
	grep -q "^FAIL       TopMetal1  0 shapes removed, 1 added" $(ECO1)/masks/top_metal.txt

# full sign-off from a clean build
# All five releases are built and judged: the whole sign-off of each finished layout, two at a time, since
# two sign-offs of this die take about 25 GB, and meanwhile the project's own checks of each in turn. No
# own check reads the sign-off's reports. RECORD=--record renews runs/signoff.csv after a change that moves
# the main figures. The whole run takes longer than a working session, so it is split in two targets that
# each fit one: signoff-released judges releases 1.0 to 2.0, and signoff-sp1 release 2.1.
SIGNOFF_ECO1 := signoff run -j 4 signoff/$(TOP)_eco1.toml
SIGNOFF_LP := signoff run -j 4 signoff/$(TOP)_lp.toml
SIGNOFF_SP := signoff run -j 4 signoff/$(TOP)_sp.toml
SIGNOFF_SP1 := signoff run -j 4 signoff/$(TOP)_sp1.toml

.PHONY: signoff-released signoff-sp1
signoff: signoff-released signoff-sp1 signoff-lp1

# release 2.1's sign-off beside its own checks, which read release 1.0's and 1.1's layouts too
signoff-sp1: gds eco1-gds eco1-source sp-source sp1-gds sp1-source
	@mkdir -p build/signoff
	$(SIGNOFF_SP1) $(RECORD) > build/signoff/$(TOP)-sp1.log 2>&1 & sp1=$$!; \
	  $(MAKE) -k own-checks-sp1; checks=$$?; \
	  wait $$sp1; verdict=$$?; \
	  tail -n 3 build/signoff/$(TOP)-sp1.log; \
	  echo "sign-off command exit: release 2.1 $$verdict; own checks exit: release 2.1 $$checks"; \
	  test $$verdict -eq 0 -a $$checks -eq 0

signoff-released: gds eco1-gds eco1-synth eco1-source lp-gds sp-gds sp-source
	@mkdir -p build/signoff
	$(SIGNOFF) $(RECORD) > build/signoff/$(TOP).log 2>&1 & release=$$!; \
	  $(SIGNOFF_SP) $(RECORD) > build/signoff/$(TOP)-sp.log 2>&1 & sp=$$!; \
	  $(MAKE) -k own-checks; checks=$$?; \
	  $(MAKE) -k own-checks-sp; sp_checks=$$?; \
	  wait $$release; verdict=$$?; wait $$sp; sp_verdict=$$?; \
	  $(SIGNOFF_ECO1) $(RECORD) > build/signoff/$(TOP)-eco1.log 2>&1 & eco=$$!; \
	  $(SIGNOFF_LP) $(RECORD) > build/signoff/$(TOP)-lp.log 2>&1 & lp=$$!; \
	  $(MAKE) -k own-checks-eco1; eco_checks=$$?; \
	  $(MAKE) -k own-checks-lp; lp_checks=$$?; \
	  wait $$eco; eco_verdict=$$?; wait $$lp; lp_verdict=$$?; \
	  tail -n 3 build/signoff/$(TOP).log build/signoff/$(TOP)-eco1.log build/signoff/$(TOP)-lp.log build/signoff/$(TOP)-sp.log; \
	  echo "sign-off command exit: release 1.0 $$verdict, release 1.1 $$eco_verdict, release 1.2 $$lp_verdict," \
	    "release 2.0 $$sp_verdict; own checks exit: release 1.0 $$checks, release 1.1 $$eco_checks, release 1.2 $$lp_checks," \
	    "release 2.0 $$sp_checks"; \
	  test $$verdict -eq 0 -a $$eco_verdict -eq 0 -a $$lp_verdict -eq 0 -a $$sp_verdict -eq 0 -a $$checks -eq 0 \
	    -a $$eco_checks -eq 0 -a $$lp_checks -eq 0 -a $$sp_checks -eq 0

# release 1.1: the patched copy
# Release 1.0 stays as it is, so that it rebuilds unchanged. eco/release-1.1.patch holds the change of
# release 1.1 to its RTL, model and bench, and eco1-source applies it to a copy in build/eco1/src, adds
# the cases of its directed tests and writes the design JSON of the copy for the sign-off.
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/release-1.1.patch
# the directed tests' cases, and window625, which release 1.1 schedules anew: its loops restart during the
# tape timing error, so the decks hold still until every channel is read
ECO1_CASES := restart625 edit525 window625
ECO1_SOURCES = $(shell find rtl model tb tests design.json -type f -not -path '*/__pycache__/*' | sort)
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_NETLIST := $(ECO1)/layout/$(TOP).v
ECO1_BENCH = $(ECO1_SRC)/tb/tbc_tb.sv +cases=$(ECO1_SRC)/tests/cases
ECO1_RUNS := $(ECO1)/directed

.PHONY: eco1-source eco1-directed eco1-directed-rtl eco1-directed-release-rtl eco1-directed-release-netlist \
  eco1-directed-netlist eco1-bench
eco1-source: $(ECO1)/design.json

$(ECO1)/inputs.sha256: FORCE
	$(call hash_inputs,$(ECO1_PATCH) scripts/eco_design.py $(ECO1_SOURCES),$(ECO1_CASES))

$(ECO1)/design.json: $(ECO1)/inputs.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb tests design.json $(ECO1_SRC)/
	patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $(ECO1_PATCH) > $(ECO1)/patch.log || { cat $(ECO1)/patch.log; exit 1; }
	python3 $(ECO1_SRC)/model/make_cases.py $(ECO1_CASES) --out $(ECO1_SRC)/tests/cases > $(ECO1)/cases.log \
	  || { tail -5 $(ECO1)/cases.log; exit 1; }
	python3 scripts/eco_design.py --source $(ECO1_SRC) --out $@

# The directed tests of release 1.1 pass on its RTL and final netlist. On the release 1.0 RTL and final
# netlist the restart run must fail on the first read of channel 1, which takes lines stored before its
# loop's new start, and the 525 run, whose loop never restarts, must pass.
eco1-directed: eco1-directed-rtl eco1-directed-release-rtl eco1-directed-release-netlist eco1-directed-netlist

eco1-directed-rtl: eco1-source
	$(call simulate,-f tests/xcheck/rtl.f $(ECO1_RTL) $(ECO1_BENCH) +test=restart,tbc_tb,$(ECO1_RUNS)/rtl_restart.log)
	$(call simulate,-f tests/xcheck/rtl.f $(ECO1_RTL) $(ECO1_BENCH) +test=edit525,tbc_tb,$(ECO1_RUNS)/rtl_edit525.log)
	@echo "eco1-directed-rtl: both runs pass on the patched RTL"

eco1-directed-release-rtl: eco1-source
	$(call simulate_rejected,-f tests/xcheck/rtl.f $(RTL) $(ECO1_BENCH) +test=restart,tbc_tb,$(ECO1_RUNS)/release_rtl_restart.log)
	grep -q "channel 1 is first read with comb line 3, before line 8" $(ECO1_RUNS)/release_rtl_restart.log
	$(call simulate,-f tests/xcheck/rtl.f $(RTL) $(ECO1_BENCH) +test=edit525,tbc_tb,$(ECO1_RUNS)/release_rtl_edit525.log)
	@echo "eco1-directed-release-rtl: the restart run fails on the release RTL and the 525 run passes"

eco1-directed-release-netlist: eco1-source
	$(call simulate_gates_rejected,-f tests/xcheck/netlist.f build/finish/$(TOP).v $(ECO1_BENCH) +test=restart,tbc_tb,$(ECO1_RUNS)/release_netlist_restart.log)
	grep -q "channel 1 is first read with comb line 3, before line 8" $(ECO1_RUNS)/release_netlist_restart.log
	$(call simulate_gates,-f tests/xcheck/netlist.f build/finish/$(TOP).v $(ECO1_BENCH) +test=edit525,tbc_tb,$(ECO1_RUNS)/release_netlist_edit525.log,BENCH PASS)
	@echo "eco1-directed-release-netlist: the restart run fails on the release 1.0 netlist and the 525 run passes"

eco1-directed-netlist: eco1-source
	@test -f $(ECO1_NETLIST) || { echo "eco1-directed-netlist: $(ECO1_NETLIST) does not exist"; exit 1; }
	$(call simulate_gates,-f tests/xcheck/netlist.f $(ECO1_NETLIST) $(ECO1_BENCH) +test=restart,tbc_tb,$(ECO1_RUNS)/netlist_restart.log,BENCH PASS)
	$(call simulate_gates,-f tests/xcheck/netlist.f $(ECO1_NETLIST) $(ECO1_BENCH) +test=edit525,tbc_tb,$(ECO1_RUNS)/netlist_edit525.log,BENCH PASS)
	@echo "eco1-directed-netlist: both runs pass on $(ECO1_NETLIST)"

# the design bench's own runs on the patched RTL, in the four-state simulator
ECO1_TESTS = $(shell python3 -c 'import json; print(" ".join(run.split()[0][6:] for run in json.load(open("design.json"))["bench"]["plusargs"]))')

ECO1_BENCH_RUNS = $(ECO1_TESTS:%=eco1-bench-%)

.PHONY: $(ECO1_BENCH_RUNS)
eco1-bench: $(ECO1_BENCH_RUNS)

$(ECO1_BENCH_RUNS): eco1-bench-%: eco1-source
	$(call simulate,-f tests/xcheck/rtl.f $(ECO1_RTL) $(ECO1_BENCH) +test=$*,tbc_tb,$(ECO1)/bench/$*.log)

# release 1.2: release 1.1's function laid out again for power
# Each unit of the patched copy is synthesized on its own with clock gates on its enables, the top with
# the units as black boxes, and scripts/lp_netlist.py joins them into one flat netlist whose gates take
# scan_en as their test enable. The layout then runs every stage of release 1.0 in build/lp, on the same
# floorplan, pads, macros and power grid.
LP_UNITS := adc_capture resampler line_writer sync_separator line_timing burst_loop memory_bist line_memory \
  register_ring read_timing comb yc_output
LP_UNIT_SDC := constraints/release-1.2/unit.sdc
# the stage that holds the finished layout: release 1.3 changes its finish stage in the stage divider
LP_FINAL ?= finish

include tools/equiv_lp.mk
# the measures beyond the clock gates: the tree built for power (tree) is taken; gates from two bits up
# (fanout) and cell sizing recovered down to the setup margin (sizing) saved nothing that the layouts
# showed, and a run can name them to repeat that (runs record, Release 1.2 power recovery)
LP_MEASURES ?= tree
LP_GATE_MIN_BITS = $(if $(filter fanout,$(LP_MEASURES)),2,4)
LP_PARTS := $(TOP) $(LP_UNITS)

.PHONY: lp-synth lp-gds $(STAGES:%=lp-%)
lp-synth: $(LP)/synth/$(TOP).v

$(LP)/synth/$(TOP).v: $(LP_PARTS:%=$(LP)/synth/parts/%/done) scripts/lp_netlist.py
	python3 scripts/lp_netlist.py --top $(LP)/synth/parts/$(TOP)/$(TOP).v \
	  $(foreach unit,$(LP_UNITS),--unit $(unit)=$(LP)/synth/parts/$(unit)/$(unit).v) \
	  --out $@.new --report $(LP)/synth/gates.txt
	mv $@.new $@

define lp_stage_rules
$(LP)/$(1)/inputs.sha256: FORCE $(2)
	$$(call hash_inputs,flow/$(1).tcl $$(FLOW_SHARED) $(2),$$(TOOL_VERSIONS) lp $$(LP_MEASURES))

$(LP)/$(1)/$(TOP).odb: $(LP)/$(1)/inputs.sha256
	$$(call run_lp_stage,$(1))

lp-$(1): $(LP)/$(1)/$(TOP).odb
endef

$(eval $(call lp_stage_rules,floorplan,$(LP)/synth/$(TOP).v))
$(eval $(call lp_stage_rules,scan_swap,$(LP)/floorplan/$(TOP).odb))
$(eval $(call lp_stage_rules,pdn,$(LP)/scan_swap/$(TOP).odb))
$(eval $(call lp_stage_rules,global_place,$(LP)/pdn/$(TOP).odb))
$(eval $(call lp_stage_rules,scan_stitch,$(LP)/global_place/$(TOP).odb))
$(eval $(call lp_stage_rules,place,$(LP)/scan_stitch/$(TOP).odb))
$(eval $(call lp_stage_rules,cts,$(LP)/place/$(TOP).odb $(BACK_END)))
$(eval $(call lp_stage_rules,route,$(LP)/cts/$(TOP).odb $(BACK_END)))
$(eval $(call lp_stage_rules,eco,$(LP)/route/$(TOP).odb $(BACK_END)))
$(eval $(call lp_stage_rules,finish,$(LP)/eco/$(TOP).odb $(BACK_END)))

lp-gds: $(LP)/finish/$(TOP).gds

$(LP)/finish/gds.sha256: FORCE $(LP)/finish/$(TOP).odb
	$(call hash_inputs,$(LP)/finish/$(TOP).def flow/gds_merge.py flow/gds_fill.py $(GDS_LEFS) $(GDS_CELLS),gds)

$(LP)/finish/$(TOP).gds: DIE_PLAN = $(LP)/floorplan/floorplan.json
$(LP)/finish/$(TOP).gds: $(LP)/finish/gds.sha256
	$(call layout_gds,$(LP)/finish)

# own checks of release 1.2's layout and netlist, on the patched copy's RTL and bench, and its spare cells
.PHONY: own-checks-lp lp-spares lp-picture
own-checks-lp: lp-finish eco1-source
	$(MAKE) -k own-checks scan-en-timing timed-sim CHECK_BUILD=$(LP) OWN=$(LP)/owncheck XCHECK_RTL="$(ECO1_RTL)" \
	  BENCH_TB=$(ECO1)/src/tb/tbc_tb.sv BENCH_CASES=$(ECO1)/src/tests/cases; checks=$$?; \
	  $(MAKE) -k lp-spares lp-gates; lp=$$?; \
	  test $$checks -eq 0 -a $$lp -eq 0

# every clock gate of release 1.2's final netlist opened by scan_en and clocking rising-edge flip-flops and
# lockup latches alone; a copy with one gate's test enable on rst_n must fail
.PHONY: lp-gates
lp-gates: lp-finish
	@mkdir -p $(LP)/gates
	python3 scripts/lp_gates.py $(LP)/$(LP_FINAL)/$(TOP).v > $(LP)/gates/gates.txt; status=$$?; cat $(LP)/gates/gates.txt; exit $$status
	perl -0pe 's/(sg13g2_slgcp_1[^;]*?\.SCE\()[^)]*\)/$${1}rst_n)/' $(LP)/$(LP_FINAL)/$(TOP).v > $(LP)/gates/rst_n.v
	! python3 scripts/lp_gates.py $(LP)/gates/rst_n.v > $(LP)/gates/rst_n.txt
	grep -q "test enable comes from rst_n" $(LP)/gates/rst_n.txt

# spare cells of release 1.2 by kind and band against release 1.0's, none in a chain; a copy of the layout
# without one spare inverter must fail
lp-spares: finish lp-finish
	@mkdir -p $(LP)/spares
	python3 scripts/lp_spares.py --release build/finish/$(TOP).def --def $(LP)/$(LP_FINAL)/$(TOP).def \
	  --chains $(LP)/scan_stitch/chains.json > $(LP)/spares/spares.txt; status=$$?; tail -3 $(LP)/spares/spares.txt; exit $$status
	sed '0,/^ *- spare_inv_/{/^ *- spare_inv_/d}' $(LP)/$(LP_FINAL)/$(TOP).def > $(LP)/spares/one_less.def
	! python3 scripts/lp_spares.py --release build/finish/$(TOP).def --def $(LP)/spares/one_less.def \
	  --chains $(LP)/scan_stitch/chains.json > $(LP)/spares/one_less.txt
	grep -q "^FAIL inv" $(LP)/spares/one_less.txt

# the picture of release 1.2's finished layout
lp-picture: lp-finish
	BUILD_DIR=$(LP) PICTURE_STAGE=finish QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
	convert $(LP)/finish/$(TOP).png -resize 480x -colors 64 PNG8:doc/layout_1.2.png

# breakdown of the functional power at the workload of releases 1.1, 1.2, 2.0 and 2.1, from their sign-off runs, by
# class and unit, with the registers by how often they change; a cut instance table must fail
POWER_REPORT = python3 scripts/power_breakdown.py --activity build/eco1/activity/workload.saif
SP_POWER_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT)/sg13g2_sram/lib/$(SP_MACROS)_typ_1p20V_25C.lib tests/models/bondpad_70x70.lib

.PHONY: power-report
power-report: build/eco1/activity/workload.saif $(SP)/activity/workload.saif
	@mkdir -p build/power
	$(POWER_REPORT) build/power/1.1 --instances build/signoff/$(TOP)-eco1/power/instances.tsv \
	  --report build/signoff/$(TOP)-eco1/report.json --groups build/signoff/$(TOP)-eco1/power/clocks.log \
	  --netlist $(ECO1)/layout/$(TOP).v > build/power/1.1.log
	$(POWER_REPORT) build/power/1.2 --instances build/signoff/$(TOP)-lp/power/instances.tsv \
	  --report build/signoff/$(TOP)-lp/report.json --groups build/signoff/$(TOP)-lp/power/clocks.log \
	  --netlist $(LP)/finish/$(TOP).v > build/power/1.2.log
	python3 scripts/power_breakdown.py build/power/2.0 --activity $(SP)/activity/workload.saif \
	  --instances build/signoff/$(TOP)-sp/power/instances.tsv --report build/signoff/$(TOP)-sp/report.json \
	  --groups build/signoff/$(TOP)-sp/power/clocks.log --netlist $(SP)/finish/$(TOP).v \
	  $(addprefix --liberty ,$(SP_POWER_LIBS)) > build/power/2.0.log
	$(MAKE) $(SP1)/activity/workload.saif $(SP1_SETTINGS)
	python3 scripts/power_breakdown.py build/power/2.1 --activity $(SP1)/activity/workload.saif \
	  --instances build/signoff/$(TOP)-sp1/power/instances.tsv --report build/signoff/$(TOP)-sp1/report.json \
	  --groups build/signoff/$(TOP)-sp1/power/clocks.log --netlist $(SP1)/finish/$(TOP).v \
	  $(addprefix --liberty ,$(SP_POWER_LIBS)) > build/power/2.1.log
	head -c 5000000 build/signoff/$(TOP)-lp/power/instances.tsv > build/power/cut.tsv
	! $(POWER_REPORT) build/power/cut --instances build/power/cut.tsv \
	  --report build/signoff/$(TOP)-lp/report.json --groups build/signoff/$(TOP)-lp/power/clocks.log \
	  --netlist $(LP)/finish/$(TOP).v > build/power/cut.log 2>&1
	grep -q "fields, expected 6" build/power/cut.log
	@sed -n '/^Power by unit/,/^$$/p' build/power/1.1/report.txt build/power/1.2/report.txt build/power/2.0/report.txt \
	  build/power/2.1/report.txt

# release 2.0: the single-port derivative
# eco/release-2.0.patch holds its change to release 1.1's patched copy (line memories, their wrappers and
# the memory BIST, with the bench files that name the macro), and sp-source applies it to a copy of that
# copy in build/sp/src. sp-patch writes the patch again from a working copy (SP_WORK) of the sources.
SP_SRC := $(SP)/src
SP_PATCH := eco/release-2.0.patch
# the patches that make the copy, in order: release 2.1 (build/sp1) adds its own on release 2.0's
SP_PATCHES ?= $(SP_PATCH)
# the release that the build folder holds, for messages
SP_RELEASE ?= 2.0
SP_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist
SP_RTL = $(addprefix $(SP_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SP_SRC)/design.json"))["files"]))' 2>/dev/null))
SP_BENCH = $(SP_SRC)/tb/tbc_tb.sv +cases=$(SP_SRC)/tests/cases

.PHONY: sp-source sp-patch
sp-source: $(SP)/design.json

# the cases that the patched model makes for the copy's own tests (release 2.1's repairs)
SP_CASES ?=

$(SP)/inputs.sha256: FORCE $(ECO1)/design.json
	$(call hash_inputs,$(SP_PATCHES) scripts/eco_design.py $(ECO1)/inputs.sha256,sp $(SP_CASES))

$(SP)/design.json: $(SP)/inputs.sha256
	rm -rf $(SP_SRC)
	mkdir -p $(SP_SRC)
	cp -r $(ECO1_SRC)/. $(SP_SRC)/
	rm -f $(SP)/patch.log
	for file in $(SP_PATCHES); do \
	  patch -p1 -E -d $(SP_SRC) --no-backup-if-mismatch < $$file >> $(SP)/patch.log || { cat $(SP)/patch.log; exit 1; }; \
	done
	$(if $(SP_CASES),python3 $(SP_SRC)/model/make_cases.py $(SP_CASES) --out $(SP_SRC)/tests/cases > $(SP)/cases.log \
	  || { tail -5 $(SP)/cases.log; exit 1; })
	python3 scripts/eco_design.py --source $(SP_SRC) --out $@

sp-patch: eco1-source
	@test -d "$(SP_WORK)" || { echo "sp-patch: SP_WORK names no folder"; exit 1; }
	rm -rf $(SP)/diff
	mkdir -p $(SP)/diff
	cp -r $(ECO1_SRC) $(SP)/diff/a
	cp -r $(SP_WORK) $(SP)/diff/b
	cd $(SP)/diff && diff -ruN -x __pycache__ a b | grep -v '^diff ' | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*$$/\1 \2/' > patch.new; \
	  test -s patch.new
	mv $(SP)/diff/patch.new $(SP_PATCH)

# the design bench's runs and release 1.1's directed tests on the derivative's RTL, in the four-state simulator
SP_BENCH_RUNS = $(ECO1_TESTS:%=sp-bench-%) sp-bench-restart sp-bench-edit525

.PHONY: sp-bench $(SP_BENCH_RUNS)
sp-bench: $(SP_BENCH_RUNS)

$(SP_BENCH_RUNS): sp-bench-%: sp-source
	$(call simulate,-f tests/xcheck/rtl.f $(SP_RTL) $(SP_BENCH) +test=$*,tbc_tb,$(SP)/bench/$*.log)

# The derivative is synthesized unit by unit with clock gates and joined, as release 1.2, and laid out at
# level sp on its own floorplan. Its stages take eight threads.
SP_MEASURES := tree
SP_GATE_MIN_BITS := 4
SP_THREADS := 8
SP_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
  $(PLATFORM)/lef/bondpad_70x70.lef $(KIT)/sg13g2_sram/lef/$(SP_MACROS).lef
SP_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
  $(KIT)/sg13g2_sram/gds/$(SP_MACROS).gds

.PHONY: sp-synth sp-gds $(STAGES:%=sp-%)
sp-synth: $(SP)/synth/$(TOP).v

$(SP)/synth/$(TOP).v: $(LP_PARTS:%=$(SP)/synth/parts/%/done) scripts/lp_netlist.py
	python3 scripts/lp_netlist.py --top $(SP)/synth/parts/$(TOP)/$(TOP).v \
	  $(foreach unit,$(LP_UNITS),--unit $(unit)=$(SP)/synth/parts/$(unit)/$(unit).v) \
	  --out $@.new --report $(SP)/synth/gates.txt
	mv $@.new $@

define sp_stage_rules
$(SP)/$(1)/inputs.sha256: FORCE $(2)
	$$(call hash_inputs,flow/$(1).tcl $$(FLOW_SHARED) $(2),$$(TOOL_VERSIONS) sp $$(SP_MEASURES) $$(SP_THREADS)$$(if $$(SCAN_SDC_DIR), $$(SCAN_SDC_DIR)))

$(SP)/$(1)/$(TOP).odb: $(SP)/$(1)/inputs.sha256
	$$(call run_sp_stage,$(1))

sp-$(1): $(SP)/$(1)/$(TOP).odb
endef

$(eval $(call sp_stage_rules,floorplan,$(SP)/synth/$(TOP).v))
$(eval $(call sp_stage_rules,scan_swap,$(SP)/floorplan/$(TOP).odb))
$(eval $(call sp_stage_rules,pdn,$(SP)/scan_swap/$(TOP).odb))
$(eval $(call sp_stage_rules,global_place,$(SP)/pdn/$(TOP).odb))
$(eval $(call sp_stage_rules,scan_stitch,$(SP)/global_place/$(TOP).odb))
$(eval $(call sp_stage_rules,place,$(SP)/scan_stitch/$(TOP).odb))
$(eval $(call sp_stage_rules,cts,$(SP)/place/$(TOP).odb $(BACK_END)))
$(eval $(call sp_stage_rules,route,$(SP)/cts/$(TOP).odb $(BACK_END)))
$(eval $(call sp_stage_rules,eco,$(SP)/route/$(TOP).odb $(BACK_END)))
$(eval $(call sp_stage_rules,finish,$(SP)/eco/$(TOP).odb $(BACK_END)))

sp-gds: $(SP)/finish/$(TOP).gds

# pictures of release 2.0's finished layout: the whole die with its cells, 1,600 pixels wide, and the routed
# window of 200 um with the most cell area
.PHONY: sp-picture
sp-picture: sp-finish
	BUILD_DIR=$(SP) FLOW_LEVEL=sp PICTURE_STAGE=finish PICTURE_WIDTH=1600 PICTURE_CELLS=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl
	convert $(SP)/finish/$(TOP)_cells.png -colors 64 PNG8:doc/layout_2.0.png
	window="$$(python3 scripts/densest_window.py $(SP)/finish/$(TOP).def $(PLATFORM)/lef/sg13g2_stdcell.lef)" && \
	  BUILD_DIR=$(SP) FLOW_LEVEL=sp PICTURE_STAGE=finish PICTURE_WIDTH=1600 PICTURE_AREA="$$window" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl && echo "close-up of $$window um"
	convert $(SP)/finish/$(TOP)_window.png -colors 128 PNG8:doc/layout_2.0_window.png

# pin compare of release 1.1's patched RTL and the derivative's RTL
# Every run of the design's bench and release 1.1's directed tests is simulated on both copies with
# tests/compare/pin_record.sv binding a recorder into tbc_chip, and the two records of a run must be
# equal: every Y/C word with its launch cycle, the ring output stream and the BIST outputs.
COMPARE := $(SP)/compare
COMPARE_RUNS = $(ECO1_TESTS) restart edit525
COMPARE_SHORT := bist
PIN_RECORD := tests/compare/pin_record.sv

SP_SIM = -f $(SP_SRC)/tests/xcheck/rtl.f $(SP_RTL)

# records, named SET/RUN.eco1.pins and SET/RUN.sp.pins; a run takes seconds, so every call runs it again
$(COMPARE)/%.eco1.pins: FORCE eco1-source
	$(call simulate,-f tests/xcheck/rtl.f $(ECO1_RTL) $(ECO1_BENCH) $(PIN_RECORD) +test=$(notdir $*) \
	  +pin_record=$@,pin_record_tb,$(COMPARE)/$*.eco1.log)

$(COMPARE)/%.sp.pins: FORCE sp-source
	$(call simulate,$(SP_SIM) $(SP_BENCH) $(PIN_RECORD) +test=$(notdir $*) +pin_record=$@,pin_record_tb,$(COMPARE)/$*.sp.log)

# The derivative's record is kept when its bench fails, so that the compare shows the first pin that
# differs. The bench's verdict is judged after the compare.
.IGNORE: $(COMPARE_RUNS:%=$(COMPARE)/all/%.sp.pins) $(COMPARE)/short/$(COMPARE_SHORT).sp.pins

# $(call compare_pins,SET/RUN) compares the two records of a run and then wants BENCH PASS of the derivative
define compare_pins
python3 tests/compare/compare_pins.py --name $(notdir $(1)) $(COMPARE)/$(1).eco1.pins $(COMPARE)/$(1).sp.pins \
  > $(COMPARE)/$(1).txt; status=$$?; cat $(COMPARE)/$(1).txt; exit $$status
@tail -5 $(COMPARE)/$(1).sp.log | grep -q "BENCH PASS" || { echo "the bench fails on the derivative: $(COMPARE)/$(1).sp.log"; exit 1; }
endef

COMPARE_CHECKS = $(COMPARE_RUNS:%=pin-compare-%)

.PHONY: pin-compare pin-compare-short pin-compare-fault sp-macro-fault $(COMPARE_CHECKS)
pin-compare: $(COMPARE_CHECKS)
	@echo "pin-compare: $(words $(COMPARE_CHECKS)) runs give the same pins on both RTL copies"

$(COMPARE_CHECKS): pin-compare-%: $(COMPARE)/all/%.eco1.pins $(COMPARE)/all/%.sp.pins
	$(call compare_pins,all/$*)

# the run that CI compares
pin-compare-short: $(COMPARE)/short/$(COMPARE_SHORT).eco1.pins $(COMPARE)/short/$(COMPARE_SHORT).sp.pins
	$(call compare_pins,short/$(COMPARE_SHORT))

# The planted fault: a deferred write that loses its data. SP_FAULT_SED edits a copy of line_memory.sv,
# which takes the place of the derivative's own in the file list, and the short run on that copy must then
# differ from release 1.1 at the pins. The edit drops the load of a channel's pending write data, so the
# write that waits drains with the data of the channel's previous waiting write. An edit that no longer
# matches the line fails the rule.
SP_FAULT_SED ?= s/pending_data <= write_data;/pending_data <= pending_data;/
COMPARE_FAULT := $(COMPARE)/fault

pin-compare-fault: pin-compare-short $(COMPARE_FAULT)/rejected.txt
	@echo "pin-compare-fault: the short run compares equal, and the planted fault shows at the pins"

$(COMPARE_FAULT)/line_memory.sv: FORCE sp-source
	@test -n '$(SP_FAULT_SED)' || { echo "pin-compare-fault: SP_FAULT_SED names no edit of line_memory.sv"; exit 1; }
	@mkdir -p $(@D)
	sed -e '$(SP_FAULT_SED)' $(SP_SRC)/rtl/line_memory.sv > $@
	diff $(SP_SRC)/rtl/line_memory.sv $@ > $(COMPARE_FAULT)/edit.diff; test $$? = 1 \
	  || { echo "pin-compare-fault: SP_FAULT_SED changes nothing in line_memory.sv"; exit 1; }
	@cat $(COMPARE_FAULT)/edit.diff

$(COMPARE_FAULT)/$(COMPARE_SHORT).sp.pins: $(COMPARE_FAULT)/line_memory.sv
	$(call simulate,$(subst $(SP_SRC)/rtl/line_memory.sv,$(COMPARE_FAULT)/line_memory.sv,$(SP_SIM)) $(SP_BENCH) \
	  $(PIN_RECORD) +test=$(COMPARE_SHORT) +pin_record=$@,pin_record_tb,$(COMPARE_FAULT)/$(COMPARE_SHORT).sp.log)

.IGNORE: $(COMPARE_FAULT)/$(COMPARE_SHORT).sp.pins

# passes when the compare fails on a pin; a record that is missing or cut is no such failure
$(COMPARE_FAULT)/rejected.txt: $(COMPARE)/short/$(COMPARE_SHORT).eco1.pins $(COMPARE_FAULT)/$(COMPARE_SHORT).sp.pins
	! python3 tests/compare/compare_pins.py --name "$(COMPARE_SHORT) with the planted fault" $^ > $(COMPARE_FAULT)/compare.txt
	@cat $(COMPARE_FAULT)/compare.txt
	grep -q "FAIL, first difference" $(COMPARE_FAULT)/compare.txt
	cp $(COMPARE_FAULT)/compare.txt $@

# the derivative's BIST run with a bit of macro 7's single-port model stuck at 1, planted by
# tests/compare/macro_fault_sp_tb.sv; the same fault must fail the run that expects fault-free memories
MACRO_FAULT := $(SP)/macro_fault
SP_FAULT_BENCH = $(SP_SIM) $(SP_SRC)/tb/tbc_tb.sv tests/compare/macro_fault_sp_tb.sv +test=bist +cases=$(SP_SRC)/tests/cases

sp-macro-fault: sp-source
	$(call simulate,$(SP_FAULT_BENCH) +fault_macro=7,macro_fault_sp_tb,$(MACRO_FAULT)/expected.log)
	test "$$(grep -c '^fault planted in' $(MACRO_FAULT)/expected.log)" = 1
	$(call simulate_rejected,$(SP_FAULT_BENCH),macro_fault_sp_tb,$(MACRO_FAULT)/unexpected.log)
	grep -q "bist_fail is high with fault-free memories" $(MACRO_FAULT)/unexpected.log
	@echo "sp-macro-fault: the BIST reports macro 7; the run that expects no fault fails"

# flow against sign-off slack at every endpoint of a finished layout, timed with the settings of each
# level in CORRELATION_LEVELS; an endpoint without a partner and a missing sign-off report must fail
CORRELATION_BUILD ?= build/lp
CORRELATION_SIGNOFF ?= build/signoff/$(TOP)-lp
CORRELATION_STAGE ?= finish
CORRELATION_LEVELS ?= lp sp
CORRELATION_DIR := build/correlation/$(notdir $(abspath $(CORRELATION_BUILD)))
CORRELATION_LAST := $(CORRELATION_DIR)/$(lastword $(CORRELATION_LEVELS))

.PHONY: correlation $(CORRELATION_LEVELS:%=correlation-%)
correlation: $(CORRELATION_LEVELS:%=correlation-%)
	@mkdir -p $(CORRELATION_DIR)/faults
	sed '2s/\t[^\t]*\t\([^\t]*\)$$/\tno_such_cell\/D\t\1/' $(CORRELATION_LAST)/slack.tsv > $(CORRELATION_DIR)/faults/renamed.tsv
	! python3 scripts/correlation.py --flow $(CORRELATION_DIR)/faults/renamed.tsv --signoff $(CORRELATION_SIGNOFF) \
	  > $(CORRELATION_DIR)/faults/renamed.txt
	grep -q "^FAIL .*no partner" $(CORRELATION_DIR)/faults/renamed.txt
	! python3 scripts/correlation.py --flow $(CORRELATION_LAST)/slack.tsv --signoff $(CORRELATION_DIR)/faults \
	  > $(CORRELATION_DIR)/faults/missing.txt
	grep -q "^FAIL .*timing folders" $(CORRELATION_DIR)/faults/missing.txt
	@echo "correlation: a renamed endpoint and a missing sign-off report fail"

$(CORRELATION_LEVELS:%=correlation-%): correlation-%:
	@test -f $(CORRELATION_BUILD)/$(CORRELATION_STAGE)/$(TOP).odb || { echo "correlation: no layout in $(CORRELATION_BUILD)/$(CORRELATION_STAGE)"; exit 1; }
	rm -rf $(CORRELATION_DIR)/$*
	$(call check_layout,flow/correlation.tcl,FLOW_LEVEL=$* BUILD_DIR=$(CORRELATION_BUILD) CORRELATION_STAGE=$(CORRELATION_STAGE) CORRELATION_OUT=$(CORRELATION_DIR)/$*,$(CORRELATION_DIR)/$*/log.txt)
	python3 scripts/correlation.py --flow $(CORRELATION_DIR)/$*/slack.tsv --signoff $(CORRELATION_SIGNOFF) \
	  --rows $(CORRELATION_DIR)/$*/rows.tsv > $(CORRELATION_DIR)/$*/report.txt; \
	  status=$$?; echo "level $*"; cat $(CORRELATION_DIR)/$*/report.txt; exit $$status

# own checks of release 2.0's (or 2.1's) layout and netlist, on the derivative's RTL and bench, its spare cells, clock
# gates and pad map
# No rule here depends on a stage of $(SP), so make takes the layout as it is and never rebuilds it. The
# layout scripts read the single-port macro's timing at level sp.
SP_CHECK_INPUTS = $(SP)/floorplan/floorplan.json $(SP)/scan_stitch/chains.json $(SP)/place/$(TOP).def \
  $(SP)/finish/$(TOP).def $(SP)/finish/$(TOP).v $(SP)/finish/$(TOP).spef $(SP)/finish/$(TOP).odb \
  $(SP_SRC)/design.json $(SP_SRC)/tb/tbc_tb.sv build/finish/$(TOP).def $(ECO1)/layout/$(TOP).def

.PHONY: own-checks-sp sp-check-inputs sp-spares sp-gates sp-padmap
own-checks-sp: sp-check-inputs
	FLOW_LEVEL=sp $(MAKE) -k own-checks scan-en-timing timed-sim $(if $(filter 2.1,$(SP_RELEASE)),timed-pins) CHECK_BUILD=$(SP) OWN=$(SP)/owncheck XCHECK_RTL="$(SP_RTL)" \
	  BENCH_TB=$(SP_SRC)/tb/tbc_tb.sv BENCH_CASES=$(SP_SRC)/tests/cases; checks=$$?; \
	  $(MAKE) -k sp-spares sp-gates sp-padmap; sp=$$?; \
	  echo "own checks of release $(SP_RELEASE) exit: layout and netlist $$checks, spares, gates and pad map $$sp"; \
	  test $$checks -eq 0 -a $$sp -eq 0

# every input present, the plan's macro the derivative's, and its twelve macros in the final netlist
sp-check-inputs:
	@for file in $(SP_CHECK_INPUTS); do \
	  test -s $$file || { echo "own checks of release $(SP_RELEASE): $$file is missing"; exit 1; }; \
	done
	@test -n "$(SP_RTL)" || { echo "own checks of release $(SP_RELEASE): $(SP_SRC)/design.json lists no RTL"; exit 1; }
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["macro_master"] != sys.argv[2])' \
	  $(SP)/floorplan/floorplan.json $(SP_MACROS) \
	  || { echo "own checks of release $(SP_RELEASE): the plan $(SP)/floorplan/floorplan.json does not place $(SP_MACROS)"; exit 1; }
	@test "$$(grep -c '^ *$(SP_MACROS) ' $(SP)/finish/$(TOP).v)" = 12 \
	  || { echo "own checks of release $(SP_RELEASE): $(SP)/finish/$(TOP).v does not hold twelve $(SP_MACROS)"; exit 1; }

# spare cells of release 2.0 by kind and band against release 1.0's, none in a chain; a copy of the layout
# without one spare inverter must fail
sp-spares: sp-check-inputs
	@mkdir -p $(SP)/spares
	python3 scripts/lp_spares.py --release build/finish/$(TOP).def --def $(SP)/finish/$(TOP).def \
	  --chains $(SP)/scan_stitch/chains.json > $(SP)/spares/spares.txt; status=$$?; tail -3 $(SP)/spares/spares.txt; exit $$status
	sed '0,/^ *- spare_inv_/{/^ *- spare_inv_/d}' $(SP)/finish/$(TOP).def > $(SP)/spares/one_less.def
	! python3 scripts/lp_spares.py --release build/finish/$(TOP).def --def $(SP)/spares/one_less.def \
	  --chains $(SP)/scan_stitch/chains.json > $(SP)/spares/one_less.txt
	grep -q "^FAIL inv" $(SP)/spares/one_less.txt

# every clock gate of release 2.0's final netlist opened by scan_en and clocking rising-edge flip-flops and
# lockup latches alone; a copy with one gate's test enable on rst_n must fail
sp-gates: sp-check-inputs
	@mkdir -p $(SP)/gates
	python3 scripts/lp_gates.py $(SP)/finish/$(TOP).v > $(SP)/gates/gates.txt; status=$$?; cat $(SP)/gates/gates.txt; exit $$status
	perl -0pe 's/(sg13g2_slgcp_1[^;]*?\.SCE\()[^)]*\)/$${1}rst_n)/' $(SP)/finish/$(TOP).v > $(SP)/gates/rst_n.v
	! python3 scripts/lp_gates.py $(SP)/gates/rst_n.v > $(SP)/gates/rst_n.txt
	grep -q "test enable comes from rst_n" $(SP)/gates/rst_n.txt

# release 2.0's pad map from its finished layout, checked against the interface manual and against release
# 1.1's from its finished layout. Bond number, pad, cell, edge, position along the edge, kind and port must
# be equal; the bond pad centres differ, since the die is smaller. A copy of the layout with the bond pads
# of adc_clk and adc_sel exchanged must fail both.
SP_PADMAP_EQUAL := 1-5,8-9
SP_PADMAP_CENTRES := 6-7

sp-padmap: sp-check-inputs
	@mkdir -p $(SP)/padmap
	python3 scripts/pad_map.py --def $(ECO1)/layout/$(TOP).def --manual doc/interface.rst --out $(SP)/padmap/release_1.1.csv
	python3 scripts/pad_map.py --def $(SP)/finish/$(TOP).def --manual doc/interface.rst --out $(SP)/padmap/padmap.csv
	tail -n +2 $(SP)/padmap/release_1.1.csv | cut -d, -f$(SP_PADMAP_EQUAL) > $(SP)/padmap/release_1.1.rows
	tail -n +2 $(SP)/padmap/padmap.csv | cut -d, -f$(SP_PADMAP_EQUAL) > $(SP)/padmap/sp.rows
	cmp $(SP)/padmap/sp.rows $(SP)/padmap/release_1.1.rows
	tail -n +3 $(SP)/padmap/release_1.1.csv | cut -d, -f$(SP_PADMAP_CENTRES) > $(SP)/padmap/release_1.1.centres
	tail -n +3 $(SP)/padmap/padmap.csv | cut -d, -f$(SP_PADMAP_CENTRES) > $(SP)/padmap/sp.centres
	@echo "sp-padmap: the $$(tail -n +2 $(SP)/padmap/sp.rows | wc -l) pads of release $(SP_RELEASE) keep release 1.1's bond" \
	  "numbers, edges, positions and ports; $$(diff $(SP)/padmap/sp.centres $(SP)/padmap/release_1.1.centres | grep -c '^<')" \
	  "bond pad centres moved"
	sed -E '/^ *- IO_BOND_u_pad_adc_(clk|sel) bondpad/{s/adc_clk/adc_swap/;s/adc_sel/adc_clk/;s/adc_swap/adc_sel/}' \
	  $(SP)/finish/$(TOP).def > $(SP)/padmap/exchanged.def
	! python3 scripts/pad_map.py --def $(SP)/padmap/exchanged.def --manual doc/interface.rst \
	  --out $(SP)/padmap/exchanged.csv > $(SP)/padmap/exchanged.txt
	grep -q "FAIL  west  position" $(SP)/padmap/exchanged.txt
	tail -n +2 $(SP)/padmap/exchanged.csv | cut -d, -f$(SP_PADMAP_EQUAL) > $(SP)/padmap/exchanged.rows
	! cmp -s $(SP)/padmap/exchanged.rows $(SP)/padmap/release_1.1.rows
	rm $(SP)/padmap/exchanged.def

# directed tests for the mutants that release 2.0's sign-off draw left: each runs on the derivative's RTL
# and on release 1.1's, which must pass, and on a copy of the derivative's RTL with the mutant made by
# tests/mutants/make_mutant.py, which must fail on the test's own check
MUTANTS_SP = $(SP)/mutants
MUTANT_BENCH := tests/mutants/test_mode_reset_tb.sv

# $(call mutant_sim,MUTANT,UNIT) is the derivative's file list with UNIT taken from the mutant's copy
mutant_sim = $(subst $(SP_SRC)/rtl/$(2).sv,$(MUTANTS_SP)/$(1)/$(2).sv,$(SP_SIM))

$(MUTANTS_SP)/locked/register_ring.sv: FORCE sp-source
	python3 tests/mutants/make_mutant.py locked --rtl $(SP_SRC)/rtl --out $(@D)

$(MUTANTS_SP)/bist_valid/bist_stage.sv: FORCE sp-source
	python3 tests/mutants/make_mutant.py bist_valid --rtl $(SP_SRC)/rtl --out $(@D)

.PHONY: sp-mutants sp-mutants-locked sp-mutants-bist
sp-mutants: sp-mutants-locked sp-mutants-bist

# register_ring.locked without its reset keeps the lock of the channels through rst_n in test mode
sp-mutants-locked: sp-source eco1-source $(MUTANTS_SP)/locked/register_ring.sv
	$(call simulate,$(SP_SIM) $(MUTANT_BENCH) +test=locked +cases=$(SP_SRC)/tests/cases,test_mode_reset_tb,$(MUTANTS_SP)/locked/derivative.log)
	$(call simulate,-f tests/xcheck/rtl.f $(ECO1_RTL) $(MUTANT_BENCH) +test=locked +cases=$(ECO1_SRC)/tests/cases,test_mode_reset_tb,$(MUTANTS_SP)/locked/release_1.1.log)
	$(call simulate_rejected,$(call mutant_sim,locked,register_ring) $(MUTANT_BENCH) +test=locked +cases=$(SP_SRC)/tests/cases,test_mode_reset_tb,$(MUTANTS_SP)/locked/mutant.log)
	grep -q "ERROR locked 1111 in the status captured" $(MUTANTS_SP)/locked/mutant.log
	@echo "sp-mutants-locked: the status after rst_n in test mode is clear, and the mutant shows the old lock"

# bist_stage.valid of pair 3 without its reset makes a compare of word 0 in the first capture pulses
sp-mutants-bist: sp-source eco1-source $(MUTANTS_SP)/bist_valid/bist_stage.sv
	$(call simulate,$(SP_SIM) $(MUTANT_BENCH) +test=bist +cases=$(SP_SRC)/tests/cases,test_mode_reset_tb,$(MUTANTS_SP)/bist_valid/derivative.log)
	$(call simulate,-f tests/xcheck/rtl.f $(ECO1_RTL) $(MUTANT_BENCH) +test=bist +cases=$(ECO1_SRC)/tests/cases,test_mode_reset_tb,$(MUTANTS_SP)/bist_valid/release_1.1.log)
	$(call simulate_rejected,$(call mutant_sim,bist_valid,bist_stage) $(MUTANT_BENCH) +test=bist +cases=$(SP_SRC)/tests/cases,test_mode_reset_tb,$(MUTANTS_SP)/bist_valid/mutant.log)
	grep -q "macros 0c0 in the status after rst_n in test mode" $(MUTANTS_SP)/bist_valid/mutant.log
	@echo "sp-mutants-bist: the BIST restarted in test mode finds no fault, and the mutant fails macros 6 and 7"

# proof of release 2.0's stitched netlist (or that of the stage SP_EQUIV_STAGE) against the derivative's RTL,
# in the jobs that prove release 1.2's
SP_EQUIV_STAGE ?= scan_stitch

.PHONY: sp-equiv
sp-equiv: sp-$(SP_EQUIV_STAGE)
	$(MAKE) lp-equiv LP_PART_DIR=$(SP)/synth/parts LP_EQUIV=$(SP)/equiv LP_EQUIV_NETLIST=$(SP)/$(SP_EQUIV_STAGE)/$(TOP).v \
	  LP_EQUIV_RTL="$(SP_RTL)" MACROS=$(SP_MACROS)

# nets that cross the macro array by channel, on the placed and the finished layout of release 2.0, and
# on release 1.2's finished layout, whose counts sized the derivative's channels
.PHONY: sp-channels
sp-channels: sp-place sp-finish lp-finish
	@mkdir -p $(SP)/channels
	python3 scripts/channel_nets.py $(LP)/finish/$(TOP).def $(LP)/floorplan/floorplan.json > $(SP)/channels/release_1.2.txt
	python3 scripts/channel_nets.py $(SP)/place/$(TOP).def $(SP)/floorplan/floorplan.json > $(SP)/channels/place.txt
	python3 scripts/channel_nets.py $(SP)/finish/$(TOP).def $(SP)/floorplan/floorplan.json > $(SP)/channels/finish.txt
	tail -n 4 $(SP)/channels/*.txt

$(SP)/finish/gds.sha256: FORCE $(SP)/finish/$(TOP).odb
	$(call hash_inputs,$(SP)/finish/$(TOP).def flow/gds_merge.py flow/gds_fill.py $(SP_LEFS) $(SP_CELLS),gds dense)

$(SP)/finish/$(TOP).gds: DIE_PLAN = $(SP)/floorplan/floorplan.json
$(SP)/finish/$(TOP).gds: GDS_LEFS = $(SP_LEFS)
$(SP)/finish/$(TOP).gds: GDS_CELLS = $(SP_CELLS)
$(SP)/finish/$(TOP).gds: $(SP)/finish/gds.sha256
	$(call layout_gds,$(SP)/finish,-rd dense=1)

# release 2.1: release 2.0 with its scan pins timed from the test_clk pin
# Its copy of the design is release 2.0's with eco/release-2.1.patch and then the repairs of
# eco/release-2.1-repairs.patch on top, and its layout runs the stages of level sp in build/sp1 with the
# shift and capture constraints of constraints/release-2.1, which SCAN_SDC_DIR hands to the layout
# scripts. sp1-TARGET makes sp-TARGET so.
SP1 := build/sp1
SP1_PATCH := eco/release-2.1.patch
SP1_REPAIRS := eco/release-2.1-repairs.patch
SP1_SCAN_SDC := constraints/release-2.1
# the measures of level sp, and the scan clock generator's drive for the pins' budgets
SP1_MEASURES := tree pins
# the cases of the repairs' tests, which the repaired model makes in the copy
SP1_CASES := fullbars625 fullbars525 field625 readstart625 tilt625
SP1_SETTINGS = SP=$(SP1) SP_PATCHES="$(SP_PATCH) $(SP1_PATCH) $(SP1_REPAIRS)" SP_CASES="$(SP1_CASES)" SCAN_SDC_DIR=$(SP1_SCAN_SDC) SP_RELEASE=2.1 \
  SP_MEASURES="$(SP1_MEASURES)"
ifdef SCAN_SDC_DIR
export SCAN_SDC_DIR
endif

sp1-%: FORCE
	$(MAKE) sp-$* $(SP1_SETTINGS)

# the copy that both of release 2.1's CI branches read, made once before them
sp1-source: eco1-source

# own checks of release 2.1: those of release 2.0 on its layout, and the checks that release 2.1 adds
.PHONY: own-checks-sp1
SP1_CHECKS ?= unit-sp-wrapper detour-report pin-compare pin-compare-fault sp-macro-fault sp-mutants sp-assembly-fault \
  pin-compare-netlist sp-table-proof sp1-repairs-before sp1-tip-mutant
own-checks-sp1:
	$(MAKE) -k own-checks-sp $(SP1_SETTINGS); sp=$$?; \
	  $(MAKE) -k $(SP1_CHECKS) $(SP1_SETTINGS); added=$$?; \
	  echo "own checks of release 2.1 exit: those of release 2.0 $$sp, those of release 2.1 $$added"; \
	  test $$sp -eq 0 -a $$added -eq 0

# the README's picture of release 2.1: the finished die with its cells, reduced to 480 pixels and 64 colours
.PHONY: sp1-picture
sp1-picture: sp1-finish
	BUILD_DIR=$(SP1) FLOW_LEVEL=sp PICTURE_STAGE=finish PICTURE_WIDTH=1600 PICTURE_CELLS=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl
	convert $(SP1)/finish/$(TOP)_cells.png -resize 480x -colors 64 PNG8:doc/layout_2.1.png

# the pin compare under the name that sp1-pin-compare makes
.PHONY: sp-pin-compare
sp-pin-compare: pin-compare

# sp1-patch writes release 2.1's patch again from a working copy (SP1_WORK) of release 2.0's sources
.PHONY: sp1-patch
sp1-patch: sp-source
	@test -d "$(SP1_WORK)" || { echo "sp1-patch: SP1_WORK names no folder"; exit 1; }
	rm -rf $(SP1)/diff
	mkdir -p $(SP1)/diff
	cp -r $(SP_SRC) $(SP1)/diff/a
	cp -r $(SP1_WORK) $(SP1)/diff/b
	cd $(SP1)/diff && diff -ruN -x __pycache__ a b | grep -v '^diff ' | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*$$/\1 \2/' > patch.new; \
	  test -s patch.new
	mv $(SP1)/diff/patch.new $(SP1_PATCH)

# sp1-repairs-patch writes the repairs' patch again from a working copy (SP1_WORK) of release 2.1's
# sources, against release 2.1's copy without them in $(SP1)/before; the cases that the copy makes stay out
.PHONY: sp1-repairs-patch
sp1-repairs-patch:
	@test -d "$(SP1_WORK)" || { echo "sp1-repairs-patch: SP1_WORK names no folder"; exit 1; }
	$(MAKE) sp-source SP=$(SP1)/before SP_PATCHES="$(SP_PATCH) $(SP1_PATCH)"
	rm -rf $(SP1)/diff
	mkdir -p $(SP1)/diff
	cp -r $(SP1)/before/src $(SP1)/diff/a
	cp -r $(SP1_WORK) $(SP1)/diff/b
	cd $(SP1)/diff && diff -ruN -x __pycache__ $(addprefix -x ,$(SP1_CASES)) a b | grep -v '^diff ' | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*$$/\1 \2/' > patch.new; \
	  test -s patch.new
	mv $(SP1)/diff/patch.new $(SP1_REPAIRS)

# release 1.3: release 1.2 with the repairs
# Its copy of the design is release 1.1's patched copy (release 1.2's RTL) with eco/release-1.3.patch on
# top, made by the rules of sp-source in build/lp1/design/src, with the cases of the repairs' tests that
# the repaired model makes. It is synthesized unit by unit and laid out at level lp in build/lp1, as
# release 1.2 is, on release 1.2's floorplan, pads, macros and power grid. lp1-TARGET makes lp-TARGET so.
# The copy has a folder of its own, since the rules of sp-source's folder would take over those of the
# layout's stages in the same folder.
LP1 := build/lp1
LP1_COPY := $(LP1)/design
LP1_PATCH := eco/release-1.3.patch
LP1_RTL := $(addprefix $(LP1_COPY)/src/,$(RTL))
LP1_SETTINGS = SP=$(LP1_COPY) SP_PATCHES="$(LP1_PATCH)" SP_CASES="$(SP1_CASES)" SP_RELEASE=1.3 \
  LP=$(LP1) LP_RTL="$(LP1_RTL)" LP_DESIGN=$(LP1_COPY)/design.json LP_EQUIV_RTL="$(LP1_RTL)"

.PHONY: lp1-source own-checks-lp1 lp1-repairs-before lp1-repairs-after lp1-tip-mutant lp1-picture signoff-lp1
lp1-source: eco1-source
	$(MAKE) sp-source $(LP1_SETTINGS)

lp1-%: FORCE
	$(MAKE) lp-$* $(LP1_SETTINGS)

# release 1.3's change of its finished layout in the metal and via layers (flow/lp1_divider.tcl): two
# spare inverters delay the yc_clk divider's clock, which the finished layout put 0.655 ns ahead of group
# 3's port registers in capture, over the sign-off's 0.6 ns. Its stage divider holds the release's
# layout, netlist, parasitics and GDS.
.PHONY: lp1-divider
lp1-divider: lp1-source
	$(MAKE) lp1-gds
	$(MAKE) $(LP1)/divider/$(TOP).gds

$(LP1)/divider/inputs.sha256: FORCE
	$(call hash_inputs,flow/lp1_divider.tcl $(FLOW_SHARED) $(BACK_END) $(LP1)/finish/$(TOP).def $(LP1)/finish/$(TOP).spef,$(TOOL_VERSIONS) lp)

$(LP1)/divider/$(TOP).odb: $(LP1)/divider/inputs.sha256
	FLOW_LEVEL=lp FLOW_MEASURES="$(LP_MEASURES)" BUILD_DIR=$(LP1) NETLIST=$(LP1)/synth/$(TOP).v SDC_FILE=$(SYNTH_SDC) \
	  THREADS=4 $(ROUTER) -exit flow/lp1_divider.tcl > $(LP1)/divider/log.txt 2>&1 || { tail -20 $(LP1)/divider/log.txt; exit 1; }
	@grep "^spare inverter" $(LP1)/divider/log.txt

$(LP1)/divider/gds.sha256: FORCE $(LP1)/divider/$(TOP).odb
	$(call hash_inputs,$(LP1)/divider/$(TOP).def flow/gds_merge.py flow/gds_fill.py $(GDS_LEFS) $(GDS_CELLS),gds)

$(LP1)/divider/$(TOP).gds: DIE_PLAN = $(LP1)/floorplan/floorplan.json
$(LP1)/divider/$(TOP).gds: $(LP1)/divider/gds.sha256
	$(call layout_gds,$(LP1)/divider)

# The tests of the repairs end in BENCH FAIL on release 1.2's RTL and in BENCH PASS on release 1.3's, each
# with release 1.3's bench and cases.
LP1_BENCH = $(LP1_COPY)/src/tb/tbc_tb.sv +cases=$(LP1_COPY)/src/tests/cases

lp1-repairs-before: lp1-source
	$(MAKE) $(REPAIR_TESTS:%=lp1-repair-before-%)
	@echo "lp1-repairs-before: $(words $(REPAIR_TESTS)) tests fail on release 1.2's RTL"

lp1-repair-before-%: FORCE
	$(call simulate_rejected,-f tests/xcheck/rtl.f $(ECO1_RTL) $(LP1_BENCH) +test=$*,tbc_tb,$(LP1)/repairs_before/$*.log)
	@grep ERROR $(LP1)/repairs_before/$*.log | head -3

lp1-repairs-after: lp1-source
	$(MAKE) $(REPAIR_TESTS:%=lp1-repair-after-%)
	@echo "lp1-repairs-after: $(words $(REPAIR_TESTS)) tests pass on release 1.3's RTL"

lp1-repair-after-%: FORCE
	$(call simulate,-f tests/xcheck/rtl.f $(LP1_RTL) $(LP1_BENCH) +test=$*,tbc_tb,$(LP1)/repairs_after/$*.log)

# the separator whose tip takes every sample must fail the tilted sync tips, as on release 2.1
lp1-tip-mutant: lp1-source
	$(MAKE) sp1-tip-mutant-run SP1=$(LP1_COPY)

# The sync separator alone (tests/unit/separator/unlock_edge_tb.sv): a sync edge whose first sample below
# the slice unlocks its channel and lowers the slice is taken with that sample's count. A copy whose
# pending crossing starts again at a crossing while it waits (the survivor of release 1.3's mutant draw in
# the start rule) takes the edge one sample late and must fail.
LP1_UNLOCK := $(LP1)/unlock_edge
LP1_UNLOCK_SED := s/assign start = s3_crossing & ~waiting;/assign start = s3_crossing;/

.PHONY: lp1-unlock-edge
lp1-unlock-edge: lp1-source
	$(call simulate,$(LP1_COPY)/src/rtl/sync_separator.sv tests/unit/separator/unlock_edge_tb.sv,unlock_edge_tb,$(LP1_UNLOCK)/pass.log)
	@mkdir -p $(LP1_UNLOCK)/mutant
	sed -e '$(LP1_UNLOCK_SED)' $(LP1_COPY)/src/rtl/sync_separator.sv > $(LP1_UNLOCK)/mutant/sync_separator.sv
	! cmp -s $(LP1_COPY)/src/rtl/sync_separator.sv $(LP1_UNLOCK)/mutant/sync_separator.sv
	$(call simulate_rejected,$(LP1_UNLOCK)/mutant/sync_separator.sv tests/unit/separator/unlock_edge_tb.sv,unlock_edge_tb,$(LP1_UNLOCK)/mutant.log)
	grep -q "line length of 114, not 113" $(LP1_UNLOCK)/mutant.log
	@echo "lp1-unlock-edge: the edge at the unlock is taken with its first sample's count; the separator that restarts it fails"

# own checks of release 1.3: those of release 1.2 on its layout (scan, BIST, unknowns, targets, duty, shift
# drop, scan_en timing, timed runs, spare cells, clock gates and pad map), the tests of the repairs on both RTL
# versions, the pin compare against release 1.2's RTL on the RTL and the final netlist with their planted
# faults, the detour count and the tip mutant. The planted fault of the RTL compare drops the channel tag
# of the two-port line memory's read pipeline.
LP1_FAULT_SED := s/channel_1 <= channel_0;/channel_1 <= channel_1;/
LP1_CHECKS ?= lp1-repairs-before lp1-repairs-after pin-compare pin-compare-fault pin-compare-netlist detour-report \
  lp1-tip-mutant lp1-unlock-edge
LP1_CHECK_INPUTS = $(LP1)/floorplan/floorplan.json $(LP1)/scan_stitch/chains.json $(LP1)/place/$(TOP).def \
  $(LP1)/route/$(TOP).def $(LP1)/divider/$(TOP).def $(LP1)/divider/$(TOP).v $(LP1)/divider/$(TOP).spef \
  $(LP1)/divider/$(TOP).odb $(LP1)/divider/$(TOP).gds $(LP1_COPY)/design.json

LP1_CHECK_SETTINGS = CHECK_BUILD=$(LP1) CHECK_STAGE=divider LP_FINAL=divider NETLIST_COMPARE_NETLIST=$(LP1)/divider/$(TOP).v \
  OWN=$(LP1)/owncheck XCHECK_RTL="$(LP1_RTL)" BENCH_TB=$(LP1_COPY)/src/tb/tbc_tb.sv \
  BENCH_CASES=$(LP1_COPY)/src/tests/cases SP_FAULT_SED="$(LP1_FAULT_SED)" NETLIST_COMPARE_BUILD=$(LP1) \
  NETLIST_COMPARE_SRC=$(LP1_COPY)/src DETOUR_BUILD=$(LP1) DETOUR_SETTINGS="FLOW_LEVEL=lp DETOUR_ALLOWED=0"

own-checks-lp1: lp1-source
	@for file in $(LP1_CHECK_INPUTS); do \
	  test -s $$file || { echo "own checks of release 1.3: $$file is missing"; exit 1; }; \
	done
	$(MAKE) -k own-checks scan-en-timing timed-sim lp-spares lp-gates lp-padmap $(LP1_SETTINGS) $(LP1_CHECK_SETTINGS); \
	  layout=$$?; \
	  $(MAKE) -k $(LP1_CHECKS) $(LP1_SETTINGS) $(LP1_CHECK_SETTINGS); added=$$?; \
	  echo "own checks of release 1.3 exit: those of release 1.2 $$layout, those of the repairs $$added"; \
	  test $$layout -eq 0 -a $$added -eq 0

# lp1-check-TARGET runs one own check of release 1.3 alone
lp1-check-%: FORCE
	$(MAKE) $* $(LP1_SETTINGS) $(LP1_CHECK_SETTINGS)

# release 1.3's sign-off beside its own checks, which read release 1.0's layout too
SIGNOFF_LP1 := signoff run -j 4 signoff/$(TOP)_lp1.toml

signoff-lp1: gds lp1-source
	$(MAKE) lp1-divider
	@mkdir -p build/signoff
	$(SIGNOFF_LP1) $(RECORD) > build/signoff/$(TOP)-lp1.log 2>&1 & lp1=$$!; \
	  $(MAKE) -k own-checks-lp1; checks=$$?; \
	  wait $$lp1; verdict=$$?; \
	  tail -n 3 build/signoff/$(TOP)-lp1.log; \
	  echo "sign-off command exit: release 1.3 $$verdict; own checks exit: release 1.3 $$checks"; \
	  test $$verdict -eq 0 -a $$checks -eq 0

# the picture of release 1.3's finished layout
lp1-picture: lp1-divider
	BUILD_DIR=$(LP1) PICTURE_STAGE=divider QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
	convert $(LP1)/divider/$(TOP).png -resize 480x -colors 64 PNG8:doc/layout_1.3.png

# release 2.1's own checks and benches, a file each; release 1.3 reuses some of them
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf build/synth build/equiv $(STAGES:%=build/%) build/signoff $(ECO1) build/eco1-damaged

FORCE:
