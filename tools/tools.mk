SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQCHECK = eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>&1)
SIM_VERSION := $(shell $(SIM) --version 2>&1)

# synthesis
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(RTL_FILES))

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
EQ_INPUTS = $(RTL_FILES) $(EQ_NETLIST) $(SYNTH_DIR)/stages/ladder.txt tools/tools.mk

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) FORCE
	$(call stamp,$(EQ_INPUTS),$(EQCHECK_VERSION) $(SYNTH_VERSION) $(EQ_NETLIST))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	rm -rf $(EQ_REAL)/in $(EQ_REAL)/pass $(EQ_REAL)/eq.log $(EQ_REAL)/report.json
	mkdir -p $(EQ_REAL)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_REAL)/in/ref.findings -o $(EQ_REAL)/in/ref.v $(RTL_FILES) > $(EQ_REAL)/ref.log 2>&1 \
	  || { cat $(EQ_REAL)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQ_REAL)/in/st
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
	  "hints: ['in/st']" \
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
$(BENCH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(BENCH_FILES) design.json tools/tools.mk,$(SIM_VERSION) $(RTL_FILES) $(BENCH_FILES))

$(BENCH_DIR)/pass: $(BENCH_DIR)/inputs.sha256
	rm -f $@
	printf '%s\n' $(addprefix -I ,$(BENCH_INC)) $(RTL_FILES) $(BENCH_FILES) $(addprefix -v ,$(SIM_MODELS)) > $(BENCH_DIR)/files.f
	python3 -c "import json; [print(a) for a in json.load(open('design.json'))['bench']['plusargs'] or ['']]" \
	  > $(BENCH_DIR)/runs.txt
	run=0; while read -r args; do \
	  run=$$((run + 1)); log=$(BENCH_DIR)/run$$run.log; \
	  echo "bench run $$run: $${args:-default}"; \
	  $(SIM) sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed 1 -nospecify $$args > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep -E "^FIGURE" $$log; \
	  grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log || { tail -20 $$log; exit 1; }; \
	done < $(BENCH_DIR)/runs.txt
	touch $@
