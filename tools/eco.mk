# Rules that run laypnr for the kit update ECO on the frozen routed database

ECO_DIR := $(BUILD)/$(DESIGN)_eco
KIT_UPDATE_DIR := $(BUILD)/kit_update
KIT_UPDATE_FILES := banned_cells.txt layer_rc.tcl $(foreach rules,min nom max,rules.openrcx.sky130A.$(rules).rcx)

# kit update, derived from the installed kit
$(addprefix $(KIT_UPDATE_DIR)/,$(KIT_UPDATE_FILES)) &: scripts/kit_update.py $(PLATFORM_DIR)/setRC.tcl
	python3 scripts/kit_update.py $(PLATFORM_DIR)/setRC.tcl $(KIT_UPDATE_DIR)

# The ECO reads the frozen 6_final.odb and writes its own database, views and parasitics into ECO_DIR,
# then the count of banned instances in its DEF must be zero.
ECO_INPUTS := $(RUN_DIR)/6_final.odb eco/eco.tcl $(LAYOUT_COMMON) $(ROUTE_COMMON) \
    $(addprefix $(KIT_UPDATE_DIR)/,$(KIT_UPDATE_FILES))
ECO_VIEWS := 6_final.def 6_final.v 6_final.lef $(foreach corner,slow typical fast,6_final_$(corner).spef)

$(ECO_DIR)/6_final.odb: $(ECO_INPUTS) scripts/count_banned.py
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

kit-update: $(addprefix $(KIT_UPDATE_DIR)/,$(KIT_UPDATE_FILES))
eco: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds

.PHONY: kit-update eco
