# Lomnica-CLU build: synthesis, floorplan, power grid and placement

DESIGN := lomnica_clu
BUILD ?= build

RTL_FILES := rtl/clu_pkg.sv $(sort $(filter-out rtl/clu_pkg.sv,$(wildcard rtl/*.sv)))

# floorplan
# The outline was derived from the scan-inserted netlist at 46% starting utilization and aspect 2.5
# (478,495 um2 of cells with scan, run 018), and is frozen at RTL freeze. Clearing CORE_WIDTH and
# CORE_HEIGHT derives it again from the netlist.
CORE_UTILIZATION ?= 46
CORE_ASPECT ?= 2.5
CORE_WIDTH ?= 2560.82
CORE_HEIGHT ?= 1025.44

# placement
PLACE_DENSITY ?= 0.73

include tools/flow.mk

.PHONY: synth floorplan pdn place check-floorplan check-cases ci-cases late-cases check-flow-cases ci-flow utilization cell-count timing congestion regions equivalence bench picture layout-script clean

synth: $(RUN_DIR)/1_synth.v
floorplan: $(RUN_DIR)/2_2_tapcell.odb
pdn: $(RUN_DIR)/2_3_pdn.odb
place: $(RUN_DIR)/3_4_detail_place.odb

check-floorplan: floorplan_check
# Bad inputs of the project's checks: those on the placed and global-route stages run in CI, those on the
# routed layouts in make signoff.
check-cases: ci-cases late-cases
ci-cases: check_floorplan_cases check_spare_cases power-breakdown-fault cell-cuts-fault
late-cases:
	$(MAKE) test-mode-sim-fault
	$(MAKE) clock-pin-slew-fault
check-flow-cases: check_flow_cases
ci-flow: ci_flow_checks
utilization: utilization_report
cell-count: cell_count_report
congestion: congestion_report
	@python3 scripts/congestion_map.py $(REPORT_DIR)/congestion.rpt $(REPORT_DIR)/congestion_outline.txt \
	    $(RUN_DIR)/congestion.png
regions: region_report
	@python3 scripts/placement_map.py $(REPORT_DIR)/placement_cells.txt $(RUN_DIR)/placement.png
timing: place_timing_report
equivalence: equivalence_synth
bench: bench_run
picture: $(RUN_DIR)/3_4_detail_place.png

clean:
	rm -rf $(RUN_DIR) $(BUILD)/kit

layout-script: layout_script
include tools/route.mk
include tools/check.mk
include tools/eco.mk

# continuous integration
# The sign-off runs without SDC_TEST_FREE, which frees scan_en for the layout flow alone. The functional checks
# of the sign-off, the test-mode run of the RTL with the chip-select monitor and its bad input, the map port
# conflict, presetn pulse, link enable, marker lead, small-bucket rate and cost and bucket opening runs of the RTL
# with their bad inputs, the flow through global placement with its own checks, the equivalence of that netlist with the RTL,
# the early sign-off on it, the scan shift on the stitched netlist, and a bad input for each check of the project's
# own.
# The spare cases build the flow on through the tree and global route, where the spares go in.
CI_DIR := $(BUILD)/ci
CI_STAGE := 3_3_scan_stitch
.PHONY: ci count-banned-fault compare-lef-fault

ci:
	env -u SDC_TEST_FREE signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function
	$(MAKE) test-mode-rtl test-mode-rtl-fault
	$(MAKE) map-conflict-rtl map-conflict-rtl-fault
	$(MAKE) presetn-drop-rtl presetn-drop-rtl-fault
	$(MAKE) link-disable-rtl link-disable-rtl-fault marker-lead-rtl marker-lead-rtl-fault
	$(MAKE) small-bucket-rate-rtl small-bucket-rate-rtl-fault
	$(MAKE) small-bucket-cost-rtl small-bucket-cost-rtl-fault
	$(MAKE) bucket-open-rtl bucket-open-rtl-fault
	$(MAKE) ci-flow
	$(MAKE) $(RUN_DIR)/$(CI_STAGE).def $(SRAM_ANTENNA_LEFS) $(SRAM_MODEL_LIBS)
	$(MAKE) ci-cases
	$(MAKE) equivalence-place STAGE=$(CI_STAGE)
	env -u SDC_TEST_FREE signoff run signoff/$(DESIGN).toml --early $(RUN_DIR)/$(CI_STAGE).def --out $(CI_DIR)/early
	env -u SDC_TEST_FREE signoff run signoff/$(DESIGN)_100.toml --early $(RUN_DIR)/$(CI_STAGE).def --out $(CI_DIR)/early_100
	$(MAKE) scan-sim scan-sim-fault STAGE=$(CI_STAGE)
	$(MAKE) count-banned-fault compare-lef-fault
	@echo "ci: every step passed"

# bad input for the banned-cell count: a DEF with a mux4 and a delay cell must fail
count-banned-fault: $(BUILD)/kit_update/banned_cells.txt
	@python3 scripts/count_banned.py tests/cases/banned_cells.def $< > $(BUILD)/count_banned_fault.log; \
	    status=$$?; tail -1 $(BUILD)/count_banned_fault.log; \
	    if [ $$status -eq 1 ] && grep -q '^banned instances  *2 ' $(BUILD)/count_banned_fault.log; then \
	        echo "count-banned-fault: caught"; \
	    else echo "count-banned-fault: not caught (exit $$status)"; exit 1; fi

# bad input for the LEF comparison: an abstract with one pin moved must fail on that pin alone, and the
# same abstract against itself must pass
compare-lef-fault:
	@python3 scripts/compare_lef.py tests/cases/abstract.lef tests/cases/abstract.lef > /dev/null \
	    || { echo "compare-lef-fault: the check fails a LEF against itself"; exit 1; }
	@mkdir -p $(BUILD)
	@python3 scripts/compare_lef.py tests/cases/abstract.lef tests/cases/abstract_pin_moved.lef \
	    > $(BUILD)/compare_lef_fault.log; status=$$?; cat $(BUILD)/compare_lef_fault.log; \
	    if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL' $(BUILD)/compare_lef_fault.log)" -eq 2 ] \
	        && [ "$$(grep '^FAIL' $(BUILD)/compare_lef_fault.log | grep -vc '^FAIL pin scan_out\[4\]:')" -eq 0 ]; then \
	        echo "compare-lef-fault: caught"; \
	    else echo "compare-lef-fault: not caught (exit $$status)"; exit 1; fi

# cell LEF with the contact cuts that the kit's LEF leaves out, as obstructions
# It covers every cell of the kit rather than those of a netlist, since the layout adds cells that synthesis
# never writes (scan flops, clock buffers, delay, fill and tie cells, spares and diodes), and synthesis reads
# the cell LEF too.
CELL_CUTS = $(PYTHON_EXE) scripts/cell_cuts.py --lef $(KIT_CELL_LEF) --gds $(CELL_GDS) --tech-lef $(TECH_LEF) \
    --tech $(KLAYOUT_TECH)
.PHONY: cell-cuts cell-cuts-fault

cell-cuts: $(SC_LEF)
$(SC_LEF): $(KIT_CELL_LEF) $(CELL_GDS) $(TECH_LEF) $(KLAYOUT_TECH) scripts/cell_cuts.py
	@mkdir -p $(@D)
	$(CELL_CUTS) --all --out $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@tail -1 $@.log

# the cuts of the cells in use on both final layouts, which must all have a layout and a LEF
.PHONY: cell-cuts-used
cell-cuts-used: $(RUN_DIR)/6_final.def $(ECO_DIR)/6_final.def scripts/cell_cuts.py
	@$(CELL_CUTS) --def $(RUN_DIR)/6_final.def --def $(ECO_DIR)/6_final.def > $(BUILD)/cell_cuts_used.log 2>&1 \
	    || { cat $(BUILD)/cell_cuts_used.log; exit 1; }
	@grep -v '^ ' $(BUILD)/cell_cuts_used.log

# bad input for the cut list: a cell of the kit's LEF that has no layout must stop it
cell-cuts-fault: scripts/cell_cuts.py
	@mkdir -p $(BUILD)
	@if $(CELL_CUTS) --cell sky130_fd_sc_hd__dfrtp_1 --cell sky130_ef_sc_hd__fakediode_2 \
	    > $(BUILD)/cell_cuts_fault.log 2>&1; then echo "cell-cuts-fault: not caught (exit 0)"; exit 1; fi
	@cat $(BUILD)/cell_cuts_fault.log
	@grep -q "fakediode_2 is missing from the GDS" $(BUILD)/cell_cuts_fault.log \
	    && echo "cell-cuts-fault: caught" || { echo "cell-cuts-fault: failed for another reason"; exit 1; }

# power by group and unit, from a sign-off run's power report and the variant's final netlist, e.g.
# make power-breakdown POWER_VARIANT=eco after make signoff (POWER_GRADE=lomnica_clu_100 for the 100 MHz grade)
POWER_GRADE ?= $(DESIGN)
POWER_VARIANT ?= base
POWER_RUN = $(BUILD)/signoff/$(POWER_GRADE)/$(POWER_VARIANT)
POWER_NETLIST = $(if $(filter eco,$(POWER_VARIANT)),$(ECO_DIR),$(RUN_DIR))/6_final.v
MACRO_POWER := $(shell sed -n 's/^macro_mw\.\([a-z0-9_]*\) *= *\([0-9.]*\).*/--macro-mw \1=\2/p' signoff/$(DESIGN).limits.toml)
.PHONY: power-breakdown power-breakdown-fault

power-breakdown: scripts/power_breakdown.py
	@test -n "$(MACRO_POWER)" || { echo "power-breakdown: no macro_mw in the limits"; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv $(POWER_NETLIST) \
	    --report $(POWER_RUN)/report.json --activity $(POWER_RUN)/activity/activity.tcl $(MACRO_POWER) \
	    --out $(POWER_RUN)/power_breakdown.txt > /dev/null
	@sed -n '/group and line/,/the report.s groups/p' $(POWER_RUN)/power_breakdown.txt

# bad inputs for the power breakdown: a truncated line and a changed header must stop it before it reads
# the netlist
power-breakdown-fault: scripts/power_breakdown.py
	@for case in truncated_line:'cannot parse the line' changed_header:'unknown header'; do \
	    name=$${case%%:*}; expect=$${case#*:}; \
	    if python3 scripts/power_breakdown.py tests/cases/power_$$name.tsv /dev/null > /dev/null 2> $(BUILD)/power_$$name.log; then \
	        echo "power-breakdown-fault: $$name passed"; exit 1; fi; \
	    grep -q "$$expect" $(BUILD)/power_$$name.log \
	        || { echo "power-breakdown-fault: $$name failed for another reason"; cat $(BUILD)/power_$$name.log; exit 1; }; \
	    echo "$$name: $$(cat $(BUILD)/power_$$name.log)"; \
	done

# sign-off
# Rebuilds the frozen design to GDS and its kit-update ECO with the hand-off views, runs the sign-off command
# for both speed grades on both variants, then the project's own checks that the command does not make.
.PHONY: signoff own-checks
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
# The four runs, two grades on two variants, go side by side, four cores each. make -k lets a failing run leave
# the others to finish, and the own checks run in any case.
SIGNOFF_CORES ?= 4
GRADES := $(DESIGN) $(DESIGN)_100
SIGNOFF_RUNS := $(foreach grade,$(GRADES),signoff-$(grade)-base signoff-$(grade)-eco)
signoff: $(RUN_DIR)/6_final.gds eco handoff $(SRAM_MODEL_LIBS)
	status=0; $(MAKE) -k -j4 $(SIGNOFF_RUNS) || status=1; $(MAKE) own-checks || status=1; exit $$status

# signoff-GRADE-VARIANT, e.g. signoff-lomnica_clu_100-eco, writes to build/signoff/GRADE/VARIANT
.PHONY: $(SIGNOFF_RUNS)
$(SIGNOFF_RUNS): signoff-%:
	env -u SDC_TEST_FREE signoff run signoff/$(word 1,$(subst -, ,$*)).toml -D variant=$(word 2,$(subst -, ,$*)) \
	    -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(subst -,/,$*) > $(BUILD)/signoff_$*.log 2>&1; \
	    status=$$?; cat $(BUILD)/signoff_$*.log; exit $$status

# Each own check runs whatever an earlier one gave; the target fails at the end if any did, and names them. The
# power breakdown of the 100 MHz grade waits for its power, which stays open (signoff/pending).
OWN_CHECKS := 'clock-skew SKEW_STAGE=6_final' \
    'clock-pin-slew' \
    'clock-pin-slew SLEW_DB=$(ECO_DIR)/6_final.odb' \
    'sram-slack' \
    'sram-slack SLACK_DB=$(ECO_DIR)/6_final.odb' \
    'scan-sim STAGE=6_final' \
    'test-mode-sim' \
    'four-state' \
    'check-floorplan' \
    'handoff-sdc-fault' \
    'equivalence-final' \
    'equivalence-final-fault' \
    'equivalence-final-fault-port' \
    'decap-report' \
    'decap-report DECAP_DEF=$(ECO_DIR)/6_final.def' \
    'power-breakdown POWER_VARIANT=base' \
    'power-breakdown POWER_VARIANT=eco' \
    'cell-cuts-used' \
    'late-cases'
own-checks:
	@failed=; for check in $(OWN_CHECKS); do echo "own check: $$check"; \
	    $(MAKE) $$check || failed="$$failed [$$check]"; done; \
	    if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: every one passed"

# decap and fill of a routed layout, e.g. make decap-report DECAP_DEF=build/lomnica_clu_eco/6_final.def
DECAP_DEF ?= $(RUN_DIR)/6_final.def
CELL_SPICE := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
NFET_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_pr/spice/sky130_fd_pr__nfet_01v8__tt.pm3.spice
.PHONY: decap-report
decap-report: $(DECAP_DEF) scripts/decap_report.py
	@python3 scripts/decap_report.py $< --lef $(SC_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	    --spice $(CELL_SPICE) --model $(NFET_MODEL) > $(basename $<)_decaps.rpt; status=$$?; \
	    cat $(basename $<)_decaps.rpt; exit $$status
