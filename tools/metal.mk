# Release 1.2 on the patched copy: bench runs in poppy, reference synthesis in gatesyn, equivalence of the
# metal-only netlist in eqcheck

# The metal ECO's database will be $(METAL_DIR)/6_final.odb. Its functional netlist is the one under test
# unless METAL_NETLIST names another.
METAL_DIR ?= $(BUILD)/$(DESIGN)_metal
METAL_LOG_DIR := $(METAL_DIR)/logs
METAL_REPORT_DIR := $(METAL_DIR)/reports
METAL_CHECK_DIR := $(METAL_DIR)/checks
METAL_NETLIST ?= $(METAL_CHECK_DIR)/functional/6_final.v

.PHONY: patched-bench patched-bench-fault synth-metal equivalence-metal equivalence-metal-fault

# bench runs on the patched copy, one run a test: make patched-bench TEST=test_mode, or with more plusargs
# as in the design file, make patched-bench TEST=reset_pclk PLUSARGS=+then=test_mode
# The clock gate cell comes from the kit's models. A failed run ends with $finish, so the last BENCH line is
# read as well as the exit status.
PATCHED_LOG_DIR := $(PATCH_DIR)/logs
PLUSARGS ?=

# $(call patched_run,RTL_FILES,LOG) runs TEST and passes only on exit 0 with BENCH PASS as the last BENCH line
patched_run = $(POPPY) sim --threads $(SIM_THREADS) $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(1) \
    model/clu_model.sv $(PATCHED_BENCH) $(PATCHED_MONITOR) --top lomnica_clu_tb --seed $(SEED) +test=$(TEST) $(PLUSARGS) > $(2) 2>&1 \
    && [ "$$(grep '^BENCH' $(2) | tail -1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(2)

patched-bench: $(PATCH_DIR)/applied
	@mkdir -p $(PATCHED_LOG_DIR)
	@if $(call patched_run,$(PATCHED_RTL_FILES),$(PATCHED_LOG_DIR)/bench_$(TEST).log); then status=0; \
	    else status=1; fi; \
	    grep -E '^(BENCH|FIGURE|ERROR)|^$(TEST):' $(PATCHED_LOG_DIR)/bench_$(TEST).log | head -20; exit $$status

# bad input for the test-mode run
# The patched copy with test_mode taken out of the queues' write chip select must fail on that pin. Nothing
# else would show it, because a queue bucket is always written before it is read.
PATCHED_FAULT_DIR := $(PATCH_DIR)/fault

patched-bench-fault: TEST := test_mode
patched-bench-fault: PLUSARGS :=
patched-bench-fault: $(PATCH_DIR)/applied
	@rm -rf $(PATCHED_FAULT_DIR)
	@mkdir -p $(PATCHED_FAULT_DIR)
	@cp -r $(PATCH_DIR)/rtl $(PATCHED_FAULT_DIR)/
	@sed -i 's/(!write_valid || test_mode)/(!write_valid)/' $(PATCHED_FAULT_DIR)/rtl/clu_queue_ram.sv
	@diff -q $(PATCH_DIR)/rtl/clu_queue_ram.sv $(PATCHED_FAULT_DIR)/rtl/clu_queue_ram.sv > /dev/null \
	    && { echo "patched-bench-fault: no chip select to change"; exit 1; }; \
	    if $(call patched_run,$(addprefix $(PATCHED_FAULT_DIR)/,$(RTL_FILES)),$(PATCHED_FAULT_DIR)/bench.log); then \
	        echo "patched-bench-fault: the test-mode run passed a queue written in test mode"; exit 1; fi; \
	    grep -q '^BENCH FAIL test_mode: chip select of .*u_queue.*csb0 0' $(PATCHED_FAULT_DIR)/bench.log \
	        || { echo "patched-bench-fault: no chip select failure"; tail -5 $(PATCHED_FAULT_DIR)/bench.log; exit 1; }; \
	    echo "patched-bench-fault: $$(grep -m1 '^BENCH FAIL' $(PATCHED_FAULT_DIR)/bench.log)"

# reference synthesis of the patched copy, with the frozen design's script and settings
# The stamp reads the patched RTL itself, so a change to the bench alone does not synthesize again.
METAL_SYNTH_INPUTS := tools/synth.tcl constraints/func.sdc $(LIB_SLOW) $(SRAM_CELL_LIBS) $(SRAM_LEFS)

$(METAL_DIR)/1_synth.stamp: $(PATCH_DIR)/applied $(METAL_SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ cat $(PATCHED_RTL_FILES) $(METAL_SYNTH_INPUTS) | sha256sum ; echo '$(PATCHED_RTL_FILES)' ; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: metal synthesis changed"; fi

$(METAL_DIR)/1_synth.v: $(METAL_DIR)/1_synth.stamp
	@mkdir -p $(METAL_LOG_DIR) $(METAL_REPORT_DIR)
	SRAM_LIBS="$(SRAM_CELL_LIBS)" SYNTH_DIR=$(METAL_DIR) REPORT_DIR=$(METAL_REPORT_DIR) \
	    RTL_FILES="$(PATCHED_RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SYNTH_THREADS=$(SYNTH_THREADS) \
	    $(GATESYN) --run-record $(METAL_REPORT_DIR)/synth_record.json tools/synth.tcl > $(METAL_LOG_DIR)/1_synth.log 2>&1 \
	    || { tail -30 $(METAL_LOG_DIR)/1_synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-041|FLOW-042" $(METAL_LOG_DIR)/1_synth.log || true

# gatesyn's count, macros included, as for the frozen design's 35,176
synth-metal: $(METAL_DIR)/1_synth.v
	@grep -E '^(cells|registers|area) ' $(METAL_REPORT_DIR)/synth_results.rpt

# equivalence of the metal netlist with the patched RTL
# The job is that of equivalence-final, with the reference and the hints from the patched copy. Only scan_en
# is held at 0, so test_mode is compared like any other input.
$(METAL_CHECK_DIR)/functional/%.v: $(METAL_DIR)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	REMOVE_PORTS='scan_out*' NETLIST_DB=$< NETLIST=$@ \
	    $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

$(METAL_CHECK_DIR)/reference/ref.v: $(PATCH_DIR)/applied $(SRAM_CELL_LIBS)
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) --lib $(LIB_SLOW) $(foreach lib,$(SRAM_CELL_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(PATCHED_RTL_FILES) > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

# $(call metal_job,FOLDER,NETLIST) gathers the inputs and writes the job file
define metal_job
	@rm -rf $(1)/inputs
	@mkdir -p $(1)/inputs
	@cp $(METAL_CHECK_DIR)/reference/ref.v $(METAL_CHECK_DIR)/reference/ref.v.boxes $(1)/inputs/
	@cp $(2) $(1)/inputs/net.v
	@cp -r $(METAL_DIR)/synth_stages $(1)/inputs/stages
	@golden_x=free; if grep -q '^x ' $(METAL_CHECK_DIR)/reference/findings.txt; then golden_x=dont_care; fi; \
	    printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	    "  - ['inputs/net.v', 'inputs/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_SLOW) $(SRAM_CELL_LIBS),'$(realpath $(lib))'))]" \
	    "mode: replace" \
	    "golden_x: $$golden_x" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'pclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['inputs/stages']" \
	    "threads: $(EQ_THREADS)" \
	    "budget_wall_s: 1800" > $(1)/job.yaml
endef

METAL_EQ_DIR := $(METAL_CHECK_DIR)/equivalence_metal
METAL_EQ_FAULT_DIR := $(METAL_CHECK_DIR)/equivalence_metal_fault

equivalence-metal: $(METAL_CHECK_DIR)/reference/ref.v $(METAL_DIR)/1_synth.v $(METAL_NETLIST) \
    tools/equivalence_summary.py
	$(call metal_job,$(METAL_EQ_DIR),$(METAL_NETLIST))
	@cd $$(realpath $(METAL_EQ_DIR)) || exit 1; \
	    $(call counted_run,equivalence of the metal netlist $(METAL_NETLIST)); \
	    test $$status -eq 0 && test $$counted -eq 0

# bad input: one NAND2 on a path to macro pins becomes a NOR2, as in equivalence-final-fault
equivalence-metal-fault: $(METAL_CHECK_DIR)/reference/ref.v $(METAL_DIR)/1_synth.v $(METAL_NETLIST) \
    scripts/change_gate.py tools/equivalence_summary.py
	@mkdir -p $(METAL_EQ_FAULT_DIR)
	@python3 scripts/change_gate.py $(METAL_NETLIST) $(METAL_EQ_FAULT_DIR)/changed_gate.v \
	    --cell sky130_fd_sc_hd__nand2_1 --to sky130_fd_sc_hd__nor2_1
	$(call metal_job,$(METAL_EQ_FAULT_DIR),$(METAL_EQ_FAULT_DIR)/changed_gate.v)
	@cd $$(realpath $(METAL_EQ_FAULT_DIR)) || exit 1; \
	    $(call counted_run,changed gate in the metal netlist); \
	    test $$status -eq 1 && test $$counted -ne 0
