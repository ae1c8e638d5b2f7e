SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQCHECK = eqcheck

# settings of the place-and-route tool's own, sourced by every layout stage
LAYOUT_HOOKS := tools/estimates.tcl tools/hold_repair.tcl

SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>&1)
SIM_VERSION := $(shell $(SIM) --version 2>&1)

# synthesis
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(RTL_FILES) CORE_PERIOD=$(CORE_PERIOD))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR)/files.f $(FUNC_SDC) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { grep -E "ERROR|Error" $(SYNTH_DIR)/synth.log | head -20; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt

# equivalence
# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs below
EQ_REAL = $(shell mkdir -p $(EQ_DIR) && cd $(EQ_DIR) && pwd -P)
EQ_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
          $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
# the reference is the source, with the stages of its synthesis as hints, or with EQ_GOLDEN_NETLIST another netlist
EQ_GOLDEN_NETLIST ?=
EQ_GOLDEN = $(or $(EQ_GOLDEN_NETLIST),$(RTL_FILES))
EQ_INPUTS = $(EQ_GOLDEN) $(EQ_NETLIST) $(if $(EQ_GOLDEN_NETLIST),,$(SYNTH_DIR)/stages/ladder.txt) tools/tools.mk

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) FORCE
	$(call stamp,$(EQ_INPUTS),$(EQCHECK_VERSION) $(SYNTH_VERSION) $(EQ_NETLIST) golden $(EQ_GOLDEN))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	rm -rf $(EQ_REAL)/in $(EQ_REAL)/pass $(EQ_REAL)/eq.log $(EQ_REAL)/report.json
	mkdir -p $(EQ_REAL)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_REAL)/in/ref.findings -o $(EQ_REAL)/in/ref.v $(EQ_GOLDEN) > $(EQ_REAL)/ref.log 2>&1 \
	  || { cat $(EQ_REAL)/ref.log; exit 1; }
	$(if $(EQ_GOLDEN_NETLIST),,cp -r $(SYNTH_DIR)/stages $(EQ_REAL)/in/st)
	python3 -c "$$STRIP_SCAN_OUT" $(EQ_NETLIST) $(EQ_REAL)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(EQ_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_bus']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  $(if $(EQ_GOLDEN_NETLIST),,"hints: ['in/st']") \
	  "threads: 8" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" \
	  "log_file: eq.log" > $(EQ_REAL)/job.yaml
	cd $(EQ_REAL) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -15 $(EQ_REAL)/run.log; echo "equivalence exit $$status"; test $$status -eq 0
	touch $@

# the scan outputs follow the chains in the netlist but are tied low in the source, so both copies lose them
define STRIP_SCAN_OUT
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
rest, count = re.subn(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
if count != 1 or "scan_out" in head:
    sys.exit("scan_out not found as an output of " + sys.argv[1])
open(sys.argv[2], "w").write(head + ");" + rest)
endef
export STRIP_SCAN_OUT

# simulation
# the source's kit cells take their own models ahead of the kit's, whose latch output changes in the same step as
# the edge that opens it, so that a register clocked or cleared at that edge sees the old value, as in silicon
BENCH_SIM_OPTIONS := --seed 1 --timescale 1ns/1ps -nospecify

# the bench's included files count as its inputs too
BENCH_INCLUDED = $(foreach dir,$(BENCH_INC),$(wildcard $(dir)/*.svh))

$(BENCH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(RTL_CELL_MODELS) $(BENCH_FILES) $(BENCH_INCLUDED) design.json tools/tools.mk,$(SIM_VERSION) $(RTL_FILES) $(BENCH_FILES))

$(BENCH_DIR)/pass: $(BENCH_DIR)/inputs.sha256
	rm -f $@
	printf '%s\n' $(addprefix -I ,$(BENCH_INC)) $(RTL_FILES) $(RTL_CELL_MODELS) $(BENCH_FILES) $(addprefix -v ,$(SIM_MODELS)) \
	  > $(BENCH_DIR)/files.f
	python3 -c "import json; [print(a) for a in json.load(open('design.json'))['bench']['plusargs'] or ['']]" \
	  > $(BENCH_DIR)/runs.txt
	run=0; while read -r args; do \
	  run=$$((run + 1)); log=$(BENCH_DIR)/run$$run.log; \
	  echo "bench run $$run: $${args:-default}"; \
	  $(SIM) sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) $(BENCH_SIM_OPTIONS) $$args > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep -E "^FIGURE" $$log; \
	  grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log || { tail -20 $$log; exit 1; }; \
	done < $(BENCH_DIR)/runs.txt
	touch $@

# the reset runs from random register values, in two states, as a chip powers up; the same runs with the kit's
# latch model must fail, because its output changes in the step of the clock edge that opens it
BENCH_RANDOM_RUNS := +test=reset_access +test=reset_core
BENCH_RANDOM_STARTS := 1 2
BENCH_RANDOM_DIR := $(BENCH_DIR)/random_start

.PHONY: bench-random-start
bench-random-start: $(BENCH_DIR)/pass
	@mkdir -p $(BENCH_RANDOM_DIR)
	@grep -v "^sim/sg13g2_dlhq_1.sv$$" $(BENCH_DIR)/files.f > $(BENCH_RANDOM_DIR)/kit_latch.f
	@! cmp -s $(BENCH_DIR)/files.f $(BENCH_RANDOM_DIR)/kit_latch.f || { echo "bench-random-start: no latch model in $(BENCH_DIR)/files.f"; exit 1; }
	@for files in own:$(BENCH_DIR)/files.f kit_latch:$(BENCH_RANDOM_DIR)/kit_latch.f; do \
	  name=$${files%%:*}; list=$${files#*:}; failed=0; \
	  for start in $(BENCH_RANDOM_STARTS); do \
	    for run in $(BENCH_RANDOM_RUNS); do \
	      log=$(BENCH_RANDOM_DIR)/$${name}_$${run#+test=}_$$start.log; \
	      $(SIM) sim -f $$list --top $(BENCH_TOP) $(BENCH_SIM_OPTIONS) --two-state=random:$$start \
	        --two-state-module $(TOP) $$run > $$log 2>&1; status=$$?; \
	      if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
	      else verdict=fail; failed=$$((failed + 1)); fi; \
	      echo "bench random start $$name $$run start $$start: $$verdict"; \
	      grep -m 2 "ERROR" $$log; \
	    done; \
	  done; \
	  if [ $$name = own ]; then test $$failed -eq 0 || exit 1; else test $$failed -gt 0 || exit 1; fi; \
	done

# design-for-test checks
DFT_DIR := $(BUILD)/dft
DFT_SIM_OPTIONS := --seed 1 --threads 4 --build-threads 4
SRAM_SIM_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_SIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# own models of the kit cells that the source instantiates, for the simulator runs on the source
RTL_CELL_MODELS := sim/sg13g2_slgcp_1.sv sim/sg13g2_dlhq_1.sv
milliseconds = $$(( ($$(date +%s%N) - $(1)) / 1000000 ))

.PHONY: four-state four-state-rtl four-state-rtl12 four-state-netlist four-state-fault four-state-final scan-sim scan-sim-pass scan-sim-fault
.PHONY: scan-sim-final
.NOTPARALLEL: four-state scan-sim scan-sim-final

# four-state reset check
FOUR_STATE_DIR := $(DFT_DIR)/four_state
FOUR_STATE_BENCH := tests/four_state/four_state_tb.sv
FOUR_STATE_FAULT_FILE := axil_slave.sv
FOUR_STATE_FAULT_LINE := axil_bvalid <= 1'b0;
FOUR_STATE_FAULT_PORT := axil_bvalid
# a design built for another element count than 16 is run as it stands, with the bench expecting that count
FOUR_STATE_ELEMENTS ?= 16
FOUR_STATE_BUILT = $(if $(filter-out 16,$(FOUR_STATE_ELEMENTS)),-G ELEMENTS=$(FOUR_STATE_ELEMENTS) -G OVERRIDE=0)

# name, design files, models, expected outcome (pass or fail)
define four_state_run
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' +define+FUNCTIONAL -nospecify $(2) $(addprefix -v ,$(3)) $(FOUR_STATE_BENCH) > $(FOUR_STATE_DIR)/$(1).f
	@start=$$(date +%s%N); \
	  $(SIM) sim -f $(FOUR_STATE_DIR)/$(1).f --top four_state_tb $(DFT_SIM_OPTIONS) $(FOUR_STATE_BUILT) $(5) > $(FOUR_STATE_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  echo "four-state $(1): exit $$status after $(call milliseconds,$$start) ms, expected to $(4)"; \
	  grep -E "^(resets released|[0-9]+ core cycles|FOUR-STATE)" $(FOUR_STATE_DIR)/$(1).log; \
	  grep "^FAIL" $(FOUR_STATE_DIR)/$(1).log | head -3; \
	  if [ $(4) = pass ]; then \
	    test $$status -eq 0 && grep -qx "FOUR-STATE PASS" $(FOUR_STATE_DIR)/$(1).log; \
	  else \
	    test $$status -ne 0 && grep -q "^FOUR-STATE FAIL" $(FOUR_STATE_DIR)/$(1).log \
	      && grep -q "$(FOUR_STATE_FAULT_PORT) is unknown" $(FOUR_STATE_DIR)/$(1).log; \
	  fi || { tail -5 $(FOUR_STATE_DIR)/$(1).log; echo "four-state $(1): FAIL"; exit 1; }
endef

four-state: four-state-rtl four-state-rtl12 four-state-netlist four-state-fault

four-state-rtl:
	$(call four_state_run,rtl,$(RTL_FILES) $(RTL_CELL_MODELS),$(SRAM_SIM_MODELS),pass)

# the smallest element count that the design accepts, elaborated and run the same way
four-state-rtl12:
	$(call four_state_run,rtl12,$(RTL_FILES) $(RTL_CELL_MODELS),$(SRAM_SIM_MODELS),pass,-G ELEMENTS=12)

four-state-netlist: $(SYNTH_NETLIST)
	$(call four_state_run,netlist,$(SYNTH_NETLIST),$(SRAM_SIM_MODELS) $(CELL_SIM_MODELS),pass)

# a copy of the source and of the netlist, each with the reset of one control register taken out, must fail
four-state-fault: $(SYNTH_NETLIST)
	rm -rf $(FOUR_STATE_DIR)/broken_rtl
	mkdir -p $(FOUR_STATE_DIR)/broken_rtl
	cp $(RTL_FILES) $(FOUR_STATE_DIR)/broken_rtl/
	sed -i "0,/$(FOUR_STATE_FAULT_LINE)/{//d}" $(FOUR_STATE_DIR)/broken_rtl/$(FOUR_STATE_FAULT_FILE)
	! cmp -s $(filter %/$(FOUR_STATE_FAULT_FILE),$(RTL_FILES)) $(FOUR_STATE_DIR)/broken_rtl/$(FOUR_STATE_FAULT_FILE) \
	  || { echo "four-state: no reset line '$(FOUR_STATE_FAULT_LINE)' in $(FOUR_STATE_FAULT_FILE)"; exit 1; }
	$(call four_state_run,broken_rtl,$(addprefix $(FOUR_STATE_DIR)/broken_rtl/,$(notdir $(RTL_FILES))) $(RTL_CELL_MODELS),$(SRAM_SIM_MODELS),fail)
	python3 tests/four_state/tie_reset.py $(SYNTH_NETLIST) $(FOUR_STATE_DIR)/broken_netlist.v $(FOUR_STATE_FAULT_PORT)
	$(call four_state_run,broken_netlist,$(FOUR_STATE_DIR)/broken_netlist.v,$(SRAM_SIM_MODELS) $(CELL_SIM_MODELS),fail)

# the routed netlist, with scan, clock trees and repairs, and a copy of it with the same register's reset tied off
FINAL_NETLIST = $(LAYOUT_DIR)/final.v

four-state-final: $(FINAL_NETLIST)
	$(call four_state_run,final,$(FINAL_NETLIST),$(SRAM_SIM_MODELS) $(CELL_SIM_MODELS),pass)
	python3 tests/four_state/tie_reset.py $(FINAL_NETLIST) $(FOUR_STATE_DIR)/broken_final.v $(FOUR_STATE_FAULT_PORT)
	$(call four_state_run,broken_final,$(FOUR_STATE_DIR)/broken_final.v,$(SRAM_SIM_MODELS) $(CELL_SIM_MODELS),fail)

# drain beat select from every counter value that a scan shift can leave, at every accepted element count
DRAIN_SELECT_DIR := $(DFT_DIR)/drain_select
DRAIN_SELECT_BENCH := tests/drain_select/drain_select_tb.sv
DRAIN_SELECT_SOURCE = $(filter %/drain_stream.sv,$(RTL_FILES))
DRAIN_SELECT_ELEMENTS := 12 13 14 15 16

# run name, drain source, element count, pass or fail
define drain_select_run
	@mkdir -p $(DRAIN_SELECT_DIR)
	@start=$$(date +%s%N); \
	  $(SIM) sim --top drain_select_tb $(DFT_SIM_OPTIONS) -G ELEMENTS=$(3) rtl/clock_gate.sv sim/sg13g2_slgcp_1.sv $(2) \
	    $(DRAIN_SELECT_BENCH) > $(DRAIN_SELECT_DIR)/$(1).log 2>&1; status=$$?; \
	  echo "drain-select $(1): exit $$status after $(call milliseconds,$$start) ms, expected to $(4)"; \
	  grep -E "^([0-9]+ elements|DRAIN-SELECT)" $(DRAIN_SELECT_DIR)/$(1).log; \
	  grep "^FAIL" $(DRAIN_SELECT_DIR)/$(1).log | head -4; \
	  if [ "$(4)" = pass ]; then \
	    test $$status -eq 0 && grep -qx "DRAIN-SELECT PASS" $(DRAIN_SELECT_DIR)/$(1).log; \
	  else \
	    test $$status -ne 0 && grep -q "^DRAIN-SELECT FAIL" $(DRAIN_SELECT_DIR)/$(1).log \
	      && ! grep "^FAIL" $(DRAIN_SELECT_DIR)/$(1).log | grep -qv "past\|unknown" \
	      && grep -q "count 6: drain_tdata is unknown" $(DRAIN_SELECT_DIR)/$(1).log \
	      && grep -q "count 7: drain_tdata is unknown" $(DRAIN_SELECT_DIR)/$(1).log; \
	  fi || { tail -5 $(DRAIN_SELECT_DIR)/$(1).log; echo "drain-select $(1): FAIL"; exit 1; }
endef

DRAIN_SELECT_RUNS := $(addprefix drain-select-elements,$(DRAIN_SELECT_ELEMENTS))
.PHONY: drain-select $(DRAIN_SELECT_RUNS)

$(DRAIN_SELECT_RUNS): drain-select-elements%:
	$(call drain_select_run,elements$*,$(DRAIN_SELECT_SOURCE),$*,pass)

# release 1.7's select, restored in a copy, leaves counts 6 and 7 unknown at 12 elements and must fail
drain-select: $(DRAIN_SELECT_RUNS)
	rm -rf $(DRAIN_SELECT_DIR)/release_1v7
	mkdir -p $(DRAIN_SELECT_DIR)/release_1v7
	cp $(DRAIN_SELECT_SOURCE) $(DRAIN_SELECT_DIR)/release_1v7/drain_stream.sv
	patch -s $(DRAIN_SELECT_DIR)/release_1v7/drain_stream.sv < tests/drain_select/release_1v7.patch
	$(call drain_select_run,release_1v7,$(DRAIN_SELECT_DIR)/release_1v7/drain_stream.sv,12,fail)

# scan shift simulation
# the chain lengths come from the stitching stage's report, one line a chain
SCAN_DIR := $(DFT_DIR)/scan_shift
SCAN_BENCH := tests/scan_shift/scan_shift_tb.sv
SCAN_REPORT = $(LAYOUT_DIR)/8_scan_chains.log
SCAN_CHAINS := 8
SCAN_FAULT_CHAIN := 3
SCAN_FAULT_DONOR := 5

# name, netlist, expected outcome (pass or fail)
define scan_run
	@printf '%s\n' +define+FUNCTIONAL -nospecify $(2) $(addprefix -v ,$(SRAM_SIM_MODELS) $(CELL_SIM_MODELS)) $(SCAN_BENCH) \
	  > $(SCAN_DIR)/$(1).f
	@start=$$(date +%s%N); \
	  $(SIM) sim -f $(SCAN_DIR)/$(1).f --top scan_shift_tb $(DFT_SIM_OPTIONS) $$(cat $(SCAN_DIR)/lengths.txt) \
	    > $(SCAN_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  echo "scan-sim $(1): exit $$status after $(call milliseconds,$$start) ms, expected to $(3)"; \
	  grep -E "^(chain [0-9]|[0-9]+ shift cycles|SCAN)" $(SCAN_DIR)/$(1).log; \
	  grep "^FAIL" $(SCAN_DIR)/$(1).log | head -5; \
	  if [ $(3) = pass ]; then \
	    test $$status -eq 0 && grep -qx "SCAN PASS" $(SCAN_DIR)/$(1).log \
	      && test $$(grep -c "^chain [0-9]*: length" $(SCAN_DIR)/$(1).log) -eq $(SCAN_CHAINS); \
	  else \
	    test $$status -ne 0 && grep -q "^SCAN FAIL" $(SCAN_DIR)/$(1).log \
	      && grep -q "^FAIL chain $(SCAN_FAULT_CHAIN):" $(SCAN_DIR)/$(1).log; \
	  fi || { tail -5 $(SCAN_DIR)/$(1).log; echo "scan-sim $(1): FAIL"; exit 1; }
endef

scan-sim: scan-sim-pass scan-sim-fault

$(SCAN_DIR)/lengths.txt: $(PLACED_NETLIST)
	@test -n "$(PLACED_NETLIST)" || { echo "scan-sim: the layout stages define no placed netlist" >&2; exit 1; }
	@mkdir -p $(SCAN_DIR)
	sed -nE 's/^scan chain ([0-9]+): clock [a-z_]+, ([0-9]+) registers$$/+chain\1=\2/p' $(SCAN_REPORT) > $@.new
	@test $$(wc -l < $@.new) -eq $(SCAN_CHAINS) \
	  || { echo "scan-sim: $(SCAN_REPORT) lists $$(wc -l < $@.new) chains, not $(SCAN_CHAINS)" >&2; rm -f $@.new; exit 1; }
	mv $@.new $@

scan-sim-pass: $(SCAN_DIR)/lengths.txt
	$(call scan_run,placed,$(PLACED_NETLIST),pass)

# a copy of the netlist in which the middle flop of one chain takes its scan input from another chain must fail
scan-sim-fault: $(SCAN_DIR)/lengths.txt
	python3 tests/scan_shift/break_chain.py $(PLACED_NETLIST) $(SCAN_DIR)/broken.v \
	  --chain $(SCAN_FAULT_CHAIN) --wrong-chain $(SCAN_FAULT_DONOR)
	$(call scan_run,broken,$(SCAN_DIR)/broken.v,fail)

# the routed netlist, after the clock tree, hold repair and the repairs after routing, with the same broken chain
scan-sim-final: $(SCAN_DIR)/lengths.txt $(FINAL_NETLIST)
	$(call scan_run,final,$(FINAL_NETLIST),pass)
	python3 tests/scan_shift/break_chain.py $(FINAL_NETLIST) $(SCAN_DIR)/broken_final.v \
	  --chain $(SCAN_FAULT_CHAIN) --wrong-chain $(SCAN_FAULT_DONOR)
	$(call scan_run,broken_final,$(SCAN_DIR)/broken_final.v,fail)

clean::
	rm -rf $(DFT_DIR)

# unknown-value reset test (tests/reset_x), run in four states on the source or a final netlist; the inputs and the
# broken copies are made by tests/reset_x/reset_x.mk
RESET_X_SIM_OPTIONS = --seed 1 --threads $(RESET_X_THREADS) --build-threads $(RESET_X_THREADS) --timescale 1ns/1ps

.PHONY: reset-x reset-x-fault

# name, design files, models, model folder, log, expected outcome: pass, check:NAME (that check must fail),
# only:NAME (that check must fail and every other pass), or elaborate (the simulation must stop before it runs,
# on the name RESET_X_FAULT_MISSING)
define reset_x_run
	@mkdir -p $(dir $(5))
	@printf '%s\n' +define+FUNCTIONAL -nospecify -I $(4) -I $(RESET_X_DIR)/tb $(2) $(addprefix -v ,$(3)) \
	  $(RESET_X_BENCH_FILES) tests/reset_x/reset_x_tb.sv > $(5).f
	@start=$$(date +%s%N); \
	  $(SIM) sim -f $(5).f --top reset_x_tb $(RESET_X_SIM_OPTIONS) $(RESET_X_ARGS) > $(5).log 2>&1; \
	  status=$$?; \
	  echo "reset-x $(1): exit $$status after $(call milliseconds,$$start) ms, expected to $(6)"; \
	  grep -E "^(reset-x (resets|unknown|check|bench|first|stopped)|RESET-X|BENCH (PASS|FAIL))" $(5).log; \
	  grep "^FAIL" $(5).log | head -5; \
	  case "$(6)" in \
	    pass) test $$status -eq 0 && grep -qx "RESET-X PASS" $(5).log && grep -qx "BENCH PASS" $(5).log ;; \
	    check:*) test $$status -ne 0 && grep -q "^RESET-X FAIL" $(5).log \
	      && grep -Eq "^reset-x check $(patsubst check:%,%,$(6)): [0-9]+ checked, [1-9][0-9]* failed" $(5).log ;; \
	    only:*) test $$status -ne 0 && grep -qx "RESET-X FAIL: $(patsubst only:%,%,$(6))" $(5).log \
	      && grep -Eq "^reset-x check $(patsubst only:%,%,$(6)): [0-9]+ checked, [1-9][0-9]* failed" $(5).log ;; \
	    elaborate) test $$status -ne 0 && ! grep -q "^RESET-X" $(5).log \
	      && grep -v warning $(5).log | grep -q "$(RESET_X_FAULT_MISSING)" && grep -m 3 "$(RESET_X_FAULT_MISSING)" $(5).log ;; \
	    *) false ;; \
	  esac || { tail -5 $(5).log; echo "reset-x $(1): FAIL"; exit 1; }
endef

reset-x: reset-x-inputs
	$(call reset_x_run,$(RESET_X_NAME) $(RESET_X_DESIGN) $(RESET_X_LOG),$(RESET_X_DESIGN_FILES),$(RESET_X_SIM_MODELS),$(RESET_X_MODEL_DIR),$(RESET_X_MODEL_DIR)/$(RESET_X_LOG),pass)

# a run that must fail exactly one check, RESET_X_EXPECT, and pass every other: the ready_p3 check of design
# review row P3 on release 1.4's source (RESET_X_SOURCE=release_1v4)
.PHONY: reset-x-expect
reset-x-expect: reset-x-inputs
	@test -n "$(RESET_X_EXPECT)" || { echo "$@: name the check that must fail with RESET_X_EXPECT" >&2; exit 1; }
	$(call reset_x_run,$(RESET_X_NAME) $(RESET_X_DESIGN) $(RESET_X_LOG) $(RESET_X_EXPECT),$(RESET_X_DESIGN_FILES),$(RESET_X_SIM_MODELS),$(RESET_X_MODEL_DIR),$(RESET_X_MODEL_DIR)/$(RESET_X_LOG)_$(RESET_X_EXPECT),only:$(RESET_X_EXPECT))

# the model refuses a list with no register, a list that names a register missing from the design stops the
# simulation, and each broken copy of the source fails the check that guards the rule it breaks
RESET_X_FAULT_MISSING := no_such_register
reset_x_fault_files = $(patsubst $(RESET_X_DIR)/rtl/%,$(RESET_X_FAULT_DIR)/$(1)/rtl/%,$(RESET_X_RTL_FILES)) $(RTL_CELL_MODELS)

reset-x-fault: reset-x-fault-inputs
	@if python3 tests/reset_x/reset_x_model.py --lists $(RESET_X_FAULT_DIR)/empty/lists.tsv $(RESET_X_TABLE_ARGS) \
	  --design source --out $(RESET_X_FAULT_DIR)/empty > $(RESET_X_FAULT_DIR)/empty/model.log 2>&1; then \
	  echo "reset-x empty: the model took a list with no register"; exit 1; fi; \
	  echo "reset-x empty: the model stops: $$(tail -1 $(RESET_X_FAULT_DIR)/empty/model.log)"; \
	  grep -q "lists no register" $(RESET_X_FAULT_DIR)/empty/model.log
	python3 tests/reset_x/reset_x_model.py --lists $(RESET_X_FAULT_DIR)/no_register/lists.tsv $(RESET_X_TABLE_ARGS) \
	  --design source --out $(RESET_X_FAULT_DIR)/no_register | tail -1
	$(call reset_x_run,no_register,$(RESET_X_RTL_FILES) $(RTL_CELL_MODELS),$(SRAM_SIM_MODELS),$(RESET_X_FAULT_DIR)/no_register,$(RESET_X_FAULT_DIR)/no_register/run,elaborate)
	$(call reset_x_run,ready,$(call reset_x_fault_files,ready),$(SRAM_SIM_MODELS),$(RESET_X_DIR)/source,$(RESET_X_FAULT_DIR)/ready/run,check:ready)
	$(call reset_x_run,link,$(call reset_x_fault_files,link),$(SRAM_SIM_MODELS),$(RESET_X_DIR)/source,$(RESET_X_FAULT_DIR)/link/run,check:link)
	$(call reset_x_run,drain,$(call reset_x_fault_files,drain),$(SRAM_SIM_MODELS),$(RESET_X_DIR)/source,$(RESET_X_FAULT_DIR)/drain/run,check:drain)
	$(call reset_x_run,sram,$(call reset_x_fault_files,sram),$(SRAM_SIM_MODELS),$(RESET_X_DIR)/source,$(RESET_X_FAULT_DIR)/sram/run,check:sram)
	$(call reset_x_run,command,$(call reset_x_fault_files,command),$(SRAM_SIM_MODELS),$(RESET_X_DIR)/source,$(RESET_X_FAULT_DIR)/command/run,check:command)
	$(call reset_x_run,response,$(call reset_x_fault_files,response),$(SRAM_SIM_MODELS),$(RESET_X_DIR)/source,$(RESET_X_FAULT_DIR)/response/run,check:response)
