# Rules that run the tools: gatesyn (synthesis), laypnr (layout), poppy (simulation), eqcheck (equivalence)

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
SIM_THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
KIT_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS ?= sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

RUN_DIR := $(BUILD)/$(DESIGN)
LOG_DIR := $(RUN_DIR)/logs
REPORT_DIR := $(RUN_DIR)/reports
KIT_DIR := $(BUILD)/kit

export DESIGN PLATFORM_DIR RUN_DIR REPORT_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
# Every stage reads a run-time copy of the kit's cell LEF that declares the contact cuts of the cell layouts
# which the kit's LEF leaves out (scripts/cell_cuts.py, rule in the Makefile).
KIT_CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
# The path is absolute, because the GDS merge reads LEF paths from the DEF's folder.
export SC_LEF := $(abspath $(BUILD)/kit/sky130_fd_sc_hd_cuts.lef)
export LIB_SLOW := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
# The layout reads the SRAM timing model (flow copy); synthesis and the equivalence reference take the
# macros as black boxes and read the kit's view without the pin limit.
export SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro).flow.lib)
SRAM_CELL_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro)_TT_1p8V_25C.lib)
SRAM_MODEL_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro).model.lib)
export SDC_FILE := $(abspath constraints/func.sdc)
# The layout is closed at the 100 MHz grade's period, which the SDC reads; each sign-off mode sets its own.
export CLK_PERIOD ?= 10.0
export SIGNOFF_SDC_DIR := /opt/signoff
# The layout leaves scan_en free in the functional SDC (see there).
export SDC_TEST_FREE := 1
export CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT PLACE_DENSITY

FORCE:
.PHONY: FORCE

empty :=
space := $(empty) $(empty)
comma := ,

# content stamps
# A stage's stamp holds the sha256 of its inputs and settings and is rewritten only when that changes, so a
# stage is redone when what it reads changes, whatever the dates say.
# $(call stamp_rule,STAGE,FILES,SETTINGS)
define stamp_rule
$(RUN_DIR)/$(1).stamp: $(2) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2) | sha256sum ; echo '$(3) period=$(CLK_PERIOD)' ; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) changed"; fi
endef

# SRAM views
# The run-time copy drops the 0.04 ns max_transition of the address and mask pins, which no cell of the
# kit meets; the SDC's own limit holds these pins instead.
$(KIT_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# SRAM timing model of the specification (Budgets, SRAM paths), for the sign-off (*.model.lib) and
# for the layout, without the pin limit (*.flow.lib)
$(KIT_DIR)/%.model.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib scripts/sram_timing_model.py
	@mkdir -p $(@D)
	python3 scripts/sram_timing_model.py $< $@

$(KIT_DIR)/%.flow.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib scripts/sram_timing_model.py
	@mkdir -p $(@D)
	python3 scripts/sram_timing_model.py $< $@ --drop-pin-limits

# synthesis
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(LIB_SLOW) $(SRAM_CELL_LIBS) $(SRAM_LEFS) $(SC_LEF)
# Synthesis maps at the layout's period. Mapped at 12.5 ns the netlist came to placement 2.4 ns short of 10 ns,
# and the placement's repair left 1.3 ns; mapped at 10 ns it costs about 4,000 um2 more, which the revision's
# savings in the cells pay for.
SYNTH_CLK_PERIOD ?= $(CLK_PERIOD)
$(eval $(call stamp_rule,1_synth,$(SYNTH_INPUTS),$(RTL_FILES) synth_period=$(SYNTH_CLK_PERIOD)))

$(RUN_DIR)/1_synth.v: $(RUN_DIR)/1_synth.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	SRAM_LIBS="$(SRAM_CELL_LIBS)" SYNTH_DIR=$(RUN_DIR) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SYNTH_THREADS=$(SYNTH_THREADS) \
	    CLK_PERIOD=$(SYNTH_CLK_PERIOD) \
	    $(GATESYN) --run-record $(REPORT_DIR)/synth_record.json tools/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-041|FLOW-042" $(LOG_DIR)/1_synth.log || true

# layout stages
# $(call layout_stage,STAGE,SCRIPT,PREVIOUS,SETTINGS,MORE_INPUTS)
LAYOUT_COMMON := flow/load.tcl constraints/func.sdc $(SRAM_LIBS) $(SRAM_LEFS) $(LIB_SLOW) $(SC_LEF)
define layout_stage
$(eval $(call stamp_rule,$(1),$(RUN_DIR)/$(3) flow/$(2).tcl $(LAYOUT_COMMON) $(5),$(4)))
$(RUN_DIR)/$(1).odb: $(RUN_DIR)/$(1).stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(LAYPNR) -threads $(PNR_THREADS) -exit -no_init flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan,1_synth.v,$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_WIDTH) $(CORE_HEIGHT)))
$(eval $(call layout_stage,2_2_tapcell,tapcell,2_1_floorplan.odb,))
$(eval $(call layout_stage,2_3_pdn,pdn,2_2_tapcell.odb,))
$(eval $(call layout_stage,3_1_scan_swap,scan_swap,2_3_pdn.odb,))
$(eval $(call layout_stage,3_2_global_place,global_place,3_1_scan_swap.odb,$(PLACE_DENSITY)))
$(eval $(call layout_stage,3_3_scan_stitch,scan_stitch,3_2_global_place.odb,))
$(eval $(call layout_stage,3_4_detail_place,detail_place,3_3_scan_stitch.odb,))

# checks of the floorplan and placement
# The check runs on the floorplan before placement (starting utilization), on the placed design with its
# chains, and at global route, where the spares stand. Hold repair there puts delay cells into the chains,
# which the scan shift of the final netlist covers.
run_floorplan_check = STAGE=$(1) CHECK_CHAINS=$(2) $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init \
    scripts/check_floorplan.tcl > $(REPORT_DIR)/check_$(1).log 2>&1; status=$$?; \
    grep -E "^(FAIL|pass|check_floorplan)" $(REPORT_DIR)/check_$(1).log; exit $$status

# bad inputs for the stage checks
# Each case breaks one input of global placement (the SDC, the macros or the supplies) in a copy; the stage
# must stop with a FAIL line of exactly that kind before it places anything.
FLOW_CASES := $(wildcard tests/cases/flow_*.tcl)

define run_flow_cases
for case in $(FLOW_CASES); do \
	    name=$$(basename $$case .tcl); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    case_dir=$(abspath $(CASE_DIR))/$$name; \
	    rm -rf $$case_dir; mkdir -p $$case_dir/reports; \
	    CASE_DIR=$$case_dir FLOW_DIR=$(abspath flow) \
	        $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init $$case > $$case_dir/make.log 2>&1 \
	        || { echo "$$name: could not build the case"; tail -5 $$case_dir/make.log; exit 1; }; \
	    sdc=$(SDC_FILE); if [ -f $$case_dir/func.sdc ]; then sdc=$$case_dir/func.sdc; fi; \
	    if RUN_DIR=$$case_dir REPORT_DIR=$$case_dir/reports SDC_FILE=$$sdc \
	        $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init flow/global_place.tcl > $$case_dir/stage.log 2>&1; then \
	        echo "$$name: global placement ran on a bad input"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$expect" $$case_dir/stage.log \
	        || { echo "$$name: no FAIL $$expect"; tail -5 $$case_dir/stage.log; exit 1; }; \
	    echo "$$name: $$(grep -m1 "^FAIL $$expect" $$case_dir/stage.log)"; \
	done
endef

check_flow_cases: $(RUN_DIR)/3_1_scan_swap.odb
	@$(run_flow_cases)

# CI's flow check: synthesis through global placement, the floorplan check before and after it, and the
# stage checks' bad inputs
ci_flow_checks: $(RUN_DIR)/3_2_global_place.odb
	@$(call run_floorplan_check,3_1_scan_swap,0)
	@$(call run_floorplan_check,3_2_global_place,0)
	@$(run_flow_cases)

floorplan_check: $(RUN_DIR)/3_1_scan_swap.odb $(RUN_DIR)/3_4_detail_place.odb $(RUN_DIR)/5_1_global_route.odb
	@$(call run_floorplan_check,3_1_scan_swap,0)
	@$(call run_floorplan_check,3_4_detail_place,1)
	@$(call run_floorplan_check,5_1_global_route,0)

utilization_report: $(RUN_DIR)/3_4_detail_place.odb
	@STAGE=3_4_detail_place $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/utilization.tcl \
	    > $(REPORT_DIR)/utilization.log 2>&1 || { tail -20 $(REPORT_DIR)/utilization.log; exit 1; }
	@cat $(REPORT_DIR)/utilization.rpt

# layout picture, in the open OpenROAD since laypnr draws none
$(RUN_DIR)/%.png: $(RUN_DIR)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

# simulation of the testbench on the RTL, one run a test: make bench TEST=workload SEED=1
# The clock gate cells come from the kit's models.
BENCH_FILES ?= $(RTL_FILES) model/clu_model.sv tb/lomnica_clu_tb.sv
TEST ?= workload
SEED ?= 1
bench_run: $(KIT_DIR)/sram_models.v
	@mkdir -p $(LOG_DIR)
	$(POPPY) sim --threads $(SIM_THREADS) $(CELL_DEFINES) $(CELL_MODELS) $(BENCH_FILES) $(KIT_DIR)/sram_models.v --top lomnica_clu_tb \
	    --seed $(SEED) +test=$(TEST) > $(LOG_DIR)/bench_$(TEST).log 2>&1; status=$$?; \
	    grep -E "BENCH|FIGURE" $(LOG_DIR)/bench_$(TEST).log; exit $$status

# The kit's SRAM models, joined into one simulation-only source.
$(KIT_DIR)/sram_models.v: $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
	@mkdir -p $(@D)
	cat $^ > $@

# equivalence of the synthesized netlist with the RTL
# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real folder with
# its inputs one folder below.
EQ_DIR := $(RUN_DIR)/equivalence
$(EQ_DIR)/inputs/ref.v: $(RTL_FILES)
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) --lib $(LIB_SLOW) $(foreach lib,$(SRAM_CELL_LIBS),--lib $(lib)) \
	    --findings $(EQ_DIR)/inputs/findings.txt -o $@ $(RTL_FILES)

equivalence_synth: $(EQ_DIR)/inputs/ref.v $(RUN_DIR)/1_synth.v
	@mkdir -p $(EQ_DIR)/inputs
	cp $(RUN_DIR)/1_synth.v $(EQ_DIR)/inputs/net.v
	rm -rf $(EQ_DIR)/inputs/stages
	cp -r $(RUN_DIR)/synth_stages $(EQ_DIR)/inputs/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	    "  - ['inputs/net.v', 'inputs/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_SLOW) $(SRAM_CELL_LIBS),'$(realpath $(lib))'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'pclk']" \
	    "control_rule: off" \
	    "hints: ['inputs/stages']" \
	    "budget_wall_s: 1200" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -2 eqcheck.log; exit $$status

# bad inputs for the floorplan check
# Each case breaks one thing in a copy of a stage; the check must fail on exactly that kind. The spare
# cases name the global-route stage, where the spares go in, and the others break the placed design. The
# copy's name starts with its stage, which the check reads.
SPARE_CASES := $(shell grep -l '^\# stage: 5_1_global_route' tests/cases/floorplan_*.tcl)
FLOORPLAN_CASES := $(filter-out $(SPARE_CASES),$(wildcard tests/cases/floorplan_*.tcl))
CASE_DIR := $(RUN_DIR)/cases

define run_floorplan_cases
mkdir -p $(CASE_DIR); \
	for case in $(1); do \
	    name=$$(basename $$case .tcl); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    setting=$$(sed -n 's/^# setting: //p' $$case); \
	    stage=$$(sed -n 's/^# stage: //p' $$case); \
	    case_db=$(abspath $(CASE_DIR))/$${stage:-3_4_detail_place}.$$name.odb; \
	    CASE_DB=$$case_db FLOW_DIR=$(abspath flow) \
	        $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init $$case > $(CASE_DIR)/$$name.make.log 2>&1 \
	        || { echo "$$name: could not build the case"; tail -5 $(CASE_DIR)/$$name.make.log; exit 1; }; \
	    if env $$setting STAGE=$$case_db CHECK_CHAINS=1 REPORT_DIR=$(abspath $(CASE_DIR)) \
	        $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/check_floorplan.tcl > $(CASE_DIR)/$$name.log 2>&1; then \
	        echo "$$name: the check passed a bad input"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$expect" $(CASE_DIR)/$$name.log \
	        || { echo "$$name: no FAIL $$expect"; tail -5 $(CASE_DIR)/$$name.log; exit 1; }; \
	    echo "$$name: $$(grep -m1 "^FAIL $$expect" $(CASE_DIR)/$$name.log)"; \
	done
endef

check_floorplan_cases: $(RUN_DIR)/3_4_detail_place.odb
	@$(call run_floorplan_cases,$(FLOORPLAN_CASES))

check_spare_cases: $(RUN_DIR)/5_1_global_route.odb
	@$(call run_floorplan_cases,$(SPARE_CASES))

# a layout script of one's own against the saved stages, e.g. make layout-script SCRIPT=debug.tcl
layout_script:
	$(LAYPNR) -threads $(PNR_THREADS) -exit -no_init $(SCRIPT)

cell_count_report: $(RUN_DIR)/1_synth.v
	@$(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/cell_count.tcl > $(REPORT_DIR)/cell_count.log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/cell_count.log; exit 1; }
	@cat $(REPORT_DIR)/cell_count.rpt

# laypnr's global_route moves met3 and met4 off their tracks, at the least pitch, once a congested route
# stops improving (GRT-9013), and then reports the overflow against that larger capacity. The trial keeps
# to the tracks, so that runs compare against the same capacity.
export TRIAL_ROUTE_ARGS := -keep_to_tracks

congestion_report: $(RUN_DIR)/3_4_detail_place.odb
	@$(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/congestion.tcl > $(REPORT_DIR)/congestion.log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/congestion.log; exit 1; }
	@grep -A9 "Final congestion report" $(REPORT_DIR)/congestion.log
	@grep "GRT-9011" $(REPORT_DIR)/congestion.log || true

region_report: $(RUN_DIR)/3_4_detail_place.odb
	@STAGE=3_4_detail_place $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/region_report.tcl \
	    > $(REPORT_DIR)/region_report.log 2>&1 || { tail -20 $(REPORT_DIR)/region_report.log; exit 1; }
	@cat $(REPORT_DIR)/region_modules.rpt

place_timing_report: $(RUN_DIR)/3_4_detail_place.odb
	@$(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/place_timing.tcl > $(REPORT_DIR)/place_timing.log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/place_timing.log; exit 1; }
	@head -4 $(REPORT_DIR)/place_timing.rpt

# DEF of any saved stage (laypnr's .odb is not readable by the open tools)
$(RUN_DIR)/%.def: $(RUN_DIR)/%.odb scripts/write_def.tcl
	STAGE_DB=$< STAGE_DEF=$@ $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/write_def.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }
