TOP := dap_projector
BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_130_CONFIG := signoff/$(TOP)_130.toml

# sources
design = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")
DESIGN_FILES := $(call design,d['files'])
DESIGN_BENCH_TOP := $(call design,[d['bench']['top']])
DESIGN_BENCH_FILES := $(call design,d['bench']['files'])
DESIGN_BENCH_INC := $(call design,d['bench']['inc'])
RTL_FILES ?= $(DESIGN_FILES)
BENCH_TOP ?= $(DESIGN_BENCH_TOP)
BENCH_FILES ?= $(DESIGN_BENCH_FILES)
BENCH_INC ?= $(DESIGN_BENCH_INC)
SIM_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# constraints
FUNC_SDC := constraints/func.sdc
# core period of the speed grade that synthesis and layout close. Both revisions are laid out once, for
# 130 MHz, and the same layouts are signed off at 118 MHz as well
CORE_PERIOD ?= 7.692
export CORE_PERIOD

# build folders
SYNTH_DIR := $(BUILD)/synth
EQ_DIR := $(BUILD)/eq
BENCH_DIR := $(BUILD)/bench
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# content stamps
# a stage runs again when the content of its inputs changes, not their dates
comma := ,
space := $(subst ,, )
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth eq early bench test signoff signoff-quick clean FORCE
all: synth

-include flow/layout.mk
-include flow/handoff.mk

# equivalence proves the last netlist of the placement flow once it exists, and the synthesized one before
EQ_NETLIST = $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))

include tools/tools.mk
include tools/macro_access.mk

synth: $(SYNTH_NETLIST)

eq: $(EQ_DIR)/pass

# the routed netlist, proved in a folder of its own against the placed netlist, which make eq proves against the
# source. Proved against the source directly, quad's routed netlist left the quadratic term's product undecided
# within the budget, because the routed repair restructures gates in its cone
.PHONY: eq-final
eq-final: $(LAYOUT_DIR)/final.v eq
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(LAYOUT_DIR)/final.v EQ_GOLDEN_NETLIST=$(PLACED_NETLIST) \
	  EQ_DIR=$(EQ_DIR)_final

bench: $(BENCH_DIR)/pass

# the two grades of one layout side by side, each with its own folder and log; configurations 118 and 130 MHz,
# then their folders
define signoff_grades
	@mkdir -p $(dir $(3)) $(dir $(4))
	@rm -f $(3).log $(4).log
	@signoff run $(1) -j 7 --out $(3) $(SIGNOFF_ARGS) > $(3).log 2>&1 & first=$$!; \
	  signoff run $(2) -j 7 --out $(4) $(SIGNOFF_ARGS) > $(4).log 2>&1 & second=$$!; \
	  wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	  tail -1 $(3).log; tail -1 $(4).log; \
	  test $$first_status -eq 0 && test $$second_status -eq 0
endef

# six configurations in two waves of three, five threads each: configuration and arguments, then folder, six
# times, the 118 MHz grades first. Six side by side needed more than the machine's 47 GB, and one was stopped
define signoff_six
	@mkdir -p $(BUILD)/signoff
	@rm -f $(2).log $(4).log $(6).log $(8).log $(10).log $(12).log
	@status=0; \
	  for wave in "$(1):$(2) $(5):$(6) $(9):$(10)" "$(3):$(4) $(7):$(8) $(11):$(12)"; do \
	    pids=""; \
	    for entry in $$wave; do \
	      config=$${entry%%:*}; folder=$${entry#*:}; \
	      signoff run $$config -j 5 --out $$folder $(SIGNOFF_ARGS) > $$folder.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for job in $$pids; do wait $$job || status=1; done; \
	  done; \
	  tail -q -n 1 $(2).log $(4).log $(6).log $(8).log $(10).log $(12).log; \
	  test $$status -eq 0
endef

# four configurations side by side, four threads each: configuration and arguments, then folder, four times
define signoff_four
	@mkdir -p $(BUILD)/signoff
	@rm -f $(2).log $(4).log $(6).log $(8).log
	@signoff run $(1) -j 4 --out $(2) $(SIGNOFF_ARGS) > $(2).log 2>&1 & first=$$!; \
	  signoff run $(3) -j 4 --out $(4) $(SIGNOFF_ARGS) > $(4).log 2>&1 & second=$$!; \
	  signoff run $(5) -j 4 --out $(6) $(SIGNOFF_ARGS) > $(6).log 2>&1 & third=$$!; \
	  signoff run $(7) -j 4 --out $(8) $(SIGNOFF_ARGS) > $(8).log 2>&1 & fourth=$$!; \
	  status=0; \
	  for job in $$first $$second $$third $$fourth; do wait $$job || status=1; done; \
	  tail -q -n 1 $(2).log $(4).log $(6).log $(8).log; \
	  test $$status -eq 0
endef

# the quad and e12 configurations name the copied source, so their design checks follow the copy; the
# derivative's bench runs at 12 elements, which the testbench reads from the ID register
signoff-quick: quad-rtl e12-rtl
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/quick
	signoff run $(SIGNOFF_130_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/quick_130
	signoff run $(QUAD_CONFIG) --only lock,design -j 4 --out $(BUILD)/signoff/quick_quad
	signoff run $(QUAD_130_CONFIG) --only lock,design -j 4 --out $(BUILD)/signoff/quick_quad_130
	signoff run $(E12_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/quick_e12
	signoff run $(E12_130_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/quick_e12_130

early:
	@test -n "$(PLACED_DEF)" || { echo "early: no placed DEF, the layout stages define none yet" >&2; exit 1; }
	$(MAKE) $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)
	signoff run $(SIGNOFF_130_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early_130

ifeq ($(wildcard flow/layout.mk),)
place floorplan-check layout:
	@echo "$@: the layout stages (flow/layout.mk) do not exist yet" >&2
	@exit 1
endif

# revision quad: the final RTL drop is patched into a copy of the source and laid out by the same stages
# in a folder of its own, with the base's outline, macros, pins and grid
QUAD_DIR := $(BUILD)/quad
QUAD_LAYOUT_DIR := $(BUILD)/layout_quad
QUAD_CONFIG := signoff/$(TOP)_quad.toml
QUAD_130_CONFIG := signoff/$(TOP)_quad_130.toml
QUAD_RTL_FILES := $(patsubst rtl/%,$(QUAD_DIR)/rtl/%,$(DESIGN_FILES))
QUAD_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(QUAD_DIR)/synth LAYOUT_DIR=$(QUAD_LAYOUT_DIR) \
  EQ_DIR=$(QUAD_DIR)/eq BENCH_DIR=$(QUAD_DIR)/bench DFT_DIR=$(QUAD_DIR)/dft RTL_FILES="$(QUAD_RTL_FILES)" \
  SIGNOFF_CONFIG=$(QUAD_CONFIG) POWER_SIGNOFF_DIR=$(BUILD)/signoff/quad

$(QUAD_DIR)/rtl.done: $(wildcard rtl/*) eco/quad.patch
	rm -rf $(QUAD_DIR)/rtl $@
	mkdir -p $(QUAD_DIR)/rtl
	cp -p rtl/* $(QUAD_DIR)/rtl/
	patch -p1 -s -d $(QUAD_DIR) --no-backup-if-mismatch < eco/quad.patch
	touch $@

.PHONY: quad-rtl quad-synth quad-layout quad-checks quad-same-floorplan quad-signoff
quad-rtl: $(QUAD_DIR)/rtl.done

# any other phony target of the quad revision, such as quad-do-layout-report
quad-do-%: quad-rtl
	$(QUAD_MAKE) $*

# timing of the final quad layout in both modes, as the flow reads it
.PHONY: quad-report
quad-report: quad-rtl
	$(QUAD_MAKE) $(QUAD_LAYOUT_DIR)/final_timing.log $(QUAD_LAYOUT_DIR)/final_shift_timing.log

quad-synth: quad-rtl
	$(QUAD_MAKE) synth

quad-layout: quad-synth $(BUILD)/layout/4_pins.def
	$(QUAD_MAKE) layout

# the project's own checks on the quad netlists
quad-checks: quad-layout
	$(QUAD_MAKE) four-state four-state-final floorplan-check scan-sim scan-sim-final eq eq-final

# outline, macros, pins and grid of the two final layouts must match exactly; a copy of the quad DEF
# with one pin moved must fail
quad-same-floorplan: $(BUILD)/layout/final.def quad-layout flow/same_floorplan.py
	python3 flow/same_floorplan.py $(BUILD)/layout/final.def $(QUAD_LAYOUT_DIR)/final.def
	sed '/^PINS /,/^END PINS/{0,/PLACED ( \([0-9]*\) /s//PLACED ( 1\1 /}' $(QUAD_LAYOUT_DIR)/final.def \
	  > $(QUAD_LAYOUT_DIR)/moved_pin.def
	! python3 flow/same_floorplan.py $(BUILD)/layout/final.def $(QUAD_LAYOUT_DIR)/moved_pin.def
	rm -f $(QUAD_LAYOUT_DIR)/moved_pin.def

# both grades of the quad layout
quad-signoff: quad-layout quad-same-floorplan signoff/power_sources.toml
	$(call signoff_grades,$(QUAD_CONFIG),$(QUAD_130_CONFIG),$(BUILD)/signoff/quad,$(BUILD)/signoff/quad_130)

# the placed quad revision against both grades' constraints
.PHONY: quad-early
quad-early: quad-rtl
	$(QUAD_MAKE) $(QUAD_LAYOUT_DIR)/9_detail_place.def
	signoff run $(QUAD_CONFIG) --early $(QUAD_LAYOUT_DIR)/9_detail_place.def --out $(BUILD)/signoff/early_quad
	signoff run $(QUAD_130_CONFIG) --early $(QUAD_LAYOUT_DIR)/9_detail_place.def --out $(BUILD)/signoff/early_quad_130

clean::
	rm -rf $(QUAD_DIR) $(QUAD_LAYOUT_DIR)

# derivative e12: the base revision built for 12 elements, which the specification accepts (12 to 16), in an
# outline, floorplan, clock, grid, chains and spares of its own (doc/plan.rst, "Derivative of 12 elements").
# The source is the base's with only the top's element count set, copied into build/e12/rtl
E12_ELEMENTS := 12
E12_DIR := $(BUILD)/e12
E12_LAYOUT_DIR := $(BUILD)/layout_e12
# the derivative goes into a chip of its own, so its clock insertion is its own (doc/plan.rst)
E12_INSERTION_SLOW := 2.72
E12_INSERTION_FAST := 1.22
E12_CONFIG := signoff/$(TOP)_e12.toml
E12_130_CONFIG := signoff/$(TOP)_e12_130.toml
E12_RTL_FILES := $(patsubst rtl/%,$(E12_DIR)/rtl/%,$(DESIGN_FILES))
E12_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(E12_DIR)/synth LAYOUT_DIR=$(E12_LAYOUT_DIR) \
  EQ_DIR=$(E12_DIR)/eq BENCH_DIR=$(E12_DIR)/bench DFT_DIR=$(E12_DIR)/dft RTL_FILES="$(E12_RTL_FILES)" \
  SIGNOFF_CONFIG=$(E12_CONFIG) POWER_SIGNOFF_DIR=$(BUILD)/signoff/e12 LAYOUT_PLAN=e12 LAYOUT_PIN_DEF= FOUR_STATE_ELEMENTS=$(E12_ELEMENTS) \
  LAYOUT_INSERTION_SLOW=$(E12_INSERTION_SLOW) LAYOUT_INSERTION_FAST=$(E12_INSERTION_FAST)

# the top's default element count is the only change, and exactly one line must take it
$(E12_DIR)/rtl.done: $(wildcard rtl/*)
	rm -rf $(E12_DIR)/rtl $@
	mkdir -p $(E12_DIR)/rtl
	cp -p rtl/* $(E12_DIR)/rtl/
	sed -i 's/^\(  parameter int NUM_ELEMENTS = \)16$$/\1$(E12_ELEMENTS)/' $(E12_DIR)/rtl/$(TOP).sv
	test "$$(diff rtl/$(TOP).sv $(E12_DIR)/rtl/$(TOP).sv | grep -c '^>')" -eq 1
	grep -qx '  parameter int NUM_ELEMENTS = $(E12_ELEMENTS)' $(E12_DIR)/rtl/$(TOP).sv
	touch $@

.PHONY: e12-rtl e12-synth e12-layout e12-checks e12-signoff e12-early
e12-rtl: $(E12_DIR)/rtl.done

# any other phony target of the derivative, such as e12-do-layout-report
e12-do-%: e12-rtl
	$(E12_MAKE) $*

e12-synth: e12-rtl
	$(E12_MAKE) synth

e12-layout: e12-synth
	$(E12_MAKE) layout

# the project's own checks on the derivative's netlists
e12-checks: e12-layout
	$(E12_MAKE) four-state four-state-final floorplan-check scan-sim scan-sim-final eq eq-final

# the project's checks of make signoff on the derivative, each with its damaged inputs where it has them, and
# the tables of hold cells, setup paths and reset paths by class
.PHONY: e12-signoff-checks e12-power-groups
e12-signoff-checks: e12-layout signoff/power_sources_e12.toml
	$(MAKE) --no-print-directory e12-checks
	$(E12_MAKE) floorplan-check-faults
	$(E12_MAKE) port-reset port-reset-fault
	$(E12_MAKE) clock-plan clock-plan-fault
	for run in $(RESET_X_RUNS); do \
	  $(MAKE) --no-print-directory reset-x RESET_X_REVISION=e12 RESET_X_ARGS=+test=$$run \
	  && $(MAKE) --no-print-directory reset-x RESET_X_REVISION=e12 RESET_X_DESIGN=netlist \
	    RESET_X_ARGS=+test=$$run || exit 1; \
	done
	$(MAKE) --no-print-directory reset-x-fault RESET_X_REVISION=e12
	$(E12_MAKE) hold-classes path-classes reset-paths

# power by group at each grade, from the sign-off runs of the derivative
e12-power-groups:
	$(E12_MAKE) power-groups POWER_SIGNOFF_DIR=$(BUILD)/signoff/e12 POWER_GROUPS_FILE=$(E12_LAYOUT_DIR)/power_groups.rst
	$(E12_MAKE) power-groups POWER_SIGNOFF_DIR=$(BUILD)/signoff/e12_130 POWER_GROUPS_FILE=$(E12_LAYOUT_DIR)/power_groups_130.rst

# both grades of the derivative's layout
e12-signoff: e12-layout signoff/power_sources_e12.toml
	$(call signoff_grades,$(E12_CONFIG),$(E12_130_CONFIG),$(BUILD)/signoff/e12,$(BUILD)/signoff/e12_130)

# the placed derivative against both grades' constraints
e12-early: e12-rtl
	$(E12_MAKE) $(E12_LAYOUT_DIR)/9_detail_place.def
	signoff run $(E12_CONFIG) --early $(E12_LAYOUT_DIR)/9_detail_place.def --out $(BUILD)/signoff/early_e12
	signoff run $(E12_130_CONFIG) --early $(E12_LAYOUT_DIR)/9_detail_place.def --out $(BUILD)/signoff/early_e12_130

# supply feed points of the derivative follow its own routed grid
signoff/power_sources_e12.toml: $(E12_LAYOUT_DIR)/final.def signoff/power_sources.py
	python3 signoff/power_sources.py $< > $@.new
	mv $@.new $@

clean::
	rm -rf $(E12_DIR) $(E12_LAYOUT_DIR)

# metal-only changes on the routed database of either revision
include flow/metal_eco.mk

# unknown values through the reset paths that timing does not check, on the source or a final netlist
include tests/reset_x/reset_x.mk

# the unknown-value reset test on both revisions' source and final netlists, with the layouts' reset paths, in the
# bench's reset runs; release 1.4's source from its saved inputs, which must fail the ready_p3 check of design
# review row P3 alone; the saved inputs equal to the layouts'; and the test's own faults. reset_access meets
# every cycle of an access, and the other runs reset with events in flight
RESET_X_RUNS := reset_access reset_core reset_bus reset_both

.PHONY: reset-x-checks reset-x-quick
reset-x-checks:
	for revision in base quad; do \
	  for run in $(RESET_X_RUNS); do \
	    $(MAKE) --no-print-directory reset-x RESET_X_REVISION=$$revision RESET_X_ARGS=+test=$$run \
	    && $(MAKE) --no-print-directory reset-x RESET_X_REVISION=$$revision RESET_X_DESIGN=netlist \
	      RESET_X_ARGS=+test=$$run || exit 1; \
	  done; \
	  $(MAKE) --no-print-directory reset-x-expect RESET_X_REVISION=$$revision RESET_X_SOURCE=release_1v4 \
	    RESET_X_FROM=saved RESET_X_EXPECT=ready_p3 \
	  && $(MAKE) --no-print-directory reset-x-saved-check RESET_X_REVISION=$$revision || exit 1; \
	done
	$(MAKE) --no-print-directory reset-x-fault

# the same test on both revisions' source from the saved inputs, with no layout
reset-x-quick:
	for revision in base quad; do \
	  for run in $(RESET_X_RUNS); do \
	    $(MAKE) --no-print-directory reset-x RESET_X_FROM=saved RESET_X_REVISION=$$revision \
	      RESET_X_ARGS=+test=$$run || exit 1; \
	  done; \
	  $(MAKE) --no-print-directory reset-x-expect RESET_X_REVISION=$$revision RESET_X_SOURCE=release_1v4 \
	    RESET_X_FROM=saved RESET_X_EXPECT=ready_p3 || exit 1; \
	done

# a trial metal-only change, not delivered, on both revisions' layouts: spares only, the base layers, equivalence with
# its patch and the changed paths' timing at both grades. Its change runs at commit 2df32ad (eco/metal/README.rst)
TRIAL_ECO := flush_gate

.PHONY: eco-trial
eco-trial: layout quad-layout e12-layout
	for revision in base quad e12; do \
	  $(MAKE) --no-print-directory ECO=$(TRIAL_ECO) ECO_REVISION=$$revision metal-eco metal-eco-base-layers \
	    metal-eco-timing metal-eco-eq || exit 1; \
	done

# sensitivity of the memory clock plan: the base laid out again with every memory tree 30 ps later at the
# fast corner (the table tree, which is padded at the slow corner, 60 ps there), toward the margin of
# A_DIN's hold; not delivered. It passes with no hold cell in the SRAM class and every A_DIN pin above
# the repair's margin before repair. Its leads lie outside the plan's windows where the targets sit
# within 30 ps of the windows' ends, so its clock plan is printed, not judged
LEAD_TRIAL_DIR := $(BUILD)/lead_trial
LEAD_TRIAL_SHIFT := 0.03
.PHONY: lead-trial
lead-trial: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory LAYOUT_DIR=$(LEAD_TRIAL_DIR) \
	  LAYOUT_IMAGE_LEAD_FAST=$$(awk 'BEGIN { print $(LAYOUT_IMAGE_LEAD_FAST) - $(LEAD_TRIAL_SHIFT) }') \
	  LAYOUT_LAST_LEAD_FAST=$$(awk 'BEGIN { print $(LAYOUT_LAST_LEAD_FAST) - $(LEAD_TRIAL_SHIFT) }') \
	  LAYOUT_TABLE_LEAD_SLOW=$$(awk 'BEGIN { print $(LAYOUT_TABLE_LEAD_SLOW) - 2 * $(LEAD_TRIAL_SHIFT) }') \
	  layout hold-classes
	-$(MAKE) --no-print-directory LAYOUT_DIR=$(LEAD_TRIAL_DIR) \
	  LAYOUT_IMAGE_LEAD_FAST=$$(awk 'BEGIN { print $(LAYOUT_IMAGE_LEAD_FAST) - $(LEAD_TRIAL_SHIFT) }') \
	  LAYOUT_LAST_LEAD_FAST=$$(awk 'BEGIN { print $(LAYOUT_LAST_LEAD_FAST) - $(LEAD_TRIAL_SHIFT) }') \
	  LAYOUT_TABLE_LEAD_SLOW=$$(awk 'BEGIN { print $(LAYOUT_TABLE_LEAD_SLOW) - 2 * $(LEAD_TRIAL_SHIFT) }') \
	  clock-plan
	@grep -E "into or out of an SRAM" $(LEAD_TRIAL_DIR)/hold_classes.txt | head -n 1 | awk '{ if ($$7 != 0) { \
	  print "lead-trial: " $$7 " hold cells in the SRAM class"; exit 1 } else print "lead-trial: no hold cell in the SRAM class" }'
	@awk '/^sram input hold before repair:/ { n++; sub(/worst=/, "", $$8); if ($$8 + 0 < $(LAYOUT_HOLD_MARGIN)) bad++ } \
	  END { if (n != 14) { print "lead-trial: A_DIN hold listed for " n + 0 " macros, not 14"; exit 1 } \
	  if (bad) { print "lead-trial: " bad " macros with A_DIN hold below the repair margin before repair"; exit 1 } \
	  print "lead-trial: every macro has A_DIN hold above the repair margin before repair" }' $(LEAD_TRIAL_DIR)/12_1_eco.log

# figures of the integration notes, from both handed-off layouts and the sign-off reports of both speed grades, and
# those of the derivative, which goes into a chip of its own, in a file of their own
.PHONY: integration-figures
integration-figures: $(HANDOFF_LAYOUTS)
	$(HANDOFF_MAKE_base) clock-insertion
	$(HANDOFF_MAKE_quad) clock-insertion
	python3 flow/integration_figures.py doc/integration_figures.rst \
	  --revision base $(HANDOFF_LAYOUT_base) --revision quad $(HANDOFF_LAYOUT_quad) \
	  --chains base $(LAYOUT_DIR)/8_scan_chains.log --chains quad $(QUAD_LAYOUT_DIR)/8_scan_chains.log \
	  $(foreach run,$(HANDOFF_SIGNOFF_base),--signoff base $(BUILD)/signoff/$(run)/report.json) \
	  $(foreach run,$(HANDOFF_SIGNOFF_quad),--signoff quad $(BUILD)/signoff/$(run)/report.json) \
	  --note "The figures come from the layouts and sign-off runs of commit $(shell git rev-parse --short HEAD)."
	$(HANDOFF_MAKE_e12) clock-insertion
	python3 flow/integration_figures.py doc/integration_figures_e12.rst --revision e12 $(HANDOFF_LAYOUT_e12) \
	  --chains e12 $(E12_LAYOUT_DIR)/8_scan_chains.log \
	  $(foreach run,$(HANDOFF_SIGNOFF_e12),--signoff e12 $(BUILD)/signoff/$(run)/report.json) \
	  --note "The figures come from the layout and sign-off runs of commit $(shell git rev-parse --short HEAD)."

# continuous integration
test: signoff-quick four-state drain-select place eq early floorplan-check floorplan-check-faults scan-sim quad-early \
  reset-x-quick

# supply feed points follow the routed grid
signoff/power_sources.toml: $(BUILD)/layout/final.def signoff/power_sources.py
	python3 signoff/power_sources.py $< > $@.new
	mv $@.new $@

# the project's own checks run first, then the whole sign-off of the six configurations in two waves of
# three; SIGNOFF_ARGS=--record renews runs/signoff.csv
signoff: $(SYNTH_NETLIST) layout signoff/power_sources.toml four-state four-state-final drain-select scan-sim scan-sim-final \
  floorplan-check eq eq-final
	$(MAKE) --no-print-directory quad-layout quad-same-floorplan
	$(MAKE) --no-print-directory quad-checks
	$(MAKE) --no-print-directory port-reset port-reset-fault
	$(MAKE) --no-print-directory quad-do-port-reset
	$(MAKE) --no-print-directory clock-agreement
	$(MAKE) --no-print-directory clock-plan clock-plan-fault
	$(MAKE) --no-print-directory quad-do-clock-plan
	$(MAKE) --no-print-directory reset-x-checks
	$(MAKE) --no-print-directory e12-signoff-checks
	$(call signoff_six,$(SIGNOFF_CONFIG),$(BUILD)/signoff/$(TOP),$(SIGNOFF_130_CONFIG),$(BUILD)/signoff/$(TOP)_130, \
	  $(QUAD_CONFIG),$(BUILD)/signoff/quad,$(QUAD_130_CONFIG),$(BUILD)/signoff/quad_130, \
	  $(E12_CONFIG),$(BUILD)/signoff/e12,$(E12_130_CONFIG),$(BUILD)/signoff/e12_130)
	$(MAKE) --no-print-directory e12-power-groups

clean::
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(BENCH_DIR)
