BUILD ?= build
SYNTH_NETLIST ?= $(BUILD)/synth/dap_projector.v
FUNC_SDC ?= constraints/func.sdc
OPENROAD ?= openroad

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_THREADS ?= 8
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS)
LAYOUT_COMMON = flow/load.tcl flow/plan.tcl

PLACED_DEF := $(LAYOUT_DIR)/9_detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/9_detail_place.v

define layout_stage
$(LAYOUT_DIR)/$(1).odb: $(2) flow/$(3).tcl $(LAYOUT_COMMON)
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@$(LAYOUT_ENV) $$(PNR) -exit flow/$(3).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
$(LAYOUT_DIR)/$(1).def: $(LAYOUT_DIR)/$(1).odb ;
endef

# stage, input, script
$(eval $(call layout_stage,1_setup,$(LAYOUT_NETLIST) $(LAYOUT_SDC),setup))
$(eval $(call layout_stage,2_floorplan,$(LAYOUT_DIR)/1_setup.odb,floorplan))
$(eval $(call layout_stage,3_macros,$(LAYOUT_DIR)/2_floorplan.odb,macros))
$(eval $(call layout_stage,4_pins,$(LAYOUT_DIR)/3_macros.odb,pins))
$(eval $(call layout_stage,5_scan,$(LAYOUT_DIR)/4_pins.odb,scan))
$(eval $(call layout_stage,6_grid,$(LAYOUT_DIR)/5_scan.odb,grid))
$(eval $(call layout_stage,7_global_place,$(LAYOUT_DIR)/6_grid.odb,global_place))
$(eval $(call layout_stage,8_scan_chains,$(LAYOUT_DIR)/7_global_place.odb,scan_chains))
$(eval $(call layout_stage,9_detail_place,$(LAYOUT_DIR)/8_scan_chains.odb,detail_place))
$(eval $(call layout_stage,10_cts,$(LAYOUT_DIR)/9_detail_place.odb,cts))
$(eval $(call layout_stage,11_global_route,$(LAYOUT_DIR)/10_cts.odb,global_route))

$(PLACED_NETLIST): $(LAYOUT_DIR)/9_detail_place.odb ;

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/$*_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$*_picture.log; exit 1; }

# congestion and timing of the placed and the globally routed design
$(LAYOUT_DIR)/9_detail_place_congestion.rpt: $(LAYOUT_DIR)/9_detail_place.odb flow/congestion.tcl
	@$(LAYOUT_ENV) REPORT_STAGE=9_detail_place $(PNR) -exit flow/congestion.tcl \
	  > $(LAYOUT_DIR)/9_detail_place_congestion.log 2>&1 || { tail -20 $(LAYOUT_DIR)/9_detail_place_congestion.log; exit 1; }
$(LAYOUT_DIR)/11_global_route_congestion.rpt: $(LAYOUT_DIR)/11_global_route.odb ;

$(LAYOUT_DIR)/%_congestion.png: $(LAYOUT_DIR)/%_congestion.rpt $(LAYOUT_DIR)/%.def flow/congestion_picture.py
	python3 flow/congestion_picture.py $(LAYOUT_DIR)/$*.def $< $@

$(LAYOUT_DIR)/%_timing.log: $(LAYOUT_DIR)/%.odb flow/report.tcl
	@$(LAYOUT_ENV) REPORT_STAGE=$* REPORT_ESTIMATE=$(if $(filter 11_%,$*),global_routing,placement) \
	  $(PNR) -exit flow/report.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -E "^timing|^Design area" $@

$(LAYOUT_DIR)/%_ir.log: $(LAYOUT_DIR)/%.odb flow/ir_drop.tcl
	@$(LAYOUT_ENV) REPORT_STAGE=$* $(PNR) -exit flow/ir_drop.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -E "^Net|Percentage drop" $@

.PHONY: place place-checks layout layout-picture layout-report floorplan-check
place: $(PLACED_DEF) $(PLACED_NETLIST) place-checks

place-checks: $(PLACED_DEF) flow/check_place.tcl
	@LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$(PLACED_DEF) SDC=$(LAYOUT_SDC) \
	  $(OPENROAD) -exit -no_splash flow/check_place.tcl > $(LAYOUT_DIR)/check_place.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|placement checks)|^Error" $(LAYOUT_DIR)/check_place.log; \
	  grep -q "^placement checks: PASS" $(LAYOUT_DIR)/check_place.log && test $$status -eq 0

layout: $(LAYOUT_DIR)/11_global_route.odb

layout-picture: $(LAYOUT_DIR)/9_detail_place.png

layout-report: $(LAYOUT_DIR)/9_detail_place_congestion.png $(LAYOUT_DIR)/11_global_route_congestion.png \
  $(LAYOUT_DIR)/9_detail_place_timing.log $(LAYOUT_DIR)/10_cts_timing.log $(LAYOUT_DIR)/11_global_route_timing.log \
  $(LAYOUT_DIR)/11_global_route_ir.log

floorplan-check: $(PLACED_DEF) flow/check_floorplan.tcl
	@LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$(PLACED_DEF) SDC=$(LAYOUT_SDC) \
	  $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(ok|FAIL|  +chain|floorplan check|Error)" $(LAYOUT_DIR)/check_floorplan.log; \
	  grep -q "^floorplan check: PASS" $(LAYOUT_DIR)/check_floorplan.log && test $$status -eq 0

clean::
	rm -rf $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.v $(LAYOUT_DIR)/*.log $(LAYOUT_DIR)/*.png
