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
$(eval $(call route_stage,5_1_global_route,global_route,4_cts.odb,$(ALLOW_CONGESTION),$(SRAM_ANTENNA_LEFS)))
$(eval $(call route_stage,5_2_detail_route,detail_route,5_1_global_route.odb,$(ROUTE_TIME_LIMIT)))

# antenna faults that only the open checker sees: openroad checks the routed DEF, laypnr adds the diodes
$(REPORT_DIR)/5_2_antennas_open.rpt: $(RUN_DIR)/5_2_detail_route.def scripts/antenna_check.tcl $(SRAM_ANTENNA_LEFS)
	@mkdir -p $(@D)
	ANTENNA_DEF=$< ANTENNA_REPORT=$@ $(OPENROAD) -no_init -exit scripts/antenna_check.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }
	@tail -1 $@.log
$(eval $(call route_stage,5_3_antenna_repair,antenna_repair,5_2_detail_route.odb,,$(REPORT_DIR)/5_2_antennas_open.rpt))
$(RUN_DIR)/5_3_antenna_repair.odb: export ANTENNA_REPORT := $(abspath $(REPORT_DIR)/5_2_antennas_open.rpt)

$(eval $(call route_stage,6_final,finish,5_3_antenna_repair.odb,$(ALLOW_CONGESTION)))
FINAL_VIEWS := 6_final.def 6_final.v 6_final.lef $(foreach corner,slow typical fast,6_final_$(corner).spef)
$(addprefix $(RUN_DIR)/,$(FINAL_VIEWS)): $(RUN_DIR)/6_final.odb ;

cts: $(RUN_DIR)/4_cts.odb
global-route: $(RUN_DIR)/5_1_global_route.odb
route: $(RUN_DIR)/5_2_detail_route.odb
finish: $(RUN_DIR)/6_final.odb

# timing views, one laypnr session a corner
# The views are made in functional mode as sign-off sees it, with scan_en held, and from an SDC without
# set_driving_cell.
$(RUN_DIR)/view.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(RUN_DIR)/6_final_%.lib: $(RUN_DIR)/6_final.odb $(RUN_DIR)/6_final_%.spef $(RUN_DIR)/view.sdc flow/timing_view.tcl flow/corners.tcl
	env -u SDC_TEST_FREE CORNER=$* VIEW_SDC=$(abspath $(RUN_DIR)/view.sdc) \
	    $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init flow/timing_view.tcl > $(LOG_DIR)/6_final_$*_view.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/6_final_$*_view.log; exit 1; }
$(RUN_DIR)/6_final_view.sdc: $(RUN_DIR)/6_final_typical.lib ;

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

# hand-off views for the chip, named by corner as the kit names its libraries
HANDOFF_DIR := $(RUN_DIR)/handoff
CORNER_NAMES := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).sdc \
    $(foreach pair,$(CORNER_NAMES),$(DESIGN)_$(word 2,$(subst :, ,$(pair))).lib $(DESIGN)_$(word 2,$(subst :, ,$(pair))).spef)

$(HANDOFF_DIR)/$(DESIGN).%: $(RUN_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/$(DESIGN).sdc: $(RUN_DIR)/6_final_view.sdc
	@mkdir -p $(@D)
	cp $< $@
define handoff_corner
$(HANDOFF_DIR)/$(DESIGN)_$(2).lib: $(RUN_DIR)/6_final_$(1).lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(DESIGN)_$(2).spef: $(RUN_DIR)/6_final_$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach pair,$(CORNER_NAMES),$(eval $(call handoff_corner,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
.SECONDARY: $(RUN_DIR)/6_final.gds $(RUN_DIR)/view.sdc $(foreach corner,slow typical fast,$(RUN_DIR)/6_final_$(corner).lib)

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

.PHONY: cts global-route route finish handoff final-picture clock-skew power-sources
clock-skew: clock_skew_report

# feed points for sign-off's [power] sources, from a saved stage: make power-sources STAGE=6_final
power-sources:
	@$(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/power_sources.tcl 2>&1 | grep '^sources'
