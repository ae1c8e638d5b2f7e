# the hand-off takes both revisions' layouts as the stages built them (HANDOFF_SOURCE=release), or the changed
# layouts of a metal-only change (HANDOFF_SOURCE=eco, change HANDOFF_ECO)
HANDOFF_SOURCE ?= release
HANDOFF_ECO ?= reset_gates

# by revision: layout folder, and the sign-off folders and runs of the 118 and 130 MHz grades
ifeq ($(HANDOFF_SOURCE),eco)
HANDOFF_LAYOUT_base := $(BUILD)/metal_eco/$(HANDOFF_ECO)
HANDOFF_LAYOUT_quad := $(BUILD)/metal_eco/$(HANDOFF_ECO)_quad
HANDOFF_SIGNOFF_base := eco_$(HANDOFF_ECO) eco_$(HANDOFF_ECO)_130
HANDOFF_SIGNOFF_quad := eco_$(HANDOFF_ECO)_quad eco_$(HANDOFF_ECO)_quad_130
HANDOFF_RUNS_base := $(TOP)-eco $(TOP)_130-eco
HANDOFF_RUNS_quad := $(TOP)_quad-eco $(TOP)_quad_130-eco
# the changed layouts are read as they stand, so no layout is built first
HANDOFF_LAYOUTS :=
else ifeq ($(HANDOFF_SOURCE),release)
HANDOFF_LAYOUT_base := $(BUILD)/layout
HANDOFF_LAYOUT_quad := $(BUILD)/layout_quad
HANDOFF_SIGNOFF_base := $(TOP) $(TOP)_130
HANDOFF_SIGNOFF_quad := quad quad_130
HANDOFF_RUNS_base := $(TOP) $(TOP)_130
HANDOFF_RUNS_quad := $(TOP)_quad $(TOP)_quad_130
HANDOFF_LAYOUT_e12 := $(BUILD)/layout_e12
HANDOFF_SIGNOFF_e12 := e12 e12_130
HANDOFF_RUNS_e12 := $(TOP)_e12 $(TOP)_e12_130
HANDOFF_LAYOUTS := layout quad-layout e12-layout
else
$(error HANDOFF_SOURCE is eco or release, not $(HANDOFF_SOURCE))
endif

# each revision's targets run in a make of its own on the revision's layout; revision quad's layout stages need
# its own synthesis folders, and a changed layout needs none. ECO is cleared, so that no change is made again
HANDOFF_MAKE_base = $(MAKE) --no-print-directory LAYOUT_DIR=$(HANDOFF_LAYOUT_base) HANDOFF_NAME=$(TOP) ECO=
HANDOFF_MAKE_quad = $(if $(filter release,$(HANDOFF_SOURCE)),$(QUAD_MAKE),$(MAKE) --no-print-directory \
  LAYOUT_DIR=$(HANDOFF_LAYOUT_quad)) HANDOFF_NAME=$(TOP)_quad ECO=
HANDOFF_MAKE_e12 = $(E12_MAKE) HANDOFF_NAME=$(TOP)_e12 ECO=

# hand-off views: the timing model of each corner is written in a session of its own, from
# constraints without the driving cells, which the model would otherwise count into every arc.
# The models hold no clock period, so the one set written at the layout's period serves both speed grades
HANDOFF_NAME ?= dap_projector
HANDOFF_REVISION = $(if $(filter $(TOP)_quad,$(HANDOFF_NAME)),quad,$(if $(filter $(TOP)_e12,$(HANDOFF_NAME)),e12,base))
HANDOFF_DIR = $(BUILD)/handoff/$(HANDOFF_NAME)
HANDOFF_CORNERS := slow_1p08V_125C:final_slow typ_1p20V_25C:final fast_1p32V_m40C:final_fast

# speed grades: MHz, limits, the sign-off run and its report. Both grades are signed off on the one layout,
# and each gets its own functional constraints, with the period written in, and its own report
HANDOFF_SIGNOFF_REPORT_118 ?= $(BUILD)/signoff/$(word 1,$(HANDOFF_SIGNOFF_$(HANDOFF_REVISION)))/report.json
HANDOFF_SIGNOFF_REPORT_130 ?= $(BUILD)/signoff/$(word 2,$(HANDOFF_SIGNOFF_$(HANDOFF_REVISION)))/report.json
HANDOFF_GRADES = 118:$(HANDOFF_NAME):$(word 1,$(HANDOFF_RUNS_$(HANDOFF_REVISION))):$(HANDOFF_SIGNOFF_REPORT_118) \
  130:$(HANDOFF_NAME)_130:$(word 2,$(HANDOFF_RUNS_$(HANDOFF_REVISION))):$(HANDOFF_SIGNOFF_REPORT_130)
HANDOFF_GRADE_NUMBERS = $(foreach entry,$(HANDOFF_GRADES),$(word 1,$(subst :, ,$(entry))))
HANDOFF_GRADE_CONFIGS = $(foreach entry,$(HANDOFF_GRADES),$(word 1,$(subst :, ,$(entry))):$(word 2,$(subst :, ,$(entry))))
HANDOFF_GRADE_RUNS = $(foreach entry,$(HANDOFF_GRADES),$(word 1,$(subst :, ,$(entry))):$(word 3,$(subst :, ,$(entry))))

# views and checks of both revisions, and of the derivative of a release, which has its own outline and is
# compared with neither
.PHONY: handoff handoff-source
handoff: $(HANDOFF_LAYOUTS)
	$(HANDOFF_MAKE_base) handoff-views
	$(HANDOFF_MAKE_quad) handoff-views
	$(HANDOFF_MAKE_base) handoff-check-fault
	$(HANDOFF_MAKE_base) handoff-constraints-fault
	$(HANDOFF_MAKE_base) handoff-compare
	$(HANDOFF_MAKE_base) handoff-model
	$(HANDOFF_MAKE_quad) handoff-model
ifeq ($(HANDOFF_SOURCE),release)
	$(HANDOFF_MAKE_e12) handoff-views
	$(HANDOFF_MAKE_e12) handoff-check-fault
	$(HANDOFF_MAKE_e12) handoff-constraints-fault
	$(HANDOFF_MAKE_e12) handoff-model
endif

# both revisions must clock their registers alike, so that a chip takes either one. The changed layouts are also
# set against the layouts that the change was made on, for the chip's mean register arrival of each clock, and the
# release layouts against the layout folders of an earlier release that CLOCK_AGAINST names, base first, whose
# clock insertion logs are read as they stand. CLOCK_NAMES gives the column heads of this release and that one
CLOCK_AGAINST ?=
CLOCK_NAMES ?= this earlier

.PHONY: clock-agreement
ifeq ($(HANDOFF_SOURCE),release)
clock-agreement: clock-insertion quad-do-clock-insertion flow/clock_agreement.py
	python3 flow/clock_agreement.py $(HANDOFF_LAYOUT_base) $(HANDOFF_LAYOUT_quad) \
	  $(if $(strip $(CLOCK_AGAINST)),--against $(CLOCK_AGAINST) --names $(CLOCK_NAMES))
else
clock-agreement: flow/clock_agreement.py
	$(HANDOFF_MAKE_base) clock-insertion
	$(HANDOFF_MAKE_quad) clock-insertion
	$(MAKE) --no-print-directory clock-insertion LAYOUT_DIR=$(BUILD)/layout LAYOUT_FROZEN=1 ECO=
	$(MAKE) --no-print-directory clock-insertion LAYOUT_DIR=$(BUILD)/layout_quad LAYOUT_FROZEN=1 ECO=
	python3 flow/clock_agreement.py $(HANDOFF_LAYOUT_base) $(HANDOFF_LAYOUT_quad) \
	  --against $(BUILD)/layout $(BUILD)/layout_quad --names $(HANDOFF_ECO) unchanged
endif

# a revision's views come from the layout that HANDOFF_SOURCE names for it
handoff-source: layout-current
	@test "$(abspath $(LAYOUT_DIR))" = "$(abspath $(HANDOFF_LAYOUT_$(HANDOFF_REVISION)))" \
	  || { echo "hand-off: $(HANDOFF_NAME) takes $(HANDOFF_LAYOUT_$(HANDOFF_REVISION)) with HANDOFF_SOURCE=$(HANDOFF_SOURCE), not $(LAYOUT_DIR)" >&2; exit 1; }

.PHONY: handoff-views
handoff-views: handoff-source $(FINAL_FILES) $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final_timing.log flow/handoff.tcl \
  flow/abstract_outline.py
	@echo "hand-off: $(HANDOFF_NAME) from $(LAYOUT_DIR)"
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)/source.sha256
	@mkdir -p $(HANDOFF_DIR)
	grep -v set_driving_cell $(LAYOUT_SDC) > $(HANDOFF_DIR)/model.sdc
	@for entry in $(HANDOFF_CORNERS); do \
	  corner=$${entry%%:*}; spef=$${entry##*:}; \
	  echo "hand-off: timing model $$corner"; \
	  $(LAYOUT_ENV) LAYOUT_THREADS=$(HANDOFF_CHECK_THREADS) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(LAYOUT_DIR)/$$spef.spef \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_DIR)/model.sdc $(PNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	  test -s $(HANDOFF_DIR)/dap_projector_$$corner.lib || { echo "no timing model for $$corner"; exit 1; }; \
	  cp $(LAYOUT_DIR)/$$spef.spef $(HANDOFF_DIR)/dap_projector_$$corner.spef; \
	done
	python3 flow/abstract_outline.py $(HANDOFF_DIR)/abstract_raw.lef $(LAYOUT_DIR)/final.def $(HANDOFF_DIR)/dap_projector.lef \
	  --free TopMetal2
	rm $(HANDOFF_DIR)/abstract_raw.lef
	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/dap_projector.gds
	cp $(SHIFT_SDC) $(HANDOFF_DIR)/shift.sdc
	@mkdir -p $(HANDOFF_CHECK_DIR)
	sha256sum $(LAYOUT_DIR)/final.def > $(HANDOFF_CHECK_DIR)/source.sha256
	@for entry in $(HANDOFF_GRADES); do \
	  grade=$${entry%%:*}; run=$${entry#*:*:}; run=$${run%%:*}; report=$${entry#*:*:*:}; \
	  echo "hand-off: $$grade MHz grade, sign-off report signoff_$$grade.json"; \
	  test -s $$report || { echo "no sign-off report $$report of the run of $$run: run its sign-off first"; exit 1; }; \
	  cp $$report $(HANDOFF_DIR)/signoff_$$grade.json; \
	  python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	    print('hand-off: sign-off report of', report['name'], 'with verdict', report['verdict'])" $(HANDOFF_DIR)/signoff_$$grade.json; \
	done
	rm $(HANDOFF_DIR)/model.sdc
	$(MAKE) --no-print-directory handoff-constraints
	$(call handoff_readback,views,$(HANDOFF_DIR),pass)

# each grade's functional constraints as plain SDC, one file a corner, because sign-off times one corner a
# session and the block's constraints then pick each clock's reference register at that corner alone. The
# registers are picked on the hand-off netlist and parasitics in OpenROAD, the timer that sign-off uses, since
# OpenSTA alone counts the SRAM clock pins into the mean and picks others. OpenSTA alone then reads each file,
# with no file of the project and no sourcing allowed, and must give every port the same setup and hold slack
HANDOFF_CONSTRAINTS_DIR = $(HANDOFF_CHECK_DIR)/constraints
HANDOFF_SLACK_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_BLOCK=$(TOP)
STA ?= sta
handoff_period = $(shell python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(*[mode["vars"]["CORE_PERIOD"] for mode in modes if mode["name"] == "func"])' signoff/$(1).toml)

# grade, configuration; the corners run side by side, one thread each
define handoff_grade_constraints
	@echo "hand-off: $(1) MHz grade, reference registers and port slacks of $(FUNC_SDC) at $(call handoff_period,$(2)) ns"
	@pids=""; for corner in $(HANDOFF_CORNER_PARTS); do \
	  CORE_PERIOD=$(call handoff_period,$(2)) $(HANDOFF_SLACK_ENV) HANDOFF_CORNER=$$corner SLACK_SDC=$(FUNC_SDC) \
	    SLACK_PINS=$(HANDOFF_CONSTRAINTS_DIR)/$(1)_$$corner.pins SLACK_TABLE=$(HANDOFF_CONSTRAINTS_DIR)/$(1)_$$corner.block.tsv \
	    $(OPENROAD) -no_splash -threads 1 -exit flow/port_slacks.tcl > $(HANDOFF_CONSTRAINTS_DIR)/$(1)_$$corner.block.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(HANDOFF_CORNER_PARTS); do \
	  grep -E "^(reference|port slacks)" $(HANDOFF_CONSTRAINTS_DIR)/$(1)_$$corner.block.log \
	    || { tail -5 $(HANDOFF_CONSTRAINTS_DIR)/$(1)_$$corner.block.log; status=1; }; \
	done; \
	test $$status -eq 0
	@for corner in $(HANDOFF_CORNER_PARTS); do \
	  echo "hand-off: constraints func_$(1)_$$corner.sdc"; \
	  python3 flow/grade_constraints.py signoff/$(2).toml $(FUNC_SDC) $(1) $(HANDOFF_DIR)/func_$(1)_$$corner.sdc \
	    --corner $$corner --references $(HANDOFF_CONSTRAINTS_DIR)/$(1)_$$corner.pins || exit 1; \
	done
	$(call handoff_plain_slacks,$(HANDOFF_DIR),$(1),$(HANDOFF_CORNER_PARTS),pass,$(HANDOFF_CONSTRAINTS_DIR))

endef

# folder of the copies, grade, corners, expected outcome (pass, or the item that must fail), work folder;
# OpenSTA times each copy on the final netlist with the corner's Liberty and parasitics
define handoff_plain_slacks
	@pids=""; for corner in $(3); do \
	  $(HANDOFF_SLACK_ENV) HANDOFF_CORNER=$$corner SLACK_SDC=$(1)/func_$(2)_$$corner.sdc SLACK_PLAIN=1 \
	    SLACK_TABLE=$(5)/$(2)_$$corner.handoff.tsv \
	    $(STA) -no_splash -threads 1 -exit flow/port_slacks.tcl > $(5)/$(2)_$$corner.handoff.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	status=0; for corner in $(3); do \
	  log=$(5)/$(2)_$$corner.compare.log; \
	  if grep -q "^port slacks" $(5)/$(2)_$$corner.handoff.log; then \
	    python3 flow/compare_slacks.py $(HANDOFF_CONSTRAINTS_DIR)/$(2)_$$corner.block.tsv $(5)/$(2)_$$corner.handoff.tsv \
	      --name $(2)_$$corner > $$log 2>&1 || status=1; \
	  else \
	    { grep -E "^Error" $(5)/$(2)_$$corner.handoff.log || tail -3 $(5)/$(2)_$$corner.handoff.log; \
	      echo "FAIL  read       func_$(2)_$$corner.sdc does not read in OpenSTA alone"; \
	      echo "constraints compare $(2)_$$corner: FAIL"; } > $$log; \
	    status=1; \
	  fi; \
	  cat $$log; \
	done; \
	echo "hand-off constraints $(2) MHz: exit $$status, expected to $(if $(filter pass,$(4)),pass,fail on $(4))"; \
	if [ "$(4)" = pass ]; then \
	  test $$status -eq 0; \
	else \
	  test $$status -ne 0 && grep -qE "^FAIL +$(4) " $(5)/$(2)_*.compare.log; \
	fi || { echo "hand-off constraints $(2) MHz: FAIL"; exit 1; }
endef

.PHONY: handoff-constraints handoff-constraints-fault
handoff-constraints: flow/port_slacks.tcl flow/grade_constraints.py flow/compare_slacks.py
	rm -rf $(HANDOFF_CONSTRAINTS_DIR) $(HANDOFF_DIR)/func_*.sdc
	mkdir -p $(HANDOFF_CONSTRAINTS_DIR)
	$(foreach entry,$(HANDOFF_GRADE_CONFIGS),$(call handoff_grade_constraints,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry)))))

# a copy of one grade's file at one corner that still sources the helper must fail to read, and one whose
# budgets count from the clock port, as a chip would set them without the reference register, must fail on
# the slacks
HANDOFF_CONSTRAINTS_FAULT_DIR = $(HANDOFF_CONSTRAINTS_DIR)/faults
HANDOFF_FAULT_CORNER = $(firstword $(HANDOFF_CORNER_PARTS))

handoff-constraints-fault: flow/port_slacks.tcl flow/compare_slacks.py
	rm -rf $(HANDOFF_CONSTRAINTS_FAULT_DIR)
	mkdir -p $(HANDOFF_CONSTRAINTS_FAULT_DIR)/helper $(HANDOFF_CONSTRAINTS_FAULT_DIR)/unreferenced
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_DIR)/func_$(HANDOFF_FIRST_GRADE)_$(HANDOFF_FAULT_CORNER).sdc; } \
	  > $(HANDOFF_CONSTRAINTS_FAULT_DIR)/helper/func_$(HANDOFF_FIRST_GRADE)_$(HANDOFF_FAULT_CORNER).sdc
	$(call handoff_plain_slacks,$(HANDOFF_CONSTRAINTS_FAULT_DIR)/helper,$(HANDOFF_FIRST_GRADE),$(HANDOFF_FAULT_CORNER),read,$(HANDOFF_CONSTRAINTS_FAULT_DIR)/helper)
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(HANDOFF_DIR)/func_$(HANDOFF_FIRST_GRADE)_$(HANDOFF_FAULT_CORNER).sdc \
	  > $(HANDOFF_CONSTRAINTS_FAULT_DIR)/unreferenced/func_$(HANDOFF_FIRST_GRADE)_$(HANDOFF_FAULT_CORNER).sdc
	! grep -q reference_pin $(HANDOFF_CONSTRAINTS_FAULT_DIR)/unreferenced/func_$(HANDOFF_FIRST_GRADE)_$(HANDOFF_FAULT_CORNER).sdc
	$(call handoff_plain_slacks,$(HANDOFF_CONSTRAINTS_FAULT_DIR)/unreferenced,$(HANDOFF_FIRST_GRADE),$(HANDOFF_FAULT_CORNER),slack,$(HANDOFF_CONSTRAINTS_FAULT_DIR)/unreferenced)
	rm -rf $(HANDOFF_CONSTRAINTS_FAULT_DIR)

# read-back of one revision's views: the abstract with its outline and pins, then each grade's constraints
# and sign-off report, then each corner's timing model and parasitics on the final netlist, then the GDS
HANDOFF_CHECK_ROOT = $(BUILD)/handoff_check
HANDOFF_CHECK_DIR = $(HANDOFF_CHECK_ROOT)/$(HANDOFF_NAME)
HANDOFF_CHECK_THREADS ?= $(ANALYSIS_THREADS)
HANDOFF_CHECK_ENV = LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(LAYOUT_SDC) SHIFT_SDC=$(SHIFT_SDC) \
  LAYOUT_THREADS=$(HANDOFF_CHECK_THREADS) HANDOFF_BLOCK=$(TOP) HANDOFF_GRADES="$(HANDOFF_GRADE_CONFIGS)" \
  HANDOFF_RUNS="$(HANDOFF_GRADE_RUNS)"
HANDOFF_CORNER_PARTS := $(foreach entry,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(entry))))
HANDOFF_GRADE_PARTS = $(foreach grade,$(HANDOFF_GRADE_NUMBERS),$(addprefix grade_$(grade)_,$(HANDOFF_CORNER_PARTS)))
HANDOFF_CHECK_PARTS = abstract $(HANDOFF_GRADE_PARTS) $(HANDOFF_CORNER_PARTS)

# name, views folder, expected outcome (pass, or the items that must fail), parts if not all
define handoff_readback
	@rm -rf $(HANDOFF_CHECK_DIR)/$(1)
	@mkdir -p $(HANDOFF_CHECK_DIR)/$(1)
	@status=0; \
	  for part in $(or $(4),$(HANDOFF_CHECK_PARTS)); do \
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

# a copy with four views cut in half, one with the block renamed in three, one with the constraints and
# sign-off reports of two grades swapped, and one with the other revision's sign-off reports, must fail on each
# of them
HANDOFF_FAULT_DIR = $(HANDOFF_CHECK_DIR)/faults
HANDOFF_RENAME = $(TOP)_quad
HANDOFF_FIRST_GRADE = $(firstword $(HANDOFF_GRADE_NUMBERS))
HANDOFF_LAST_GRADE = $(lastword $(HANDOFF_GRADE_NUMBERS))
HANDOFF_OTHER_VIEWS = $(BUILD)/handoff/$(if $(filter quad,$(HANDOFF_REVISION)),$(TOP),$(TOP)_quad)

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
	mkdir -p $(HANDOFF_FAULT_DIR)/swapped
	for view in $(abspath $(HANDOFF_DIR))/*; do ln -s $$view $(HANDOFF_FAULT_DIR)/swapped/; done
	for view in $(addprefix func:_,$(addsuffix .sdc,$(HANDOFF_CORNER_PARTS))) signoff:.json; do \
	  name=$${view%%:*}; suffix=$${view#*:}; \
	  ln -sf $(abspath $(HANDOFF_DIR))/$${name}_$(HANDOFF_LAST_GRADE)$$suffix \
	    $(HANDOFF_FAULT_DIR)/swapped/$${name}_$(HANDOFF_FIRST_GRADE)$$suffix; \
	  ln -sf $(abspath $(HANDOFF_DIR))/$${name}_$(HANDOFF_FIRST_GRADE)$$suffix \
	    $(HANDOFF_FAULT_DIR)/swapped/$${name}_$(HANDOFF_LAST_GRADE)$$suffix; \
	done
	$(call handoff_readback,swapped,$(HANDOFF_FAULT_DIR)/swapped,sdc report,$(HANDOFF_GRADE_PARTS))
	mkdir -p $(HANDOFF_FAULT_DIR)/foreign
	for view in $(abspath $(HANDOFF_DIR))/*; do ln -s $$view $(HANDOFF_FAULT_DIR)/foreign/; done
	for grade in $(HANDOFF_GRADE_NUMBERS); do \
	  test -s $(HANDOFF_OTHER_VIEWS)/signoff_$$grade.json || { echo "no $(HANDOFF_OTHER_VIEWS)/signoff_$$grade.json"; exit 1; }; \
	  ln -sf $(abspath $(HANDOFF_OTHER_VIEWS))/signoff_$$grade.json $(HANDOFF_FAULT_DIR)/foreign/; \
	done
	$(call handoff_readback,foreign,$(HANDOFF_FAULT_DIR)/foreign,report,$(HANDOFF_GRADE_PARTS))
	rm -rf $(HANDOFF_FAULT_DIR)

# both revisions' abstracts and timing models must agree; a copy of the quad abstract with one pin moved
# 10 um along its edge must fail
HANDOFF_BASE_VIEWS = $(BUILD)/handoff/$(TOP)
HANDOFF_QUAD_VIEWS = $(BUILD)/handoff/$(TOP)_quad
HANDOFF_COMPARE_DIR = $(BUILD)/handoff_check/compare
HANDOFF_COMPARE_OPTIONS = --block $(TOP) --corners $(HANDOFF_CORNER_PARTS)

handoff-compare: flow/compare_views.py flow/liberty.py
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
	$(call compare_removed_arc,$(HANDOFF_BASE_VIEWS),$(HANDOFF_QUAD_VIEWS),$(HANDOFF_COMPARE_DIR)/removed_arc)

# reference views, views, work folder: a copy of the views with the first arc of one corner's model taken out
# must fail on that corner's arcs
HANDOFF_ARC_CORNER = $(firstword $(HANDOFF_CORNER_PARTS))

define compare_removed_arc
	rm -rf $(3) $(3).log
	mkdir -p $(3)
	ln -s $(abspath $(2))/$(TOP).lef $(abspath $(2))/*.lib $(3)/
	rm $(3)/$(TOP)_$(HANDOFF_ARC_CORNER).lib
	awk '!done && /^[ \t]*timing\(\) *\{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) { skip = 0; done = 1 }; next } 1' \
	  $(2)/$(TOP)_$(HANDOFF_ARC_CORNER).lib > $(3)/$(TOP)_$(HANDOFF_ARC_CORNER).lib
	python3 flow/compare_views.py $(1) $(3) $(HANDOFF_COMPARE_OPTIONS) > $(3).log; \
	  status=$$?; grep -E "^(FAIL| {8})" $(3).log; \
	  echo "views compare $(notdir $(3)): exit $$status, expected to fail on the arcs of $(HANDOFF_ARC_CORNER)"; \
	  test $$status -ne 0 && grep -qE "^FAIL +liberty +$(HANDOFF_ARC_CORNER) arcs" $(3).log
endef

# the timing models in a top that holds only the block, with the port budgets of each grade's limits, setup
# at the slow corner and hold at the fast one; the chip's registers are aligned with the block's mean register
# clock arrival, which is measured on the views of each corner. A chip that clocks its registers with the
# block's clock port instead must fail hold at the fast corner.
HANDOFF_MODEL_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODEL_DIR = $(HANDOFF_CHECK_DIR)/model
HANDOFF_MODEL_ENV = $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_DIR) MODEL_TOP=tests/model_top/model_top.v
handoff_grade_config = $(word 2,$(subst :, ,$(filter $(1):%,$(HANDOFF_GRADES))))

# name, corner, clock arrival file, expected outcome (pass, or a pattern of the items that must fail);
# the grade is the target's stem
define handoff_model_run
	@$(HANDOFF_MODEL_ENV) MODEL_LIMITS=signoff/$(call handoff_grade_config,$*).limits.toml HANDOFF_CORNER=$(2) \
	  MODEL_ARRIVAL=$(3) $(PNR) -exit flow/check_model.tcl > $(HANDOFF_MODEL_DIR)/$*/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E "^(clock|no functional budget|ok|FAIL|model check)" $(HANDOFF_MODEL_DIR)/$*/$(1).log; \
	  echo "hand-off model $* MHz $(1): exit $$status, expected to $(if $(filter pass,$(4)),pass,fail on $(4))"; \
	  if [ "$(4)" = pass ]; then \
	    test $$status -eq 0 && grep -qx "model check $(2): PASS" $(HANDOFF_MODEL_DIR)/$*/$(1).log; \
	  else \
	    test $$status -ne 0 && grep -qE "^FAIL +$(4)" $(HANDOFF_MODEL_DIR)/$*/$(1).log; \
	  fi || { tail -5 $(HANDOFF_MODEL_DIR)/$*/$(1).log; echo "hand-off model $* MHz $(1): FAIL"; exit 1; }
endef

handoff-model: $(addprefix handoff-model-,$(HANDOFF_GRADE_NUMBERS))

handoff-model-%: flow/check_model.tcl flow/clock_arrival.tcl tests/model_top/model_top.v
	@test -n "$(call handoff_grade_config,$*)" || { echo "hand-off model: no speed grade $*" >&2; exit 1; }
	@rm -rf $(HANDOFF_MODEL_DIR)/$*
	@mkdir -p $(HANDOFF_MODEL_DIR)/$*
	@echo "hand-off model $* MHz: limits signoff/$(call handoff_grade_config,$*).limits.toml, arrivals from $(FUNC_SDC)"
	@for corner in $(HANDOFF_MODEL_CORNERS); do \
	  $(HANDOFF_MODEL_ENV) HANDOFF_CORNER=$$corner HANDOFF_SDC=$(FUNC_SDC) \
	    CORE_PERIOD=$(call handoff_period,$(call handoff_grade_config,$*)) \
	    ARRIVAL_FILE=$(HANDOFF_MODEL_DIR)/$*/arrival_$$corner.txt \
	    $(PNR) -exit flow/clock_arrival.tcl > $(HANDOFF_MODEL_DIR)/$*/arrival_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_MODEL_DIR)/$*/arrival_$$corner.log; exit 1; }; \
	  grep "^clock arrival" $(HANDOFF_MODEL_DIR)/$*/arrival_$$corner.log; \
	done
	$(call handoff_model_run,setup,$(firstword $(HANDOFF_MODEL_CORNERS)),$(HANDOFF_MODEL_DIR)/$*/arrival_$(firstword $(HANDOFF_MODEL_CORNERS)).txt,pass)
	$(call handoff_model_run,hold,$(lastword $(HANDOFF_MODEL_CORNERS)),$(HANDOFF_MODEL_DIR)/$*/arrival_$(lastword $(HANDOFF_MODEL_CORNERS)).txt,pass)
	@printf 'clk_core 0\nclk_bus 0\n' > $(HANDOFF_MODEL_DIR)/$*/arrival_none.txt
	$(call handoff_model_run,unaligned,$(lastword $(HANDOFF_MODEL_CORNERS)),$(HANDOFF_MODEL_DIR)/$*/arrival_none.txt,link\* input)

clean::
	rm -rf $(BUILD)/handoff_check

# drop-in: each revision's abstract and timing-model pins and arcs against the views of an earlier release, and its
# outline, macros, pins, grid and spare places against that release's final DEF; DROPIN_BUILD is that release's
# build folder. Its layouts are by default those that the stages built, and DROPIN_LAYOUT_base and
# DROPIN_LAYOUT_quad name others, such as the changed layouts of a release that delivered a metal-only change.
# The spares that the layout takes beyond that release's must be those that its metal-only change reports taken,
# and none for a layout as the stages built it. Releases before 1.3 hold no spare cells, and a layout built again
# from a new source may place its spares elsewhere, so DROPIN_OPTIONS="--without spares" leaves their places out.
# make dropin-spares then states their change
DROPIN_BUILD ?=
DROPIN_LAYOUT_base ?= $(DROPIN_BUILD)/layout
DROPIN_LAYOUT_quad ?= $(DROPIN_BUILD)/layout_quad
DROPIN_VIEWS_base ?= $(DROPIN_BUILD)/handoff/$(TOP)
DROPIN_VIEWS_quad ?= $(DROPIN_BUILD)/handoff/$(TOP)_quad
DROPIN_OPTIONS ?=
# column heads of this release and the earlier one in the statements of make dropin-spares and dropin-arcs
DROPIN_NAMES ?= this earlier
DROPIN_DIR = $(HANDOFF_COMPARE_DIR)/dropin
DROPIN_FLOORPLAN = python3 flow/same_floorplan.py $(DROPIN_OPTIONS) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# the views in build/handoff must be those of the present layouts of HANDOFF_SOURCE
define dropin_views_current
	@test -n "$(DROPIN_BUILD)" || { echo "$@: set DROPIN_BUILD to the earlier release's build folder" >&2; exit 1; }
	@for name in $(TOP) $(TOP)_quad; do \
	  sha256sum --check --quiet $(HANDOFF_CHECK_ROOT)/$$name/source.sha256 \
	    || { echo "$@: $(BUILD)/handoff/$$name is not of the present layout, so run make handoff first" >&2; exit 1; }; \
	done
	@grep -q " $(HANDOFF_LAYOUT_base)/final.def$$" $(HANDOFF_CHECK_ROOT)/$(TOP)/source.sha256 \
	  && grep -q " $(HANDOFF_LAYOUT_quad)/final.def$$" $(HANDOFF_CHECK_ROOT)/$(TOP)_quad/source.sha256 \
	  || { echo "$@: the views in $(BUILD)/handoff are not of the layouts of HANDOFF_SOURCE=$(HANDOFF_SOURCE)" >&2; exit 1; }
endef

# revision
define dropin_floorplan
	$(if $(filter eco,$(HANDOFF_SOURCE)),sed -nE 's/^metal eco: taken +\S+ +(\S+) .*/\1/p' $(HANDOFF_LAYOUT_$(1))/metal_eco.log,true) \
	  > $(DROPIN_DIR)/taken_$(1).txt
	$(DROPIN_FLOORPLAN) --expect-taken $(DROPIN_DIR)/taken_$(1).txt $(DROPIN_LAYOUT_$(1))/final.def $(HANDOFF_LAYOUT_$(1))/final.def

endef

# a copy of the base layout's DEF with one spare moved by one site must fail on the spares, and a list of the
# spares taken with that free spare added must fail on the spares taken
define dropin_moved_spare
	awk '/^COMPONENTS /{ inside = 1 } /^END COMPONENTS/{ inside = 0 } \
	  inside && !moved && $$2 ~ /^spare_[0-9]+_/ && $$3 !~ /tie/ && $$5 == "FIXED" { $$7 += 480; moved = 1; print $$2 > "$(DROPIN_DIR)/moved_spare.txt" } 1' \
	  $(HANDOFF_LAYOUT_base)/final.def > $(DROPIN_DIR)/moved_spare.def
	$(DROPIN_FLOORPLAN) --expect-taken $(DROPIN_DIR)/taken_base.txt $(DROPIN_LAYOUT_base)/final.def $(DROPIN_DIR)/moved_spare.def \
	  > $(DROPIN_DIR)/moved_spare.log; \
	  status=$$?; grep -E "^(FAIL|  - |ok taken)" $(DROPIN_DIR)/moved_spare.log; \
	  echo "drop-in moved_spare: exit $$status, expected to fail on the spares"; \
	  test $$status -ne 0 && grep -q "^FAIL spares" $(DROPIN_DIR)/moved_spare.log
	rm $(DROPIN_DIR)/moved_spare.def
	cat $(DROPIN_DIR)/taken_base.txt $(DROPIN_DIR)/moved_spare.txt > $(DROPIN_DIR)/taken_wrong.txt
	$(DROPIN_FLOORPLAN) --expect-taken $(DROPIN_DIR)/taken_wrong.txt $(DROPIN_LAYOUT_base)/final.def $(HANDOFF_LAYOUT_base)/final.def \
	  > $(DROPIN_DIR)/taken_wrong.log; \
	  status=$$?; grep -E "^(FAIL|  spare)" $(DROPIN_DIR)/taken_wrong.log; \
	  echo "drop-in taken_wrong: exit $$status, expected to fail on the spares taken"; \
	  test $$status -ne 0 && grep -q "^FAIL taken" $(DROPIN_DIR)/taken_wrong.log
endef

define dropin_spares_left_out
	@echo "drop-in moved_spare: not run, since the spares are left out"
endef

.PHONY: dropin-compare
dropin-compare: flow/compare_views.py flow/liberty.py flow/same_floorplan.py flow/spare_use.py
	$(dropin_views_current)
	rm -rf $(DROPIN_DIR)
	mkdir -p $(DROPIN_DIR)
	python3 flow/compare_views.py $(DROPIN_VIEWS_base) $(HANDOFF_BASE_VIEWS) $(HANDOFF_COMPARE_OPTIONS)
	python3 flow/compare_views.py $(DROPIN_VIEWS_quad) $(HANDOFF_QUAD_VIEWS) $(HANDOFF_COMPARE_OPTIONS)
	$(call dropin_floorplan,base)
	$(call dropin_floorplan,quad)
	$(if $(filter spares,$(DROPIN_OPTIONS)),$(dropin_spares_left_out),$(dropin_moved_spare))
	$(call compare_removed_arc,$(DROPIN_VIEWS_base),$(HANDOFF_BASE_VIEWS),$(HANDOFF_COMPARE_DIR)/dropin_removed_arc)

# statement of each revision's spare and tie cells against the earlier release's layout: how many keep their place
# and master, how many moved or changed, and what became of every spare taken in either layout. It fails only where
# a DEF cannot be read or holds no spare, as a copy of the base layout's DEF without its spares and one that ends
# inside its components must show. A copy with one spare moved by one site must be stated with that spare moved,
# and pass
DROPIN_SPARES_DIR = $(HANDOFF_COMPARE_DIR)/dropin_spares
DROPIN_SPARES = python3 flow/spare_change.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --names $(DROPIN_NAMES)

# revision
define dropin_spare_change
	$(DROPIN_SPARES) $(DROPIN_LAYOUT_$(1))/final.def $(HANDOFF_LAYOUT_$(1))/final.def > $(DROPIN_SPARES_DIR)/$(1).rst; \
	  status=$$?; cat $(DROPIN_SPARES_DIR)/$(1).rst; test $$status -eq 0

endef

# damaged copy, text of the read's failure
define dropin_spares_damaged
	$(DROPIN_SPARES) $(DROPIN_LAYOUT_base)/final.def $(DROPIN_SPARES_DIR)/$(1).def > $(DROPIN_SPARES_DIR)/$(1).log; \
	  status=$$?; grep -E "^(FAIL|spare change)" $(DROPIN_SPARES_DIR)/$(1).log; \
	  echo "drop-in spares $(1): exit $$status, expected to fail on $(2)"; \
	  test $$status -ne 0 && grep -q "^FAIL  read: .*$(2)" $(DROPIN_SPARES_DIR)/$(1).log
	rm $(DROPIN_SPARES_DIR)/$(1).def
endef

.PHONY: dropin-spares
dropin-spares: flow/spare_change.py flow/spare_use.py
	@test -n "$(DROPIN_BUILD)" || { echo "$@: set DROPIN_BUILD to the earlier release's build folder" >&2; exit 1; }
	rm -rf $(DROPIN_SPARES_DIR)
	mkdir -p $(DROPIN_SPARES_DIR)
	$(call dropin_spare_change,base)
	$(call dropin_spare_change,quad)
	awk '/^COMPONENTS /{ inside = 1 } /^END COMPONENTS/{ inside = 0 } !(inside && $$1 == "-" && $$2 ~ /^spare_[0-9]+_/)' \
	  $(HANDOFF_LAYOUT_base)/final.def > $(DROPIN_SPARES_DIR)/no_spares.def
	$(call dropin_spares_damaged,no_spares,no spare cell)
	sed '/^END COMPONENTS/,$$d' $(HANDOFF_LAYOUT_base)/final.def > $(DROPIN_SPARES_DIR)/cut_components.def
	$(call dropin_spares_damaged,cut_components,no complete COMPONENTS section)
	awk '/^COMPONENTS /{ inside = 1 } /^END COMPONENTS/{ inside = 0 } \
	  inside && !moved && $$2 ~ /^spare_[0-9]+_/ && $$3 !~ /tie/ && $$5 == "FIXED" { $$7 += 480; moved = 1 } 1' \
	  $(HANDOFF_LAYOUT_base)/final.def > $(DROPIN_SPARES_DIR)/moved_spare.def
	$(DROPIN_SPARES) $(HANDOFF_LAYOUT_base)/final.def $(DROPIN_SPARES_DIR)/moved_spare.def > $(DROPIN_SPARES_DIR)/moved_spare.log; \
	  status=$$?; grep -E "^(FAIL|spare cells|  moved|spare change)" $(DROPIN_SPARES_DIR)/moved_spare.log; \
	  echo "drop-in spares moved_spare: exit $$status, expected to pass with one spare cell moved"; \
	  test $$status -eq 0 && grep -qE "^spare cells( +[0-9]+){3} +1 +0 +0 +0$$" $(DROPIN_SPARES_DIR)/moved_spare.log
	rm $(DROPIN_SPARES_DIR)/moved_spare.def

# the largest change of each port's delay and constraint tables at each corner against the earlier release's
# timing models, for the chip. It fails where an arc or table stands in one model only or a table cannot be read,
# as a copy of the base views with one arc taken out and one with a row of a table cut short must show
DROPIN_ARCS_DIR = $(HANDOFF_COMPARE_DIR)/dropin_arcs
DROPIN_ARCS = python3 flow/arc_change.py --block $(TOP) --corners $(HANDOFF_CORNER_PARTS) --names $(DROPIN_NAMES)

# revision, views of this release
define dropin_arc_change
	$(DROPIN_ARCS) $(DROPIN_VIEWS_$(1)) $(2) > $(DROPIN_ARCS_DIR)/$(1).rst; \
	  status=$$?; cat $(DROPIN_ARCS_DIR)/$(1).rst; test $$status -eq 0

endef

# damaged copy, what must fail at the first corner
define dropin_arcs_damaged
	$(DROPIN_ARCS) $(DROPIN_VIEWS_base) $(DROPIN_ARCS_DIR)/$(1) > $(DROPIN_ARCS_DIR)/$(1).log; \
	  status=$$?; grep -E "^(FAIL|arc change:)" $(DROPIN_ARCS_DIR)/$(1).log; \
	  echo "drop-in arcs $(1): exit $$status, expected to fail on $(2) at $(HANDOFF_ARC_CORNER)"; \
	  test $$status -ne 0 && grep -qE "^FAIL  $(HANDOFF_ARC_CORNER) $(2)" $(DROPIN_ARCS_DIR)/$(1).log
	rm -rf $(DROPIN_ARCS_DIR)/$(1)
endef

.PHONY: dropin-arcs
dropin-arcs: flow/arc_change.py flow/liberty.py
	$(dropin_views_current)
	rm -rf $(DROPIN_ARCS_DIR)
	mkdir -p $(DROPIN_ARCS_DIR)/removed_arc $(DROPIN_ARCS_DIR)/cut_row
	$(call dropin_arc_change,base,$(HANDOFF_BASE_VIEWS))
	$(call dropin_arc_change,quad,$(HANDOFF_QUAD_VIEWS))
	ln -s $(abspath $(HANDOFF_BASE_VIEWS))/*.lib $(DROPIN_ARCS_DIR)/removed_arc/
	ln -s $(abspath $(HANDOFF_BASE_VIEWS))/*.lib $(DROPIN_ARCS_DIR)/cut_row/
	rm $(DROPIN_ARCS_DIR)/removed_arc/$(TOP)_$(HANDOFF_ARC_CORNER).lib $(DROPIN_ARCS_DIR)/cut_row/$(TOP)_$(HANDOFF_ARC_CORNER).lib
	awk '!done && /^[ \t]*timing\(\) *\{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) { skip = 0; done = 1 }; next } 1' \
	  $(HANDOFF_BASE_VIEWS)/$(TOP)_$(HANDOFF_ARC_CORNER).lib > $(DROPIN_ARCS_DIR)/removed_arc/$(TOP)_$(HANDOFF_ARC_CORNER).lib
	$(call dropin_arcs_damaged,removed_arc,arcs: .* only in the earlier model)
	awk '!done && /^[ \t]*values\("[^"]*,[^"]*"/ { sub(/,[^,"]*"/, "\""); done = 1 } 1' \
	  $(HANDOFF_BASE_VIEWS)/$(TOP)_$(HANDOFF_ARC_CORNER).lib > $(DROPIN_ARCS_DIR)/cut_row/$(TOP)_$(HANDOFF_ARC_CORNER).lib
	$(call dropin_arcs_damaged,cut_row,read: .* values in)

# line by line, each revision's final DEF and netlist against the earlier release's, for a release that builds the
# earlier layouts again unchanged. It fails on any line that differs, as the base DEF against a copy of itself with one
# component moved by one site must show
DROPIN_FILES_DIR = $(HANDOFF_COMPARE_DIR)/dropin_files
# earlier file, this file, name
define dropin_same_file
	@diff $(1) $(2) > $(DROPIN_FILES_DIR)/$(3).diff; status=$$?; \
	  lines=$$(grep -c '^[<>]' $(DROPIN_FILES_DIR)/$(3).diff); \
	  echo "drop-in files $(3): $$(wc -l < $(2)) lines, $$lines lines differ"; \
	  test $$status -eq 0
endef

.PHONY: dropin-files
dropin-files:
	@test -n "$(DROPIN_BUILD)" || { echo "$@: set DROPIN_BUILD to the earlier release's build folder" >&2; exit 1; }
	@rm -rf $(DROPIN_FILES_DIR)
	@mkdir -p $(DROPIN_FILES_DIR)
	$(call dropin_same_file,$(DROPIN_LAYOUT_base)/final.def,$(HANDOFF_LAYOUT_base)/final.def,base_def)
	$(call dropin_same_file,$(DROPIN_LAYOUT_base)/final.v,$(HANDOFF_LAYOUT_base)/final.v,base_netlist)
	$(call dropin_same_file,$(DROPIN_LAYOUT_quad)/final.def,$(HANDOFF_LAYOUT_quad)/final.def,quad_def)
	$(call dropin_same_file,$(DROPIN_LAYOUT_quad)/final.v,$(HANDOFF_LAYOUT_quad)/final.v,quad_netlist)
	@awk '/^COMPONENTS /{ inside = 1 } /^END COMPONENTS/{ inside = 0 } \
	  inside && !moved && $$1 == "-" && $$5 == "PLACED" { $$7 += 480; moved = 1 } 1' \
	  $(HANDOFF_LAYOUT_base)/final.def > $(DROPIN_FILES_DIR)/moved_cell.def
	@! $(MAKE) --no-print-directory dropin-same-file DROPIN_SAME_BEFORE=$(HANDOFF_LAYOUT_base)/final.def \
	  DROPIN_SAME_AFTER=$(DROPIN_FILES_DIR)/moved_cell.def DROPIN_SAME_NAME=moved_cell \
	  || { echo "drop-in files: a DEF with one cell moved was taken as equal"; exit 1; }
	@echo "drop-in files moved_cell: failed, as it must"
	@rm $(DROPIN_FILES_DIR)/moved_cell.def

.PHONY: dropin-same-file
dropin-same-file:
	$(call dropin_same_file,$(DROPIN_SAME_BEFORE),$(DROPIN_SAME_AFTER),$(DROPIN_SAME_NAME))
