# Functional change after sign-off (ECO_PATCH, set in mk/flow.mk or on make's command line). The base is this
# checkout's RTL with the patch taken back out; the top's layout is built from it, and the patch stage puts the
# change into the routed layout's metal. With ECO_PATCH empty the base is the checkout's RTL itself.
BASE_DIR := $(BUILD)/conduit_pdu/base
BASE_RTL_FILES := $(patsubst rtl/%,$(BASE_DIR)/rtl/%,$(RTL_FILES))
# instances of the modules that the change touches
ECO_SCOPE := u_apb_regs u_arbiter u_tap

$(BASE_DIR)/rtl.stamp: $(RTL_FILES) $(ECO_PATCH)
	@rm -rf $(BASE_DIR)/rtl
	@mkdir -p $(BASE_DIR)/rtl
	cp $(RTL_FILES) $(BASE_DIR)/rtl/
	$(if $(ECO_PATCH),patch --quiet --reverse --strip=1 --directory=$(BASE_DIR) < $(ECO_PATCH))
	@touch $@

$(BASE_RTL_FILES): $(BASE_DIR)/rtl.stamp ;

# the edits: changed sinks, their cones and the added registers, found between the two syntheses
ECO_LIBERTY := $(foreach flavor,LVT SLVT RVT,\
  $(foreach group,AO_$(flavor)_SS_nldm_211120 INVBUF_$(flavor)_SS_nldm_220122 OA_$(flavor)_SS_nldm_211120 \
    SIMPLE_$(flavor)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)

$(PATCH_DIR)/edits.tcl: scripts/eco_patch.py $(BASE_DIR)/synth/synth.v $(BUILD)/conduit_pdu/synth/synth.v \
    $(BUILD)/conduit_pdu/8_eco.v $(SLICE_VIEWS)/pdu_slice.lef
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --base $(BASE_DIR)/synth/synth.v --new $(BUILD)/conduit_pdu/synth/synth.v \
	  --routed $(BUILD)/conduit_pdu/8_eco.v --lef $(CELL_LEFS) $(SLICE_VIEWS)/pdu_slice.lef --liberty $(ECO_LIBERTY) \
	  --scope $(ECO_SCOPE) --edits $@ --report $(@D)/report.txt

.PHONY: eco-base-def
# the base layout against the DEF of a release build, BASE_DEF=PATH, byte for byte
eco-base-def: $(BUILD)/conduit_pdu/8_eco.def
	@test -n "$(BASE_DEF)" || { echo "eco-base-def: FAIL: BASE_DEF is not set"; exit 1; }
	@sha256sum $(BASE_DEF) $<
	@cmp $(BASE_DEF) $< && echo "eco-base-def: the base DEF equals $(BASE_DEF)" \
	  || { echo "eco-base-def: FAIL: the base DEF differs from $(BASE_DEF)"; exit 1; }

.PHONY: slice-same
# the slice's final DEF and GDS against a release build's folder, BASE_BUILD=PATH: the DEF byte for byte, the GDS
# record for record with the dates of its library and structures apart
slice-same: $(BUILD)/pdu_slice/8_eco.def $(BUILD)/pdu_slice/pdu_slice.gds
	@test -n "$(BASE_BUILD)" || { echo "slice-same: FAIL: BASE_BUILD is not set"; exit 1; }
	@sha256sum $(BASE_BUILD)/pdu_slice/8_eco.def $(BUILD)/pdu_slice/8_eco.def
	@cmp $(BASE_BUILD)/pdu_slice/8_eco.def $(BUILD)/pdu_slice/8_eco.def \
	  || { echo "slice-same: FAIL: the slice's DEF differs from $(BASE_BUILD)"; exit 1; }
	@python3 scripts/gds_same.py $(BASE_BUILD)/pdu_slice/pdu_slice.gds $(BUILD)/pdu_slice/pdu_slice.gds
	@echo "slice-same: the slice's DEF and GDS equal those of $(BASE_BUILD)"
