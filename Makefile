# Lomnica-CLU build: synthesis, floorplan, power grid and placement

DESIGN := lomnica_clu
BUILD ?= build

RTL_FILES := rtl/clu_pkg.sv $(sort $(filter-out rtl/clu_pkg.sv,$(wildcard rtl/*.sv)))

# release 1.2
# The RTL and testbench stay as released, and the chip-select change is a patch applied to a copy in
# build/patched/. The copy is made again when the patch or a source changes in content: the stamp holds
# their sha256 and is rewritten only then.
PATCH_FILE := eco/test_mode.patch
PATCH_DIR := $(BUILD)/patched
PATCH_INPUTS := $(RTL_FILES) $(wildcard tb/*.sv) $(PATCH_FILE)
PATCHED_RTL_FILES := $(addprefix $(PATCH_DIR)/,$(RTL_FILES))
PATCHED_BENCH := $(PATCH_DIR)/tb/lomnica_clu_tb.sv
# The chip-select monitor is bound into the macro models, so the sign-off, whose bench may use the ports alone,
# runs without it and the project's own runs with it.
PATCHED_MONITOR := $(PATCH_DIR)/tb/chip_select_monitor.sv

.PHONY: patched
patched: $(PATCH_DIR)/applied

$(PATCH_DIR)/patch.stamp: $(PATCH_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ cat $(PATCH_INPUTS) | sha256sum ; echo '$(PATCH_INPUTS)' ; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: patched copy changed"; fi

# Any hunk that needs fuzz or is rejected stops the build, and the half-patched copy is removed.
$(PATCH_DIR)/applied: $(PATCH_DIR)/patch.stamp
	@rm -rf $@ $(PATCH_DIR)/rtl $(PATCH_DIR)/tb
	@cp -r rtl tb $(PATCH_DIR)/
	@cd $(PATCH_DIR) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $(abspath $(PATCH_FILE)) > patch.log 2>&1 \
	    || { cat patch.log; rm -rf rtl tb; echo "patched: $(PATCH_FILE) does not apply cleanly"; exit 1; }
	@cat $(PATCH_DIR)/patch.log
	@touch $@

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
# Bad inputs of the project's checks: those on the placed stages run in CI, those on the routed layouts and
# the release 1.2 database in make signoff.
check-cases: ci-cases late-cases
ci-cases: check_floorplan_cases
late-cases:
	$(MAKE) metal-floorplan-fault
	$(MAKE) metal-slew-fault
	$(MAKE) test-mode-sim-fault
	$(MAKE) gds-compare-fault
	$(MAKE) equivalence-metal-fault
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
include tools/metal.mk

# continuous integration
# The sign-off runs without SDC_TEST_FREE, which frees scan_en for the layout flow alone. The functional checks of the sign-off, the flow through global placement with its own checks, the
# equivalence of that netlist with the RTL, the early sign-off on it, the scan shift on the stitched
# netlist, and a bad input for each check of the project's own. The test-mode run of release 1.2 runs on
# the patched copy, with its bad input.
CI_DIR := $(BUILD)/ci
CI_STAGE := 3_3_scan_stitch
.PHONY: ci count-banned-fault compare-lef-fault

ci:
	env -u SDC_TEST_FREE signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function
	$(MAKE) patched-bench TEST=test_mode
	$(MAKE) patched-bench-fault
	$(MAKE) ci-flow ci-cases
	$(MAKE) $(RUN_DIR)/$(CI_STAGE).def $(SRAM_ANTENNA_LEFS) $(SRAM_MODEL_LIBS)
	$(MAKE) equivalence-place STAGE=$(CI_STAGE)
	env -u SDC_TEST_FREE signoff run signoff/$(DESIGN).toml --early $(RUN_DIR)/$(CI_STAGE).def --out $(CI_DIR)/early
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

# sign-off
# Rebuilds the frozen design to GDS, its kit-update ECO and the release 1.2 metal-only ECO on that, runs the
# sign-off command on all three variants, then the project's own checks that the command does not make.
.PHONY: signoff own-checks
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(RUN_DIR)/6_final.gds eco metal patched $(METAL_DIR)/1_synth.v handoff $(SRAM_MODEL_LIBS)
	env -u SDC_TEST_FREE signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/base
	env -u SDC_TEST_FREE signoff run signoff/$(DESIGN).toml -D variant=eco $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco
	env -u SDC_TEST_FREE signoff run signoff/metal.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/metal
	$(MAKE) own-checks

own-checks:
	$(MAKE) clock-skew SKEW_STAGE=6_final
	$(MAKE) sram-slack
	$(MAKE) sram-slack SLACK_DB=$(ECO_DIR)/6_final.odb
	$(MAKE) sram-slack SLACK_DB=$(METAL_DIR)/6_final.odb
	$(MAKE) scan-sim STAGE=6_final
	$(MAKE) test-mode-sim
	$(MAKE) four-state
	$(MAKE) check-floorplan
	$(MAKE) metal-floorplan-check
	$(MAKE) gds-compare
	$(MAKE) handoff-sdc-fault
	$(MAKE) equivalence-final
	$(MAKE) equivalence-final-fault
	$(MAKE) equivalence-metal
	$(MAKE) decap-report
	$(MAKE) decap-report DECAP_DEF=$(ECO_DIR)/6_final.def
	$(MAKE) decap-report DECAP_DEF=$(METAL_DIR)/6_final.def
	$(MAKE) late-cases

# decap and fill of a routed layout, e.g. make decap-report DECAP_DEF=build/lomnica_clu_eco/6_final.def
DECAP_DEF ?= $(RUN_DIR)/6_final.def
CELL_SPICE := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
NFET_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_pr/spice/sky130_fd_pr__nfet_01v8__tt.pm3.spice
.PHONY: decap-report
decap-report: $(DECAP_DEF) scripts/decap_report.py
	@python3 scripts/decap_report.py $< --lef $(SC_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	    --spice $(CELL_SPICE) --model $(NFET_MODEL) > $(basename $<)_decaps.rpt; status=$$?; \
	    cat $(basename $<)_decaps.rpt; exit $$status

# base layers of the metal-only ECO
# The metal variant may change wires and vias from mcon to met4 only, so its layers below mcon, their
# texts and the cells placed in the top cell must be those of the released ECO layout. Neither GDS is a
# prerequisite, so that the comparison never rebuilds the released layout that it is measured against.
METAL_DIR ?= $(BUILD)/$(DESIGN)_metal
GDS_START ?= $(ECO_DIR)/6_final.gds
GDS_METAL ?= $(METAL_DIR)/6_final.gds
GDS_COMPARE_REPORT := $(METAL_DIR)/reports/gds_compare.rpt
GDS_CASES_DIR := $(BUILD)/gds_compare_cases
.PHONY: gds-compare gds-compare-fault

gds-compare: scripts/compare_base_layers.py
	@mkdir -p $(dir $(GDS_COMPARE_REPORT))
	@start=$$(date +%s); \
	    timeout 1800 $(PYTHON_EXE) scripts/compare_base_layers.py $(GDS_START) $(GDS_METAL) --threads 4 \
	        > $(GDS_COMPARE_REPORT) 2>&1; status=$$?; \
	    grep -E '^(FAIL|PASS)' $(GDS_COMPARE_REPORT) | tail -1; \
	    echo "gds-compare: exit $$status, $$(( $$(date +%s) - start )) s, report in $(GDS_COMPARE_REPORT)"; \
	    [ $$status -eq 0 ] && tail -1 $(GDS_COMPARE_REPORT) | grep -q '^PASS'

# bad inputs: a standard cell moved by one site, a cell swapped for a renamed copy, a diode added in a
# free place and a truncated file must fail, while the start GDS against itself and against a copy with
# an added met2 wire must pass
gds-compare-fault: scripts/compare_base_layers.py scripts/gds_compare_cases.py
	@mkdir -p $(GDS_CASES_DIR)
	@start=$$(date +%s); \
	    timeout 3600 $(PYTHON_EXE) scripts/gds_compare_cases.py --start $(GDS_START) --out $(GDS_CASES_DIR) \
	        --jobs 4 --threads 1 > $(GDS_CASES_DIR)/cases.log 2>&1; status=$$?; \
	    cat $(GDS_CASES_DIR)/cases.log; \
	    echo "gds-compare-fault: exit $$status, $$(( $$(date +%s) - start )) s"; \
	    [ $$status -eq 0 ] && tail -1 $(GDS_CASES_DIR)/cases.log | grep -q '^6 passed, 0 failed$$'
