# synthesis, layout, simulation and equivalence tools; the other make files use these names only

SYNTH := gatesyn
PNR := laypnr
# the router's own settings, which the layout stages source once a database is read
PNR_SETTINGS := tools/pnr_settings.tcl
SIM_FOUR_STATE := poppy sim
EQUIV := eqcheck
TOOL_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600

RTL_FILES := $(sort $(wildcard rtl/*.v))
SYNTH_BLOCKS := pdu_slice conduit_pdu

.PHONY: synth equivalence-ci

synth: $(foreach block,$(SYNTH_BLOCKS),$(BUILD)/$(block)/synth/synth.v) $(BUILD)/conduit_pdu/base/synth/synth.v

# $(1) block, $(2) output folder, $(3) sources: netlist, reports, stages for equivalence, and the constraints beside them
define synth_rule
$(2)/synth.v: tools/synth.tcl $(3) $(wildcard constraints/$(1)/*.sdc)
	@rm -rf $(2)
	@mkdir -p $(2)
	SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) \
	  > $(2)/synth.log 2>&1 || { tail -n 20 $(2)/synth.log; exit 1; }
	cp constraints/$(1)/*.sdc $(2)/
	@grep -h "FLOW-040" $(2)/synth.log
endef
$(foreach block,$(SYNTH_BLOCKS),$(eval $(call synth_rule,$(block),$(BUILD)/$(block)/synth,$(RTL_FILES))))
# the top's layout starts from the release RTL, which mk/eco.mk gives
$(eval $(call synth_rule,conduit_pdu,$(BUILD)/conduit_pdu/base/synth,$(patsubst rtl/%,$(BUILD)/conduit_pdu/base/rtl/%,$(RTL_FILES))))

# the placed netlist, without taps and fill
$(BUILD)/%/4_place.v: $(BUILD)/%/4_place.odb tools/write_netlist.tcl
	DB=$< NETLIST=$@ $(PNR) -exit tools/write_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

# Equivalence of a netlist with the RTL, scan held off. The synthesized netlist by default; the flow's CI step
# passes the placed slice.
EQUIV_NETLIST.pdu_slice ?= $(BUILD)/pdu_slice/synth/synth.v
EQUIV_NETLIST.conduit_pdu ?= $(BUILD)/conduit_pdu/synth/synth.v

define equivalence_rule
.PHONY: equivalence-$(1)
equivalence-$(1): $$(EQUIV_NETLIST.$(1)) $(BUILD)/$(1)/synth/synth.v
	EQUIV_THREADS=$(TOOL_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tclsh tools/eqcheck_job.tcl $(1) \
	  $$(EQUIV_NETLIST.$(1)) $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equivalence $(RTL_FILES)
	cd $$$$(realpath $(BUILD)/$(1)/equivalence) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { tail -n 20 run.log; exit 1; }
	@grep -h "Verdict" $(BUILD)/$(1)/equivalence/run.log
endef
$(foreach block,$(SYNTH_BLOCKS),$(eval $(call equivalence_rule,$(block))))

equivalence-ci: $(BUILD)/pdu_slice/4_place.v
	$(MAKE) equivalence-pdu_slice EQUIV_NETLIST.pdu_slice=$(BUILD)/pdu_slice/4_place.v
