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
# the check fails unless every compare point is proved. Only scan_en is held, so test_mode is compared like
# any other input and the chip-select hold of the RTL is proved in both netlists.
VARIANT ?= base eco
# eco.mk, which is read after this file, names the same folder.
ECO_DIR ?= $(BUILD)/$(DESIGN)_eco
FINAL_TARGETS := equivalence-final-base equivalence-final-eco
FINAL_FAULT_TARGETS := equivalence-final-fault-base equivalence-final-fault-eco
PORT_FAULT_TARGETS := equivalence-final-fault-port-base equivalence-final-fault-port-eco
.PHONY: $(FINAL_TARGETS) $(FINAL_FAULT_TARGETS) $(PORT_FAULT_TARGETS) equivalence-final-fault-port

equivalence-final-base equivalence-final-fault-base equivalence-final-fault-port-base: FINAL_DIR := $(RUN_DIR)
equivalence-final-eco equivalence-final-fault-eco equivalence-final-fault-port-eco: FINAL_DIR := $(ECO_DIR)
equivalence-final-base equivalence-final-fault-base equivalence-final-fault-port-base: \
    $(CHECK_DIR)/functional/6_final.v
equivalence-final-eco equivalence-final-fault-eco equivalence-final-fault-port-eco: \
    $(ECO_DIR)/checks/functional/6_final.v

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

# second bad input for the final check
# The buffer that drives cluster_valid becomes an inverter of the same drive, so the port carries the complement
# in every cycle, and the checker must answer not equivalent (exit 1). It is added beside the changed NAND2, which
# stays, because that one can end without an answer.
equivalence-final-fault-port: $(addprefix equivalence-final-fault-port-,$(VARIANT))

$(PORT_FAULT_TARGETS): equivalence-final-fault-port-%: $(CHECK_DIR)/reference/ref.v scripts/change_gate.py \
    tools/equivalence_summary.py
	@mkdir -p $(FINAL_DIR)/checks/equivalence_final_fault_port
	@python3 scripts/change_gate.py $(FINAL_DIR)/checks/functional/6_final.v \
	    $(FINAL_DIR)/checks/equivalence_final_fault_port/inverted_port.v --invert-port cluster_valid
	$(call equivalence_job,$(FINAL_DIR)/checks/equivalence_final_fault_port,$(FINAL_DIR)/checks/equivalence_final_fault_port/inverted_port.v)
	@cd $$(realpath $(FINAL_DIR)/checks/equivalence_final_fault_port) || exit 1; \
	    $(call counted_run,inverted cluster_valid in the $* final netlist); \
	    test $$status -eq 1 && test $$counted -ne 0

# test mode on the final netlists
# The bench preloads the six macros, shifts and captures through every chain with test_mode at 1 and reads
# each chip select at every clock edge and every change, then leaves test mode and compares the macros. It
# runs on the final netlist of each variant, and VARIANT picks one, as for the equivalence.
TEST_MODE_TIMEOUT ?= 600
TEST_MODE_TARGETS := test-mode-sim-base test-mode-sim-eco
TEST_MODE_FAULT_TARGETS := test-mode-sim-fault-base test-mode-sim-fault-eco
.PHONY: test-mode-sim test-mode-sim-fault $(TEST_MODE_TARGETS) $(TEST_MODE_FAULT_TARGETS)

$(ECO_DIR)/checks/netlist/6_final.v: $(ECO_DIR)/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST=$@ $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init scripts/write_netlist.tcl \
	    > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

test-mode-sim-base test-mode-sim-fault-base: FINAL_DIR := $(RUN_DIR)
test-mode-sim-eco test-mode-sim-fault-eco: FINAL_DIR := $(ECO_DIR)
test-mode-sim-base test-mode-sim-fault-base: $(CHECK_DIR)/netlist/6_final.v
test-mode-sim-eco test-mode-sim-fault-eco: $(ECO_DIR)/checks/netlist/6_final.v

# $(call test_mode_run,NETLIST,FOLDER) writes the chain lengths and runs the bench into FOLDER/test_mode.log,
# with status its exit. The bench ends in about a minute; the time-out catches a hang.
test_mode_run = mkdir -p $(2); \
    python3 scripts/scan_chains.py $(1) --lengths $(2)/chains.txt > $(2)/chains.log \
        || { cat $(2)/chains.log; exit 1; }; \
    start=$$(date +%s); \
    timeout $(TEST_MODE_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --seed 1 $(CELL_DEFINES) -nospecify \
        $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/test_mode_tb.sv --top test_mode_tb +chains=$(2)/chains.txt \
        > $(2)/test_mode.log 2>&1; status=$$?; \
    grep -E '^(fail:|u_|  u_|chip selects:|contents:|TEST MODE)' $(2)/test_mode.log; \
    echo "test mode bench on $(1): exit $$status, $$(( $$(date +%s) - start )) s"

test-mode-sim: $(addprefix test-mode-sim-,$(VARIANT))

$(TEST_MODE_TARGETS): test-mode-sim-%: scripts/scan_chains.py tests/test_mode_tb.sv
	@$(call test_mode_run,$(FINAL_DIR)/checks/netlist/6_final.v,$(FINAL_DIR)/checks/test_mode); \
	    test $$status -eq 0 && grep -q '^TEST MODE PASS' $(FINAL_DIR)/checks/test_mode/test_mode.log

# bad input for the test-mode bench
# A copy of the final netlist in which one chip select's hold is bypassed must fail, and for the reason the
# bench is there for: that pin read at 0 and words of its macro changed. A fail on X alone, a missing count
# or a bench that did not finish does not count.
BYPASS_MACRO ?= u_queue0.u_sram
BYPASS_PIN ?= csb0

test-mode-sim-fault: $(addprefix test-mode-sim-fault-,$(VARIANT))

$(TEST_MODE_FAULT_TARGETS): test-mode-sim-fault-%: scripts/bypass_chip_select.py scripts/scan_chains.py \
    tests/test_mode_tb.sv
	@mkdir -p $(FINAL_DIR)/checks/test_mode_fault
	@python3 scripts/bypass_chip_select.py $(FINAL_DIR)/checks/netlist/6_final.v $(BYPASS_MACRO) $(BYPASS_PIN) \
	    --liberty $(LIB_SLOW) -o $(FINAL_DIR)/checks/test_mode_fault/bypassed.v \
	    > $(FINAL_DIR)/checks/test_mode_fault/bypass.log; status=$$?; \
	    cat $(FINAL_DIR)/checks/test_mode_fault/bypass.log; exit $$status
	@$(call test_mode_run,$(FINAL_DIR)/checks/test_mode_fault/bypassed.v,$(FINAL_DIR)/checks/test_mode_fault); \
	    name="$(BYPASS_MACRO) $(BYPASS_PIN) bypassed in the $* netlist"; \
	    if [ $$status -eq 0 ]; then echo "$$name: the test mode bench passed"; exit 1; fi; \
	    log=$(FINAL_DIR)/checks/test_mode_fault/test_mode.log; \
	    grep -q '^TEST MODE FAIL ' $$log || { echo "$$name: no TEST MODE FAIL line"; exit 1; }; \
	    low=$$(sed -n 's/^  $(BYPASS_MACRO) $(BYPASS_PIN): \([0-9][0-9]*\) at 0, [0-9][0-9]* at X$$/\1/p' $$log); \
	    changed=$$(sed -n 's/^$(BYPASS_MACRO): [0-9][0-9]* words, \([0-9][0-9]*\) changed$$/\1/p' $$log); \
	    if [ -z "$$low" ] || [ -z "$$changed" ]; then echo "$$name: no count lines for $(BYPASS_MACRO)"; exit 1; fi; \
	    if [ $$low -eq 0 ] || [ $$changed -eq 0 ]; then \
	        echo "$$name: $$low samples at 0 and $$changed words changed, where both must be above 0"; exit 1; fi; \
	    echo "test-mode-sim-fault-$*: caught, $$low samples of $(BYPASS_MACRO) $(BYPASS_PIN) at 0, $$changed words changed"

# test-mode run of the RTL
# The bench runs reset_pclk and then test_mode, as the design file has it, with the chip-select monitor bound
# into the SRAM models. The sign-off runs the same bench without the monitor. The clock gate cells come from
# the kit's models. A failed run ends with $finish and exit 0, so the last BENCH line decides, and the
# test-mode phase must have read the map back.
TEST_MODE_RTL_DIR := $(CHECK_DIR)/test_mode_rtl
TEST_MODE_RTL_FAULT_DIR := $(CHECK_DIR)/test_mode_rtl_fault
TEST_MODE_RTL_PLUSARGS := +test=reset_pclk +then=test_mode
TEST_MODE_RTL_BENCH := model/clu_model.sv tb/lomnica_clu_tb.sv tb/chip_select_monitor.sv
.PHONY: test-mode-rtl test-mode-rtl-fault

# $(call test_mode_rtl_run,RTL_FILES,LOG) passes only on exit 0 with BENCH PASS as the last BENCH line
test_mode_rtl_run = timeout $(TEST_MODE_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) $(CELL_DEFINES) $(CELL_MODELS) \
    $(SRAM_MODELS) $(1) $(TEST_MODE_RTL_BENCH) --top lomnica_clu_tb --seed $(SEED) $(TEST_MODE_RTL_PLUSARGS) \
    > $(2) 2>&1 && [ "$$(grep '^BENCH' $(2) | tail -1)" = "BENCH PASS" ]

test-mode-rtl: $(RTL_FILES) $(TEST_MODE_RTL_BENCH)
	@mkdir -p $(TEST_MODE_RTL_DIR)
	@start=$$(date +%s); log=$(TEST_MODE_RTL_DIR)/bench.log; \
	    if $(call test_mode_rtl_run,$(RTL_FILES),$$log) \
	        && grep -q '^test_mode: all 1024 map entries read back as loaded' $$log; then status=0; else status=1; fi; \
	    grep -E '^(BENCH|FIGURE|ERROR|reset_pclk:|test_mode:)' $$log | head -20; \
	    echo "test-mode-rtl: exit $$status, $$(( $$(date +%s) - start )) s"; exit $$status

# bad input for the test-mode run of the RTL
# In a copy of the RTL, u_queue0 takes a wrapper whose write select leaves test_mode out, so that port's
# chip select and clock gate enable both lose the hold. The run must fail on the monitor's message for that
# pin. Nothing else would show it, because a queue bucket is always written before it is read.
test-mode-rtl-fault: $(RTL_FILES) $(TEST_MODE_RTL_BENCH)
	@rm -rf $(TEST_MODE_RTL_FAULT_DIR)
	@mkdir -p $(TEST_MODE_RTL_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(TEST_MODE_RTL_FAULT_DIR)/rtl/
	@sed -e 's/^module clu_queue_ram (/module clu_queue_ram_open_write (/' \
	    -e 's/^\(  assign write_select = write_valid\) && !test_mode;$$/\1;/' \
	    rtl/clu_queue_ram.sv > $(TEST_MODE_RTL_FAULT_DIR)/rtl/clu_queue_ram_open_write.sv
	@sed -i 's/^  clu_queue_ram u_queue0 (/  clu_queue_ram_open_write u_queue0 (/' $(TEST_MODE_RTL_FAULT_DIR)/rtl/lomnica_clu.sv
	@grep -q '^  assign write_select = write_valid;$$' $(TEST_MODE_RTL_FAULT_DIR)/rtl/clu_queue_ram_open_write.sv \
	    && grep -q '^  clu_queue_ram_open_write u_queue0 (' $(TEST_MODE_RTL_FAULT_DIR)/rtl/lomnica_clu.sv \
	    || { echo "test-mode-rtl-fault: the write select of u_queue0 was not changed"; exit 1; }
	@start=$$(date +%s); log=$(TEST_MODE_RTL_FAULT_DIR)/bench.log; \
	    if $(call test_mode_rtl_run,$(addprefix $(TEST_MODE_RTL_FAULT_DIR)/,$(RTL_FILES)) \
	        $(TEST_MODE_RTL_FAULT_DIR)/rtl/clu_queue_ram_open_write.sv,$$log); then \
	        echo "test-mode-rtl-fault: the run passed a queue written in test mode"; exit 1; fi; \
	    grep -q '^BENCH FAIL test_mode: chip select of [a-z_.]*\.u_queue0\.u_sram\.[a-z_]* on in test mode: csb0 0 ' $$log \
	        || { echo "test-mode-rtl-fault: no chip select failure on u_queue0 csb0"; tail -5 $$log; exit 1; }; \
	    echo "test-mode-rtl-fault: caught in $$(( $$(date +%s) - start )) s, $$(grep -m1 '^BENCH FAIL' $$log)"

# map port conflict run of the RTL
# The directed bench rewrites one map entry over APB while the reader looks that crystal and another up in
# turn, so that writes come up for their grant between a lookup of the other crystal and one of their own.
# It passes only on exit 0 with MAP CONFLICT PASS and no message from the map's conflict assertion.
MAP_CONFLICT_DIR := $(CHECK_DIR)/map_conflict_rtl
MAP_CONFLICT_FAULT_DIR := $(CHECK_DIR)/map_conflict_rtl_fault
MAP_CONFLICT_MESSAGE := map port 0 write and port 1 read of address
MAP_CONFLICT_TIMEOUT ?= 300
.PHONY: map-conflict-rtl map-conflict-rtl-fault

# $(call map_conflict_run,RTL_FILES,LOG) runs the bench into LOG, with the exit of poppy as its status
map_conflict_run = timeout $(MAP_CONFLICT_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) $(CELL_DEFINES) \
    $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/map_conflict_tb.sv --top map_conflict_tb --seed $(SEED) > $(2) 2>&1

map-conflict-rtl: $(RTL_FILES) tests/map_conflict_tb.sv
	@mkdir -p $(MAP_CONFLICT_DIR)
	@start=$$(date +%s); log=$(MAP_CONFLICT_DIR)/bench.log; \
	    if $(call map_conflict_run,$(RTL_FILES),$$log) && grep -q '^MAP CONFLICT PASS' $$log \
	        && ! grep -q '$(MAP_CONFLICT_MESSAGE)' $$log; then status=0; else status=1; fi; \
	    grep -E '^(MAP CONFLICT|map conflict:|ERROR)' $$log | head -20; \
	    echo "map-conflict-rtl: exit $$status, $$(( $$(date +%s) - start )) s"; exit $$status

# bad input for the map port conflict run
# In a copy of the RTL the arbiter compares the write with the port 1 lookup of its grant cycle, one edge
# before the edge that samples the write from the request register. The run must fail, and on the map's
# conflict assertion for the written crystal, since the macro model only warns.
map-conflict-rtl-fault: $(RTL_FILES) tests/map_conflict_tb.sv
	@rm -rf $(MAP_CONFLICT_FAULT_DIR)
	@mkdir -p $(MAP_CONFLICT_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(MAP_CONFLICT_FAULT_DIR)/rtl/
	@sed -i -e 's/^  assign map_conflict = grant_write && map_lookup_next;$$/  assign map_conflict = grant_write \&\& map_port1_enable \&\& (map_port1_address == grant_address);/' \
	    -e 's/^  input  logic        map_lookup_next,$$/&\n  input  logic        map_port1_enable,\n  input  logic [9:0]  map_port1_address,/' \
	    $(MAP_CONFLICT_FAULT_DIR)/rtl/clu_regs.sv
	@sed -i 's/^    \.map_lookup_next      (map_lookup_next),$$/&\n    .map_port1_enable     (map_read_enable),\n    .map_port1_address    (map_read_address),/' \
	    $(MAP_CONFLICT_FAULT_DIR)/rtl/lomnica_clu.sv
	@grep -q '^  assign map_conflict = grant_write && map_port1_enable && (map_port1_address == grant_address);$$' \
	        $(MAP_CONFLICT_FAULT_DIR)/rtl/clu_regs.sv \
	    && grep -q '^    \.map_port1_address    (map_read_address),$$' $(MAP_CONFLICT_FAULT_DIR)/rtl/lomnica_clu.sv \
	    || { echo "map-conflict-rtl-fault: the arbiter's compare was not changed"; exit 1; }
	@start=$$(date +%s); log=$(MAP_CONFLICT_FAULT_DIR)/bench.log; \
	    if $(call map_conflict_run,$(addprefix $(MAP_CONFLICT_FAULT_DIR)/,$(RTL_FILES)),$$log); then \
	        echo "map-conflict-rtl-fault: the run passed an early compare"; exit 1; fi; \
	    grep -q '^ERROR: [^ ]*clu_map_ram\.sv:[0-9]*: $(MAP_CONFLICT_MESSAGE) 517 on one edge' $$log \
	        || { echo "map-conflict-rtl-fault: no conflict assertion on crystal 517"; tail -5 $$log; exit 1; }; \
	    echo "map-conflict-rtl-fault: caught in $$(( $$(date +%s) - start )) s," \
	        "$$(grep -c '$(MAP_CONFLICT_MESSAGE)' $$log) assertion failures, the first:"; \
	    grep -m1 -A1 '$(MAP_CONFLICT_MESSAGE)' $$log

# presetn pulse run of the RTL
# The directed bench cuts APB accesses that wait for map port 0 behind the splitter with presetn pulses of
# one to six pclk cycles and checks the access that follows each release. It passes only on exit 0 with
# PRESETN DROP PASS and no failure line.
PRESETN_DROP_DIR := $(CHECK_DIR)/presetn_drop_rtl
PRESETN_DROP_FAULT_DIR := $(CHECK_DIR)/presetn_drop_rtl_fault
PRESETN_DROP_TIMEOUT ?= 120
.PHONY: presetn-drop-rtl presetn-drop-rtl-fault

# $(call presetn_drop_run,RTL_FILES,LOG) runs the bench into LOG, with the exit of poppy as its status
presetn_drop_run = timeout $(PRESETN_DROP_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) $(CELL_DEFINES) \
    $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/presetn_drop_tb.sv --top presetn_drop_tb --seed $(SEED) > $(2) 2>&1

presetn-drop-rtl: $(RTL_FILES) tests/presetn_drop_tb.sv
	@mkdir -p $(PRESETN_DROP_DIR)
	@start=$$(date +%s); log=$(PRESETN_DROP_DIR)/bench.log; \
	    if $(call presetn_drop_run,$(RTL_FILES),$$log) && grep -q '^PRESETN DROP PASS' $$log \
	        && ! grep -q '^PRESETN DROP FAIL' $$log; then status=0; else status=1; fi; \
	    grep -E '^(PRESETN DROP|presetn drop:|ERROR)' $$log | head -20; \
	    echo "presetn-drop-rtl: exit $$status, $$(( $$(date +%s) - start )) s"; exit $$status

# bad input for the presetn pulse run
# In a copy of the RTL the register file leaves only its done state when the request falls, so an access
# cut while it waits for port 0 runs on and its acknowledge completes the next request. The run must fail
# on a response that belongs to another access.
presetn-drop-rtl-fault: $(RTL_FILES) tests/presetn_drop_tb.sv
	@rm -rf $(PRESETN_DROP_FAULT_DIR)
	@mkdir -p $(PRESETN_DROP_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(PRESETN_DROP_FAULT_DIR)/rtl/
	@sed -i 's/^    end else if (!request_seen) begin$$/    end else if (!request_seen \&\& state == DONE) begin/' \
	    $(PRESETN_DROP_FAULT_DIR)/rtl/clu_regs.sv
	@grep -q '^    end else if (!request_seen && state == DONE) begin$$' $(PRESETN_DROP_FAULT_DIR)/rtl/clu_regs.sv \
	    || { echo "presetn-drop-rtl-fault: the register file's return to idle was not changed"; exit 1; }
	@start=$$(date +%s); log=$(PRESETN_DROP_FAULT_DIR)/bench.log; \
	    if $(call presetn_drop_run,$(addprefix $(PRESETN_DROP_FAULT_DIR)/,$(RTL_FILES)),$$log) \
	        && grep -q '^PRESETN DROP PASS' $$log; then \
	        echo "presetn-drop-rtl-fault: the run passed a late acknowledge"; exit 1; fi; \
	    grep -q '^PRESETN DROP FAIL .* reads [0-9a-f]* with slverr 0, not ' $$log \
	        || { echo "presetn-drop-rtl-fault: no wrong response"; tail -5 $$log; exit 1; }; \
	    echo "presetn-drop-rtl-fault: caught in $$(( $$(date +%s) - start )) s," \
	        "$$(grep -c '^PRESETN DROP FAIL' $$log) failures, the first:"; \
	    grep -m1 '^PRESETN DROP FAIL' $$log

# link enable run of the RTL
# The directed bench disables links while words that they took enabled wait in their inputs, on each link, with
# format and sequence errors among the words, and on the very edge of a take, and enables one again while a word
# that it took disabled waits. It checks every cluster and the counters, and passes only on exit 0 with LINK
# DISABLE PASS and no LINK DISABLE FAIL.
LINK_DISABLE_DIR := $(CHECK_DIR)/link_disable_rtl
LINK_DISABLE_FAULT_DIR := $(CHECK_DIR)/link_disable_rtl_fault
LINK_DISABLE_TIMEOUT ?= 300
.PHONY: link-disable-rtl link-disable-rtl-fault

# $(call link_disable_run,RTL_FILES,LOG) runs the bench into LOG, with the exit of poppy as its status
link_disable_run = timeout $(LINK_DISABLE_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) $(CELL_DEFINES) \
    $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/link_disable_tb.sv --top link_disable_tb --seed $(SEED) > $(2) 2>&1

link-disable-rtl: $(RTL_FILES) tests/link_disable_tb.sv
	@mkdir -p $(LINK_DISABLE_DIR)
	@start=$$(date +%s); log=$(LINK_DISABLE_DIR)/bench.log; \
	    if $(call link_disable_run,$(RTL_FILES),$$log) && grep -q '^LINK DISABLE PASS' $$log \
	        && ! grep -q '^LINK DISABLE FAIL' $$log; then status=0; else status=1; fi; \
	    grep -E '^(LINK DISABLE|link [0-9] |errors of|disable on|ERROR)' $$log | head -20; \
	    echo "link-disable-rtl: exit $$status, $$(( $$(date +%s) - start )) s"; exit $$status

# bad input for the link enable run
# In a copy of the RTL the link inputs judge the word in the main register by the enable of the moment, not by
# the one in force when it was taken. The run must fail, and on the missing cluster of link 2's held hit.
link-disable-rtl-fault: $(RTL_FILES) tests/link_disable_tb.sv
	@rm -rf $(LINK_DISABLE_FAULT_DIR)
	@mkdir -p $(LINK_DISABLE_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(LINK_DISABLE_FAULT_DIR)/rtl/
	@sed -i 's/^  assign main_enabled = skid_valid || taken_enabled;$$/  assign main_enabled = link_enable;/' \
	    $(LINK_DISABLE_FAULT_DIR)/rtl/clu_link_input.sv
	@grep -q '^  assign main_enabled = link_enable;$$' $(LINK_DISABLE_FAULT_DIR)/rtl/clu_link_input.sv \
	    || { echo "link-disable-rtl-fault: the enable of the main register was not changed"; exit 1; }
	@start=$$(date +%s); log=$(LINK_DISABLE_FAULT_DIR)/bench.log; \
	    if $(call link_disable_run,$(addprefix $(LINK_DISABLE_FAULT_DIR)/,$(RTL_FILES)),$$log) \
	        && grep -q '^LINK DISABLE PASS' $$log; then \
	        echo "link-disable-rtl-fault: the run passed words judged by the enable of the moment"; exit 1; fi; \
	    grep -q '^LINK DISABLE FAIL link 2 disabled while held: cluster 4 missing, expected {bucket 4, time 50,' $$log \
	        || { echo "link-disable-rtl-fault: no missing cluster of link 2's held hit"; tail -5 $$log; exit 1; }; \
	    echo "link-disable-rtl-fault: caught in $$(( $$(date +%s) - start )) s," \
	        "$$(grep -c '^LINK DISABLE FAIL' $$log) failures, among them:"; \
	    grep -m1 '^LINK DISABLE FAIL link 2 disabled while held: cluster 4' $$log

# marker lead run of the RTL
# The directed bench holds the output while runs of markers follow buckets of hits that fill the bucket table,
# and lets links 0 and 1 run on with markers while link 3 is silent. It checks every cluster, STALE_WORDS and
# HITS, and the greatest lead of a word inside the block over the newest bucket passed on and of one link over
# another, which must reach the interface's figures and never pass them. It passes only on exit 0 with MARKER
# LEAD PASS and no MARKER LEAD FAIL.
MARKER_LEAD_DIR := $(CHECK_DIR)/marker_lead_rtl
MARKER_LEAD_FAULT_DIR := $(CHECK_DIR)/marker_lead_rtl_fault
MARKER_LEAD_TIMEOUT ?= 300
.PHONY: marker-lead-rtl marker-lead-rtl-fault

# $(call marker_lead_run,RTL_FILES,LOG) runs the bench into LOG, with the exit of poppy as its status
marker_lead_run = timeout $(MARKER_LEAD_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) $(CELL_DEFINES) \
    $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/marker_lead_tb.sv --top marker_lead_tb --seed $(SEED) > $(2) 2>&1

marker-lead-rtl: $(RTL_FILES) tests/marker_lead_tb.sv
	@mkdir -p $(MARKER_LEAD_DIR)
	@start=$$(date +%s); log=$(MARKER_LEAD_DIR)/bench.log; \
	    if $(call marker_lead_run,$(RTL_FILES),$$log) && grep -q '^MARKER LEAD PASS' $$log \
	        && ! grep -q '^MARKER LEAD FAIL' $$log; then status=0; else status=1; fi; \
	    grep -E '^(MARKER LEAD|[0-9]+ buckets held|table full|link 3 silent|ERROR)' $$log | head -20; \
	    echo "marker-lead-rtl: exit $$status, $$(( $$(date +%s) - start )) s"; exit $$status

# bad input for the marker lead run
# In a copy of the RTL the merge FIFOs overwrite a tail marker while it is less than 32 buckets ahead of the
# newest bucket, as the link inputs' bound did not hold them. The run must fail, and on ten stale hits in a case
# of 70 held buckets (with the present back end, the case of 45 empty buckets).
marker-lead-rtl-fault: $(RTL_FILES) tests/marker_lead_tb.sv
	@rm -rf $(MARKER_LEAD_FAULT_DIR)
	@mkdir -p $(MARKER_LEAD_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(MARKER_LEAD_FAULT_DIR)/rtl/
	@sed -i "s/^\(    assign fresh = newest_valid && (6'(tail\[WIDTH-2 -: 6\] - newest_bucket) < \)6'd16);$$/\16'd32);/" \
	    $(MARKER_LEAD_FAULT_DIR)/rtl/clu_fifo.sv
	@grep -q "^    assign fresh = newest_valid && (6'(tail\[WIDTH-2 -: 6\] - newest_bucket) < 6'd32);$$" \
	        $(MARKER_LEAD_FAULT_DIR)/rtl/clu_fifo.sv \
	    || { echo "marker-lead-rtl-fault: the FIFOs' overwrite bound was not changed"; exit 1; }
	@start=$$(date +%s); log=$(MARKER_LEAD_FAULT_DIR)/bench.log; \
	    if $(call marker_lead_run,$(addprefix $(MARKER_LEAD_FAULT_DIR)/,$(RTL_FILES)),$$log) \
	        && grep -q '^MARKER LEAD PASS' $$log; then \
	        echo "marker-lead-rtl-fault: the run passed markers that run 32 buckets ahead"; exit 1; fi; \
	    grep -q '^MARKER LEAD FAIL 70 buckets held and [0-9]* empty: STALE_WORDS reads 10, expected 0$$' $$log \
	        || { echo "marker-lead-rtl-fault: no ten stale hits with 70 buckets held"; tail -5 $$log; exit 1; }; \
	    echo "marker-lead-rtl-fault: caught in $$(( $$(date +%s) - start )) s," \
	        "$$(grep -c '^MARKER LEAD FAIL' $$log) failures, among them:"; \
	    grep -m1 '^MARKER LEAD FAIL 70 buckets held and [0-9]* empty: STALE_WORDS' $$log

# small-bucket rate run of the RTL
# The directed bench streams 400 buckets of two single-hit clusters, then after a clk reset 400 buckets of four
# clusters that each split 2 + 2, with every link offering every word and the output always ready. It checks
# every cluster and fails when the middle 200 buckets take longer than 10 cycles for four buckets or 20 cycles
# for one. It passes only on exit 0 with SMALL BUCKET PASS.
SMALL_BUCKET_DIR := $(CHECK_DIR)/small_bucket_rate_rtl
SMALL_BUCKET_FAULT_DIR := $(CHECK_DIR)/small_bucket_rate_rtl_fault
SMALL_BUCKET_TIMEOUT ?= 300
.PHONY: small-bucket-rate-rtl small-bucket-rate-rtl-fault

# $(call small_bucket_run,RTL_FILES,LOG) runs the bench into LOG, with the exit of poppy as its status
small_bucket_run = timeout $(SMALL_BUCKET_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) $(CELL_DEFINES) \
    $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/small_bucket_rate_tb.sv --top small_bucket_rate_tb --seed $(SEED) \
    > $(2) 2>&1

small-bucket-rate-rtl: $(RTL_FILES) tests/small_bucket_rate_tb.sv
	@mkdir -p $(SMALL_BUCKET_DIR)
	@start=$$(date +%s); log=$(SMALL_BUCKET_DIR)/bench.log; \
	    if $(call small_bucket_run,$(RTL_FILES),$$log) && grep -q '^SMALL BUCKET PASS' $$log \
	        && ! grep -q '^SMALL BUCKET FAIL' $$log; then status=0; else status=1; fi; \
	    grep -E '^(SMALL BUCKET|small bucket|ERROR)' $$log | head -20; \
	    echo "small-bucket-rate-rtl: exit $$status, $$(( $$(date +%s) - start )) s"; exit $$status

# bad input for the small-bucket rate run
# A copy of the RTL goes back to the bank turn and split records of release 1.4: the averager serves a bank only
# once the splitter has handed it over, the reader waits for a bank to be free, a bank's scan ends in a cycle of
# its own after its last read, and a split record is taken again only once its split is written back. Both
# phases must fail on their rate.
small-bucket-rate-rtl-fault: $(RTL_FILES) tests/small_bucket_rate_tb.sv
	@rm -rf $(SMALL_BUCKET_FAULT_DIR)
	@mkdir -p $(SMALL_BUCKET_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(SMALL_BUCKET_FAULT_DIR)/rtl/
	@sed -i -e 's/^  assign complete = bank_average_pending\[bank_select\]$$/  assign complete = bank_average_pending[bank_select];/' \
	    -e '/^                 || (bank_split_pending\[bank_select\] && bank_split_pass\[bank_select\]);$$/d' \
	    -e 's/^  assign serving = complete || .*;$$/  assign serving = complete;/' \
	    $(SMALL_BUCKET_FAULT_DIR)/rtl/clu_averager.sv
	@sed -i -e 's/^                   | (row_alone & (bank_free | bank_last_read) & ~row_copy & row_rested)$$/                   | (row_alone \& bank_free \& ~row_copy \& row_rested);/' \
	    -e '/^                   | (row_pair & row_copy & row_copy_empty & bank_pass_next & row_rested);$$/d' \
	    $(SMALL_BUCKET_FAULT_DIR)/rtl/clu_reader.sv
	@sed -i -e 's/^  assign read_done = request && (slot_left == .0) && (examine == .0);$$/  assign read_done = 1'"'"'b0;/' \
	    -e 's/&& !split_busy\[allocate\];$$/\&\& !split_busy[allocate]\n                    \&\& !((tail_in_flight || write_move) \&\& (tail_split == allocate));/' \
	    $(SMALL_BUCKET_FAULT_DIR)/rtl/clu_splitter.sv
	@grep -q '^  assign complete = bank_average_pending\[bank_select\];$$' $(SMALL_BUCKET_FAULT_DIR)/rtl/clu_averager.sv \
	    && grep -q '^  assign serving = complete;$$' $(SMALL_BUCKET_FAULT_DIR)/rtl/clu_averager.sv \
	    && ! grep -q 'row_pair & row_copy' $(SMALL_BUCKET_FAULT_DIR)/rtl/clu_reader.sv \
	    && grep -q '^                   | (row_alone & bank_free & ~row_copy & row_rested);$$' \
	        $(SMALL_BUCKET_FAULT_DIR)/rtl/clu_reader.sv \
	    && grep -q "^  assign read_done = 1'b0;$$" $(SMALL_BUCKET_FAULT_DIR)/rtl/clu_splitter.sv \
	    && grep -q '^                    && !((tail_in_flight || write_move) && (tail_split == allocate));$$' \
	        $(SMALL_BUCKET_FAULT_DIR)/rtl/clu_splitter.sv \
	    || { echo "small-bucket-rate-rtl-fault: the copy was not changed"; exit 1; }
	@start=$$(date +%s); log=$(SMALL_BUCKET_FAULT_DIR)/bench.log; \
	    if $(call small_bucket_run,$(addprefix $(SMALL_BUCKET_FAULT_DIR)/,$(RTL_FILES)),$$log) \
	        && grep -q '^SMALL BUCKET PASS' $$log; then \
	        echo "small-bucket-rate-rtl-fault: the run passed release 1.4's bank turn and split records"; exit 1; fi; \
	    for phase in 'two singles:.* above 500' 'four splits:.* above 4000'; do \
	        grep -q "^SMALL BUCKET FAIL $$phase$$" $$log \
	            || { echo "small-bucket-rate-rtl-fault: no rate failure for $$phase"; tail -5 $$log; exit 1; }; \
	    done; \
	    if grep '^SMALL BUCKET FAIL' $$log | grep -qv 'cycles for buckets'; then \
	        echo "small-bucket-rate-rtl-fault: a failure other than the rate"; grep '^SMALL BUCKET FAIL' $$log | head -5; \
	        exit 1; fi; \
	    echo "small-bucket-rate-rtl-fault: caught in $$(( $$(date +%s) - start )) s:"; grep '^SMALL BUCKET FAIL' $$log

# small-bucket cost run of the RTL
# The directed bench streams 400 copies of one small bucket, each hit on a random link, with every link offering
# every word and the output always ready, in seven phases from a clk reset: one cluster of two hits, one hit, four
# clusters that each split 1 + 1, four that each split 2 + 1, one hit on a dead crystal, and one cluster alone that
# splits 1 + 1 or 4 + 4. It checks every cluster and the counters, and fails when a phase costs more than
# max(4h, h + 6 + c) cycles for four buckets, more than a cycle of scan for each flagged entry and a re-read for each
# of its hits, or, for a bank with a split, more than half of 11 cycles plus its flagged entries and their hits. It
# passes only on exit 0 with SMALL BUCKET COST PASS.
SMALL_COST_DIR := $(CHECK_DIR)/small_bucket_cost_rtl
SMALL_COST_FAULT_DIR := $(CHECK_DIR)/small_bucket_cost_rtl_fault
SMALL_COST_TIMEOUT ?= 300
.PHONY: small-bucket-cost-rtl small-bucket-cost-rtl-fault

# $(call small_cost_run,RTL_FILES,LOG) runs the bench into LOG, with the exit of poppy as its status
small_cost_run = timeout $(SMALL_COST_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) $(CELL_DEFINES) \
    $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/small_bucket_cost_tb.sv --top small_bucket_cost_tb --seed $(SEED) \
    > $(2) 2>&1

small-bucket-cost-rtl: $(RTL_FILES) tests/small_bucket_cost_tb.sv
	@mkdir -p $(SMALL_COST_DIR)
	@start=$$(date +%s); log=$(SMALL_COST_DIR)/bench.log; \
	    if $(call small_cost_run,$(RTL_FILES),$$log) && grep -q '^SMALL BUCKET COST PASS' $$log \
	        && ! grep -q '^SMALL BUCKET COST FAIL' $$log; then status=0; else status=1; fi; \
	    grep -E '^(SMALL BUCKET COST|small bucket cost|ERROR)' $$log | head -20; \
	    echo "small-bucket-cost-rtl: exit $$status, $$(( $$(date +%s) - start )) s"; exit $$status

# bad input for the small-bucket cost run
# A copy of the RTL takes back what release 1.6 added to the bank turn and the split records: the averager
# serves a bank only once the splitter has handed it over, the reader starts no bucket on the copy of an empty
# one, and the splitter takes only two of its split records in turn. Every phase must fail on its cost, and on
# nothing else.
small-bucket-cost-rtl-fault: $(RTL_FILES) tests/small_bucket_cost_tb.sv
	@rm -rf $(SMALL_COST_FAULT_DIR)
	@mkdir -p $(SMALL_COST_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(SMALL_COST_FAULT_DIR)/rtl/
	@sed -i -e 's/^  assign complete = bank_average_pending\[bank_select\]$$/  assign complete = bank_average_pending[bank_select];/' \
	    -e '/^                 || (bank_split_pending\[bank_select\] && bank_split_pass\[bank_select\]);$$/d' \
	    -e 's/^  assign serving = complete || .*;$$/  assign serving = complete;/' \
	    $(SMALL_COST_FAULT_DIR)/rtl/clu_averager.sv
	@sed -i -e 's/^                   | (row_alone & (bank_free | bank_last_read) & ~row_copy & row_rested)$$/&;/' \
	    -e '/^                   | (row_pair & row_copy & row_copy_empty & bank_pass_next & row_rested);$$/d' \
	    $(SMALL_COST_FAULT_DIR)/rtl/clu_reader.sv
	@sed -i -e "s/^        allocate <= allocate + 2'd1;$$/        allocate <= {1'b0, !allocate[0]};/" $(SMALL_COST_FAULT_DIR)/rtl/clu_splitter.sv
	@grep -q '^  assign complete = bank_average_pending\[bank_select\];$$' $(SMALL_COST_FAULT_DIR)/rtl/clu_averager.sv \
	    && grep -q '^  assign serving = complete;$$' $(SMALL_COST_FAULT_DIR)/rtl/clu_averager.sv \
	    && ! grep -q 'bank_split_pass\[bank_select\]' $(SMALL_COST_FAULT_DIR)/rtl/clu_averager.sv \
	    && grep -q '^                   | (row_alone & (bank_free | bank_last_read) & ~row_copy & row_rested);$$' \
	        $(SMALL_COST_FAULT_DIR)/rtl/clu_reader.sv \
	    && ! grep -q 'row_pair & row_copy' $(SMALL_COST_FAULT_DIR)/rtl/clu_reader.sv \
	    && grep -q "^        allocate <= {1'b0, !allocate\[0\]};$$" $(SMALL_COST_FAULT_DIR)/rtl/clu_splitter.sv \
	    || { echo "small-bucket-cost-rtl-fault: the copy was not changed"; exit 1; }
	@start=$$(date +%s); log=$(SMALL_COST_FAULT_DIR)/bench.log; \
	    if $(call small_cost_run,$(addprefix $(SMALL_COST_FAULT_DIR)/,$(RTL_FILES)),$$log) \
	        && grep -q '^SMALL BUCKET COST PASS' $$log; then \
	        echo "small-bucket-cost-rtl-fault: the run passed the bank turn and split records of release 1.5"; exit 1; fi; \
	    for phase in 'one cluster of two' 'one hit' 'four 1 + 1 splits' 'four 2 + 1 splits' 'one dead hit' \
	        'one 1 + 1 split alone' 'one 4 + 4 split alone'; do \
	        grep -q "^SMALL BUCKET COST FAIL $$phase: [0-9]* cycles for buckets [0-9]* to [0-9]*, above [0-9]*$$" $$log \
	            || { echo "small-bucket-cost-rtl-fault: no cost failure for $$phase"; tail -5 $$log; exit 1; }; \
	    done; \
	    if grep '^SMALL BUCKET COST FAIL' $$log | grep -qv 'cycles for buckets'; then \
	        echo "small-bucket-cost-rtl-fault: a failure other than the cost"; grep '^SMALL BUCKET COST FAIL' $$log | head -5; \
	        exit 1; fi; \
	    echo "small-bucket-cost-rtl-fault: caught in $$(( $$(date +%s) - start )) s:"; grep '^SMALL BUCKET COST FAIL' $$log

# bucket opening run of the RTL
# The directed bench sends lone hits of even buckets on link 0, each with the marker that closes its bucket, in four
# rounds through the bucket table. A cycle of delay before round 1 and another in the middle of round 2 make every
# entry open once an odd and once an even number of cycles after its release. Every cluster must leave as many
# cycles after its hit as the quickest. It passes only on exit 0 with BUCKET OPEN PASS and no BUCKET OPEN FAIL.
BUCKET_OPEN_DIR := $(CHECK_DIR)/bucket_open_rtl
BUCKET_OPEN_FAULT_DIR := $(CHECK_DIR)/bucket_open_rtl_fault
BUCKET_OPEN_TIMEOUT ?= 120
.PHONY: bucket-open-rtl bucket-open-rtl-fault

# $(call bucket_open_run,RTL_FILES,LOG) runs the bench into LOG, with the exit of poppy as its status
bucket_open_run = timeout $(BUCKET_OPEN_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) $(CELL_DEFINES) \
    $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/bucket_open_tb.sv --top bucket_open_tb --seed $(SEED) > $(2) 2>&1

bucket-open-rtl: $(RTL_FILES) tests/bucket_open_tb.sv
	@mkdir -p $(BUCKET_OPEN_DIR)
	@start=$$(date +%s); log=$(BUCKET_OPEN_DIR)/bench.log; \
	    if $(call bucket_open_run,$(RTL_FILES),$$log) && grep -q '^BUCKET OPEN PASS' $$log \
	        && ! grep -q '^BUCKET OPEN FAIL' $$log; then status=0; else status=1; fi; \
	    grep -E '^(BUCKET OPEN|bucket open:|ERROR)' $$log | head -20; \
	    echo "bucket-open-rtl: exit $$status, $$(( $$(date +%s) - start )) s"; exit $$status

# bad input for the bucket opening run
# A copy of the RTL inverts bit 0 of the next state of table entry 48 in every cycle, as the mutant drawn there
# does, so that a free entry 48 reads open in every other cycle and its bucket may open a cycle late. The copy
# also trips the distributor's table assertions, which synthesis leaves out, so the run must fail on the
# latency of bucket 48 and on nothing else of its own.
bucket-open-rtl-fault: $(RTL_FILES) tests/bucket_open_tb.sv
	@rm -rf $(BUCKET_OPEN_FAULT_DIR)
	@mkdir -p $(BUCKET_OPEN_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(BUCKET_OPEN_FAULT_DIR)/rtl/
	@sed -i -e "s/^          entry_state\[i\] <= \(ENTRY_[A-Z_]*\);$$/          entry_state[i] <= entry_state_t'(\1 ^ 2'(i == 48));/" \
	    -e "s/^        if ((release_valid && release_index == 6'(i)) || /        entry_state[i] <= entry_state_t'(entry_state[i] ^ 2'(i == 48));\n&/" \
	    $(BUCKET_OPEN_FAULT_DIR)/rtl/clu_distributor.sv
	@test "$$(grep -c "^ *entry_state\[i\] <= entry_state_t'(.* ^ 2'(i == 48));$$" \
	        $(BUCKET_OPEN_FAULT_DIR)/rtl/clu_distributor.sv)" -eq 5 \
	    || { echo "bucket-open-rtl-fault: the next state of entry 48 was not changed"; exit 1; }
	@start=$$(date +%s); log=$(BUCKET_OPEN_FAULT_DIR)/bench.log; \
	    if $(call bucket_open_run,$(addprefix $(BUCKET_OPEN_FAULT_DIR)/,$(RTL_FILES)),$$log) \
	        && grep -q '^BUCKET OPEN PASS' $$log; then \
	        echo "bucket-open-rtl-fault: the run passed an entry that opens late"; exit 1; fi; \
	    grep -q '^BUCKET OPEN FAIL round [0-9] bucket 48: cluster [0-9]* cycles after the hit, expected [0-9]*$$' $$log \
	        || { echo "bucket-open-rtl-fault: no late cluster of bucket 48"; tail -5 $$log; exit 1; }; \
	    if grep '^BUCKET OPEN FAIL' $$log | grep -qv ' bucket 48: cluster [0-9]* cycles after the hit'; then \
	        echo "bucket-open-rtl-fault: a failure other than bucket 48's latency"; grep '^BUCKET OPEN FAIL' $$log | head -5; \
	        exit 1; fi; \
	    echo "bucket-open-rtl-fault: caught in $$(( $$(date +%s) - start )) s:"; grep '^BUCKET OPEN FAIL' $$log
