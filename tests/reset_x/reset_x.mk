# unknown-value reset test: the design under the bench's reset run, with the values that the reset paths through
# clear pins leave unknown. RESET_X_DESIGN is source or netlist, RESET_X_REVISION base, quad or e12, RESET_X_SOURCE
# release for the revision's own source and layout or release_1v4 for release 1.4's, and RESET_X_CHANGE a
# metal-only change of eco/metal, or none
RESET_X_DESIGN ?= source
RESET_X_REVISION ?= base
RESET_X_SOURCE ?= release
RESET_X_CHANGE ?= none
RESET_X_THREADS ?= 4
# the bench's run, and a patch of a copy of the testbench where a change adds cases to it
RESET_X_BENCH_PATCH ?=
RESET_X_ARGS ?= +test=reset_access

ifeq ($(filter $(RESET_X_DESIGN),source netlist),)
$(error RESET_X_DESIGN is source or netlist, not $(RESET_X_DESIGN))
endif
ifeq ($(filter $(RESET_X_REVISION),base quad e12),)
$(error RESET_X_REVISION is base, quad or e12, not $(RESET_X_REVISION))
endif
ifeq ($(RESET_X_REVISION)$(RESET_X_SOURCE),e12release_1v4)
$(error the derivative has no release 1.4 source)
endif
ifeq ($(filter $(RESET_X_SOURCE),release release_1v4),)
$(error RESET_X_SOURCE is release or release_1v4, not $(RESET_X_SOURCE))
endif
ifneq ($(RESET_X_SOURCE),release)
ifneq ($(RESET_X_CHANGE),none)
$(error RESET_X_SOURCE=$(RESET_X_SOURCE) takes no metal-only change)
endif
endif

# the layout whose reset paths make the model, and whose final netlist is simulated. Release 1.4's source is the
# present one patched back, and its layouts are copies of the release 1.4 layouts in build/release_1v4, since
# make builds only the present ones
ifeq ($(RESET_X_CHANGE)$(RESET_X_SOURCE),nonerelease)
RESET_X_NAME = $(RESET_X_REVISION)_release
RESET_X_LAYOUT = $(if $(filter quad,$(RESET_X_REVISION)),$(QUAD_LAYOUT_DIR),$(if $(filter e12,$(RESET_X_REVISION)),$(E12_LAYOUT_DIR),$(LAYOUT_DIR)))
RESET_X_PATCHES = $(if $(filter quad,$(RESET_X_REVISION)),eco/quad.patch)
else ifeq ($(RESET_X_CHANGE),none)
RESET_X_NAME = $(RESET_X_REVISION)_$(RESET_X_SOURCE)
RESET_X_LAYOUT = $(BUILD)/$(RESET_X_SOURCE)/$(if $(filter quad,$(RESET_X_REVISION)),layout_quad,layout)
RESET_X_PATCHES = $(if $(filter quad,$(RESET_X_REVISION)),eco/quad.patch) tests/reset_x/$(RESET_X_SOURCE).patch
else
RESET_X_NAME = $(RESET_X_REVISION)_$(RESET_X_CHANGE)
RESET_X_LAYOUT = $(BUILD)/metal_eco/$(RESET_X_CHANGE)$(if $(filter quad,$(RESET_X_REVISION)),_quad)
RESET_X_PATCHES = $(if $(filter quad,$(RESET_X_REVISION)),eco/quad.patch) eco/metal/$(RESET_X_CHANGE).patch
endif
RESET_X_DIR = $(BUILD)/reset_x/$(RESET_X_NAME)
RESET_X_MODEL_DIR = $(RESET_X_DIR)/$(RESET_X_DESIGN)
RESET_X_RTL_FILES = $(patsubst rtl/%,$(RESET_X_DIR)/rtl/%,$(DESIGN_FILES))
RESET_X_BENCH_FILES = $(patsubst tb/%,$(RESET_X_DIR)/tb/%,$(DESIGN_BENCH_FILES))
RESET_X_LOG = $(patsubst +test=%,%,$(firstword $(RESET_X_ARGS)))

# the model's inputs come from the layout, or with RESET_X_FROM=saved from the copies of the release layouts'
# inputs in tests/reset_x/inputs, so that make test runs the test on the source without a layout. make
# reset-x-save writes those copies from the layouts, and make reset-x-saved-check fails where they differ
RESET_X_FROM ?= layout
RESET_X_SAVED = tests/reset_x/inputs/$(RESET_X_NAME)
RESET_X_LAYOUT_TABLE = $(RESET_X_LAYOUT)/reset_paths_$(1)_slow_1p08V_125C.tsv
ifeq ($(RESET_X_FROM),saved)
RESET_X_LISTS = $(RESET_X_SAVED)/lists.tsv
RESET_X_TABLE = $(RESET_X_SAVED)/reset_paths_$(1).tsv
else ifeq ($(RESET_X_FROM),layout)
RESET_X_LISTS = $(RESET_X_DIR)/lists.tsv
RESET_X_TABLE = $(RESET_X_LAYOUT_TABLE)
else
$(error RESET_X_FROM is layout or saved, not $(RESET_X_FROM))
endif
RESET_X_TABLES = $(foreach grade,$(RESET_GRADES),$(call RESET_X_TABLE,$(firstword $(subst :, ,$(grade)))))
RESET_X_TABLE_ARGS = $(foreach grade,$(RESET_GRADES),--table $(grade):$(call RESET_X_TABLE,$(firstword $(subst :, ,$(grade)))))

# source and bench copies
$(RESET_X_DIR)/rtl.done: $(wildcard rtl/*) $(RESET_X_PATCHES) $(if $(filter e12,$(RESET_X_REVISION)),$(E12_DIR)/rtl.done)
	rm -rf $(RESET_X_DIR)/rtl $@
	mkdir -p $(RESET_X_DIR)/rtl
	cp -p rtl/* $(RESET_X_DIR)/rtl/
	for patch in $(RESET_X_PATCHES); do \
	  patch -p1 -s -d $(RESET_X_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(filter e12,$(RESET_X_REVISION)),cp -p $(E12_DIR)/rtl/$(TOP).sv $(RESET_X_DIR)/rtl/)
	touch $@

$(RESET_X_DIR)/tb.done: $(wildcard tb/*) $(RESET_X_BENCH_PATCH)
	rm -rf $(RESET_X_DIR)/tb $@
	mkdir -p $(RESET_X_DIR)/tb
	cp -p tb/* $(RESET_X_DIR)/tb/
	for patch in $(RESET_X_BENCH_PATCH); do \
	  patch -p1 -s -d $(RESET_X_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# the layout is read as it stands, and its reset path tables are made again when the database, its extraction
# or the script change. make reset-paths writes the same tables
$(RESET_X_DIR)/tables.inputs: FORCE
	@test -f $(RESET_X_LAYOUT)/final.odb || { echo "reset-x: no final layout in $(RESET_X_LAYOUT)" >&2; exit 1; }
	$(call stamp,$(RESET_X_LAYOUT)/final.odb $(RESET_X_LAYOUT)/final_slow.spef flow/reset_paths.tcl $(LAYOUT_SDC),$(RESET_X_LAYOUT))

$(RESET_X_LAYOUT)/reset_paths_%_slow_1p08V_125C.tsv: $(RESET_X_DIR)/tables.inputs
	@period=$(lastword $(subst :, ,$(filter $*:%,$(RESET_GRADES)))); log=$(RESET_X_LAYOUT)/reset_paths_$*_slow_1p08V_125C.log; \
	  $(LAYOUT_ENV) LAYOUT_DIR=$(RESET_X_LAYOUT) LAYOUT_THREADS=$(RESET_X_THREADS) SDC=$(LAYOUT_SDC) CORE_PERIOD=$$period \
	    RESET_CORNER=slow_1p08V_125C \
	    RESET_SPEF=$(RESET_X_LAYOUT)/final_slow.spef RESET_OUT=$@ $(PNR) -exit flow/reset_paths.tcl > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  grep "^reset_paths done" $$log

# registers, clocks, clock gates and cleared registers of the layout, from the router's timer. The database is
# followed by its content, not as a prerequisite, so that make never runs a layout stage for it
$(RESET_X_DIR)/lists.inputs: FORCE
	@test -f $(RESET_X_LAYOUT)/final.odb || { echo "reset-x: no final layout in $(RESET_X_LAYOUT)" >&2; exit 1; }
	$(call stamp,$(RESET_X_LAYOUT)/final.odb tests/reset_x/reset_x_lists.tcl,$(RESET_X_LAYOUT))

$(RESET_X_DIR)/lists.tsv: $(RESET_X_DIR)/lists.inputs
	@$(LAYOUT_ENV) LAYOUT_DIR=$(RESET_X_LAYOUT) LAYOUT_THREADS=$(RESET_X_THREADS) RESET_X_LISTS=$@ \
	  $(PNR) -exit tests/reset_x/reset_x_lists.tcl \
	  > $(RESET_X_DIR)/lists.log 2>&1 || { tail -5 $(RESET_X_DIR)/lists.log; exit 1; }
	@grep "^reset lists" $(RESET_X_DIR)/lists.log

# the model in the names of the source or of the netlist
RESET_X_MODELS = $(foreach design,source netlist,$(RESET_X_DIR)/$(design)/reset_x_model.svh)

$(RESET_X_MODELS): $(RESET_X_DIR)/%/reset_x_model.svh: $(RESET_X_LISTS) $(RESET_X_TABLES) tests/reset_x/reset_x_model.py
	python3 tests/reset_x/reset_x_model.py --lists $< $(RESET_X_TABLE_ARGS) --design $* --out $(@D)

# the saved inputs: the lists as written, and of each table the paths that miss setup, the only rows that the
# model takes
RESET_X_SAVE_DIR = $(RESET_X_DIR)/saved
define reset_x_save
	rm -rf $(1)
	mkdir -p $(1)
	cp $(RESET_X_DIR)/lists.tsv $(1)/lists.tsv
	for grade in $(foreach grade,$(RESET_GRADES),$(firstword $(subst :, ,$(grade)))); do \
	  table=$(RESET_X_LAYOUT)/reset_paths_$${grade}_slow_1p08V_125C.tsv; \
	  { echo "# the paths of $$table that miss setup, kept by tests/reset_x/reset_x.mk"; \
	    awk -F'\t' 'NR == 1 || ($$3 == "setup" && $$5 < 0)' $$table; } > $(1)/reset_paths_$$grade.tsv || exit 1; \
	done
endef

.PHONY: reset-x-save reset-x-saved-check
reset-x-save: $(RESET_X_DIR)/lists.tsv $(foreach grade,$(RESET_GRADES),$(call RESET_X_LAYOUT_TABLE,$(firstword $(subst :, ,$(grade)))))
	$(call reset_x_save,$(RESET_X_SAVED))

reset-x-saved-check: $(RESET_X_DIR)/lists.tsv $(foreach grade,$(RESET_GRADES),$(call RESET_X_LAYOUT_TABLE,$(firstword $(subst :, ,$(grade)))))
	$(call reset_x_save,$(RESET_X_SAVE_DIR))
	diff -r -q $(RESET_X_SAVED) $(RESET_X_SAVE_DIR) \
	  || { echo "reset-x: $(RESET_X_SAVED) differs from the inputs of $(RESET_X_LAYOUT); make reset-x-save writes them" >&2; exit 1; }
	@echo "reset-x: $(RESET_X_SAVED) holds the inputs of $(RESET_X_LAYOUT)"

# what the simulator reads: the patched source with the clock gate's model, or the final netlist with the kit's
# cell models
RESET_X_DESIGN_FILES = $(if $(filter netlist,$(RESET_X_DESIGN)),$(RESET_X_LAYOUT)/final.v,$(RESET_X_RTL_FILES) $(RTL_CELL_MODELS))
RESET_X_SIM_MODELS = $(SRAM_SIM_MODELS) $(if $(filter netlist,$(RESET_X_DESIGN)),$(CELL_SIM_MODELS))

.PHONY: reset-x-inputs
reset-x-inputs: $(RESET_X_DIR)/rtl.done $(RESET_X_DIR)/tb.done $(RESET_X_MODEL_DIR)/reset_x_model.svh

# broken inputs for reset-x-fault: a list with no register, a list that names a register the design lacks,
# and copies of the source in which one rule that a check guards is broken: file, text and its replacement
RESET_X_FAULT_DIR = $(RESET_X_DIR)/faults
RESET_X_FAULT_REGISTER := u_axil.ready_enable
RESET_X_FAULT_SOURCES := ready link drain sram command response
RESET_X_FAULT_ready_FILE := axil_slave.sv
RESET_X_FAULT_ready_OLD := assign axil_awready = awready_held & ready_enable & core_rst_n;
RESET_X_FAULT_ready_NEW := assign axil_awready = awready_held | ~rst_n;
RESET_X_FAULT_link_FILE := dap_projector.sv
RESET_X_FAULT_link_OLD := link_ready & {NUM_LINKS{rst_core_sync_n}};
RESET_X_FAULT_link_NEW := link_ready | {NUM_LINKS{~rst_core_sync_n}};
RESET_X_FAULT_drain_FILE := dap_projector.sv
RESET_X_FAULT_drain_OLD := assign drain_tvalid = drain_valid & rst_core_sync_n;
RESET_X_FAULT_drain_NEW := assign drain_tvalid = drain_valid | ~rst_core_sync_n;
RESET_X_FAULT_sram_FILE := sram_512x32.sv
RESET_X_FAULT_sram_OLD := assign access = enable & rst_n;
RESET_X_FAULT_sram_NEW := assign access = enable | ~rst_n;
RESET_X_FAULT_command_FILE := ctrl_regs.sv
RESET_X_FAULT_command_OLD := cmd_clear_last <= command_ok & command[3];
RESET_X_FAULT_command_NEW := cmd_clear_last <= command_ok & command[0];
RESET_X_FAULT_response_FILE := axil_slave.sv
RESET_X_FAULT_response_OLD := axil_rresp <= (!core_active || access_error) ? RESP_SLVERR : RESP_OKAY;
RESET_X_FAULT_response_NEW := axil_rresp <= RESP_SLVERR;

$(RESET_X_FAULT_DIR)/empty/lists.tsv: $(RESET_X_DIR)/lists.tsv
	@mkdir -p $(@D)
	grep -v "^register" $< > $@

$(RESET_X_FAULT_DIR)/no_register/lists.tsv: $(RESET_X_DIR)/lists.tsv
	@mkdir -p $(@D)
	sed 's/^\(register\t\)$(subst .,\.,$(RESET_X_FAULT_REGISTER))\$$/\1u_axil.no_such_register$$/' $< > $@
	! cmp -s $< $@ || { echo "reset-x: $(RESET_X_FAULT_REGISTER) is not in $<" >&2; exit 1; }

$(RESET_X_FAULT_DIR)/%/rtl.done: $(RESET_X_DIR)/rtl.done tests/reset_x/break_source.py
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp -p $(RESET_X_DIR)/rtl/* $(@D)/rtl/
	python3 tests/reset_x/break_source.py $(@D)/rtl/$(RESET_X_FAULT_$*_FILE) '$(RESET_X_FAULT_$*_OLD)' \
	  '$(RESET_X_FAULT_$*_NEW)'
	touch $@

.PHONY: reset-x-fault-inputs
reset-x-fault-inputs: $(RESET_X_DIR)/rtl.done $(RESET_X_DIR)/tb.done $(RESET_X_DIR)/source/reset_x_model.svh \
  $(RESET_X_FAULT_DIR)/empty/lists.tsv $(RESET_X_FAULT_DIR)/no_register/lists.tsv \
  $(foreach case,$(RESET_X_FAULT_SOURCES),$(RESET_X_FAULT_DIR)/$(case)/rtl.done)

clean::
	rm -rf $(BUILD)/reset_x
