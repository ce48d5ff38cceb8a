# the place-and-route command comes from tools/tools.mk
ifndef PNR
$(error PNR is not set: include tools/tools.mk first)
endif
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
BUILD ?= build
FLOW_SCAN ?= 1

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
FLOW_STAGES := floorplan pdn place cts route finish
FLOW_BLOCKS := pdu_slice conduit_pdu

stage_number.floorplan := 2
stage_number.pdn := 3
stage_number.place := 4
stage_number.cts := 5
stage_number.route := 6
stage_number.finish := 7
stage_number.eco := 8
stage_number.patch := 9

# Both levels are laid out from this checkout's RTL, and each one's last stage is its ECO. A metal-only change names
# its RTL patch in ECO_PATCH (mk/eco.mk): the top is then laid out from the RTL with the patch taken back out, and the
# patch stage puts the change into the routed top's metal layers, on spare cells (release 1.4 did so with
# eco/retry_bound.patch).
ECO_PATCH ?=
final_stage.pdu_slice := 8_eco
final_stage.conduit_pdu := $(if $(ECO_PATCH),9_patch,8_eco)
layout_netlist.pdu_slice := $(BUILD)/pdu_slice/synth/synth.v
layout_netlist.conduit_pdu := $(if $(ECO_PATCH),$(BUILD)/conduit_pdu/base/synth/synth.v,$(BUILD)/conduit_pdu/synth/synth.v)

# the top places the slice from the views of this slice stage
SLICE_VIEW_STAGE ?= 8_eco
SLICE_VIEWS := $(BUILD)/pdu_slice/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/pdu_slice.lef $(SLICE_VIEWS)/pdu_slice_slow.lib $(SLICE_VIEWS)/pdu_slice_fast.lib

FLOW_SDC.pdu_slice ?= constraints/pdu_slice/func.sdc
FLOW_SDC.conduit_pdu ?= constraints/conduit_pdu/func.sdc
# the flow's constraints source their neighbours, so every file of the block counts
sdc_files.pdu_slice := $(filter-out $(FLOW_SDC.pdu_slice),$(sort $(wildcard constraints/pdu_slice/*.sdc)))
sdc_files.conduit_pdu := $(filter-out $(FLOW_SDC.conduit_pdu),$(sort $(wildcard constraints/conduit_pdu/*.sdc)))

block_inputs.pdu_slice :=
block_inputs.conduit_pdu := $(SLICE_VIEW_FILES)
# the top's pins are release 1.2's
floorplan_inputs.pdu_slice :=
floorplan_inputs.conduit_pdu := eco/conduit_pdu_pins_1.2.txt

CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
block_lefs.pdu_slice := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
block_lefs.conduit_pdu := $(CELL_LEFS) $(SLICE_VIEWS)/pdu_slice.lef
block_gds.pdu_slice := $(CELL_GDS)
block_gds.conduit_pdu := $(CELL_GDS) $(BUILD)/pdu_slice/pdu_slice.gds

.SECONDEXPANSION:
.PHONY: flow flow-ci flow-views flow-gds flow-pictures flow-check flow-check-top FORCE

flow: $(foreach block,$(FLOW_BLOCKS),$(BUILD)/$(block)/$(final_stage.$(block)).odb)
flow-ci: $(BUILD)/pdu_slice/4_place.odb flow-check
flow-views: $(foreach block,$(FLOW_BLOCKS),$(foreach corner,slow fast typical,$(BUILD)/$(block)/views/$(block)_$(corner).lib))
flow-gds: $(foreach block,$(FLOW_BLOCKS),$(BUILD)/$(block)/$(block).gds)
flow-pictures: $(foreach block,$(FLOW_BLOCKS),$(BUILD)/$(block)/layout.png)
flow-check: $(BUILD)/pdu_slice/reports/check_floorplan.rpt
flow-check-top: $(BUILD)/conduit_pdu/reports/check_floorplan.rpt

# a stage reruns when the content of its inputs changes: each stamp holds their hashes
# and is rewritten only when these differ, so a touched but equal file starts nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "scan $(FLOW_SCAN)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define run_stage
	@mkdir -p $(dir $@)logs
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	BLOCK_BUILD=$(BUILD)/$(1) NETLIST=$(layout_netlist.$(1)) FLOW_SDC=$(FLOW_SDC.$(1)) \
	SLICE_VIEWS=$(SLICE_VIEWS) SCAN=$(FLOW_SCAN) PNR_SETTINGS=$(PNR_SETTINGS) \
	$(PNR) -exit flow/$(1)/$(2).tcl > $(dir $@)logs/$(2).log 2>&1 \
	  || { tail -n 30 $(dir $@)logs/$(2).log; exit 1; }; \
	echo "$(1) $(2): $$(( $$(date +%s) - start )) s" | tee -a $(dir $@)logs/runtimes.txt
endef

# $(1) block, $(2) stage, $(3) database or netlist that the stage reads
define flow_stage
$(BUILD)/$(1)/stamps/$(2).sha256: flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(FLOW_COMMON) $(PNR_SETTINGS) $(FLOW_SDC.$(1)) $(sdc_files.$(1)) \
    $(3) $(block_inputs.$(1)) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/$(stage_number.$(2))_$(2).odb: $(BUILD)/$(1)/stamps/$(2).sha256
	$$(call run_stage,$(1),$(2))

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(stage_number.$(2))_$(2).odb
endef

define flow_block
$(call flow_stage,$(1),floorplan,$(layout_netlist.$(1)) $(floorplan_inputs.$(1)))
$(call flow_stage,$(1),pdn,$(BUILD)/$(1)/2_floorplan.odb)
$(call flow_stage,$(1),place,$(BUILD)/$(1)/3_pdn.odb flow/$(1)/spares.tcl)
$(call flow_stage,$(1),cts,$(BUILD)/$(1)/4_place.odb)
$(call flow_stage,$(1),route,$(BUILD)/$(1)/5_cts.odb)
$(call flow_stage,$(1),finish,$(BUILD)/$(1)/6_route.odb)
$(call flow_stage,$(1),eco,$(BUILD)/$(1)/7_finish.odb)

$(BUILD)/$(1)/7_finish.def $(BUILD)/$(1)/7_finish.v $(BUILD)/$(1)/7_finish.spef $(BUILD)/$(1)/7_finish.sdc: \
    $(BUILD)/$(1)/7_finish.odb
$(BUILD)/$(1)/8_eco.def $(BUILD)/$(1)/8_eco.v $(BUILD)/$(1)/8_eco.spef $(BUILD)/$(1)/8_eco.sdc: $(BUILD)/$(1)/8_eco.odb
$(BUILD)/$(1)/9_patch.def $(BUILD)/$(1)/9_patch.v $(BUILD)/$(1)/9_patch.spef $(BUILD)/$(1)/9_patch.sdc: $(BUILD)/$(1)/9_patch.odb

# timing views, one corner to a session, and the abstract with the slow one
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/stamps/views.sha256
	@mkdir -p $$(@D)
	@VIEW_BLOCK=$(1) VIEW_CORNER=$$* VIEW_DB=$(BUILD)/$(1)/$$(VIEW_STAGE.$(1)).odb \
	VIEW_PARASITICS=$$(if $$(filter 6_% 7_% 8_% 9_%,$$(VIEW_STAGE.$(1))),extracted,placement) \
	BLOCK_BUILD=$(BUILD)/$(1) FLOW_SDC=$(FLOW_SDC.$(1)) SLICE_VIEWS=$(SLICE_VIEWS) SCAN=$(FLOW_SCAN) \
	$(PNR) -exit flow/common/views.tcl > $$(@D)/views_$$*.log 2>&1 || { tail -n 30 $$(@D)/views_$$*.log; exit 1; }

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_slow.lib

$(BUILD)/$(1)/stamps/views.sha256: flow/common/views.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) $(FLOW_SDC.$(1)) $(sdc_files.$(1)) \
    $$(BUILD)/$(1)/$$(VIEW_STAGE.$(1)).odb $(block_inputs.$(1)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo "views $$(VIEW_STAGE.$(1))"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

# GDS: the DEF streamed by KLayout with the platform's layer map; LEF paths in the
# technology file count from the DEF's folder, or the vias are lost
$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/$(final_stage.$(1)).odb $(block_gds.$(1)) $(block_lefs.$(1))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/$(1).lyt --lef-files $(abspath $(block_lefs.$(1))) --reference-dir $(BUILD)/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/$(final_stage.$(1)).def \
	  -rd in_files="$(abspath $(block_gds.$(1)))" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$(BUILD)/$(1)/$(1).lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/gds.log; exit 1; }

# a picture of the layout, drawn by OpenROAD from the DEF
$(BUILD)/$(1)/layout.png: $(BUILD)/$(1)/$$(PICTURE_STAGE.$(1)).odb scripts/layout_picture.tcl $(block_lefs.$(1))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/$$(PICTURE_STAGE.$(1)).def PICTURE_LEFS="$(block_lefs.$(1))" \
	PICTURE_PARTITION_DEF=$(final_stage.pdu_slice).def \
	PICTURE_PNG=$$@ $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/picture.log; exit 1; }
endef

VIEW_STAGE.pdu_slice ?= $(SLICE_VIEW_STAGE)
VIEW_STAGE.conduit_pdu ?= $(final_stage.conduit_pdu)
PICTURE_STAGE.pdu_slice ?= $(final_stage.pdu_slice)
PICTURE_STAGE.conduit_pdu ?= $(final_stage.conduit_pdu)

$(foreach block,$(FLOW_BLOCKS),$(eval $(call flow_block,$(block))))

# The patch reads the routed base, the edits that scripts/eco_patch.py finds between the base's synthesis and the new
# RTL's, and nothing else of the base's flow.
PATCH_DIR := $(BUILD)/conduit_pdu/patch
$(eval $(call flow_stage,conduit_pdu,patch,$(BUILD)/conduit_pdu/8_eco.odb $(PATCH_DIR)/edits.tcl eco/timing_edits.tcl))

# floorplan and scan targets on the placed design; the top reads the slice's segment lengths
check_inputs.pdu_slice :=
check_inputs.conduit_pdu := $(BUILD)/pdu_slice/reports/check_floorplan.rpt
$(BUILD)/%/reports/check_floorplan.rpt: $(BUILD)/%/4_place.odb scripts/check_floorplan.tcl flow/%/setup.tcl \
    signoff/%.limits.toml $$(check_inputs.$$*)
	@mkdir -p $(@D)
	CHECK_BLOCK=$* CHECK_DB=$< BLOCK_BUILD=$(BUILD)/$* FLOW_SDC=$(FLOW_SDC.$*) \
	SLICE_VIEWS=$(SLICE_VIEWS) SCAN=$(FLOW_SCAN) $(PNR) -exit scripts/check_floorplan.tcl > $@.log 2>&1 \
	  || { tail -n 30 $@.log; exit 1; }
	mv $@.log $@

# Hand-off views: layout, abstract, netlist, a Liberty and extracted wires for every corner, and every mode's
# constraints written out on the final netlist. Each corner's wires come from the session that wrote its Liberty.
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift capture mbist
HANDOFF_SLICE := $(BUILD)/pdu_slice/handoff
# a block's constraints, one file for each mode at each corner
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(BUILD)/$(1)/constraints/$(1)_$(mode)_$(corner).sdc))
handoff_below.pdu_slice :=
handoff_below.conduit_pdu := pdu_slice-handoff
# the top's leakage counts each slice with the slice's own figure at the same corner
leakage_below.pdu_slice :=
leakage_below.conduit_pdu := $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/pdu_slice/views/leakage_$(corner).txt)

# the top's typical view reads the slice's, which its views stamp leaves out
$(BUILD)/conduit_pdu/views/conduit_pdu_typical.lib: $(SLICE_VIEWS)/pdu_slice_typical.lib

define handoff_block
$(BUILD)/$(1)/views/view_%.spef: $(BUILD)/$(1)/views/$(1)_%.lib ;

# the level's leakage at one corner, which its hand-off view carries
$(BUILD)/$(1)/views/leakage_%.txt: $(BUILD)/$(1)/$(final_stage.$(1)).odb scripts/view_leakage.tcl flow/$(1)/setup.tcl \
    $(FLOW_COMMON) $(block_inputs.$(1)) $(leakage_below.$(1))
	@mkdir -p $$(@D)
	VIEW_BLOCK=$(1) VIEW_CORNER=$$* VIEW_DB=$(BUILD)/$(1)/$(final_stage.$(1)).odb VIEW_OUT=$$@ \
	VIEW_BELOW=$(if $(leakage_below.$(1)),$(BUILD)/pdu_slice/views/leakage_$$*.txt) BLOCK_BUILD=$(BUILD)/$(1) \
	FLOW_SDC=$(FLOW_SDC.$(1)) SLICE_VIEWS=$(SLICE_VIEWS) \
	$(PNR) -exit scripts/view_leakage.tcl > $$(@D)/leakage_$$*.log 2>&1 || { tail -n 30 $$(@D)/leakage_$$*.log; exit 1; }

# constraints of one mode at one corner (the stem is MODE_CORNER), with the port budgets of that corner
$(BUILD)/$(1)/constraints/$(1)_%.sdc: $(BUILD)/$(1)/$(final_stage.$(1)).odb \
    $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/view_$(corner).spef) scripts/handoff_sdc.tcl \
    flow/$(1)/setup.tcl $(FLOW_COMMON) $(FLOW_SDC.$(1)) $(sdc_files.$(1)) $(block_inputs.$(1))
	@mkdir -p $$(@D)
	HANDOFF_BLOCK=$(1) HANDOFF_DB=$(BUILD)/$(1)/$(final_stage.$(1)).odb HANDOFF_SDC=$$@ HANDOFF_CORNER=$$(lastword $$(subst _, ,$$*)) BLOCK_BUILD=$(BUILD)/$(1) \
	FLOW_SDC=constraints/$(1)/$$(firstword $$(subst _, ,$$*)).sdc SLICE_VIEWS=$(SLICE_VIEWS) \
	$(PNR) -exit scripts/handoff_sdc.tcl > $$(@D)/$$*.log 2>&1 || { tail -n 30 $$(@D)/$$*.log; exit 1; }

.PHONY: $(1)-handoff $(1)-handoff-check
$(1)-handoff: $(handoff_below.$(1)) $(BUILD)/$(1)/$(1).gds $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/$(final_stage.$(1)).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib $(BUILD)/$(1)/views/view_$(corner).spef \
      $(BUILD)/$(1)/views/leakage_$(corner).txt) scripts/lib_leakage.py $(call HANDOFF_SDC,$(1))
	rm -rf $(BUILD)/$(1)/handoff
	mkdir -p $(BUILD)/$(1)/handoff
	cp $(BUILD)/$(1)/$(1).gds $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/handoff/
	cp $(BUILD)/$(1)/$(final_stage.$(1)).v $(BUILD)/$(1)/handoff/$(1).v
	$(foreach corner,$(HANDOFF_CORNERS),$(PYTHON_EXE) scripts/lib_leakage.py $(BUILD)/$(1)/views/$(1)_$(corner).lib \
	  $(BUILD)/$(1)/views/leakage_$(corner).txt $(BUILD)/$(1)/handoff/$(1)_$(corner).lib && \
	  cp $(BUILD)/$(1)/views/view_$(corner).spef $(BUILD)/$(1)/handoff/$(1)_$(corner).spef && ) true
	cp $(call HANDOFF_SDC,$(1)) $(BUILD)/$(1)/handoff/
	cp $(BUILD)/$(1)/reports/spare_cells.rpt $(BUILD)/$(1)/handoff/$(1)_spare_cells.txt
	$(if $(filter 9_patch,$(final_stage.$(1))),cp $(BUILD)/$(1)/reports/9_spare_cells.rpt $(BUILD)/$(1)/handoff/$(1)_spare_use.txt)
	cd $(BUILD)/$(1)/handoff && sha256sum * > SHA256SUMS
	$$(MAKE) --no-print-directory $(1)-handoff-check

# every view read back as an integrator reads it, the layout once and the timing at each corner in each mode
$(1)-handoff-check:
	@mkdir -p $(BUILD)/$(1)/logs
	@rm -f $(BUILD)/$(1)/handoff/$(1)_check.rpt
	@failed=0; \
	for step in layout $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner):$(mode))); do \
	  log=$(BUILD)/$(1)/logs/handoff_check_$$$$(echo $$$$step | tr : _).log; \
	  HANDOFF_BLOCK=$(1) HANDOFF_STEP=$$$$step HANDOFF_DIR=$(BUILD)/$(1)/handoff HANDOFF_SLICE_DIR=$(HANDOFF_SLICE) \
	  PYTHON_EXE=$(PYTHON_EXE) $(PNR) -exit scripts/handoff_check.tcl > $$$$log 2>&1 \
	    || { failed=1; echo "$(1) hand-off check $$$$step failed, see $$$$log"; grep -E '^(FAIL|Error)' $$$$log; }; \
	done; \
	grep -hs '^SLACK' $(BUILD)/$(1)/handoff/$(1)_check.rpt; \
	exit $$$$failed
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call handoff_block,$(block))))

FORCE:
