# Rules that run laypnr for the kit update ECO on the frozen routed database

ECO_DIR := $(BUILD)/$(DESIGN)_eco
KIT_UPDATE_DIR := $(BUILD)/kit_update
KIT_UPDATE_FILES := banned_cells.txt layer_rc.tcl $(foreach rules,min nom max,rules.openrcx.sky130A.$(rules).rcx)

# kit update, derived from the installed kit
$(addprefix $(KIT_UPDATE_DIR)/,$(KIT_UPDATE_FILES)) &: scripts/kit_update.py $(PLATFORM_DIR)/setRC.tcl
	python3 scripts/kit_update.py $(PLATFORM_DIR)/setRC.tcl $(KIT_UPDATE_DIR)

# The ECO reads the frozen 6_final.odb and writes its own database, views and parasitics into ECO_DIR,
# then the count of banned instances in its DEF must be zero. Its stamp holds the sha256 of what it reads.
ECO_INPUTS := $(RUN_DIR)/6_final.odb eco/eco.tcl flow/decap.tcl flow/routed_repair.tcl $(LAYOUT_COMMON) $(ROUTE_COMMON) \
    $(addprefix $(KIT_UPDATE_DIR)/,$(KIT_UPDATE_FILES))
ECO_VIEWS := 6_final.def 6_final.v 6_final.lef $(foreach corner,slow typical fast,6_final_$(corner).spef)

$(ECO_DIR)/6_final.stamp: $(ECO_INPUTS) scripts/count_banned.py FORCE
	@mkdir -p $(@D)
	@cat $(ECO_INPUTS) scripts/count_banned.py | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: kit-update ECO changed"; fi

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.stamp
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	RUN_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports FROZEN_DB=$(RUN_DIR)/6_final.odb \
	    KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
	    $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init eco/eco.tcl > $(ECO_DIR)/logs/eco.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/logs/eco.log; exit 1; }
	python3 scripts/count_banned.py $(ECO_DIR)/6_final.def $(KIT_UPDATE_DIR)/banned_cells.txt \
	    > $(ECO_DIR)/reports/banned_cells.rpt || { cat $(ECO_DIR)/reports/banned_cells.rpt; exit 1; }
	@tail -1 $(ECO_DIR)/reports/banned_cells.rpt
$(addprefix $(ECO_DIR)/,$(ECO_VIEWS)): $(ECO_DIR)/6_final.odb ;

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --tech $(KLAYOUT_TECH) --top $(DESIGN) --out $@ \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds)) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@tail -1 $@.log

# timing views of the ECO database, on its own parasitics and the updated layer estimates
$(call timing_views,$(ECO_DIR),$(KIT_UPDATE_DIR)/layer_rc.tcl)

# picture of the ECO's routed block, the database that the chip takes
$(ECO_DIR)/6_final.png: $(ECO_DIR)/6_final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ PICTURE_WIDTH=1200 $(OPENROAD) -no_init -exit scripts/layout_picture.tcl \
	    > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

kit-update: $(addprefix $(KIT_UPDATE_DIR)/,$(KIT_UPDATE_FILES))
eco: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds
eco-picture: $(ECO_DIR)/6_final.png

.PHONY: kit-update eco eco-picture handoff handoff-sdc-fault

# hand-off views for the chip
# The chip takes the kit-update ECO's database, so every view comes from it, named by corner as the kit
# names its libraries. The 100 MHz grade has its own SDC and Liberty views (lomnica_clu_100*), as have shift mode
# (lomnica_clu_shift*) and the scan_en mode,
# which gives scan_en its setup and hold against both clocks (lomnica_clu_scan_en*).
HANDOFF_DIR := $(ECO_DIR)/handoff
CORNER_NAMES := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).sdc $(DESIGN)_100.sdc $(DESIGN)_shift.sdc \
    $(DESIGN)_scan_en.sdc $(foreach pair,$(CORNER_NAMES),$(foreach name,$(word 2,$(subst :, ,$(pair))), \
        $(DESIGN)_$(name).lib $(DESIGN)_100_$(name).lib $(DESIGN)_shift_$(name).lib $(DESIGN)_scan_en_$(name).lib \
        $(DESIGN)_$(name).spef))

$(HANDOFF_DIR)/$(DESIGN).gds: $(ECO_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/$(DESIGN).v: $(ECO_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# No ECO may change the block's outline, pins or obstructions, so the LEF must match the frozen one.
$(HANDOFF_DIR)/$(DESIGN).lef: $(ECO_DIR)/6_final.lef $(RUN_DIR)/6_final.lef scripts/compare_lef.py
	@mkdir -p $(@D) $(ECO_DIR)/reports
	@python3 scripts/compare_lef.py $(RUN_DIR)/6_final.lef $< > $(ECO_DIR)/reports/compare_lef.rpt; status=$$?; \
	    if [ $$status -ne 0 ]; then head -20 $(ECO_DIR)/reports/compare_lef.rpt; exit 1; fi; \
	    tail -1 $(ECO_DIR)/reports/compare_lef.rpt
	cp $< $@

# Each SDC is read back on the ECO database and must give no warning.
run_sdc_check = CHECK_SDC=$(abspath $(1)) CHECK_DB=$(abspath $(ECO_DIR)/6_final.odb) RUN_DIR=$(ECO_DIR) \
    REPORT_DIR=$(ECO_DIR)/reports $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/check_sdc.tcl > $(2) 2>&1
# $(call handoff_sdc,NAME_SUFFIX,VIEW_SUFFIX)
define handoff_sdc
$(HANDOFF_DIR)/$(DESIGN)$(1).sdc: $(ECO_DIR)/6_final$(2)_view.sdc $(ECO_DIR)/6_final.odb scripts/check_sdc.tcl
	@mkdir -p $$(@D) $(ECO_DIR)/logs
	@$$(call run_sdc_check,$$<,$(ECO_DIR)/logs/check$(2)_sdc.log) \
	    || { grep -E '^(FAIL|Error)' $(ECO_DIR)/logs/check$(2)_sdc.log; tail -3 $(ECO_DIR)/logs/check$(2)_sdc.log; exit 1; }
	@grep '^check_sdc' $(ECO_DIR)/logs/check$(2)_sdc.log
	cp $$< $$@
endef
$(eval $(call handoff_sdc,,))
$(eval $(call handoff_sdc,_100,_func100))
$(eval $(call handoff_sdc,_shift,_shift))
$(eval $(call handoff_sdc,_scan_en,_scan_en))

define handoff_corner
$(HANDOFF_DIR)/$(DESIGN)_$(2).lib: $(ECO_DIR)/6_final_$(1).lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(DESIGN)_100_$(2).lib: $(ECO_DIR)/6_final_func100_$(1).lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(DESIGN)_shift_$(2).lib: $(ECO_DIR)/6_final_shift_$(1).lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(DESIGN)_scan_en_$(2).lib: $(ECO_DIR)/6_final_scan_en_$(1).lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(DESIGN)_$(2).spef: $(ECO_DIR)/6_final_$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach pair,$(CORNER_NAMES),$(eval $(call handoff_corner,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	@ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

# bad input for the SDC read-back: the functional SDC with an exception on a port that the block lacks
handoff-sdc-fault: $(ECO_DIR)/6_final_view.sdc $(ECO_DIR)/6_final.odb scripts/check_sdc.tcl
	@mkdir -p $(ECO_DIR)/logs
	@{ cat $<; echo 'set_false_path -from [get_ports hit4_valid]'; } > $(ECO_DIR)/unknown_port.sdc
	@if $(call run_sdc_check,$(ECO_DIR)/unknown_port.sdc,$(ECO_DIR)/logs/check_unknown_port_sdc.log); then \
	    echo "handoff-sdc-fault: the check passed an SDC with an unknown port"; exit 1; fi
	@grep -q '^FAIL sdc: .*hit4_valid' $(ECO_DIR)/logs/check_unknown_port_sdc.log \
	    || { echo "handoff-sdc-fault: no FAIL sdc on hit4_valid"; tail -5 $(ECO_DIR)/logs/check_unknown_port_sdc.log; exit 1; }
	@echo "handoff-sdc-fault: $$(grep -m1 '^FAIL sdc' $(ECO_DIR)/logs/check_unknown_port_sdc.log)"
