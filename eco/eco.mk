# KIT UPDATE AND ECO
# The ECO closes the frozen routed database on the updated kit. Every stage keeps a hash of its inputs' content, as
# the stages of the main flow do.
KIT_UPDATE := $(BUILD)/kit_update
ECO_WORK := $(BUILD)/eco
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_RESULTS := $(ECO_WORK)/results/sky130hd/grouper/eco
ECO_REPORTS := $(ECO_WORK)/reports/sky130hd/grouper/eco
ECO_LOGS := $(ECO_WORK)/logs/sky130hd/grouper/eco
ECO_FROZEN ?= $(RESULTS)/6_final.odb
ECO_FROZEN_SDC ?= $(basename $(ECO_FROZEN)).sdc

define eco_hash
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

.PHONY: kit-update kit-update-check eco eco-synth eco-views eco-signoff

# UPDATED KIT
STDCELL_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
KIT_UPDATE_INPUTS = scripts/kit_update scripts/replacement_table.tcl \
  $(addprefix $(STDCELL_LIBERTY),ss_100C_1v60.lib tt_025C_1v80.lib ff_n40C_1v95.lib) \
  $(wildcard $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.*.calibre) \
  flow/layer_rc.tcl $(addprefix $(FLOW_HOME)/platforms/sky130hd/,config.mk rcx_patterns.rules)

$(ECO_STAMPS)/kit_update.hash: FORCE
	$(call eco_hash,$(KIT_UPDATE_INPUTS))

$(KIT_UPDATE)/stamp: $(ECO_STAMPS)/kit_update.hash
	python3 scripts/kit_update $(KIT_UPDATE)
	cp $< $@

kit-update: $(KIT_UPDATE)/stamp

# The written kit is checked again, then the hand-made bad case must fail on every rule that its expected file names.
KIT_CASE = tests/cases/kit_update_bad

kit-update-check: $(KIT_UPDATE)/stamp
	python3 scripts/kit_update --check-only $(KIT_UPDATE)
	@mkdir -p $(ECO_WORK)
	@if python3 scripts/kit_update --check-case $(KIT_CASE) > $(ECO_WORK)/kit_update_bad.log 2>&1; then \
	  echo "kit_update passed the bad case $(KIT_CASE)"; exit 1; \
	fi; \
	for rule in $$(grep -v '^#' $(KIT_CASE)/expected); do \
	  if ! grep -q "^FAIL $$rule " $(ECO_WORK)/kit_update_bad.log; then \
	    echo "kit_update failed the bad case, but not on $$rule, see $(ECO_WORK)/kit_update_bad.log"; exit 1; \
	  fi; \
	done; \
	echo "kit_update fails on the bad case on every expected rule, as it must"

# ECO
# The flow's finish steps run on the ECO's own flow variant with the updated Liberty, layer RC and rules, and write
# the final database, the DEF and the GDS as the main flow's finish does.
ECO_SRAM_LIBS = $(BUILD)/platform/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C \
  $(BUILD)/platform/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C
ECO_ORFS = $(ORFS) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
  LIB_FILES="$(KIT_UPDATE)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(addsuffix .lib,$(ECO_SRAM_LIBS))" \
  SLOW_LIB_FILES="$(KIT_UPDATE)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(addsuffix _slow.lib,$(ECO_SRAM_LIBS))" \
  FAST_LIB_FILES="$(KIT_UPDATE)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(addsuffix _fast.lib,$(ECO_SRAM_LIBS))" \
  LAYER_PARASITICS_FILE=$(KIT_UPDATE)/layer_rc.tcl RCX_RULES=$(KIT_UPDATE)/rules/rcx_patterns.rules \
  DONT_USE_CELLS="$$(tr "\n" " " < $(KIT_UPDATE)/dont_use.txt)"
ECO_INPUTS = $(ECO_STAMPS)/kit_update.hash flow/eco.tcl flow/frozen_contacts.tcl flow/extracted_fixes.tcl flow/antenna_reroute.tcl flow/slew_nets.tcl flow/long_wires.tcl flow/clock_nets.tcl scripts/replacement_pins.tcl flow/extract.tcl flow/route_setup.tcl flow/tie_padding.tcl \
  $(ECO_FROZEN) $(ECO_FROZEN_SDC)

$(ECO_STAMPS)/eco.hash: $(KIT_UPDATE)/stamp $(BUILD)/platform/stamp FORCE
	$(call eco_hash,$(ECO_INPUTS),$(ECO_FROZEN))

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/eco.hash
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_WORK)/objects
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ECO_FROZEN) $(ECO_RESULTS)/frozen.odb
	cp $(ECO_FROZEN_SDC) $(ECO_RESULTS)/frozen.sdc
	ECO_START=$(ECO_RESULTS)/frozen.odb ECO_SDC=$(ECO_RESULTS)/frozen.sdc KIT_UPDATE=$(KIT_UPDATE) \
	  KIT_COPY=$(BUILD)/platform ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	grep -A4 '^figures' $(ECO_LOGS)/eco.log
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) $(ECO_WORK)/objects/sky130hd/grouper/eco/klayout.lyt do-gds-merged
	cp $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds

eco: $(ECO_RESULTS)/6_final.odb

# ECO SYNTHESIS
# The frozen synthesis names banned cells that the updated Liberty lacks, so sign-off's synthesised netlist is that
# netlist with each banned cell mapped to its pair from the replacement table.
ECO_FROZEN_SYNTH ?= $(dir $(ECO_FROZEN))1_2_yosys.v

$(ECO_STAMPS)/eco_synth.hash: $(KIT_UPDATE)/stamp $(BUILD)/platform/stamp FORCE
	$(call eco_hash,eco/synth_eco.ys eco/banned_cells_map.v $(ECO_FROZEN_SYNTH),$(ECO_FROZEN_SYNTH))

$(ECO_WORK)/synth_eco.v: $(ECO_STAMPS)/eco_synth.hash
	cp $(ECO_FROZEN_SYNTH) $(ECO_WORK)/frozen_synth.v
	yosys -q -l $(ECO_WORK)/synth_eco.log eco/synth_eco.ys

eco-synth: $(ECO_WORK)/synth_eco.v

# ECO VIEWS
# The ECO set is written to build/views/eco with the updated kit's cell Liberty and extraction rules.
ECO_LIBERTY = $(KIT_UPDATE)/lib/sky130_fd_sc_hd__
ECO_RULES = $(KIT_UPDATE)/rules/rules.openrcx.sky130A
ECO_VIEW_INPUTS = flow/views.tcl flow/extract.tcl $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/platform/stamp \
  $(addprefix $(ECO_RESULTS)/6_final.,odb gds v) $(call view_libs,$(ECO_LIBERTY)) $(call view_rules,$(ECO_RULES))

$(ECO_STAMPS)/views.hash: $(ECO_RESULTS)/6_final.odb $(KIT_UPDATE)/stamp $(BUILD)/platform/stamp FORCE
	$(call eco_hash,$(ECO_VIEW_INPUTS))

$(VIEWS)/eco.stamp: $(ECO_STAMPS)/views.hash
	$(call write_views,$(VIEWS)/eco,$(ECO_RESULTS)/6_final.odb,$(ECO_LIBERTY),$(ECO_RULES))
	cp $< $@

eco-views: $(VIEWS)/eco.stamp

# ECO SIGN-OFF
# The sign-off run, then the ECO's own targets: no banned cell, counted changes under 4% of the frozen instances,
# and hold buffers under 8% of the cell area.
ECO_FAILED = $(ECO_WORK)/signoff_failed.txt

eco-signoff: $(ECO_RESULTS)/6_final.odb $(ECO_WORK)/synth_eco.v
	@rm -f $(ECO_FAILED)
	signoff run signoff/grouper_eco.toml -D frozen=$(ECO_FROZEN) $(ECO_RECORD) --out $(BUILD)/signoff/eco \
	  || echo grouper-eco >> $(ECO_FAILED)
	$(MAKE) --no-print-directory -k banned-cells hold-share HOLD_DATABASE=$(ECO_RESULTS)/6_final.odb \
	  || echo banned-cells,hold-share >> $(ECO_FAILED)
	$(MAKE) --no-print-directory eco-changes FROZEN_DATABASE=$(ECO_FROZEN) ECO_DATABASE=$(ECO_RESULTS)/6_final.odb \
	  || echo eco-changes >> $(ECO_FAILED)
	@if [ -s $(ECO_FAILED) ]; then echo "eco-signoff: failed steps: $$(tr '\n' ' ' < $(ECO_FAILED))"; exit 1; fi
