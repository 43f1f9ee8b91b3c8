# Project checks that run the tools: scan shift, test mode and four-state runs in poppy, stage netlists from
# laypnr, equivalence of the placed and final netlists in eqcheck

STAGE ?= 3_4_detail_place
CHECK_DIR := $(RUN_DIR)/checks
EQ_THREADS ?= 4

CELL_MODEL_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v
SRAM_MODELS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
CELL_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

.PHONY: scan-sim scan-sim-fault four-state equivalence-place equivalence-fault equivalence-final \
    equivalence-final-fault

# stage netlists
# netlist/ keeps every port for simulation; functional/ has the scan outputs taken off for equivalence.
$(CHECK_DIR)/netlist/%.v: $(RUN_DIR)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST=$@ $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/write_netlist.tcl \
	    > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(CHECK_DIR)/functional/%.v: $(RUN_DIR)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	REMOVE_PORTS='scan_out*' NETLIST_DB=$< NETLIST=$@ \
	    $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

# scan shift
# $(call scan_shift,NETLIST,CHAIN_FILE,LOG) runs the shift testbench with the kit's cell and SRAM models.
# It passes only on exit 0 with the SCAN PASS line.
scan_shift = $(POPPY) sim --threads $(SIM_THREADS) $(CELL_DEFINES) -nospecify $(CELL_MODELS) $(SRAM_MODELS) \
    $(1) tests/scan_shift_tb.sv --top scan_shift_tb +chains=$(2) > $(3) 2>&1 && grep -q '^SCAN PASS' $(3)

SCAN_DIR := $(CHECK_DIR)/scan_$(STAGE)

scan-sim: $(CHECK_DIR)/netlist/$(STAGE).v scripts/scan_chains.py tests/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_chains.py $< --lengths $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/chains.log; status=$$?; \
	    cat $(SCAN_DIR)/chains.log; exit $$status
	@start=$$(date +%s); \
	    if $(call scan_shift,$<,$(SCAN_DIR)/chains.txt,$(SCAN_DIR)/shift.log); then status=0; else status=1; fi; \
	    grep -E '^(chain [0-9]+:|SCAN|ERROR|FATAL)' $(SCAN_DIR)/shift.log | head -40; \
	    echo "scan shift of $(STAGE): $$(( $$(date +%s) - start )) s"; exit $$status

# bad inputs for the scan shift
# Each must fail: a netlist copy with the middle link of chain 4 tied low, and the good netlist with
# chain 8 given one flop too many, which the walking 1 shows.
SCAN_FAULT_DIR := $(CHECK_DIR)/scan_fault_$(STAGE)

scan-sim-fault: $(CHECK_DIR)/netlist/$(STAGE).v scripts/scan_chains.py tests/scan_shift_tb.sv
	@mkdir -p $(SCAN_FAULT_DIR)
	@python3 scripts/scan_chains.py $< --lengths $(SCAN_FAULT_DIR)/chains.txt > $(SCAN_FAULT_DIR)/chains.log \
	    || { cat $(SCAN_FAULT_DIR)/chains.log; exit 1; }
	@python3 scripts/scan_chains.py $< --cut 4 --copy $(SCAN_FAULT_DIR)/cut_link.v
	@if $(call scan_shift,$(SCAN_FAULT_DIR)/cut_link.v,$(SCAN_FAULT_DIR)/chains.txt,$(SCAN_FAULT_DIR)/cut_link.log); then \
	    echo "cut link: the scan shift passed a broken chain"; exit 1; fi
	@grep -q 'SCAN FAIL chain 4 ' $(SCAN_FAULT_DIR)/cut_link.log \
	    || { echo "cut link: no SCAN FAIL on chain 4"; tail -5 $(SCAN_FAULT_DIR)/cut_link.log; exit 1; }
	@echo "cut link: $$(grep -m1 'SCAN FAIL chain 4 ' $(SCAN_FAULT_DIR)/cut_link.log)"
	@awk '$$1 == 8 { $$2 += 1 } { print }' $(SCAN_FAULT_DIR)/chains.txt > $(SCAN_FAULT_DIR)/long_chain.txt
	@if $(call scan_shift,$<,$(SCAN_FAULT_DIR)/long_chain.txt,$(SCAN_FAULT_DIR)/long_chain.log); then \
	    echo "long chain: the scan shift passed a wrong length"; exit 1; fi
	@grep -q 'SCAN FAIL chain 8 ' $(SCAN_FAULT_DIR)/long_chain.log \
	    || { echo "long chain: no SCAN FAIL on chain 8"; tail -5 $(SCAN_FAULT_DIR)/long_chain.log; exit 1; }
	@echo "long chain: $$(grep -m1 'SCAN FAIL chain 8 ' $(SCAN_FAULT_DIR)/long_chain.log)"

# four-state run of the RTL
# The clock gate cell comes from the kit's models. The testbench ends a failed run with $finish, so its
# BENCH lines are read as well as the exit status.
FOUR_STATE_DIR := $(CHECK_DIR)/four_state

four-state: $(RTL_FILES) model/clu_model.sv tb/lomnica_clu_tb.sv
	@mkdir -p $(FOUR_STATE_DIR)
	@$(POPPY) sim --threads $(SIM_THREADS) $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) \
	    model/clu_model.sv tb/lomnica_clu_tb.sv --top lomnica_clu_tb --seed 1 +test=apb \
	    > $(FOUR_STATE_DIR)/apb.log 2>&1; status=$$?; \
	    grep -E '^BENCH' $(FOUR_STATE_DIR)/apb.log; \
	    if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(FOUR_STATE_DIR)/apb.log \
	        || [ "$$(grep '^BENCH' $(FOUR_STATE_DIR)/apb.log | tail -1)" != "BENCH PASS" ]; then exit 1; fi

# equivalence of a placed stage with the RTL
# scan_en is held at 0 and the scan outputs are taken off both sides. The synthesis stages serve as hints.
# eqcheck refuses inputs in its working folder and paths through links, so each job runs in the real
# folder with its inputs one folder below.
EQ_PLACE_DIR := $(CHECK_DIR)/equivalence_$(STAGE)
EQ_FAULT_DIR := $(CHECK_DIR)/equivalence_fault_$(STAGE)

$(CHECK_DIR)/reference/ref.v: $(RTL_FILES) $(SRAM_CELL_LIBS)
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) --lib $(LIB_SLOW) $(foreach lib,$(SRAM_CELL_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

# $(call equivalence_job,FOLDER,NETLIST) gathers the inputs and writes the job file. Where the reference
# findings name an x (such as a read past the end of an array), the netlist may give any value there, so
# the job takes the reference's x as don't care.
define equivalence_job
	@rm -rf $(1)/inputs
	@mkdir -p $(1)/inputs
	@cp $(CHECK_DIR)/reference/ref.v $(CHECK_DIR)/reference/ref.v.boxes $(1)/inputs/
	@cp $(2) $(1)/inputs/net.v
	@cp -r $(RUN_DIR)/synth_stages $(1)/inputs/stages
	@golden_x=free; if grep -q '^x ' $(CHECK_DIR)/reference/findings.txt; then golden_x=dont_care; fi; \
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

equivalence-place: $(CHECK_DIR)/reference/ref.v $(CHECK_DIR)/functional/$(STAGE).v
	$(call equivalence_job,$(EQ_PLACE_DIR),$(CHECK_DIR)/functional/$(STAGE).v)
	@cd $$(realpath $(EQ_PLACE_DIR)) || exit 1; start=$$(date +%s); \
	    $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -2 eqcheck.log; echo "equivalence of $(STAGE): exit $$status, $$(( $$(date +%s) - start )) s"; \
	    exit $$status

# bad input for the equivalence check
# One NAND2 of the placed netlist becomes a NOR2; the checker must answer not equivalent (exit 1).
equivalence-fault: $(CHECK_DIR)/reference/ref.v $(CHECK_DIR)/functional/$(STAGE).v
	@mkdir -p $(EQ_FAULT_DIR)
	@sed '0,/^ sky130_fd_sc_hd__nand2_1 /s// sky130_fd_sc_hd__nor2_1 /' $(CHECK_DIR)/functional/$(STAGE).v \
	    > $(EQ_FAULT_DIR)/changed_gate.v
	@diff $(CHECK_DIR)/functional/$(STAGE).v $(EQ_FAULT_DIR)/changed_gate.v | grep '^>' \
	    || { echo "no NAND2 to change"; exit 1; }
	$(call equivalence_job,$(EQ_FAULT_DIR),$(EQ_FAULT_DIR)/changed_gate.v)
	@cd $$(realpath $(EQ_FAULT_DIR)) || exit 1; start=$$(date +%s); \
	    $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -2 eqcheck.log; echo "changed gate: exit $$status, $$(( $$(date +%s) - start )) s"; \
	    test $$status -eq 1

# equivalence of the final netlists with the RTL
# Both layout variants are proved against the one reference: base is the frozen design and eco its
# kit-update ECO, which changes no function. VARIANT picks one. The job is that of equivalence-place, and
# the check fails unless every compare point is proved.
VARIANT ?= base eco
# eco.mk, which is read after this file, names the same folder.
ECO_DIR ?= $(BUILD)/$(DESIGN)_eco
FINAL_TARGETS := equivalence-final-base equivalence-final-eco
FINAL_FAULT_TARGETS := equivalence-final-fault-base equivalence-final-fault-eco
.PHONY: $(FINAL_TARGETS) $(FINAL_FAULT_TARGETS)

equivalence-final-base equivalence-final-fault-base: FINAL_DIR := $(RUN_DIR)
equivalence-final-eco equivalence-final-fault-eco: FINAL_DIR := $(ECO_DIR)
equivalence-final-base equivalence-final-fault-base: $(CHECK_DIR)/functional/6_final.v
equivalence-final-eco equivalence-final-fault-eco: $(ECO_DIR)/checks/functional/6_final.v

$(ECO_DIR)/checks/functional/%.v: $(ECO_DIR)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	REMOVE_PORTS='scan_out*' NETLIST_DB=$< NETLIST=$@ \
	    $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

# $(call counted_run,NAME) runs the job of the current folder and prints the verdict line, the compare
# points and the time; status is the exit of eqcheck and counted that of the count.
counted_run = start=$$(date +%s); \
    $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
    sed -n 's/^.*\] Verdict: /Verdict: /p' eqcheck.log | grep . || tail -2 eqcheck.log; \
    python3 $(abspath tools/equivalence_summary.py) eqcheck_report.json --status $$status; counted=$$?; \
    echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s"

equivalence-final: $(addprefix equivalence-final-,$(VARIANT))

$(FINAL_TARGETS): equivalence-final-%: $(CHECK_DIR)/reference/ref.v tools/equivalence_summary.py
	$(call equivalence_job,$(FINAL_DIR)/checks/equivalence_final,$(FINAL_DIR)/checks/functional/6_final.v)
	@cd $$(realpath $(FINAL_DIR)/checks/equivalence_final) || exit 1; \
	    $(call counted_run,equivalence of the $* final netlist); \
	    test $$status -eq 0 && test $$counted -eq 0

# bad input for the final check
# One NAND2 becomes a NOR2, the first whose output reaches macro pins with no register between, and the
# checker must answer not equivalent (exit 1). A gate changed behind registers mostly ends without an
# answer (exit 2), because the checker then finds no relation between the two designs' registers.
equivalence-final-fault: $(addprefix equivalence-final-fault-,$(VARIANT))

$(FINAL_FAULT_TARGETS): equivalence-final-fault-%: $(CHECK_DIR)/reference/ref.v scripts/change_gate.py \
    tools/equivalence_summary.py
	@mkdir -p $(FINAL_DIR)/checks/equivalence_final_fault
	@python3 scripts/change_gate.py $(FINAL_DIR)/checks/functional/6_final.v \
	    $(FINAL_DIR)/checks/equivalence_final_fault/changed_gate.v \
	    --cell sky130_fd_sc_hd__nand2_1 --to sky130_fd_sc_hd__nor2_1
	$(call equivalence_job,$(FINAL_DIR)/checks/equivalence_final_fault,$(FINAL_DIR)/checks/equivalence_final_fault/changed_gate.v)
	@cd $$(realpath $(FINAL_DIR)/checks/equivalence_final_fault) || exit 1; \
	    $(call counted_run,changed gate in the $* final netlist); \
	    test $$status -eq 1 && test $$counted -ne 0

# test mode
# The bench preloads the six macros, shifts and captures through every chain with test_mode at 1 and reads
# each chip select at every clock edge and every change, then leaves test mode and compares the macros. It
# runs on the metal-only ECO, which holds the chip selects off with test_mode; METAL_DIR names its folder.
METAL_DIR ?= $(BUILD)/$(DESIGN)_metal
TEST_MODE_DIR := $(METAL_DIR)/checks/test_mode
TEST_MODE_FAULT_DIR := $(ECO_DIR)/checks/test_mode_fault
TEST_MODE_TIMEOUT ?= 600
.PHONY: test-mode-sim test-mode-sim-fault

$(METAL_DIR)/checks/netlist/6_final.v $(ECO_DIR)/checks/netlist/6_final.v: %/checks/netlist/6_final.v: \
    %/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST=$@ $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/write_netlist.tcl \
	    > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# $(call test_mode_run,NETLIST,FOLDER) writes the chain lengths and runs the bench into FOLDER/test_mode.log,
# with status its exit. The bench ends in a few seconds; the time-out catches a hang.
test_mode_run = mkdir -p $(2); \
    python3 scripts/scan_chains.py $(1) --lengths $(2)/chains.txt > $(2)/chains.log \
        || { cat $(2)/chains.log; exit 1; }; \
    start=$$(date +%s); \
    timeout $(TEST_MODE_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --seed 1 $(CELL_DEFINES) -nospecify \
        $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/test_mode_tb.sv --top test_mode_tb +chains=$(2)/chains.txt \
        > $(2)/test_mode.log 2>&1; status=$$?; \
    grep -E '^(fail:|u_|  u_|chip selects:|contents:|TEST MODE)' $(2)/test_mode.log; \
    echo "test mode bench on $(1): exit $$status, $$(( $$(date +%s) - start )) s"

test-mode-sim: $(METAL_DIR)/checks/netlist/6_final.v scripts/scan_chains.py tests/test_mode_tb.sv
	@$(call test_mode_run,$<,$(TEST_MODE_DIR)); \
	    test $$status -eq 0 && grep -q '^TEST MODE PASS' $(TEST_MODE_DIR)/test_mode.log

# bad input for the test mode bench
# The kit-update ECO has no hold on the chip selects, so the bench must fail there, and for the reason it
# is there for: a chip select read at 0 or a word changed. A fail on X alone, a missing count or a bench
# that did not finish does not count.
test-mode-sim-fault: $(ECO_DIR)/checks/netlist/6_final.v scripts/scan_chains.py tests/test_mode_tb.sv
	@$(call test_mode_run,$<,$(TEST_MODE_FAULT_DIR)); \
	    if [ $$status -eq 0 ]; then echo "kit-update ECO: the test mode bench passed"; exit 1; fi; \
	    log=$(TEST_MODE_FAULT_DIR)/test_mode.log; \
	    grep -q '^TEST MODE FAIL ' $$log || { echo "kit-update ECO: no TEST MODE FAIL line"; exit 1; }; \
	    low=$$(sed -n 's/^chip selects: .*, \([0-9][0-9]*\) at 0, [0-9][0-9]* at X$$/\1/p' $$log); \
	    changed=$$(sed -n 's/^contents: [0-9][0-9]* words, \([0-9][0-9]*\) changed$$/\1/p' $$log); \
	    if [ -z "$$low" ] || [ -z "$$changed" ]; then echo "kit-update ECO: no count lines"; exit 1; fi; \
	    if [ $$low -eq 0 ] && [ $$changed -eq 0 ]; then \
	        echo "kit-update ECO: the bench failed with no chip select at 0 and no word changed"; exit 1; fi; \
	    grep -q -E '^fail: (chip select .* is 0 at|u_[a-z0-9_]+\.u_sram word )' $$log \
	        || { echo "kit-update ECO: no failure line for a chip select at 0 or a changed word"; exit 1; }; \
	    echo "test-mode-sim-fault: caught, $$low chip select samples at 0, $$changed words changed"
