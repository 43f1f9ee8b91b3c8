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

# release 1.2: metal-only ECO on the kit-update database
# Its stamp holds the sha256 of what it reads, so it is redone when that changes. The script stops when a
# cell changed or a test_mode segment is over its slew bound, after it saved the database for inspection.
METAL_DIR := $(BUILD)/$(DESIGN)_metal
SPARE_PLAN := eco/test_mode_spares.txt
METAL_INPUTS := $(ECO_DIR)/6_final.odb eco/metal.tcl $(SPARE_PLAN) $(LAYOUT_COMMON) $(ROUTE_COMMON) \
    $(addprefix $(KIT_UPDATE_DIR)/,$(KIT_UPDATE_FILES))

$(METAL_DIR)/6_final.stamp: $(METAL_INPUTS) FORCE
	@mkdir -p $(@D)
	@cat $(METAL_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: metal ECO changed"; fi

$(METAL_DIR)/6_final.odb: $(METAL_DIR)/6_final.stamp
	@mkdir -p $(METAL_DIR)/logs $(METAL_DIR)/reports
	RUN_DIR=$(METAL_DIR) REPORT_DIR=$(METAL_DIR)/reports START_DB=$(abspath $(ECO_DIR)/6_final.odb) \
	    SPARE_PLAN=$(abspath $(SPARE_PLAN)) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
	    $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init eco/metal.tcl > $(METAL_DIR)/logs/metal.log 2>&1 \
	    || { tail -30 $(METAL_DIR)/logs/metal.log; rm -f $@; exit 1; }
	@grep -E '^(cells|antenna violations)' $(METAL_DIR)/logs/metal.log
	@tail -1 $(METAL_DIR)/reports/metal_test_mode.rpt
$(addprefix $(METAL_DIR)/,$(ECO_VIEWS)): $(METAL_DIR)/6_final.odb ;

$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --tech $(KLAYOUT_TECH) --top $(DESIGN) --out $@ \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds)) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@tail -1 $@.log

$(call timing_views,$(METAL_DIR),$(KIT_UPDATE_DIR)/layer_rc.tcl)

# pictures of the release layout: the whole block, and the test_mode routes alone over the macros
TEST_MODE_NETS = $(shell awk '!/^\#/ && NF == 2 && $$2 !~ /^old:/ { sub("/", "_", $$2); print $$2 }' $(SPARE_PLAN) | sort -u) \
    net11011 net11013 net11022 net16189 net16190
PICTURE_HIDDEN := Layers/met5 Layers/via4 Instances/StdCells/Combinational Instances/StdCells/Sequential \
    {Instances/Physical/Fill cell} Instances/Physical/Endcap Instances/Physical/Antenna Instances/Physical/Other \
    Instances/Physical/Welltap {Instances/StdCells/Clock tree/Clock gate} {Instances/StdCells/Level shifter}
$(METAL_DIR)/6_final.png: $(METAL_DIR)/6_final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ PICTURE_WIDTH=1200 $(OPENROAD) -no_init -exit scripts/layout_picture.tcl \
	    > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
$(METAL_DIR)/test_mode_routes.png: $(METAL_DIR)/6_final.def scripts/layout_picture.tcl $(SPARE_PLAN)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ PICTURE_WIDTH=2400 KEEP_NETS="$(TEST_MODE_NETS)" \
	    PICTURE_HIDE="$(PICTURE_HIDDEN)" $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

# bad input for the slew bound on the test_mode segments: the APB channel's run as one segment of about
# 780 um on the north grid group's buf_4, with the two grid groups below it left out
METAL_FAULT_DIR := $(BUILD)/$(DESIGN)_metal_fault
metal-slew-fault: $(METAL_INPUTS)
	@mkdir -p $(METAL_FAULT_DIR)/logs $(METAL_FAULT_DIR)/reports
	@sed -e '/^spare_grid_apb_middle_buf_12\//d' -e '/^spare_grid_apb_south_buf_12\//d' \
	    -e 's|^\(spare_map_lo_p0_buf_12/A  *\)spare_grid_apb_south_buf_12/X|\1spare_grid_apb_north_buf_12/X|' \
	    $(SPARE_PLAN) > $(METAL_FAULT_DIR)/long_run.txt
	@grep -q '^spare_map_lo_p0_buf_12/A  *spare_grid_apb_north_buf_12/X' $(METAL_FAULT_DIR)/long_run.txt \
	    || { echo "metal-slew-fault: the long run was not made"; exit 1; }
	@if RUN_DIR=$(METAL_FAULT_DIR) REPORT_DIR=$(METAL_FAULT_DIR)/reports START_DB=$(abspath $(ECO_DIR)/6_final.odb) \
	        SPARE_PLAN=$(abspath $(METAL_FAULT_DIR)/long_run.txt) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
	        $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init eco/metal.tcl > $(METAL_FAULT_DIR)/logs/metal.log 2>&1; then \
	    echo "metal-slew-fault: the ECO passed a segment of 780 um"; exit 1; fi
	@grep -q '^FAIL test_mode slew over 0.675 ns: spare_grid_apb_north_buf_12_X: ' $(METAL_FAULT_DIR)/logs/metal.log \
	    || { echo "metal-slew-fault: no slew failure on the long run"; tail -5 $(METAL_FAULT_DIR)/logs/metal.log; exit 1; }
	@echo "metal-slew-fault: $$(grep -m1 '^FAIL test_mode slew' $(METAL_FAULT_DIR)/logs/metal.log)"

# floorplan check of the release database against the list of used spares
# The routed layout's chains carry hold buffers that the check's chain trace does not follow, so the chains
# are left to the scan and test-mode simulations here. The bad input is the list without one used spare.
run_metal_floorplan_check = STAGE=$(abspath $(METAL_DIR)/6_final.odb) CHECK_CHAINS=0 SPARE_PLAN=$(abspath $(1)) \
    REPORT_DIR=$(abspath $(METAL_DIR)/reports) $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init \
    scripts/check_floorplan.tcl > $(2) 2>&1

metal-floorplan-check: $(METAL_DIR)/6_final.odb $(SPARE_PLAN) scripts/check_floorplan.tcl
	@$(call run_metal_floorplan_check,$(SPARE_PLAN),$(METAL_DIR)/logs/check_floorplan.log); status=$$?; \
	    grep -E '^(FAIL|pass|skip|check_floorplan)' $(METAL_DIR)/logs/check_floorplan.log; exit $$status

metal-floorplan-fault: $(METAL_DIR)/6_final.odb $(SPARE_PLAN) scripts/check_floorplan.tcl
	@grep -v '^spare_grid_apb_middle_buf_12/' $(SPARE_PLAN) > $(METAL_DIR)/spares_one_missing.txt
	@if $(call run_metal_floorplan_check,$(METAL_DIR)/spares_one_missing.txt,$(METAL_DIR)/logs/check_floorplan_fault.log); then \
	    echo "metal-floorplan-fault: the check passed a list without a used spare"; exit 1; fi
	@grep -q '^FAIL spares: spare_grid_apb_middle_buf_12/A ' $(METAL_DIR)/logs/check_floorplan_fault.log \
	    || { echo "metal-floorplan-fault: no FAIL spares on spare_grid_apb_middle_buf_12"; \
	         tail -5 $(METAL_DIR)/logs/check_floorplan_fault.log; exit 1; }
	@echo "metal-floorplan-fault: $$(grep -m1 '^FAIL spares' $(METAL_DIR)/logs/check_floorplan_fault.log)"

kit-update: $(addprefix $(KIT_UPDATE_DIR)/,$(KIT_UPDATE_FILES))
eco: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds
metal: $(METAL_DIR)/6_final.odb $(METAL_DIR)/6_final.gds
metal-picture: $(METAL_DIR)/6_final.png $(METAL_DIR)/test_mode_routes.png

.PHONY: kit-update eco metal metal-picture metal-floorplan-check metal-floorplan-fault metal-slew-fault handoff handoff-sdc-fault

# hand-off views for the chip
# The chip takes the release 1.2 database, the metal-only ECO on the kit update, so every view comes from
# it, named by corner as the kit names its libraries. Shift mode has its own SDC and Liberty views (lomnica_clu_shift*), and so has the scan_en mode,
# which gives scan_en its setup and hold against both clocks (lomnica_clu_scan_en*).
HANDOFF_DIR := $(METAL_DIR)/handoff
CORNER_NAMES := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).sdc $(DESIGN)_shift.sdc $(DESIGN)_scan_en.sdc \
    $(foreach pair,$(CORNER_NAMES),$(foreach name,$(word 2,$(subst :, ,$(pair))), \
        $(DESIGN)_$(name).lib $(DESIGN)_shift_$(name).lib $(DESIGN)_scan_en_$(name).lib $(DESIGN)_$(name).spef))

$(HANDOFF_DIR)/$(DESIGN).gds: $(METAL_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/$(DESIGN).v: $(METAL_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# No ECO may change the block's outline, pins or obstructions, so the LEF must match the frozen one.
$(HANDOFF_DIR)/$(DESIGN).lef: $(METAL_DIR)/6_final.lef $(RUN_DIR)/6_final.lef scripts/compare_lef.py
	@mkdir -p $(@D) $(METAL_DIR)/reports
	@python3 scripts/compare_lef.py $(RUN_DIR)/6_final.lef $< > $(METAL_DIR)/reports/compare_lef.rpt; status=$$?; \
	    if [ $$status -ne 0 ]; then head -20 $(METAL_DIR)/reports/compare_lef.rpt; exit 1; fi; \
	    tail -1 $(METAL_DIR)/reports/compare_lef.rpt
	cp $< $@

# Each SDC is read back on the release database and must give no warning.
run_sdc_check = CHECK_SDC=$(abspath $(1)) CHECK_DB=$(abspath $(METAL_DIR)/6_final.odb) RUN_DIR=$(METAL_DIR) \
    REPORT_DIR=$(METAL_DIR)/reports $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/check_sdc.tcl > $(2) 2>&1
define handoff_sdc
$(HANDOFF_DIR)/$(DESIGN)$(1).sdc: $(METAL_DIR)/6_final$(1)_view.sdc $(METAL_DIR)/6_final.odb scripts/check_sdc.tcl
	@mkdir -p $$(@D) $(METAL_DIR)/logs
	@$$(call run_sdc_check,$$<,$(METAL_DIR)/logs/check$(1)_sdc.log) \
	    || { grep -E '^(FAIL|Error)' $(METAL_DIR)/logs/check$(1)_sdc.log; tail -3 $(METAL_DIR)/logs/check$(1)_sdc.log; exit 1; }
	@grep '^check_sdc' $(METAL_DIR)/logs/check$(1)_sdc.log
	cp $$< $$@
endef
$(eval $(call handoff_sdc,))
$(eval $(call handoff_sdc,_shift))
$(eval $(call handoff_sdc,_scan_en))

define handoff_corner
$(HANDOFF_DIR)/$(DESIGN)_$(2).lib: $(METAL_DIR)/6_final_$(1).lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(DESIGN)_shift_$(2).lib: $(METAL_DIR)/6_final_shift_$(1).lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(DESIGN)_scan_en_$(2).lib: $(METAL_DIR)/6_final_scan_en_$(1).lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(DESIGN)_$(2).spef: $(METAL_DIR)/6_final_$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach pair,$(CORNER_NAMES),$(eval $(call handoff_corner,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	@ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

# bad input for the SDC read-back: the functional SDC with an exception on a port that the block lacks
handoff-sdc-fault: $(METAL_DIR)/6_final_view.sdc $(METAL_DIR)/6_final.odb scripts/check_sdc.tcl
	@mkdir -p $(METAL_DIR)/logs
	@{ cat $<; echo 'set_false_path -from [get_ports hit4_valid]'; } > $(METAL_DIR)/unknown_port.sdc
	@if $(call run_sdc_check,$(METAL_DIR)/unknown_port.sdc,$(METAL_DIR)/logs/check_unknown_port_sdc.log); then \
	    echo "handoff-sdc-fault: the check passed an SDC with an unknown port"; exit 1; fi
	@grep -q '^FAIL sdc: .*hit4_valid' $(METAL_DIR)/logs/check_unknown_port_sdc.log \
	    || { echo "handoff-sdc-fault: no FAIL sdc on hit4_valid"; tail -5 $(METAL_DIR)/logs/check_unknown_port_sdc.log; exit 1; }
	@echo "handoff-sdc-fault: $$(grep -m1 '^FAIL sdc' $(METAL_DIR)/logs/check_unknown_port_sdc.log)"
