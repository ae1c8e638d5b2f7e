# hand-off views: the timing model of each corner is written in a session of its own, from
# constraints without the driving cells, which the model would otherwise count into every arc
HANDOFF_NAME ?= dap_projector
HANDOFF_DIR = $(BUILD)/handoff/$(HANDOFF_NAME)
HANDOFF_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
HANDOFF_CORNERS := slow_1p08V_125C:final_slow typ_1p20V_25C:final fast_1p32V_m40C:final_fast

.PHONY: handoff-views
handoff-views: $(FINAL_FILES) $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final_timing.log flow/handoff.tcl flow/abstract_outline.py
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	grep -v set_driving_cell $(LAYOUT_SDC) > $(HANDOFF_DIR)/model.sdc
	@for entry in $(HANDOFF_CORNERS); do \
	  corner=$${entry%%:*}; spef=$${entry##*:}; \
	  echo "hand-off: timing model $$corner"; \
	  $(LAYOUT_ENV) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(LAYOUT_DIR)/$$spef.spef HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_SDC=$(HANDOFF_DIR)/model.sdc $(PNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	  test -s $(HANDOFF_DIR)/dap_projector_$$corner.lib || { echo "no timing model for $$corner"; exit 1; }; \
	  cp $(LAYOUT_DIR)/$$spef.spef $(HANDOFF_DIR)/dap_projector_$$corner.spef; \
	done
	python3 flow/abstract_outline.py $(HANDOFF_DIR)/abstract_raw.lef $(LAYOUT_DIR)/final.def $(HANDOFF_DIR)/dap_projector.lef \
	  --free TopMetal2
	rm $(HANDOFF_DIR)/abstract_raw.lef
	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/dap_projector.gds
	cp $(LAYOUT_SDC) $(HANDOFF_DIR)/func.sdc
	@test -s $(HANDOFF_SIGNOFF_REPORT) || { echo "no sign-off report $(HANDOFF_SIGNOFF_REPORT): run make signoff first"; exit 1; }
	cp $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_DIR)/signoff_report.json
	@python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  print('hand-off: sign-off report of', report['name'], 'with verdict', report['verdict'])" $(HANDOFF_DIR)/signoff_report.json
	cp $(SHIFT_SDC) $(HANDOFF_DIR)/shift.sdc
	rm $(HANDOFF_DIR)/model.sdc
	$(call handoff_readback,views,$(HANDOFF_DIR),pass)

# read-back of one revision's views: the abstract with its outline and pins, then each corner's timing model
# and parasitics on the final netlist, then the GDS
HANDOFF_CHECK_DIR = $(BUILD)/handoff_check/$(HANDOFF_NAME)
HANDOFF_CHECK_THREADS ?= 4
HANDOFF_CHECK_ENV = LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(LAYOUT_SDC) SHIFT_SDC=$(SHIFT_SDC) \
  LAYOUT_THREADS=$(HANDOFF_CHECK_THREADS) HANDOFF_BLOCK=$(TOP)
HANDOFF_CHECK_PARTS := abstract $(foreach entry,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(entry))))

# name, views folder, expected outcome (pass, or the items that must fail)
define handoff_readback
	@rm -rf $(HANDOFF_CHECK_DIR)/$(1)
	@mkdir -p $(HANDOFF_CHECK_DIR)/$(1)
	@status=0; \
	  for part in $(HANDOFF_CHECK_PARTS); do \
	    log=$(HANDOFF_CHECK_DIR)/$(1)/$$part.log; \
	    $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(2) HANDOFF_CHECK=$$part $(PNR) -exit flow/check_views.tcl > $$log 2>&1 \
	      && grep -qx "views check $$part: PASS" $$log || status=1; \
	    grep -E "^(ok|FAIL|views check)" $$log; \
	    grep -qE "^views check $$part: (PASS|FAIL)$$" $$log || { tail -5 $$log; echo "FAIL  $$part check ended early"; }; \
	  done; \
	  log=$(HANDOFF_CHECK_DIR)/$(1)/gds.log; \
	  $(LAYOUT_PYTHON) flow/check_gds.py --gds $(2)/$(TOP).gds --top $(TOP) --lef $(2)/$(TOP).lef \
	    --def $(LAYOUT_DIR)/final.def --map $(PLATFORM_DIR)/sg13g2.map > $$log 2>&1 \
	    && grep -qx "views check gds: PASS" $$log || status=1; \
	  grep -E "^(ok|FAIL|views check)" $$log || tail -5 $$log; \
	  echo "hand-off read-back $(1): exit $$status, expected to $(if $(filter pass,$(3)),pass,fail on $(3))"; \
	  if [ "$(3)" = pass ]; then \
	    test $$status -eq 0; \
	  else \
	    test $$status -ne 0 $(foreach item,$(filter-out pass,$(3)),&& grep -qE "^FAIL +$(item) " $(HANDOFF_CHECK_DIR)/$(1)/*.log); \
	  fi || { echo "hand-off read-back $(1): FAIL"; exit 1; }
endef

.PHONY: handoff-check handoff-check-fault handoff-compare handoff-model
handoff-check: flow/check_views.tcl flow/check_gds.py
	$(call handoff_readback,views,$(HANDOFF_DIR),pass)

# a copy with four views cut in half, and one with the block renamed in three, must fail on each of them
HANDOFF_FAULT_DIR = $(HANDOFF_CHECK_DIR)/faults
HANDOFF_RENAME = $(TOP)_quad

handoff-check-fault: flow/check_views.tcl flow/check_gds.py
	rm -rf $(HANDOFF_FAULT_DIR)
	mkdir -p $(HANDOFF_FAULT_DIR)/truncated $(HANDOFF_FAULT_DIR)/renamed
	for view in $(abspath $(HANDOFF_DIR))/*; do \
	  ln -s $$view $(HANDOFF_FAULT_DIR)/truncated/; \
	  ln -s $$view $(HANDOFF_FAULT_DIR)/renamed/; \
	done
	for view in $(TOP).lef $(TOP).gds $(TOP)_slow_1p08V_125C.spef $(TOP)_fast_1p32V_m40C.lib; do \
	  rm $(HANDOFF_FAULT_DIR)/truncated/$$view; \
	  head -c $$(( $$(stat -L -c %s $(HANDOFF_DIR)/$$view) / 2 )) $(HANDOFF_DIR)/$$view > $(HANDOFF_FAULT_DIR)/truncated/$$view; \
	done
	$(call handoff_readback,truncated,$(HANDOFF_FAULT_DIR)/truncated,lef gds spef liberty)
	rm $(HANDOFF_FAULT_DIR)/renamed/$(TOP).lef $(HANDOFF_FAULT_DIR)/renamed/$(TOP)_typ_1p20V_25C.lib $(HANDOFF_FAULT_DIR)/renamed/$(TOP).gds
	sed -E 's/^(MACRO|END|  FOREIGN) $(TOP)\b/\1 $(HANDOFF_RENAME)/' $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_FAULT_DIR)/renamed/$(TOP).lef
	sed 's/cell ("$(TOP)")/cell ("$(HANDOFF_RENAME)")/' $(HANDOFF_DIR)/$(TOP)_typ_1p20V_25C.lib > $(HANDOFF_FAULT_DIR)/renamed/$(TOP)_typ_1p20V_25C.lib
	$(LAYOUT_PYTHON) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().name = sys.argv[3]; layout.write(sys.argv[2])" \
	  $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_FAULT_DIR)/renamed/$(TOP).gds $(HANDOFF_RENAME)
	$(call handoff_readback,renamed,$(HANDOFF_FAULT_DIR)/renamed,lef gds liberty)
	rm -rf $(HANDOFF_FAULT_DIR)

# both revisions' abstracts and timing models must agree; a copy of the quad abstract with one pin moved
# 10 um along its edge must fail
HANDOFF_BASE_VIEWS = $(BUILD)/handoff/$(TOP)
HANDOFF_QUAD_VIEWS = $(BUILD)/handoff/$(TOP)_quad
HANDOFF_COMPARE_DIR = $(BUILD)/handoff_check/compare
HANDOFF_COMPARE_OPTIONS = --block $(TOP) --corners $(filter-out abstract,$(HANDOFF_CHECK_PARTS))

handoff-compare: flow/compare_views.py
	python3 flow/compare_views.py $(HANDOFF_BASE_VIEWS) $(HANDOFF_QUAD_VIEWS) $(HANDOFF_COMPARE_OPTIONS)
	rm -rf $(HANDOFF_COMPARE_DIR)/moved_pin
	mkdir -p $(HANDOFF_COMPARE_DIR)/moved_pin
	ln -s $(abspath $(HANDOFF_QUAD_VIEWS))/*.lib $(HANDOFF_COMPARE_DIR)/moved_pin/
	awk '!moved && $$1 == "RECT" { $$3 += 10; $$5 += 10; moved = 1 } 1' $(HANDOFF_QUAD_VIEWS)/$(TOP).lef \
	  > $(HANDOFF_COMPARE_DIR)/moved_pin/$(TOP).lef
	python3 flow/compare_views.py $(HANDOFF_BASE_VIEWS) $(HANDOFF_COMPARE_DIR)/moved_pin $(HANDOFF_COMPARE_OPTIONS) \
	  > $(HANDOFF_COMPARE_DIR)/moved_pin.log; \
	  status=$$?; grep -E "^(FAIL| {8})" $(HANDOFF_COMPARE_DIR)/moved_pin.log; \
	  echo "hand-off compare moved_pin: exit $$status, expected to fail on a pin shape"; \
	  test $$status -ne 0 && grep -qE "^FAIL +pins +shapes" $(HANDOFF_COMPARE_DIR)/moved_pin.log

# the timing models in a top that holds only the block, with the specification's port budgets, setup at the
# slow corner and hold at the fast one; the chip's registers are aligned with the block's mean register
# clock arrival, which is measured on the views of each corner. A chip that clocks its registers with the
# block's clock port instead must fail hold at the fast corner.
HANDOFF_MODEL_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODEL_DIR = $(HANDOFF_CHECK_DIR)/model
HANDOFF_MODEL_ENV = $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_DIR) MODEL_TOP=tests/model_top/model_top.v \
  MODEL_LIMITS=signoff/$(TOP).limits.toml

# name, corner, clock arrival file, expected outcome (pass, or a pattern of the items that must fail)
define handoff_model_run
	@$(HANDOFF_MODEL_ENV) HANDOFF_CORNER=$(2) MODEL_ARRIVAL=$(3) $(PNR) -exit flow/check_model.tcl \
	  > $(HANDOFF_MODEL_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E "^(clock|no functional budget|ok|FAIL|model check)" $(HANDOFF_MODEL_DIR)/$(1).log; \
	  echo "hand-off model $(1): exit $$status, expected to $(if $(filter pass,$(4)),pass,fail on $(4))"; \
	  if [ "$(4)" = pass ]; then \
	    test $$status -eq 0 && grep -qx "model check $(2): PASS" $(HANDOFF_MODEL_DIR)/$(1).log; \
	  else \
	    test $$status -ne 0 && grep -qE "^FAIL +$(4)" $(HANDOFF_MODEL_DIR)/$(1).log; \
	  fi || { tail -5 $(HANDOFF_MODEL_DIR)/$(1).log; echo "hand-off model $(1): FAIL"; exit 1; }
endef

handoff-model: flow/check_model.tcl flow/clock_arrival.tcl tests/model_top/model_top.v
	@rm -rf $(HANDOFF_MODEL_DIR)
	@mkdir -p $(HANDOFF_MODEL_DIR)
	@for corner in $(HANDOFF_MODEL_CORNERS); do \
	  $(HANDOFF_MODEL_ENV) HANDOFF_CORNER=$$corner ARRIVAL_FILE=$(HANDOFF_MODEL_DIR)/arrival_$$corner.txt \
	    $(PNR) -exit flow/clock_arrival.tcl > $(HANDOFF_MODEL_DIR)/arrival_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_MODEL_DIR)/arrival_$$corner.log; exit 1; }; \
	  grep "^clock arrival" $(HANDOFF_MODEL_DIR)/arrival_$$corner.log; \
	done
	$(call handoff_model_run,setup,$(firstword $(HANDOFF_MODEL_CORNERS)),$(HANDOFF_MODEL_DIR)/arrival_$(firstword $(HANDOFF_MODEL_CORNERS)).txt,pass)
	$(call handoff_model_run,hold,$(lastword $(HANDOFF_MODEL_CORNERS)),$(HANDOFF_MODEL_DIR)/arrival_$(lastword $(HANDOFF_MODEL_CORNERS)).txt,pass)
	@printf 'clk_core 0\nclk_bus 0\n' > $(HANDOFF_MODEL_DIR)/arrival_none.txt
	$(call handoff_model_run,unaligned,$(lastword $(HANDOFF_MODEL_CORNERS)),$(HANDOFF_MODEL_DIR)/arrival_none.txt,link\* input)

clean::
	rm -rf $(BUILD)/handoff_check

# drop-in: each revision's abstract and timing-model pins against the views of an earlier release, and its
# outline, macros, pins and grid against that release's final DEF; DROPIN_BUILD is that release's build folder
DROPIN_BUILD ?=

.PHONY: dropin-compare
dropin-compare: flow/compare_views.py flow/same_floorplan.py
	@test -n "$(DROPIN_BUILD)" || { echo "dropin-compare: set DROPIN_BUILD to the earlier release's build folder" >&2; exit 1; }
	python3 flow/compare_views.py $(DROPIN_BUILD)/handoff/$(TOP) $(HANDOFF_BASE_VIEWS) $(HANDOFF_COMPARE_OPTIONS)
	python3 flow/compare_views.py $(DROPIN_BUILD)/handoff/$(TOP)_quad $(HANDOFF_QUAD_VIEWS) $(HANDOFF_COMPARE_OPTIONS)
	python3 flow/same_floorplan.py $(DROPIN_BUILD)/layout/final.def $(BUILD)/layout/final.def
	python3 flow/same_floorplan.py $(DROPIN_BUILD)/layout_quad/final.def $(BUILD)/layout_quad/final.def
