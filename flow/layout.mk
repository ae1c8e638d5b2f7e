BUILD ?= build
SYNTH_NETLIST ?= $(BUILD)/synth/dap_projector.v
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
OPENROAD ?= openroad

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_THREADS ?= 8
# both revisions keep release 1.0's pins, which the chip was planned for; the pin placer follows the
# netlist and would move them (flow/pins_1v0.def is written from release 1.0's pin stage by flow/pin_file.py)
LAYOUT_PIN_DEF ?= flow/pins_1v0.def

# slack that the repair after routing keeps in hand, the same for both revisions. On the same
# layout the flow's worst setup reads 0.03 to 0.08 ns below sign-off's (run record 006). Once hold
# repair padded only the ends below its margin, the flow read the hold of port inputs up to 0.02 ns
# above sign-off's (scan_in and link data at the fast corner, run record 011), so the hold margin
# covers that as well as the nets that the repair changes and routes again. With 0.05 ns of setup in
# hand the base's port paths from pos_* ended at +0.056 ns at 130 MHz with their registers at the
# mean arrival (run record 023); the release's target for the 130 MHz margin is +0.18 ns, so the
# repair keeps 0.25 ns in hand, which leaves room for the nets that it routes again
LAYOUT_SETUP_MARGIN := 0.25
LAYOUT_HOLD_MARGIN := 0.05

# mean clock arrival of the registers at the slow and the fast corner, the same for every clock
# and revision, so that a chip takes either revision without balancing its clocks again. They lie
# above the latest tree that the flow builds, with room to spare (at 2.70 ns revision quad's tree
# came out 58 ps late), and the fast one is the slow one scaled as the trees scale on average
LAYOUT_INSERTION_SLOW := 2.90
LAYOUT_INSERTION_FAST := 1.27
# the memory clock plan (doc/plan.rst, "Clock tree"): each group of macros has a tree of its own, padded
# until its latest macro leads the registers' mean arrival by this much, at the fast corner for the
# image macros and u_last, where the lead covers the hold of A_DIN, and at the slow corner for the
# other table macros, where it serves their reads at 130 MHz. The other corner's lead follows
LAYOUT_IMAGE_LEAD_FAST := 0.70
LAYOUT_LAST_LEAD_FAST := 0.58
LAYOUT_TABLE_LEAD_SLOW := 1.15
# a group of port registers whose mean arrival the routed tree leaves earlier than the registers'
# mean by more than these (slow, fast) is padded to the mean, and one that is later by more is taken one
# level up the tree first
LAYOUT_PORT_PAD_SLOW := 0.05
LAYOUT_PORT_PAD_FAST := 0.05

# the layout plan: the 16-element block of both revisions (base) or the derivative of 12 elements (e12),
# read by flow/plan.tcl in every stage and check
LAYOUT_PLAN ?= base
export LAYOUT_PLAN

LAYOUT_ENV = LAYOUT_PLAN=$(LAYOUT_PLAN) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) SHIFT_SDC=$(SHIFT_SDC) CORE_PERIOD=$(CORE_PERIOD) \
  LAYOUT_THREADS=$(LAYOUT_THREADS) $(if $(LAYOUT_PIN_DEF),PIN_DEF=$(LAYOUT_PIN_DEF)) \
  SETUP_MARGIN=$(LAYOUT_SETUP_MARGIN) HOLD_MARGIN=$(LAYOUT_HOLD_MARGIN) \
  INSERTION_SLOW=$(LAYOUT_INSERTION_SLOW) INSERTION_FAST=$(LAYOUT_INSERTION_FAST) IMAGE_LEAD_FAST=$(LAYOUT_IMAGE_LEAD_FAST) \
  LAST_LEAD_FAST=$(LAYOUT_LAST_LEAD_FAST) TABLE_LEAD_SLOW=$(LAYOUT_TABLE_LEAD_SLOW) \
  PORT_PAD_SLOW=$(LAYOUT_PORT_PAD_SLOW) PORT_PAD_FAST=$(LAYOUT_PORT_PAD_FAST) \
  $(if $(LAYOUT_HOOKS),LAYOUT_HOOKS="$(LAYOUT_HOOKS)")
LAYOUT_COMMON = flow/load.tcl flow/plan.tcl

# sessions that only read a finished layout (clock insertion, hand-off views) take their own thread count, because
# LAYOUT_THREADS is part of every stage's stamp and must not change for them
ANALYSIS_THREADS ?= 4

PLACED_DEF := $(LAYOUT_DIR)/9_detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/9_detail_place.v

# a changed layout of the metal-only stage, and any layout given with LAYOUT_FROZEN=1, is read as it stands.
# Its folder gets no stage or report rules, so that no target can run a layout stage in it
LAYOUT_FROZEN ?=
LAYOUT_CHANGED := $(if $(filter $(abspath $(BUILD)/metal_eco)/%,$(abspath $(LAYOUT_DIR)))$(wildcard $(LAYOUT_DIR)/metal_eco.inputs),1)

ifeq ($(LAYOUT_FROZEN)$(LAYOUT_CHANGED),)
# a stage runs again when the content of its inputs or its settings change, not their dates
define layout_stage
$(LAYOUT_DIR)/$(1).inputs: $(2) flow/$(3).tcl $(LAYOUT_COMMON) $(4) FORCE
	$$(call stamp,$(2) flow/$(3).tcl $(LAYOUT_COMMON) $$(LAYOUT_HOOKS) $(4),$$(LAYOUT_ENV))
$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@$$(LAYOUT_ENV) $$(PNR) -exit flow/$(3).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
$(LAYOUT_DIR)/$(1).def: $(LAYOUT_DIR)/$(1).odb ;
endef

# stage, input, script, further scripts
$(eval $(call layout_stage,1_setup,$(LAYOUT_NETLIST) $(LAYOUT_SDC),setup))
$(eval $(call layout_stage,2_floorplan,$(LAYOUT_DIR)/1_setup.odb,floorplan))
$(eval $(call layout_stage,3_macros,$(LAYOUT_DIR)/2_floorplan.odb,macros))
$(eval $(call layout_stage,4_pins,$(LAYOUT_DIR)/3_macros.odb $(LAYOUT_PIN_DEF),pins))
$(eval $(call layout_stage,5_scan,$(LAYOUT_DIR)/4_pins.odb,scan))
$(eval $(call layout_stage,6_grid,$(LAYOUT_DIR)/5_scan.odb,grid))
$(eval $(call layout_stage,6_1_spares,$(LAYOUT_DIR)/6_grid.odb,spares,flow/spare_plan.tcl))
$(eval $(call layout_stage,7_global_place,$(LAYOUT_DIR)/6_1_spares.odb,global_place))
$(eval $(call layout_stage,8_scan_chains,$(LAYOUT_DIR)/7_global_place.odb,scan_chains))
$(eval $(call layout_stage,9_detail_place,$(LAYOUT_DIR)/8_scan_chains.odb,detail_place))
$(eval $(call layout_stage,10_cts,$(LAYOUT_DIR)/9_detail_place.odb,cts,flow/clock_delay.tcl flow/scan_order.tcl))
$(eval $(call layout_stage,11_global_route,$(LAYOUT_DIR)/10_cts.odb,global_route))
$(eval $(call layout_stage,12_detail_route,$(LAYOUT_DIR)/11_global_route.odb,detail_route,flow/routing.tcl))
$(eval $(call layout_stage,12_1_eco,$(LAYOUT_DIR)/12_detail_route.odb $(LAYOUT_DIR)/12_detail_route.spef $(SHIFT_SDC),eco,flow/routing.tcl flow/clock_delay.tcl))
$(eval $(call layout_stage,12_2_eco,$(LAYOUT_DIR)/12_1_eco.odb $(LAYOUT_DIR)/12_1_eco.spef $(SHIFT_SDC),eco_again,flow/eco.tcl flow/routing.tcl flow/clock_delay.tcl))
$(eval $(call layout_stage,13_fill,$(LAYOUT_DIR)/12_2_eco.odb,fill))

# the repair after routing times the routed wires as the report extracted and scaled them
$(LAYOUT_DIR)/12_detail_route.spef: $(LAYOUT_DIR)/12_detail_route_timing.log ;
$(LAYOUT_DIR)/12_1_eco.spef: $(LAYOUT_DIR)/12_1_eco_timing.log ;

endif

# final database, DEF and netlist
FINAL_FILES := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v

ifeq ($(LAYOUT_FROZEN)$(LAYOUT_CHANGED),)
$(LAYOUT_DIR)/final.inputs: $(LAYOUT_DIR)/13_fill.odb flow/final.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT_DIR)/13_fill.odb flow/final.tcl $(LAYOUT_COMMON),$(LAYOUT_ENV))
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.inputs
	@echo "layout: final"
	@$(LAYOUT_ENV) $(PNR) -exit flow/final.tcl > $(LAYOUT_DIR)/14_final.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/14_final.log; exit 1; }
	@grep -E "check_drc|ANT-000[12]" $(LAYOUT_DIR)/14_final.log
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb ;
endif

# the GDS: routing from the DEF, cells from the kit's GDS
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(LAYOUT_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
LAYOUT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(LAYOUT_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
# leaf cells of the memories that hold no shapes of their own
LAYOUT_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# DEF, GDS, log
define gds_merge
	@$(LAYOUT_PYTHON) flow/gds_merge.py --def $(1) $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --cells ,$(LAYOUT_GDS)) \
	  --map $(PLATFORM_DIR)/sg13g2.map --top $(TOP) --allow-empty '$(LAYOUT_EMPTY_CELLS)' $(2) > $(3) 2>&1 \
	  || { grep -v "^Warning" $(3) | tail -20; rm -f $(2); exit 1; }
	@grep "^gds:" $(3)
endef

ifeq ($(LAYOUT_FROZEN)$(LAYOUT_CHANGED),)
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds_merge.py
	@echo "layout: final.gds"
	$(call gds_merge,$<,$@,$(LAYOUT_DIR)/final_gds.log)

else

# files of a frozen layout are only read. A changed layout must come from the present database and gates of
# its revision, and its extraction from its own database
$(FINAL_FILES) $(LAYOUT_DIR)/final.gds:
	@echo "layout: no $@; $(LAYOUT_DIR) is read as it stands$(if $(LAYOUT_CHANGED), and made by make metal-eco ECO=NAME)" >&2
	@exit 1

$(LAYOUT_DIR)/final_timing.log: $(LAYOUT_DIR)/final.odb
	@echo "layout: $@ is missing or older than $<$(if $(LAYOUT_CHANGED), (make metal-eco-timing ECO=NAME extracts it))" >&2
	@exit 1

endif

.PHONY: layout-current
layout-current:
ifneq ($(LAYOUT_CHANGED),)
	@head -n -1 $(LAYOUT_DIR)/metal_eco.inputs | sha256sum --check --quiet \
	  && test $(LAYOUT_DIR)/final.odb -nt $(LAYOUT_DIR)/metal_eco.inputs \
	  || { echo "layout: $(LAYOUT_DIR) does not match its base database, gates and scripts as they are now (make metal-eco ECO=NAME)" >&2; exit 1; }
	@echo "layout: $(LAYOUT_DIR) is the change on $$(sed -n 's/.*ECO_BASE=\([^ ]*\).*/\1/p' $(LAYOUT_DIR)/metal_eco.inputs) as it stands"
endif

# base layers of a metal-only change: every layer that is not metal or via, flattened, must be the same in
# the GDS after the change as before it. Both files are read as they stand and not rebuilt
BASE_LAYERS_BEFORE ?= $(LAYOUT_DIR)/final.gds
BASE_LAYERS_AFTER ?=
BASE_LAYERS_DIR = $(LAYOUT_DIR)/base_layers
BASE_LAYERS_CHECK = $(LAYOUT_PYTHON) flow/base_layers.py --top $(TOP) --map $(PLATFORM_DIR)/sg13g2.map \
  --properties $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: base-layers base-layers-fault
base-layers: flow/base_layers.py
	@test -n "$(BASE_LAYERS_AFTER)" || { echo "base-layers: set BASE_LAYERS_AFTER to the GDS after the change" >&2; exit 1; }
	$(BASE_LAYERS_CHECK) $(BASE_LAYERS_BEFORE) $(BASE_LAYERS_AFTER)

# name, edit of the copy, expected outcome (pass, or the item that must fail)
define base_layers_case
	$(LAYOUT_PYTHON) flow/gds_edit.py --top $(TOP) $(2) $(BASE_LAYERS_BEFORE) $(BASE_LAYERS_DIR)/$(1).gds
	@$(BASE_LAYERS_CHECK) $(BASE_LAYERS_BEFORE) $(BASE_LAYERS_DIR)/$(1).gds > $(BASE_LAYERS_DIR)/$(1).log; \
	  status=$$?; grep -E "^(FAIL|compared|base layers)" $(BASE_LAYERS_DIR)/$(1).log; \
	  echo "base layers $(1): exit $$status, expected to $(if $(filter pass,$(3)),pass,fail on $(3))"; \
	  if [ "$(3)" = pass ]; then \
	    test $$status -eq 0 && grep -qx "base layers: PASS" $(BASE_LAYERS_DIR)/$(1).log; \
	  else \
	    test $$status -ne 0 && grep -qE "^FAIL +$(3) " $(BASE_LAYERS_DIR)/$(1).log; \
	  fi || { tail -5 $(BASE_LAYERS_DIR)/$(1).log; echo "base layers $(1): FAIL"; exit 1; }
	@rm $(BASE_LAYERS_DIR)/$(1).gds
endef

# a copy with one standard cell moved by one site (0.48 um) must fail on Activ, and one with a shape on a
# layer that the kit does not define must fail on that; a copy with one Metal2 shape added must pass
BASE_LAYERS_MOVED_CELL := sg13g2_nand2_1
BASE_LAYERS_BOX := 1000,1000,1001,1000.2

base-layers-fault: flow/base_layers.py flow/gds_edit.py
	rm -rf $(BASE_LAYERS_DIR)
	mkdir -p $(BASE_LAYERS_DIR)
	$(call base_layers_case,moved_cell,--move-cell $(BASE_LAYERS_MOVED_CELL) --dx 0.48,Activ 1/0)
	$(call base_layers_case,unknown_layer,--add-box 200/0:$(BASE_LAYERS_BOX),unknown layers)
	$(call base_layers_case,metal2_shape,--add-box 10/0:$(BASE_LAYERS_BOX),pass)

# microns a pixel; the routed picture is kept near 1000 pixels high
PICTURE_RESOLUTION ?= 2.0
ROUTED_PICTURE_RESOLUTION := 2.5

ifeq ($(LAYOUT_FROZEN)$(LAYOUT_CHANGED),)
$(PLACED_NETLIST): $(LAYOUT_DIR)/9_detail_place.odb ;

$(LAYOUT_DIR)/final.png: private PICTURE_RESOLUTION = $(ROUTED_PICTURE_RESOLUTION)

# the routed picture marks the spare cells in white
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/picture.tcl flow/spare_picture.py
	LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_DEF=$< PICTURE=$(LAYOUT_DIR)/final_plain.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  PICTURE_MARGIN=50 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/final_picture.log; exit 1; }
	python3 flow/spare_picture.py $(LAYOUT_DIR)/final_plain.png $< $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef 50 $@

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/$*_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$*_picture.log; exit 1; }

# congestion and timing of the placed and the globally routed design
$(LAYOUT_DIR)/9_detail_place_congestion.rpt: $(LAYOUT_DIR)/9_detail_place.odb flow/congestion.tcl
	@$(LAYOUT_ENV) REPORT_STAGE=9_detail_place $(PNR) -exit flow/congestion.tcl \
	  > $(LAYOUT_DIR)/9_detail_place_congestion.log 2>&1 || { tail -20 $(LAYOUT_DIR)/9_detail_place_congestion.log; exit 1; }
$(LAYOUT_DIR)/11_global_route_congestion.rpt: $(LAYOUT_DIR)/11_global_route.odb ;

$(LAYOUT_DIR)/%_congestion.png: $(LAYOUT_DIR)/%_congestion.rpt $(LAYOUT_DIR)/%.def flow/congestion_picture.py
	python3 flow/congestion_picture.py $(LAYOUT_DIR)/$*.def $< $@

$(LAYOUT_DIR)/%_timing.log: $(LAYOUT_DIR)/%.odb flow/report.tcl flow/scale_spef.py
	@$(LAYOUT_ENV) REPORT_STAGE=$* \
	  REPORT_ESTIMATE=$(if $(filter 11_%,$*),global_routing,$(if $(filter 12_% 13_% final,$*),extraction,placement)) \
	  $(if $(filter final,$*),REPORT_ENDPOINTS=$(LAYOUT_DIR)/final_endpoints.tsv) \
	  $(PNR) -exit flow/report.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -E "^timing|^Design area" $@

# shift mode on the parasitics that the functional report extracted
$(LAYOUT_DIR)/%_shift_timing.log: $(LAYOUT_DIR)/%_timing.log
	@$(LAYOUT_ENV) SDC=$(SHIFT_SDC) REPORT_STAGE=$* REPORT_ESTIMATE=extracted \
	  $(if $(filter final,$*),REPORT_ENDPOINTS=$(LAYOUT_DIR)/final_shift_endpoints.tsv) \
	  $(PNR) -exit flow/report.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -E "^timing" $@
endif

# setup endpoints at or below PATH_CLASSES_SLACK at the slow corner, by class of path, on the final layout
# with the flow's extraction or another slow-corner SPEF of it (CLASSES_SPEF, such as sign-off's)
PATH_CLASSES_SLACK ?= 0.0
CLASSES_SPEF ?= $(LAYOUT_DIR)/final_slow.spef

.PHONY: path-classes
path-classes: $(LAYOUT_DIR)/final_timing.log flow/path_classes.tcl
	@$(LAYOUT_ENV) CLASSES_ODB=$(LAYOUT_DIR)/final.odb CLASSES_SPEF=$(CLASSES_SPEF) CLASSES_SLACK=$(PATH_CLASSES_SLACK) \
	  CLASSES_OUT=$(LAYOUT_DIR)/path_classes.tsv $(PNR) -exit flow/path_classes.tcl > $(LAYOUT_DIR)/path_classes.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/path_classes.log; exit 1; }
	@grep -E "^(path classes|class)" $(LAYOUT_DIR)/path_classes.log

ifeq ($(LAYOUT_FROZEN)$(LAYOUT_CHANGED),)
$(LAYOUT_DIR)/%_ir.log: $(LAYOUT_DIR)/%.odb flow/ir_drop.tcl
	@$(LAYOUT_ENV) REPORT_STAGE=$* $(PNR) -exit flow/ir_drop.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -E "^Net|Percentage drop" $@
endif

# clock insertion delay of each tree at each corner, one corner a session, on the final layout
CLOCK_CORNERS := slow_1p08V_125C:final_slow typ_1p20V_25C:final fast_1p32V_m40C:final_fast

.PHONY: clock-insertion
clock-insertion: layout-current $(FINAL_FILES) $(LAYOUT_DIR)/final_timing.log flow/clock_insertion.tcl
	@for entry in $(CLOCK_CORNERS); do \
	  corner=$${entry%%:*}; spef=$${entry##*:}; \
	  $(LAYOUT_ENV) LAYOUT_THREADS=$(ANALYSIS_THREADS) CLOCK_CORNER=$$corner CLOCK_SPEF=$(LAYOUT_DIR)/$$spef.spef \
	    $(PNR) -exit flow/clock_insertion.tcl > $(LAYOUT_DIR)/clock_insertion_$$corner.log 2>&1 \
	    || { tail -5 $(LAYOUT_DIR)/clock_insertion_$$corner.log; exit 1; }; \
	  grep "^clock_insertion" $(LAYOUT_DIR)/clock_insertion_$$corner.log; \
	done

# hold repair's cells in the final layout, classed by the worst hold path through each
$(LAYOUT_DIR)/hold_classes.txt: $(LAYOUT_DIR)/final_timing.log flow/hold_classes.tcl flow/parasitics.tcl $(SHIFT_SDC)
	@$(LAYOUT_ENV) HOLD_CLASSES=$@ $(PNR) -exit flow/hold_classes.tcl > $(LAYOUT_DIR)/hold_classes.log 2>&1 \
	  || { tail -5 $(LAYOUT_DIR)/hold_classes.log; exit 1; }
	@cat $@

.PHONY: hold-classes
hold-classes: $(LAYOUT_DIR)/hold_classes.txt

# the memory clock plan and the port register window (doc/plan.rst, "Clock tree"): each macro's clock
# lead over the registers' mean arrival and each port register's arrival against the mean of its clock,
# at the slow and the fast corner in a session each, and the hold of A_DIN at the fast corner before
# the first repair after routing, judged against the plan's windows
CLOCK_PLAN_WINDOWS := --image-lead-slow=1.40:2.00 --image-lead-fast=0.64:0.85 --table-lead-slow=1.10:1.50 --table-lead-fast=0.35:0.65 \
  --last-lead-slow=1.10:1.90 --last-lead-fast=0.55:0.75 \
  --memory-spread=0.10 \
  --port-in-slow=-0.10:0.20 --port-in-fast=-0.15:0.10 --port-out-slow=-0.20:0.10 --port-out-fast=-0.10:0.15 \
  --din-hold-min=0.10
CLOCK_PLAN_CORNERS := slow_1p08V_125C:final_slow fast_1p32V_m40C:final_fast
CLOCK_PLAN_CHECK = $(LAYOUT_PYTHON) flow/clock_plan.py $(CLOCK_PLAN_WINDOWS) --name $(LAYOUT_DIR) \
  --slow $(LAYOUT_DIR)/clock_plan_slow_1p08V_125C.tsv --fast $(LAYOUT_DIR)/clock_plan_fast_1p32V_m40C.tsv

$(LAYOUT_DIR)/clock_plan.txt: $(LAYOUT_DIR)/final_timing.log $(LAYOUT_DIR)/12_1_eco.log flow/clock_plan.tcl \
    flow/clock_delay.tcl flow/clock_plan.py
	@for entry in $(CLOCK_PLAN_CORNERS); do \
	  corner=$${entry%%:*}; spef=$${entry##*:}; \
	  $(LAYOUT_ENV) LAYOUT_THREADS=$(ANALYSIS_THREADS) PLAN_CORNER=$$corner PLAN_SPEF=$(LAYOUT_DIR)/$$spef.spef \
	    PLAN_DB=$(LAYOUT_DIR)/final.odb PLAN_FILE=$(LAYOUT_DIR)/clock_plan_$$corner.tsv \
	    $(PNR) -exit flow/clock_plan.tcl > $(LAYOUT_DIR)/clock_plan_$$corner.log 2>&1 \
	    || { tail -5 $(LAYOUT_DIR)/clock_plan_$$corner.log; exit 1; }; \
	done
	@$(CLOCK_PLAN_CHECK) --din-hold $(LAYOUT_DIR)/12_1_eco.log > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

.PHONY: clock-plan clock-plan-fault
clock-plan: $(LAYOUT_DIR)/clock_plan.txt

# the check must fail on damaged copies of its inputs: a macro clocked 0.2 ns later, a port register
# 0.3 ns earlier, an A_DIN hold below the plan's bound, and a list cut short
clock-plan-fault: $(LAYOUT_DIR)/clock_plan.txt
	@fault=$(LAYOUT_DIR)/clock_plan_fault; mkdir -p $$fault; \
	slow=$(LAYOUT_DIR)/clock_plan_slow_1p08V_125C.tsv; fast=$(LAYOUT_DIR)/clock_plan_fast_1p32V_m40C.tsv; \
	hold=$(LAYOUT_DIR)/12_1_eco.log; check="$(LAYOUT_PYTHON) flow/clock_plan.py $(CLOCK_PLAN_WINDOWS) --name fault"; \
	awk -F'\t' -v OFS='\t' '$$1 == "memory" && !done { $$4 = sprintf("%.4f", $$4 + 0.2); done = 1 } 1' $$slow > $$fault/memory.tsv; \
	awk -F'\t' -v OFS='\t' '$$1 == "port" && !done { $$5 = sprintf("%.4f", $$5 - 0.3); done = 1 } 1' $$slow > $$fault/port.tsv; \
	sed '0,/worst=[-+0-9.]*/s//worst=+0.0900/' $$hold | grep "^sram input hold" > $$fault/hold.log; \
	head -n 20 $$slow > $$fault/short.tsv; \
	for damaged in memory port short; do \
	  if $$check --slow $$fault/$$damaged.tsv --fast $$fast --din-hold $$hold > $$fault/$$damaged.txt 2>&1; then \
	    echo "clock-plan-fault: the check passed a damaged list ($$damaged)" >&2; exit 1; fi; \
	  tail -n 2 $$fault/$$damaged.txt | head -n 1; \
	done; \
	if $$check --slow $$slow --fast $$fast --din-hold $$fault/hold.log > $$fault/hold.txt 2>&1; then \
	  echo "clock-plan-fault: the check passed an A_DIN hold of +0.090 ns" >&2; exit 1; fi; \
	tail -n 2 $$fault/hold.txt | head -n 1; \
	echo "clock-plan-fault: the check failed on each of four damaged inputs"

# paths from each synchronized reset, and from each latch that passes one on, through the clear pins of its
# registers, with the timer's clear arcs on, at both speed grades (name:core period) and both corners
# (corner:parasitics), one session each
RESET_GRADES := 118:8.474 130:7.692
RESET_CORNERS := slow_1p08V_125C:final_slow fast_1p32V_m40C:final_fast

# grade, corner, parasitics, constraints, log
define reset_paths_session
$(LAYOUT_ENV) SDC=$(4) CORE_PERIOD=$${period} RESET_CORNER=$(2) RESET_SPEF=$(LAYOUT_DIR)/$(3).spef \
  RESET_OUT=$(LAYOUT_DIR)/reset_paths_$(1)_$(2).tsv $(PNR) -exit flow/reset_paths.tcl > $(5) 2>&1
endef

.PHONY: reset-paths reset-paths-fault
reset-paths: $(FINAL_FILES) $(LAYOUT_DIR)/final_timing.log flow/reset_paths.tcl
	@rm -f $(LAYOUT_DIR)/reset_paths.txt
	@for grade in $(RESET_GRADES); do \
	  name=$${grade%%:*}; period=$${grade##*:}; \
	  for entry in $(RESET_CORNERS); do \
	    corner=$${entry%%:*}; spef=$${entry##*:}; log=$(LAYOUT_DIR)/reset_paths_$${name}_$${corner}.log; \
	    $(call reset_paths_session,$${name},$${corner},$${spef},$(LAYOUT_SDC),$${log}) || { tail -5 $$log; exit 1; }; \
	    grep -q "^reset_paths done" $$log || { echo "reset paths: $$log has no closing line"; exit 1; }; \
	    grep "^reset_paths " $$log >> $(LAYOUT_DIR)/reset_paths.txt; \
	  done; \
	done
	@cat $(LAYOUT_DIR)/reset_paths.txt
	@sessions=$$(( $(words $(RESET_GRADES)) * $(words $(RESET_CORNERS)) )); \
	  resets=$$(grep -cE "^reset_paths (synchronizer|latch) " $(LAYOUT_DIR)/reset_paths.txt); \
	  classes=$$(grep -c "^reset_paths period=" $(LAYOUT_DIR)/reset_paths.txt); \
	  test $$resets -ge $$sessions && test $$(( resets % sessions )) -eq 0 && test $$classes -eq $$(( resets * 7 )) \
	  || { echo "reset paths: $$resets reset sections and $$classes class lines over $$sessions sessions"; exit 1; }

# the shift constraints take the resets past their synchronizers, so no synchronizer may be found
reset-paths-fault: $(FINAL_FILES) $(LAYOUT_DIR)/final_timing.log flow/reset_paths.tcl
	@period=$(CORE_PERIOD); log=$(LAYOUT_DIR)/reset_paths_fault.log; \
	  if $(call reset_paths_session,fault,slow_1p08V_125C,final_slow,$(SHIFT_SDC),$$log); then \
	    echo "reset paths: found synchronizers under the shift constraints"; exit 1; \
	  fi; \
	  grep "^Error" $$log; grep -q "no reset synchronizer found" $$log

# the port reset's latch, the ready outputs behind it and the recovery and removal of every clear pin that it
# drives, at both grades, setup at the slow corner and hold at the fast; any miss fails
define port_reset_session
$(LAYOUT_ENV) SDC=$(LAYOUT_SDC) CORE_PERIOD=$(1) PORT_CORNER=$(2) PORT_SPEF=$(LAYOUT_DIR)/$(3).spef \
  $(PNR) -exit flow/port_reset.tcl > $(4) 2>&1
endef

.PHONY: port-reset port-reset-fault
port-reset: $(FINAL_FILES) $(LAYOUT_DIR)/final_timing.log flow/port_reset.tcl
	@rm -f $(LAYOUT_DIR)/port_reset.txt
	@for grade in $(RESET_GRADES); do \
	  name=$${grade%%:*}; period=$${grade##*:}; \
	  for entry in $(RESET_CORNERS); do \
	    corner=$${entry%%:*}; spef=$${entry##*:}; log=$(LAYOUT_DIR)/port_reset_$${name}_$${corner}.log; \
	    $(call port_reset_session,$${period},$${corner},$${spef},$${log}) \
	      || { grep "^port reset" $$log; tail -3 $$log; exit 1; }; \
	    grep -q "^port_reset done" $$log || { echo "port reset: $$log has no closing line"; exit 1; }; \
	    grep "^port reset" $$log >> $(LAYOUT_DIR)/port_reset.txt; \
	  done; \
	done
	@cat $(LAYOUT_DIR)/port_reset.txt

# a bus period shorter than the ready outputs' 6.8 ns budget must fail them
port-reset-fault: $(FINAL_FILES) $(LAYOUT_DIR)/final_timing.log flow/port_reset.tcl
	@log=$(LAYOUT_DIR)/port_reset_fault.log; \
	  if $(call port_reset_session,3.0,slow_1p08V_125C,final_slow,$$log); then \
	    echo "port reset: a 6 ns bus period passed"; exit 1; \
	  fi; \
	  grep -E "ready axil_[a-z]+: .*\(FAIL\)" $$log && grep -q "checks failed" $$log

# skew of clk_bus against clk_core at the clock ports that the paths between the two domains leave, by edge of
# clk_bus, on the three final layouts (name:folder) at both grades and both corners, one session each. The
# layouts and their extracted parasitics are read as they stand
SKEW_LAYOUTS = base:$(BUILD)/layout quad:$(QUAD_LAYOUT_DIR) e12:$(E12_LAYOUT_DIR)
SKEW_DIR ?= $(BUILD)/clock_skew
# every layout has these: bus registers at the rising edge both ways, the port reset latch at the falling edge
# and the clear pins behind it (class:check)
SKEW_REQUIRED := clk_bus:rise/clk_core:setup clk_bus:rise/clk_core:hold clk_bus:rise/clk_core:recovery \
  clk_bus:rise/clk_core:removal clk_core/clk_bus:rise:setup clk_core/clk_bus:rise:hold \
  clk_core/clk_bus:fall:setup clk_core/clk_bus:fall:hold

.PHONY: clock-skew
clock-skew: flow/clock_skew.tcl
	@mkdir -p $(SKEW_DIR)
	@rm -f $(SKEW_DIR)/clock_skew.txt
	@for layout in $(SKEW_LAYOUTS); do \
	  name=$${layout%%:*}; folder=$${layout#*:}; \
	  for grade in $(RESET_GRADES); do \
	    period=$${grade##*:}; \
	    for entry in $(RESET_CORNERS); do \
	      corner=$${entry%%:*}; spef=$${entry##*:}; log=$(SKEW_DIR)/clock_skew_$${name}_$${grade%%:*}_$${corner}.log; \
	      LAYOUT_DIR=$$folder SDC=$(LAYOUT_SDC) CORE_PERIOD=$$period LAYOUT_THREADS=$(ANALYSIS_THREADS) \
	        SKEW_CORNER=$$corner SKEW_SPEF=$$folder/$$spef.spef $(if $(LAYOUT_HOOKS),LAYOUT_HOOKS="$(LAYOUT_HOOKS)") \
	        $(PNR) -exit flow/clock_skew.tcl > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	      grep -q "^clock_skew done" $$log || { echo "clock skew: $$log has no closing line"; exit 1; }; \
	      for figure in $(SKEW_REQUIRED); do \
	        class=$${figure%:*}; check=$${figure##*:}; \
	        grep -qE "^clock_skew slack .* class=$$class check=$$check endpoints=[1-9][0-9]* worst=-?[0-9]" $$log \
	          || { echo "clock skew: no $$check figure of $$class in $$log"; exit 1; }; \
	      done; \
	      sed -n "s/^clock_skew limit /$$name /p" $$log >> $(SKEW_DIR)/clock_skew.txt; \
	    done; \
	  done; \
	done
	@awk '{ for (i = 2; i <= NF; i++) { split($$i, pair, "="); field[pair[1]] = pair[2] } \
	  key = "edge=" field["edge"] " corner=" field["corner"] " " field["direction"]; \
	  if (!(key in least) || field["skew"] + 0 < least[key] + 0) { \
	    least[key] = field["skew"]; source[key] = $$1 " at " field["period"] " ns, " field["start"] " to " field["end"] } } \
	  END { for (key in least) print "clock skew " key ": " least[key] " ns (" source[key] ")" }' $(SKEW_DIR)/clock_skew.txt | sort

.PHONY: place place-checks global-route layout layout-picture layout-report floorplan-check
place: $(PLACED_DEF) $(PLACED_NETLIST) place-checks

place-checks: $(PLACED_DEF) flow/check_place.tcl
	@LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$(PLACED_DEF) SDC=$(LAYOUT_SDC) \
	  $(OPENROAD) -exit -no_splash flow/check_place.tcl > $(LAYOUT_DIR)/check_place.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|placement checks)|^Error" $(LAYOUT_DIR)/check_place.log; \
	  grep -q "^placement checks: PASS" $(LAYOUT_DIR)/check_place.log && test $$status -eq 0

global-route: $(LAYOUT_DIR)/11_global_route.odb

layout: $(FINAL_FILES) $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.png

layout-picture: $(LAYOUT_DIR)/9_detail_place.png $(LAYOUT_DIR)/final.png

layout-report: $(LAYOUT_DIR)/9_detail_place_congestion.png $(LAYOUT_DIR)/11_global_route_congestion.png \
  $(LAYOUT_DIR)/9_detail_place_timing.log $(LAYOUT_DIR)/10_cts_timing.log $(LAYOUT_DIR)/11_global_route_timing.log \
  $(LAYOUT_DIR)/11_global_route_ir.log $(LAYOUT_DIR)/12_detail_route_timing.log $(LAYOUT_DIR)/12_detail_route_shift_timing.log \
  $(LAYOUT_DIR)/final_timing.log $(LAYOUT_DIR)/final_shift_timing.log

# power of the final layout by group, from a sign-off run of it. Both are read as they stand and not
# rebuilt, because the power belongs to the layout that sign-off saw. The script fails if their instances differ
POWER_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
# one table for each sign-off run, such as each speed grade's
POWER_GROUPS_FILE ?= $(LAYOUT_DIR)/power_groups.rst

.PHONY: power-groups
power-groups: flow/power_groups.py
	python3 flow/power_groups.py $(LAYOUT_DIR)/final.v $(POWER_SIGNOFF_DIR) > $(POWER_GROUPS_FILE).new \
	  || { rm -f $(POWER_GROUPS_FILE).new; exit 1; }
	mv $(POWER_GROUPS_FILE).new $(POWER_GROUPS_FILE)
	@cat $(POWER_GROUPS_FILE)

floorplan-check: $(PLACED_DEF) flow/check_floorplan.tcl
	@LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$(PLACED_DEF) SDC=$(LAYOUT_SDC) \
	  $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(ok|FAIL|  +chain|  +spare reach|  +net reach|  +logic|floorplan check|Error)" $(LAYOUT_DIR)/check_floorplan.log; \
	  grep -q "^floorplan check: PASS" $(LAYOUT_DIR)/check_floorplan.log && test $$status -eq 0

# the check must fail on placed copies that break the spares (one spare moved off its cluster, one spare input
# tied from another cluster) and on copies that break the control nets' reach (the bus reset with no load in
# u_regs, a decode register moved beyond reach of its cluster, the port reset's latch missing), each on its item
SPARE_FAULTS := spare_moved:spares spare_retied:spares bus_reset_unloaded:spare-nets decode_moved:spare-nets \
  port_latch_missing:spare-nets

.PHONY: floorplan-check-faults
floorplan-check-faults: $(PLACED_DEF) flow/check_floorplan.tcl flow/spare_faults.py
	python3 flow/spare_faults.py $(PLACED_DEF) $(LAYOUT_DIR)
	@for entry in $(SPARE_FAULTS); do \
	  fault=$${entry%%:*}; item=$${entry##*:}; \
	  LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$(LAYOUT_DIR)/$$fault.def SDC=$(LAYOUT_SDC) \
	    $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan_$$fault.log 2>&1; \
	  echo "$$fault.def:"; grep -E "^FAIL" $(LAYOUT_DIR)/check_floorplan_$$fault.log; \
	  grep -qE "^FAIL  $$item " $(LAYOUT_DIR)/check_floorplan_$$fault.log \
	    && grep -q "^floorplan check: FAIL" $(LAYOUT_DIR)/check_floorplan_$$fault.log \
	    || { echo "floorplan check did not fail $$fault.def on $$item"; exit 1; }; \
	done
	rm -f $(foreach entry,$(SPARE_FAULTS),$(LAYOUT_DIR)/$(firstword $(subst :, ,$(entry))).def)

clean::
	rm -rf $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.v $(LAYOUT_DIR)/*.log $(LAYOUT_DIR)/*.png \
	  $(LAYOUT_DIR)/*.gds $(LAYOUT_DIR)/*.spef $(LAYOUT_DIR)/*.rpt $(LAYOUT_DIR)/*.guide $(LAYOUT_DIR)/*.rst \
	  $(LAYOUT_DIR)/*.txt $(LAYOUT_DIR)/*.tsv
