# metal-only change on the routed database of either revision or the derivative (ECO_REVISION base, quad or e12). The source change
# is eco/metal/NAME.patch, applied to a copy of the revision's source, and the gates that implement it on spare
# cells are eco/metal/NAME.gates. Revision quad's layout is read as it stands, so build it first
ECO ?=
ECO_REVISION ?= base

.PHONY: metal-eco metal-eco-synth metal-eco-timing metal-eco-eq metal-eco-base-layers metal-eco-signoff metal-eco-faults \
  metal-eco-reset-paths

clean::
	rm -rf $(BUILD)/metal_eco

# the stage must refuse each of these changes on the base layout and write no final database: case, message
METAL_ECO_FAULT_DIR := $(BUILD)/metal_eco/faults

define metal_eco_fault
	@rm -rf $(METAL_ECO_FAULT_DIR)/$(1)
	@mkdir -p $(METAL_ECO_FAULT_DIR)/$(1)
	@$(LAYOUT_ENV) LAYOUT_DIR=$(METAL_ECO_FAULT_DIR)/$(1) ECO_BASE=$(BUILD)/layout ECO_GATES=tests/cases/metal_eco/$(1).gates \
	  $(PNR) -exit flow/metal_eco.tcl > $(METAL_ECO_FAULT_DIR)/$(1)/metal_eco.log 2>&1; \
	  status=$$?; \
	  echo "metal eco fault $(1): exit $$status, expected to fail with '$(2)'"; \
	  test $$status -ne 0 && grep -q "metal eco: .*$(2)" $(METAL_ECO_FAULT_DIR)/$(1)/metal_eco.log \
	    && test ! -e $(METAL_ECO_FAULT_DIR)/$(1)/final.odb \
	    || { grep -E "^metal eco|Error" $(METAL_ECO_FAULT_DIR)/$(1)/metal_eco.log | tail -5; echo "metal eco fault $(1): FAIL"; exit 1; }
endef

metal-eco-faults: $(BUILD)/layout/final.odb flow/metal_eco.tcl
	$(call metal_eco_fault,no_spare,no free spare for gate wide)
	$(call metal_eco_fault,no_net,no net u_regs.no_such_net)
	$(call metal_eco_fault,no_pin,no pin u_regs.counters_clear\$$_DFF_PP0_/Z)
	$(call metal_eco_fault,fanout,drives 9 loads)

# pictures of the change that the release delivers, on both revisions: the routed layout dimmed, the spares that
# the change took in red and the wires of its changed nets in yellow. doc/images keeps a copy of each
ECO_PICTURE_DIRS = $(BUILD)/metal_eco/$(HANDOFF_ECO) $(BUILD)/metal_eco/$(HANDOFF_ECO)_quad

.PHONY: eco-pictures
eco-pictures:
	@test -n "$(HANDOFF_ECO)" || { echo "$@: name the delivered change with HANDOFF_ECO" >&2; exit 1; }
	for dir in $(ECO_PICTURE_DIRS); do $(MAKE) --no-print-directory layout-current LAYOUT_DIR=$$dir ECO= || exit 1; done
	$(MAKE) --no-print-directory ECO= doc/images/layout_eco.png doc/images/layout_eco_quad.png

doc/images/layout_eco.png: $(BUILD)/metal_eco/$(HANDOFF_ECO)/final.png
	cp $< $@

doc/images/layout_eco_quad.png: $(BUILD)/metal_eco/$(HANDOFF_ECO)_quad/final.png
	cp $< $@

$(BUILD)/metal_eco/%/final.png: $(BUILD)/metal_eco/%/final.def $(BUILD)/metal_eco/%/changed_nets.txt flow/picture.tcl \
  flow/spare_picture.py flow/spare_use.py
	LAYOUT_DIR=$(@D) PICTURE_DEF=$< PICTURE=$(@D)/final_plain.png PICTURE_RESOLUTION=$(ROUTED_PICTURE_RESOLUTION) \
	  PICTURE_MARGIN=50 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(@D)/final_picture.log 2>&1 \
	  || { tail -20 $(@D)/final_picture.log; exit 1; }
	python3 flow/spare_picture.py $(@D)/final_plain.png $< $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef 50 $@ \
	  --changed-nets $(@D)/changed_nets.txt

ifeq ($(ECO),)
metal-eco metal-eco-synth metal-eco-timing metal-eco-eq metal-eco-base-layers metal-eco-signoff metal-eco-reset-paths:
	@echo "$@: name the change, as in make $@ ECO=NAME" >&2
	@exit 1
else

# one source patch serves both revisions; the gates and the build folder are the revision's own
ECO_NAME := $(ECO)$(if $(filter quad e12,$(ECO_REVISION)),_$(ECO_REVISION))
ECO_PATCH ?= eco/metal/$(ECO).patch
ECO_GATES ?= eco/metal/$(ECO_NAME).gates
ECO_DIR := $(BUILD)/metal_eco/$(ECO_NAME)
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(DESIGN_FILES))

# the revision's routed layout, its netlist and the patches that make its source from the frozen one
ifeq ($(ECO_REVISION),base)
ECO_BASE := $(BUILD)/layout
ECO_BASE_NETLIST := $(BUILD)/synth/$(TOP).v
ECO_REVISION_PATCHES :=
ECO_DESIGNS := design.json designs/$(TOP)_130.json
ECO_LIMITS := $(TOP)
else ifeq ($(ECO_REVISION),quad)
ECO_BASE := $(QUAD_LAYOUT_DIR)
ECO_BASE_NETLIST := $(QUAD_DIR)/synth/$(TOP).v
ECO_REVISION_PATCHES := eco/quad.patch
ECO_DESIGNS := designs/$(TOP)_quad.json designs/$(TOP)_quad_130.json
ECO_LIMITS := $(TOP)_quad
else ifeq ($(ECO_REVISION),e12)
ECO_BASE := $(E12_LAYOUT_DIR)
ECO_BASE_NETLIST := $(E12_DIR)/synth/$(TOP).v
ECO_REVISION_PATCHES :=
ECO_DESIGNS := designs/$(TOP)_e12.json designs/$(TOP)_e12_130.json
ECO_LIMITS := $(TOP)_e12
# the derivative's own layout settings, given to the sub-make on its command line, so that its layout stages
# are stamped as the derivative's build stamped them (set here, they came after the stage rules were read, and
# one stage was stamped with the base's pin file and run again)
ECO_LAYOUT_SETTINGS := LAYOUT_PLAN=e12 LAYOUT_PIN_DEF= LAYOUT_INSERTION_SLOW=$(E12_INSERTION_SLOW) \
  LAYOUT_INSERTION_FAST=$(E12_INSERTION_FAST)
LAYOUT_PLAN := e12
else
$(error ECO_REVISION is base, quad or e12, not $(ECO_REVISION))
endif

# the sub-make synthesizes and proves the patched source; the revision's own layout stages stay as they are
ECO_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(ECO_DIR)/synth EQ_DIR=$(ECO_DIR)/eq RTL_FILES="$(ECO_RTL_FILES)" \
  LAYOUT_DIR=$(ECO_BASE) LAYOUT_NETLIST=$(ECO_BASE_NETLIST) $(ECO_LAYOUT_SETTINGS)
# the change's own thread count, pinned so that its routing repeats exactly, and apart from LAYOUT_THREADS,
# which is part of every layout stage's stamp
ECO_THREADS ?= 4
ECO_STAGE_ENV = LAYOUT_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_GATES=$(ECO_GATES) LAYOUT_THREADS=$(ECO_THREADS)
ECO_ENV = $(LAYOUT_ENV) $(ECO_STAGE_ENV)

# the change's test cases: a patch of a copy of the testbench, and the plusargs of its added runs, one run a line
ECO_TB_PATCH := $(wildcard eco/metal/$(ECO)_tb.patch)
ECO_BENCH_RUNS := $(wildcard eco/metal/$(ECO).bench)

$(ECO_DIR)/rtl.done: $(wildcard rtl/*) $(wildcard tb/*) $(ECO_REVISION_PATCHES) $(ECO_PATCH) $(ECO_TB_PATCH) \
  $(if $(filter e12,$(ECO_REVISION)),$(E12_DIR)/rtl.done)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -p $(if $(filter e12,$(ECO_REVISION)),$(E12_DIR)/rtl/*,rtl/*) $(ECO_DIR)/rtl/
	cp -p tb/* $(ECO_DIR)/tb/
	for patch in $(ECO_REVISION_PATCHES) $(ECO_PATCH) $(ECO_TB_PATCH); do \
	  patch -p1 -s -d $(ECO_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# the sign-off design files, naming the patched copies of the source and the testbench, with the added runs
$(ECO_DIR)/design.json $(ECO_DIR)/design_130.json &: $(ECO_DESIGNS) $(ECO_DIR)/rtl.done $(ECO_BENCH_RUNS)
	for pair in $(word 1,$(ECO_DESIGNS)):design.json $(word 2,$(ECO_DESIGNS)):design_130.json; do \
	  python3 -c "import json, re, sys; d = json.load(open(sys.argv[1])); folder = sys.argv[3]; \
	    d['files'] = [re.sub(r'^(build/(quad|e12)/)?rtl/', folder + '/rtl/', f) for f in d['files']]; \
	    bench = d['bench']; \
	    bench['files'] = [re.sub(r'^tb/', folder + '/tb/', f) for f in bench['files']]; \
	    bench['inc'] = [folder + '/tb' if f == 'tb' else f for f in bench['inc']]; \
	    runs = [line.strip() for line in open(sys.argv[4])] if sys.argv[4] else []; \
	    bench['plusargs'] += [run for run in runs if run]; \
	    json.dump(d, open(sys.argv[2], 'w'), indent=2)" $${pair%%:*} $(ECO_DIR)/$${pair##*:} $(ECO_DIR) "$(ECO_BENCH_RUNS)" \
	  || exit 1; \
	done

metal-eco-synth: $(ECO_DIR)/rtl.done
	$(ECO_MAKE) synth

# the change on the revision's final database
$(ECO_DIR)/metal_eco.inputs: $(ECO_BASE)/final.odb $(ECO_GATES) flow/metal_eco.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(ECO_BASE)/final.odb $(ECO_GATES) flow/metal_eco.tcl $(LAYOUT_COMMON),$(ECO_STAGE_ENV))

$(ECO_DIR)/final.odb: $(ECO_DIR)/metal_eco.inputs
	@echo "metal eco: $(ECO_NAME) on $(ECO_BASE)"
	@rm -f $(ECO_DIR)/failed.* $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v
	@$(ECO_STAGE_ENV) $(PNR) -exit flow/metal_eco.tcl > $(ECO_DIR)/metal_eco.log 2>&1 \
	  || { grep -E "^metal eco|Error" $(ECO_DIR)/metal_eco.log | tail -30; exit 1; }
	@grep "^metal eco" $(ECO_DIR)/metal_eco.log
$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/changed_nets.txt: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds_merge.py
	@echo "metal eco: final.gds"
	$(call gds_merge,$<,$@,$(ECO_DIR)/final_gds.log)

metal-eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds metal-eco-synth $(ECO_DIR)/design.json

# extraction and timing of the changed layout at the layout's grade (130 MHz), the paths through the changed
# nets at both grades on that extraction
$(ECO_DIR)/final_timing.log: $(ECO_DIR)/final.odb flow/report.tcl flow/scale_spef.py
	@$(ECO_ENV) REPORT_STAGE=final REPORT_ESTIMATE=extraction REPORT_ENDPOINTS=$(ECO_DIR)/final_endpoints.tsv \
	  $(PNR) -exit flow/report.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -E "^timing|^Design area" $@

ECO_GRADES := 130:7.692 118:8.474

$(ECO_DIR)/paths.log: $(ECO_DIR)/final_timing.log $(ECO_DIR)/changed_nets.txt flow/metal_eco_paths.tcl
	@rm -f $@
	@for grade in $(ECO_GRADES); do \
	  $(ECO_ENV) CORE_PERIOD=$${grade##*:} $(PNR) -exit flow/metal_eco_paths.tcl > $(ECO_DIR)/paths_$${grade%%:*}.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/paths_$${grade%%:*}.log; exit 1; }; \
	  grep "^eco path" $(ECO_DIR)/paths_$${grade%%:*}.log >> $@; \
	done
	@cat $@

metal-eco-timing: $(ECO_DIR)/paths.log

# paths from each synchronized reset through the clear pins, on the changed layout, as make reset-paths times
# them on a final layout
metal-eco-reset-paths: $(ECO_DIR)/final_timing.log flow/reset_paths.tcl
	@rm -f $(ECO_DIR)/reset_paths.txt
	@for grade in $(RESET_GRADES); do \
	  name=$${grade%%:*}; period=$${grade##*:}; \
	  for entry in $(RESET_CORNERS); do \
	    corner=$${entry%%:*}; spef=$${entry##*:}; log=$(ECO_DIR)/reset_paths_$${name}_$${corner}.log; \
	    $(ECO_ENV) SDC=$(LAYOUT_SDC) CORE_PERIOD=$${period} RESET_CORNER=$${corner} RESET_SPEF=$(ECO_DIR)/$${spef}.spef \
	      RESET_OUT=$(ECO_DIR)/reset_paths_$${name}_$${corner}.tsv $(PNR) -exit flow/reset_paths.tcl > $${log} 2>&1 \
	      || { tail -5 $${log}; exit 1; }; \
	    grep -q "^reset_paths done" $${log} || { echo "reset paths: $${log} has no closing line"; exit 1; }; \
	    grep "^reset_paths " $${log} >> $(ECO_DIR)/reset_paths.txt; \
	  done; \
	done
	@cat $(ECO_DIR)/reset_paths.txt

# the changed netlist is proved against the revision's placed netlist with the change's connections made there,
# and that netlist against the patched source with the hints of the revision's synthesis. Proved against the
# source directly, quad's routed netlists leave the quadratic term's product undecided
$(ECO_DIR)/placed.v: $(ECO_BASE)/final.v $(ECO_DIR)/final.v $(ECO_BASE)/9_detail_place.v flow/eco_netlist.py
	python3 flow/eco_netlist.py $(ECO_BASE)/final.v $(ECO_DIR)/final.v $(ECO_BASE)/9_detail_place.v $@
	@! python3 flow/eco_netlist.py $(ECO_BASE)/final.v $(ECO_BASE)/final.v $(ECO_BASE)/9_detail_place.v \
	  $(ECO_DIR)/placed_unchanged.v 2> $(ECO_DIR)/placed_unchanged.log \
	  || { echo "eco netlist: a netlist set against itself was taken as a change"; exit 1; }

metal-eco-eq: $(ECO_DIR)/placed.v metal-eco-synth
	$(ECO_MAKE) eq EQ_NETLIST=$(ECO_DIR)/final.v EQ_GOLDEN_NETLIST=$(ECO_DIR)/placed.v EQ_DIR=$(ECO_DIR)/eq_routed
	$(ECO_MAKE) eq EQ_NETLIST=$(ECO_DIR)/placed.v SYNTH_DIR=$(dir $(ECO_BASE_NETLIST)) EQ_DIR=$(ECO_DIR)/eq

# every layer that is not metal or via must match the revision's GDS
metal-eco-base-layers: $(ECO_DIR)/final.gds
	@test -f flow/base_layers.py || { echo "$@: flow/base_layers.py does not exist yet, so the base layers are unchecked" >&2; exit 1; }
	$(MAKE) --no-print-directory base-layers BASE_LAYERS_BEFORE=$(ECO_BASE)/final.gds BASE_LAYERS_AFTER=$(ECO_DIR)/final.gds

# both grades of the changed layout; the configurations find its files by the change's name, and the
# revision's layout and limits
ECO_SIGNOFF_ARGS = -D eco=$(ECO_NAME) -D base=$(ECO_BASE)

metal-eco-signoff: metal-eco $(ECO_DIR)/design_130.json signoff/power_sources.toml
	$(call signoff_grades,signoff/$(TOP)_eco.toml $(ECO_SIGNOFF_ARGS) -D limits=$(ECO_LIMITS),signoff/$(TOP)_eco_130.toml $(ECO_SIGNOFF_ARGS) -D limits=$(ECO_LIMITS)_130,$(BUILD)/signoff/eco_$(ECO_NAME),$(BUILD)/signoff/eco_$(ECO_NAME)_130)

endif
