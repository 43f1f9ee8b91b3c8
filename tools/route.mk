# Rules that run laypnr from the clock tree to the hand-off views, and KLayout for the GDS

export LIB_FAST := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LIB_TYPICAL := $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

# stages after placement
# $(call route_stage,STAGE,SCRIPT,PREVIOUS,SETTINGS,MORE_INPUTS)
ROUTE_COMMON := flow/corners.tcl $(LIB_FAST)
define route_stage
$(eval $(call stamp_rule,$(1),$(RUN_DIR)/$(3) flow/$(2).tcl $(LAYOUT_COMMON) $(ROUTE_COMMON) $(5),$(4)))
$(RUN_DIR)/$(1).odb: $(RUN_DIR)/$(1).stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(LAYPNR) -threads $(PNR_THREADS) -exit -no_init flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
endef

# The kit's SRAM LEFs carry no antenna gate area; the run-time copy gives each input pin one.
SRAM_ANTENNA_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro).lef)
export SRAM_ANTENNA_LEFS
$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { match($$0, /^ */); printf "%sANTENNAGATEAREA 0.06 ;\n", substr($$0, 1, RLENGTH) }' $< > $@

# ALLOW_CONGESTION=1 lets global routing end with overflow and extraction keep the parasitics of a faulty
# routing, for trials on a placement that is known to overflow. ROUTE_TIME_LIMIT (seconds) stops detailed
# routing with violations left.
export ALLOW_CONGESTION ?= 0
export ROUTE_TIME_LIMIT ?=

$(eval $(call route_stage,4_cts,cts,3_4_detail_place.odb,))
$(eval $(call route_stage,5_1_global_route,global_route,4_cts.odb,$(ALLOW_CONGESTION),$(SRAM_ANTENNA_LEFS) flow/spares.tcl flow/decap.tcl))
$(eval $(call route_stage,5_2_detail_route,detail_route,5_1_global_route.odb,$(ROUTE_TIME_LIMIT)))

# antenna faults that only the open checker sees: openroad checks the routed DEF, laypnr adds the diodes
$(REPORT_DIR)/5_2_antennas_open.rpt: $(RUN_DIR)/5_2_detail_route.def scripts/antenna_check.tcl $(SRAM_ANTENNA_LEFS)
	@mkdir -p $(@D)
	ANTENNA_DEF=$< ANTENNA_REPORT=$@ $(OPENROAD) -no_init -exit scripts/antenna_check.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }
	@tail -1 $@.log
$(eval $(call route_stage,5_3_antenna_repair,antenna_repair,5_2_detail_route.odb,,$(REPORT_DIR)/5_2_antennas_open.rpt flow/decap.tcl))
$(RUN_DIR)/5_3_antenna_repair.odb: export ANTENNA_REPORT := $(abspath $(REPORT_DIR)/5_2_antennas_open.rpt)

$(eval $(call route_stage,6_final,finish,5_3_antenna_repair.odb,$(ALLOW_CONGESTION),flow/decap.tcl flow/routed_repair.tcl))
FINAL_VIEWS := 6_final.def 6_final.v 6_final.lef $(foreach corner,slow typical fast,6_final_$(corner).spef)
$(addprefix $(RUN_DIR)/,$(FINAL_VIEWS)): $(RUN_DIR)/6_final.odb ;

cts: $(RUN_DIR)/4_cts.odb
global-route: $(RUN_DIR)/5_1_global_route.odb
route: $(RUN_DIR)/5_2_detail_route.odb
finish: $(RUN_DIR)/6_final.odb

# timing views, one laypnr session a corner and mode
# The views are made from an SDC without set_driving_cell. func (80 MHz), func100 (100 MHz) and shift are the
# sign-off's modes and hold scan_en. The scan_en mode leaves it free, so that it gets setup and hold arcs, and serves the views alone.
# Functional mode writes 6_final_CORNER.lib and 6_final_view.sdc, every other mode
# 6_final_MODE_CORNER.lib and 6_final_MODE_view.sdc. The frozen design's views are made in RUN_DIR, the
# ECO's in its own folder (tools/eco.mk).
VIEW_MODES := func func100 shift scan_en
VIEW_CORNERS := slow typical fast
view_name = 6_final$(if $(filter func,$(1)),,_$(1))
# func100 is the functional SDC with clk at the 100 MHz grade's period; every other mode keeps 12.5 ns.
view_source = constraints/$(if $(filter func100,$(1)),func,$(1)).sdc
view_period = $(if $(filter func100,$(1)),10.0,12.5)

# $(call timing_view,FOLDER,MODE,CORNER,LAYER_RC)
define timing_view
$(1)/$(call view_name,$(2))_$(3).lib: $(1)/6_final.odb $(1)/6_final_$(3).spef $(1)/view_$(2).sdc flow/timing_view.tcl \
    flow/corners.tcl $(4)
	@mkdir -p $(1)/logs
	env -u SDC_TEST_FREE RUN_DIR=$(1) REPORT_DIR=$(1)/reports CORNER=$(3) VIEW_MODE=$(2) CLK_PERIOD=$(call view_period,$(2)) \
	    VIEW_SDC=$(abspath $(1)/view_$(2).sdc) LAYER_RC=$(4) \
	    $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init flow/timing_view.tcl \
	    > $(1)/logs/$(call view_name,$(2))_$(3)_view.log 2>&1 || { tail -20 $(1)/logs/$(call view_name,$(2))_$(3)_view.log; exit 1; }
endef

# $(call view_sdc,FOLDER,MODE)
define view_sdc
$(1)/view_$(2).sdc: $(call view_source,$(2))
	@mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@
$(1)/$(call view_name,$(2))_view.sdc: $(1)/$(call view_name,$(2))_typical.lib ;
endef

# $(call timing_views,FOLDER,LAYER_RC)
timing_views = $(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(1),$(mode))) \
    $(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(1),$(mode),$(corner),$(2)))))

$(call timing_views,$(RUN_DIR),)

# GDS, merged in KLayout
PYTHON_EXE ?= python3
KLAYOUT_TECH ?= $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
$(RUN_DIR)/%.gds: $(RUN_DIR)/%.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --tech $(KLAYOUT_TECH) --top $(DESIGN) --out $@ \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds)) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@tail -1 $@.log

.SECONDARY: $(RUN_DIR)/6_final.gds

# picture of the routed block, in the open OpenROAD
$(RUN_DIR)/6_final.png: $(RUN_DIR)/6_final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ PICTURE_WIDTH=1200 $(OPENROAD) -no_init -exit scripts/layout_picture.tcl \
	    > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
final-picture: $(RUN_DIR)/6_final.png

# clock skew at each corner, e.g. make clock-skew SKEW_STAGE=4_cts; a stage with its own parasitics
# (6_final_slow.spef) is timed on them, any other on wires estimated from the placement
SKEW_STAGE ?= 6_final
SKEW_CORNERS := slow typical fast
clock_skew_report: $(RUN_DIR)/$(SKEW_STAGE).odb
	@status=0; for corner in $(SKEW_CORNERS); do \
	    rm -f $(REPORT_DIR)/clock_skew_$$corner.rpt; \
	    spef=$(RUN_DIR)/$(SKEW_STAGE)_$$corner.spef; [ -f $$spef ] || spef=; \
	    CORNER=$$corner STAGE=$(SKEW_STAGE) SPEF_FILE=$$spef \
	        $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/clock_skew.tcl \
	        > $(REPORT_DIR)/clock_skew_$$corner.log 2>&1 || status=1; \
	    cat $(REPORT_DIR)/clock_skew_$$corner.rpt 2>/dev/null || { tail -5 $(REPORT_DIR)/clock_skew_$$corner.log; status=1; }; \
	done; exit $$status

# clock tree of clk, e.g. make clock-tree TREE_STAGE=4_cts: cells, levels, insertion, clock-pin slew and power
# at ss and tt, and at tt once more on the kit update's RC rules; wires are estimated from the global routes
# where the stage has them, else from the placement
TREE_STAGE ?= 4_cts
clock_tree_report: $(RUN_DIR)/$(TREE_STAGE).odb $(BUILD)/kit_update/layer_rc.tcl scripts/clock_tree_report.tcl
	@status=0; for run in slow:kit typical:kit typical:update; do \
	    corner=$${run%%:*}; rules=$${run#*:}; \
	    layer_rc=; [ $$rules = update ] && layer_rc=$(abspath $(BUILD)/kit_update/layer_rc.tcl); \
	    CORNER=$$corner STAGE=$(TREE_STAGE) LAYER_RC=$$layer_rc \
	        $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/clock_tree_report.tcl \
	        > $(REPORT_DIR)/clock_tree_$${corner}_$$rules.log 2>&1 || status=1; \
	    cat $(REPORT_DIR)/clock_tree_$${corner}_$$rules.rpt 2>/dev/null || { tail -5 $(REPORT_DIR)/clock_tree_$${corner}_$$rules.log; status=1; }; \
	    echo; \
	done; exit $$status
clock-tree: clock_tree_report

# worst slack on each SRAM port at each corner and at both speed grades' periods, timed with the SRAM timing
# model, e.g. make sram-slack SLACK_DB=build/lomnica_clu_eco/6_final.odb; the database's own SPEF is read if it
# has one
SLACK_DB ?= $(RUN_DIR)/6_final.odb
SLACK_REPORT_DIR ?= $(dir $(SLACK_DB))reports
SLACK_PERIODS := 12.5 10.0
sram_slack_report: $(SLACK_DB) $(SRAM_LIBS) scripts/sram_slack.tcl
	@mkdir -p $(SLACK_REPORT_DIR)
	@status=0; for period in $(SLACK_PERIODS); do for corner in $(SKEW_CORNERS); do \
	    spef=$(basename $(SLACK_DB))_$$corner.spef; [ -f $$spef ] || spef=; \
	    report=$(SLACK_REPORT_DIR)/sram_slack_$${period}_$$corner; \
	    env -u SDC_TEST_FREE CLK_PERIOD=$$period CORNER=$$corner STAGE=$(abspath $(SLACK_DB)) SPEF_FILE=$$spef \
	        SRAM_SLACK_REPORT=$$report.rpt \
	        $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/sram_slack.tcl > $$report.log 2>&1 || status=1; \
	    echo "clk at $$period ns"; cat $$report.rpt 2>/dev/null || { tail -5 $$report.log; status=1; }; \
	done; done; exit $$status
sram-slack: sram_slack_report

# slew at every clock pin at tt on the kit update's rules, registers, clock gates and macros, e.g.
# make clock-pin-slew SLEW_DB=build/lomnica_clu_eco/6_final.odb; the bad input loads the macro port gates' clock
# nets with about the wire of release 1.3's hookup and must fail
SLEW_DB ?= $(RUN_DIR)/6_final.odb
SLEW_RCX := $(BUILD)/kit_update/rules.openrcx.sky130A.nom.rcx
run_clock_pin_slew = env -u SDC_TEST_FREE SLEW_DB=$(abspath $(SLEW_DB)) SLEW_RCX=$(abspath $(SLEW_RCX)) \
    SLEW_REPORT=$(dir $(SLEW_DB))reports/clock_pin_slew$(1).rpt $(2) \
    $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/clock_pin_slew.tcl > $(dir $(SLEW_DB))reports/clock_pin_slew$(1).log 2>&1
clock-pin-slew: $(SLEW_DB) $(SLEW_RCX) scripts/clock_pin_slew.tcl
	@mkdir -p $(dir $(SLEW_DB))reports
	@$(call run_clock_pin_slew,,); status=$$?; \
	    cat $(dir $(SLEW_DB))reports/clock_pin_slew.rpt 2>/dev/null || tail -5 $(dir $(SLEW_DB))reports/clock_pin_slew.log; \
	    exit $$status
clock-pin-slew-fault: $(SLEW_DB) $(SLEW_RCX) scripts/clock_pin_slew.tcl
	@mkdir -p $(dir $(SLEW_DB))reports
	@if $(call run_clock_pin_slew,_fault,SLEW_FAULT=gate_wire); then \
	    echo "clock-pin-slew-fault: the check passed macro gates with a long wire"; exit 1; fi
	@grep -q '^FAIL [0-9]* clock pins over' $(dir $(SLEW_DB))reports/clock_pin_slew_fault.rpt \
	    || { echo "clock-pin-slew-fault: failed for another reason"; tail -5 $(dir $(SLEW_DB))reports/clock_pin_slew_fault.log; exit 1; }
	@grep -E '^(bad input|FAIL)' $(dir $(SLEW_DB))reports/clock_pin_slew_fault.log

.PHONY: cts global-route route finish final-picture clock-skew clock-tree clock_tree_report power-sources sram-slack sram_slack_report \
    clock-pin-slew clock-pin-slew-fault
clock-skew: clock_skew_report

# feed points for sign-off's [power] sources, from a saved stage: make power-sources STAGE=6_final
power-sources:
	@$(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/power_sources.tcl 2>&1 | grep '^sources'

# clock arrival at both stages of every synchroniser, at ss, for the MTBF's skew allowance
.PHONY: sync-arrival
sync-arrival: $(RUN_DIR)/6_final.odb
	@CORNER=slow $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/sync_arrival.tcl \
	    > $(REPORT_DIR)/sync_arrival.log 2>&1 || { tail -20 $(REPORT_DIR)/sync_arrival.log; exit 1; }
	@grep '^u_' $(REPORT_DIR)/sync_arrival.log | tee $(REPORT_DIR)/sync_arrival.rpt | grep -q . \
	    || { echo "sync-arrival: no synchroniser found"; exit 1; }
