# SRAM access count: the bench's workload run on the source at 16 and 12 elements, with a monitor bound into the
# top that names the cause of every cycle in which a macro is enabled. MACRO_ACCESS_SOURCE is the folder of the
# source, which the 12-element copy takes with only the top's element count changed
BUILD ?= build
SIM ?= poppy
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_ACCESS_SOURCE ?= rtl
MACRO_ACCESS_DIR := $(BUILD)/macro_access
MACRO_ACCESS_TOP := dap_projector
MACRO_ACCESS_ARGS := +test=workload +period_ns=8.474
MACRO_ACCESS_SIM_OPTIONS := --seed 1 --timescale 1ns/1ps -nospecify

macro_access_design = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")
MACRO_ACCESS_RTL := $(patsubst rtl/%,$(MACRO_ACCESS_SOURCE)/%,$(call macro_access_design,d['files']))
MACRO_ACCESS_RTL12 := $(patsubst rtl/%,$(MACRO_ACCESS_DIR)/e12/rtl/%,$(call macro_access_design,d['files']))
MACRO_ACCESS_BENCH := $(call macro_access_design,d['bench']['files'])
MACRO_ACCESS_INC := $(call macro_access_design,d['bench']['inc'])
MACRO_ACCESS_CELLS := sim/sg13g2_slgcp_1.sv sim/sg13g2_dlhq_1.sv
MACRO_ACCESS_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                       $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                       $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                       $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MACRO_ACCESS_MONITOR := tests/macro_access/macro_access_monitor.sv tests/macro_access/macro_access_bind.sv

.PHONY: macro-access macro-access-fault
.NOTPARALLEL: macro-access macro-access-fault

# the top's default element count is the only change, and exactly one line must take it
$(MACRO_ACCESS_DIR)/e12/rtl.done: $(MACRO_ACCESS_RTL)
	rm -rf $(MACRO_ACCESS_DIR)/e12/rtl $@
	mkdir -p $(MACRO_ACCESS_DIR)/e12/rtl
	cp -p $(MACRO_ACCESS_RTL) $(MACRO_ACCESS_DIR)/e12/rtl/
	sed -i 's/^\(  parameter int NUM_ELEMENTS = \)16$$/\112/' $(MACRO_ACCESS_DIR)/e12/rtl/$(MACRO_ACCESS_TOP).sv
	test "$$(diff $(MACRO_ACCESS_SOURCE)/$(MACRO_ACCESS_TOP).sv $(MACRO_ACCESS_DIR)/e12/rtl/$(MACRO_ACCESS_TOP).sv | grep -c '^>')" -eq 1
	grep -qx '  parameter int NUM_ELEMENTS = 12' $(MACRO_ACCESS_DIR)/e12/rtl/$(MACRO_ACCESS_TOP).sv
	touch $@

# name, source files, extra options, expected outcome (pass, or fail with an unclassified cycle)
define macro_access_run
	@mkdir -p $(MACRO_ACCESS_DIR)/$(1)
	@rm -f $(MACRO_ACCESS_DIR)/$(1)/run.log $(MACRO_ACCESS_DIR)/$(1)/trace.txt
	@printf '%s\n' $(addprefix -I ,$(MACRO_ACCESS_INC)) $(2) $(MACRO_ACCESS_CELLS) $(MACRO_ACCESS_BENCH) \
	  $(MACRO_ACCESS_MONITOR) $(addprefix -v ,$(MACRO_ACCESS_MODELS)) > $(MACRO_ACCESS_DIR)/$(1)/files.f
	@start=$$(date +%s%N); \
	  $(SIM) sim -f $(MACRO_ACCESS_DIR)/$(1)/files.f --top dap_projector_tb $(MACRO_ACCESS_SIM_OPTIONS) $(3) \
	    $(MACRO_ACCESS_ARGS) +macro_trace=$(MACRO_ACCESS_DIR)/$(1)/trace.txt > $(MACRO_ACCESS_DIR)/$(1)/run.log 2>&1; \
	  status=$$?; \
	  echo "macro-access $(1): exit $$status after $$(( ($$(date +%s%N) - $$start) / 1000000 )) ms, expected to $(4)"; \
	  grep -E "^(MACRO ACCESS (EDGES|SLOTS|UNKNOWN|PASS|FAIL)|BENCH (PASS|FAIL))" $(MACRO_ACCESS_DIR)/$(1)/run.log; \
	  grep -m 3 "macro access unclassified" $(MACRO_ACCESS_DIR)/$(1)/run.log; \
	  if [ $(4) = pass ]; then \
	    test $$status -eq 0 && grep -qx "BENCH PASS" $(MACRO_ACCESS_DIR)/$(1)/run.log \
	      && grep -qx "MACRO ACCESS PASS" $(MACRO_ACCESS_DIR)/$(1)/run.log; \
	  else \
	    test $$status -ne 0 && grep -q "^MACRO ACCESS FAIL" $(MACRO_ACCESS_DIR)/$(1)/run.log \
	      && grep -q "macro access unclassified: .* u_image\[0\] read, no cause in the table" $(MACRO_ACCESS_DIR)/$(1)/run.log; \
	  fi || { tail -5 $(MACRO_ACCESS_DIR)/$(1)/run.log; echo "macro-access $(1): FAIL"; exit 1; }
endef

macro-access: $(MACRO_ACCESS_DIR)/e12/rtl.done
	$(call macro_access_run,e16,$(MACRO_ACCESS_RTL),,pass)
	$(call macro_access_run,e12,$(MACRO_ACCESS_RTL12),,pass)
	python3 tests/macro_access/macro_access_table.py \
	  --run 16 $(MACRO_ACCESS_DIR)/e16/run.log $(MACRO_ACCESS_DIR)/e16/trace.txt \
	  --run 12 $(MACRO_ACCESS_DIR)/e12/run.log $(MACRO_ACCESS_DIR)/e12/trace.txt \
	  > $(MACRO_ACCESS_DIR)/table.txt || { cat $(MACRO_ACCESS_DIR)/table.txt; exit 1; }
	@cat $(MACRO_ACCESS_DIR)/table.txt

# a monitor whose table has lost the drain read must stop on the first drain
macro-access-fault:
	$(call macro_access_run,fault,$(MACRO_ACCESS_RTL),+define+MACRO_ACCESS_FAULT,fail)
