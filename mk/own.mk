# the project's own sign-off checks: what the sign-off command does not measure
#
# PNR (the router, which reads its own databases and times netlists) and SIM_FOUR_STATE (the four-state
# simulator's run command) come from tools/tools.mk; a check that needs one of them fails while it is unset.

PYTHON ?= python3
TCLSH ?= tclsh
YOSYS ?= yosys
VERILATOR ?= verilator
OWN_THREADS ?= 4
OWN_BUILD ?= $(BUILD)/own
SIGNOFF_OUT ?= $(BUILD)/signoff
OWN := scripts/own

OWN_CHECKS := flat_timing chains scan_shift four_state bist_netlist tap_netlist ir_scaled slvt_share clock_figures \
  cell_total top_pins spares
OWN_MODES := func shift capture mbist
OWN_CORNERS := SS FF
OWN_SLICES := 8
OWN_LEVELS := pdu_slice conduit_pdu

# final netlists and parasitics as the sign-off run wrote them, final layouts as the flow wrote them
final_netlist = $(SIGNOFF_OUT)/$(1)/layout/final.v
final_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef
final_db = $(BUILD)/$(1)/$(final_stage.$(1)).odb
final_def = $(BUILD)/$(1)/$(final_stage.$(1)).def
final_wires = $(BUILD)/$(1)/$(final_stage.$(1)).spef

# the latest placed database of each level, for the cell count
PLACED_STAGES ?= $(filter $(final_stage.$(1)) 8_eco 7_finish 6_route 5_cts 4_place,9_patch 8_eco 7_finish 6_route 5_cts 4_place)
placed_db = $(firstword $(wildcard $(foreach stage,$(PLACED_STAGES),$(BUILD)/$(1)/$(stage).odb)))

LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_VIEWS := $(LIBERTY_DIR)/fakeram_256x64.lib $(LIBERTY_DIR)/fakeram7_256x32.lib

define newline


endef

define need_tool
	@test -n "$($(1))" || { echo "$(2): FAIL: $(1) is not set (tools/tools.mk gives it)"; exit 1; }
endef

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS))

# every check runs, and the summary fails if one failed
own-checks:
	@mkdir -p $(OWN_BUILD)
	-@$(MAKE) --no-print-directory -k $(addprefix own-,$(OWN_CHECKS))
	@for check in $(OWN_CHECKS); do \
	  tail -n 1 $(OWN_BUILD)/$$check.rpt 2>/dev/null | grep . || echo "$$check: FAIL: no report"; \
	done | tee $(OWN_BUILD)/own_checks.rpt
	@! grep -qv ': PASS$$' $(OWN_BUILD)/own_checks.rpt

# Flat timing: both levels' final netlists, the top's parasitics and each slice's at its instance. It runs in the
# open timer, because the router's timer gave one AO221 arc of the same routed slice 33 ps in three copies and up to
# 50 ps in five when the slices were read under the top (runs/flat-timing.rst).
STA ?= sta
FLAT_JOBS ?= 4
flat_sessions := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(mode)_$(corner)))

$(OWN_BUILD)/flat_timing/%.txt: FORCE
	@echo "flat_timing $*"
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$@ \
	FLAT_TOP_NETLIST=$(call final_netlist,conduit_pdu) FLAT_SLICE_NETLIST=$(call final_netlist,pdu_slice) \
	FLAT_TOP_SPEF=$(call final_spef,conduit_pdu,$(word 2,$(subst _, ,$*))) \
	FLAT_SLICE_SPEF=$(call final_spef,pdu_slice,$(word 2,$(subst _, ,$*))) \
	  timeout 3600 $(STA) -threads $(OWN_THREADS) -exit $(OWN)/flat_timing.tcl > $(@:.txt=.log) 2>&1 \
	  || tail -n 3 $(@:.txt=.log)

own-flat_timing:
	$(call need_tool,STA,flat_timing)
	@mkdir -p $(OWN_BUILD)/flat_timing
	@rm -f $(OWN_BUILD)/flat_timing.rpt $(OWN_BUILD)/flat_timing/*.txt
	-@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(foreach session,$(flat_sessions),$(OWN_BUILD)/flat_timing/$(session).txt)
	$(PYTHON) $(OWN)/flat_summary.py --modes $(OWN_MODES) --corners $(OWN_CORNERS) \
	  --results $(OWN_BUILD)/flat_timing --out $(OWN_BUILD)/flat_timing.rpt

# cell models for netlist simulations: the kit's Liberty functions, own clock gate and latch models
CELL_LIBERTY := $(foreach flavor,LVT SLVT RVT,$(foreach group,AO_$(flavor)_SS_nldm_211120.lib.gz \
  INVBUF_$(flavor)_SS_nldm_220122.lib.gz OA_$(flavor)_SS_nldm_211120.lib.gz SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
  SEQ_$(flavor)_SS_nldm_220123.lib,$(LIBERTY_DIR)/asap7sc7p5t_$(group)))

$(OWN_BUILD)/cells/cells.v: $(OWN)/cell_models.tcl
	@mkdir -p $(@D)
	@echo "cell models from $(words $(CELL_LIBERTY)) Liberty files"
	@CELL_LIBERTY="$(CELL_LIBERTY)" CELL_MODELS=$@.new $(YOSYS) -q -l $(@D)/cells.log -c $< > /dev/null
	@mv $@.new $@

NETLISTS := $(call final_netlist,pdu_slice) $(call final_netlist,conduit_pdu)
OWN_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -j $(OWN_THREADS)

# $(1) check, $(2) bench top, $(3) bench and macro models
define netlist_bench
$(OWN_BUILD)/$(1)/models.v: $(OWN_BUILD)/cells/cells.v $(OWN)/netlist_models.py $(NETLISTS) $(3)
	@mkdir -p $$(@D)
	$(PYTHON) $(OWN)/netlist_models.py --models $(OWN_BUILD)/cells/cells.v $(3) --out $$@ $(NETLISTS)

$(OWN_BUILD)/$(1)/obj/V$(2): $(OWN_BUILD)/$(1)/models.v $(OWN)/own_cells.sv $(3) $(NETLISTS)
	@mkdir -p $$(@D)
	@echo "netlist bench $(2)"
	@timeout 3600 $(VERILATOR) $(OWN_VERILATOR_FLAGS) --top-module $(2) --Mdir $$(@D) $(3) $(OWN)/own_cells.sv \
	  $(OWN_BUILD)/cells/cells.v $$< $(NETLISTS) > $(OWN_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(OWN_BUILD)/$(1)/build.log; exit 1; }
endef

$(eval $(call netlist_bench,scan_shift,own_scan_shift_tb,$(OWN)/scan_shift_tb.sv tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v))

# one bench for bist_netlist and tap_netlist, which picks its test by +test=bist or +test=tap, so that make signoff
# builds the netlists once for both
BIST_TAP_BENCH := $(OWN_BUILD)/bist_tap/obj/Vown_bist_tap_tb
$(eval $(call netlist_bench,bist_tap,own_bist_tap_tb,$(OWN)/bist_tap_tb.sv $(OWN)/bist_tb.sv $(OWN)/tap_tb.sv \
  $(OWN)/fault_rams.sv))

# chain trace of the slice alone and of the whole block
own-chains:
	@mkdir -p $(OWN_BUILD)/chains
	@rm -f $(OWN_BUILD)/chains.rpt
	timeout 1800 $(TCLSH) scripts/count_chains $(call final_def,pdu_slice) > $(OWN_BUILD)/chains/pdu_slice.rpt 2>&1 \
	  || { tail -n 3 $(OWN_BUILD)/chains/pdu_slice.rpt; echo "chains: FAIL: pdu_slice" > $(OWN_BUILD)/chains.rpt; exit 1; }
	timeout 3600 $(TCLSH) scripts/count_chains $(call final_def,conduit_pdu) $(call final_def,pdu_slice) \
	  > $(OWN_BUILD)/chains/conduit_pdu.rpt 2>&1 \
	  || { tail -n 3 $(OWN_BUILD)/chains/conduit_pdu.rpt; echo "chains: FAIL: conduit_pdu" > $(OWN_BUILD)/chains.rpt; exit 1; }
	@cat $(OWN_BUILD)/chains/pdu_slice.rpt $(OWN_BUILD)/chains/conduit_pdu.rpt > $(OWN_BUILD)/chains.rpt
	@echo "chains: PASS" | tee -a $(OWN_BUILD)/chains.rpt

# scan shift through every chain of the final netlists, against the traced lengths
own-scan_shift: own-chains $(OWN_BUILD)/scan_shift/obj/Vown_scan_shift_tb
	@rm -f $(OWN_BUILD)/scan_shift.rpt
	longest=$$(sed -n 's/^chain [0-9]*: \([0-9]*\) flops.*/\1/p' $(OWN_BUILD)/chains/conduit_pdu.rpt | sort -n | tail -n 1); \
	timeout 600 $(OWN_BUILD)/scan_shift/obj/Vown_scan_shift_tb +verilator+rand+reset+2 +verilator+seed+1 \
	  +longest=$$(( $${longest:-0} + 64 )) > $(OWN_BUILD)/scan_shift/run.log 2>&1 || true
	$(PYTHON) $(OWN)/scan_compare.py --chains $(OWN_BUILD)/chains/conduit_pdu.rpt --run $(OWN_BUILD)/scan_shift/run.log \
	  --top-netlist $(call final_netlist,conduit_pdu) --slice-netlist $(call final_netlist,pdu_slice) \
	  --out $(OWN_BUILD)/scan_shift.rpt

# A bench that fails to build must leave no report of an earlier run, so each check removes its own first.
.PHONY: stale-bist_netlist stale-tap_netlist
stale-bist_netlist stale-tap_netlist: stale-%:
	@rm -f $(OWN_BUILD)/$*.rpt

# memory test through the TAP on the final netlists: good macros, then one faulty macro a run, each against its
# expected first-failure record
BIST_FAULTS := tests/cases/bist_faults.txt

own-bist_netlist: stale-bist_netlist $(BIST_TAP_BENCH) $(OWN)/bist_runs.py $(BIST_FAULTS)
	@rm -f $(OWN_BUILD)/bist_netlist/logs/*.log
	-@$(PYTHON) $(OWN)/bist_runs.py --bench $(BIST_TAP_BENCH) --runs $(BIST_FAULTS) --logs $(OWN_BUILD)/bist_netlist/logs \
	  --jobs $(OWN_THREADS) --timeout 900 --out $(OWN_BUILD)/bist_netlist.rpt --table $(OWN_BUILD)/bist_netlist_table.rst
	@grep -q ': PASS$$' $(OWN_BUILD)/bist_netlist.rpt

# the TAP through its pins alone on the final netlists, then once for each check with a wrong expected value, which
# must fail that check alone. The state coupling in macro 13 gives a record with no field at 0.
TAP_CHECKS := idcode_reset idcode_tms_reset ir_capture bypass tdo_edge tdo_idle mbist_ctrl mbist_status trst_mid_shift
TAP_FAULT := +fault_path=u_slice6.u_marks +fault_kind=state +fault_address=165 +fault_bit=0 +fault_value=0 \
  +fault_aggressor_bit=16 +fault_trigger=0 +expect_fail=1 +expect_macro=13 +expect_address=165 +expect_element=2 \
  +expect_background=5

own-tap_netlist: stale-tap_netlist $(BIST_TAP_BENCH) $(OWN)/tap_runs.py
	@rm -f $(OWN_BUILD)/tap_netlist/logs/*.log
	-@$(PYTHON) $(OWN)/tap_runs.py --bench $(BIST_TAP_BENCH) --logs $(OWN_BUILD)/tap_netlist/logs --checks $(TAP_CHECKS) \
	  --jobs $(OWN_THREADS) --timeout 900 --out $(OWN_BUILD)/tap_netlist.rpt --table $(OWN_BUILD)/tap_netlist_table.rst \
	  -- $(TAP_FAULT)
	@grep -q ': PASS$$' $(OWN_BUILD)/tap_netlist.rpt

# four-state simulation of the RTL, the synthesized and the final netlists: no control output unknown after reset,
# with TCK stopped
FOUR_STATE_RUNS := rtl synth final
four_state_netlists.synth := $(BUILD)/pdu_slice/synth/synth.v $(BUILD)/conduit_pdu/synth/synth.v
four_state_netlists.final := $(NETLISTS)
FOUR_STATE_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v $(OWN)/own_cells.sv

own-four_state: $(OWN_BUILD)/cells/cells.v
	$(call need_tool,SIM_FOUR_STATE,four_state)
	@mkdir -p $(OWN_BUILD)/four_state
	@rm -f $(OWN_BUILD)/four_state.rpt $(OWN_BUILD)/four_state/*.f
	$(PYTHON) $(OWN)/netlist_models.py --masters ICGx1_ASAP7_75t_R --out $(OWN_BUILD)/four_state/rtl_models.v
	$(PYTHON) $(OWN)/file_list.py designs/conduit_pdu.json $(FOUR_STATE_MODELS) tb/models/logic_cells.v $(OWN_BUILD)/four_state/rtl_models.v \
	  $(OWN)/four_state_tb.sv > $(OWN_BUILD)/four_state/rtl.f
	-$(PYTHON) $(OWN)/netlist_models.py --models $(OWN_BUILD)/cells/cells.v $(FOUR_STATE_MODELS) \
	  --out $(OWN_BUILD)/four_state/synth_models.v $(four_state_netlists.synth) \
	  && printf '%s\n' $(FOUR_STATE_MODELS) $(OWN_BUILD)/cells/cells.v $(OWN_BUILD)/four_state/synth_models.v \
	  $(four_state_netlists.synth) $(OWN)/four_state_tb.sv > $(OWN_BUILD)/four_state/synth.f
	-$(PYTHON) $(OWN)/netlist_models.py --models $(OWN_BUILD)/cells/cells.v $(FOUR_STATE_MODELS) \
	  --out $(OWN_BUILD)/four_state/final_models.v $(four_state_netlists.final) \
	  && printf '%s\n' $(FOUR_STATE_MODELS) $(OWN_BUILD)/cells/cells.v $(OWN_BUILD)/four_state/final_models.v \
	  $(four_state_netlists.final) $(OWN)/four_state_tb.sv > $(OWN_BUILD)/four_state/final.f
	@for run in $(FOUR_STATE_RUNS); do \
	  if [ -s $(OWN_BUILD)/four_state/$$run.f ]; then \
	    timeout 900 $(SIM_FOUR_STATE) -f $(OWN_BUILD)/four_state/$$run.f --top own_four_state_tb \
	      > $(OWN_BUILD)/four_state/$$run.log 2>&1; status=$$?; \
	  else echo "no file list" > $(OWN_BUILD)/four_state/$$run.log; status=1; fi; \
	  grep -E '^UNKNOWN' $(OWN_BUILD)/four_state/$$run.log | head -n 5 | sed "s/^/$$run /" >> $(OWN_BUILD)/four_state.rpt; \
	  if [ $$status -eq 0 ] && grep -q '^FOUR STATE PASS' $(OWN_BUILD)/four_state/$$run.log; then \
	    echo "$$run pass" >> $(OWN_BUILD)/four_state.rpt; \
	  else echo "$$run FAIL: $$(grep -E '^FOUR STATE|no file list' $(OWN_BUILD)/four_state/$$run.log | tail -n 1) (exit $$status)" \
	    >> $(OWN_BUILD)/four_state.rpt; fi; \
	done
	@if grep -q ' FAIL:' $(OWN_BUILD)/four_state.rpt; then echo "four_state: FAIL"; else echo "four_state: PASS"; fi \
	  >> $(OWN_BUILD)/four_state.rpt
	@cat $(OWN_BUILD)/four_state.rpt
	@grep -q ': PASS$$' $(OWN_BUILD)/four_state.rpt

# static IR drop at 1.25 times the power of the workload's steady part, both levels added, from the steady runs
own-ir_scaled:
	@mkdir -p $(OWN_BUILD)
	@rm -f $(OWN_BUILD)/ir_scaled.rpt
	$(PYTHON) $(OWN)/ir_scaled.py --top $(SIGNOFF_OUT)/conduit_pdu_steady/report.json \
	  --slice $(SIGNOFF_OUT)/pdu_slice_steady/report.json --slices $(OWN_SLICES) --scale 1.25 --limit-pct 3.0 \
	  --out $(OWN_BUILD)/ir_scaled.rpt

own-slvt_share:
	@mkdir -p $(OWN_BUILD)
	$(PYTHON) $(OWN)/slvt_share.py --top-netlist $(call final_netlist,conduit_pdu) \
	  --slice-netlist $(call final_netlist,pdu_slice) --slices $(OWN_SLICES) --limit-pct 28 --out $(OWN_BUILD)/slvt_share.rpt

# utilization, skew and insertion delay on the final layouts
clock_views.pdu_slice.SS := $(SRAM_VIEWS)
clock_views.pdu_slice.FF := $(SRAM_VIEWS)
clock_views.conduit_pdu.SS := $(BUILD)/pdu_slice/views/pdu_slice_slow.lib
clock_views.conduit_pdu.FF := $(BUILD)/pdu_slice/views/pdu_slice_fast.lib

# $(1) level, $(2) corner
define clock_session
@echo "clock_figures $(1) $(2)"
@CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_MACRO_VIEWS="$(clock_views.$(1).$(2))" CLOCK_DB=$(call final_db,$(1)) \
	CLOCK_SPEF=$(call final_wires,$(1)) CLOCK_REPORT=$(OWN_BUILD)/clock_figures/$(1)_$(2).txt \
	  timeout 900 $(PNR) -threads $(OWN_THREADS) -exit $(OWN)/clock_figures.tcl > $(OWN_BUILD)/clock_figures/$(1)_$(2).log 2>&1 \
	  || tail -n 3 $(OWN_BUILD)/clock_figures/$(1)_$(2).log
endef

own-clock_figures:
	$(call need_tool,PNR,clock_figures)
	@mkdir -p $(OWN_BUILD)/clock_figures
	@rm -f $(OWN_BUILD)/clock_figures.rpt $(OWN_BUILD)/clock_figures/*.txt
	$(foreach level,$(OWN_LEVELS),$(foreach corner,$(OWN_CORNERS),$(call clock_session,$(level),$(corner))$(newline)))
	$(PYTHON) $(OWN)/clock_figures.py --out $(OWN_BUILD)/clock_figures.rpt \
	  $(foreach level,$(OWN_LEVELS),$(foreach corner,$(OWN_CORNERS),$(level):$(corner):$(OWN_BUILD)/clock_figures/$(level)_$(corner).txt))

# placed cells over all levels against the plan's 188,000
define count_session
@COUNT_LEVEL=$(1) COUNT_DB="$(or $(call placed_db,$(1)),$(BUILD)/$(1)/no placed database)" \
	  timeout 600 $(PNR) -exit $(OWN)/cell_count.tcl > $(OWN_BUILD)/cell_total/$(1).log 2>&1 || true
endef

own-cell_total:
	$(call need_tool,PNR,cell_total)
	@mkdir -p $(OWN_BUILD)/cell_total
	@rm -f $(OWN_BUILD)/cell_total.rpt
	$(foreach level,$(OWN_LEVELS),$(call count_session,$(level))$(newline))
	$(PYTHON) $(OWN)/cell_total.py --slices $(OWN_SLICES) --plan 188000 --out $(OWN_BUILD)/cell_total.rpt \
	  $(foreach level,$(OWN_LEVELS),$(OWN_BUILD)/cell_total/$(level).log)

# the top's abstract pins against release 1.2's
TOP_PINS := eco/conduit_pdu_pins_1.2.txt

own-top_pins: $(BUILD)/conduit_pdu/views/conduit_pdu.lef
	@mkdir -p $(OWN_BUILD)
	@$(PYTHON) scripts/lef_pins.py compare $(BUILD)/conduit_pdu/views/conduit_pdu.lef conduit_pdu $(TOP_PINS) \
	  > $(OWN_BUILD)/top_pins.rpt; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "top_pins: PASS"; \
	  else echo "top_pins: FAIL: $$(head -n 1 $(OWN_BUILD)/top_pins.rpt | cut -d' ' -f2-)"; fi >> $(OWN_BUILD)/top_pins.rpt; \
	  cat $(OWN_BUILD)/top_pins.rpt; exit $$status

# spare-cell clusters of each level: share of the level's cells and reach from its logic (doc/floorplan.rst)
SPARE_MAX_DISTANCE.pdu_slice ?= 20
SPARE_MAX_DISTANCE.conduit_pdu ?= 40
SPARE_SHARE ?= 1 3

define spare_session
@$(PYTHON) scripts/spare_figures.py --def $(call final_def,$(1)) $(addprefix --lef ,$(block_lefs.$(1))) \
	  --max-distance $(SPARE_MAX_DISTANCE.$(1)) --min-share $(word 1,$(SPARE_SHARE)) --max-share $(word 2,$(SPARE_SHARE)) \
	  --out $(OWN_BUILD)/spares/$(1).rpt > /dev/null || true
endef

own-spares:
	@mkdir -p $(OWN_BUILD)/spares
	@rm -f $(OWN_BUILD)/spares.rpt $(OWN_BUILD)/spares/*.rpt
	$(foreach level,$(OWN_LEVELS),$(call spare_session,$(level))$(newline))
	@for level in $(OWN_LEVELS); do \
	  cat $(OWN_BUILD)/spares/$$level.rpt 2>/dev/null || echo "spare_figures: FAIL: $$level gave no report"; echo; \
	done > $(OWN_BUILD)/spares.rpt
	@failed=$$(for level in $(OWN_LEVELS); do \
	  tail -n 1 $(OWN_BUILD)/spares/$$level.rpt 2>/dev/null | grep -q ': PASS$$' || echo $$level; done); \
	if [ -z "$$failed" ]; then echo "spares: PASS"; else echo "spares: FAIL:" $$failed; fi >> $(OWN_BUILD)/spares.rpt
	@grep -E '^(level|clusters|largest|spare_figures|spares):? ' $(OWN_BUILD)/spares.rpt
	@grep -q '^spares: PASS$$' $(OWN_BUILD)/spares.rpt

# workload power of each level by row, from its sign-off run (scripts/power_breakdown.py)
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(OWN_BUILD)
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_OUT)/pdu_slice --json $(OWN_BUILD)/power_pdu_slice.json \
	  > $(OWN_BUILD)/power_pdu_slice.txt
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_OUT)/conduit_pdu --slice-dir $(SIGNOFF_OUT)/pdu_slice \
	  --json $(OWN_BUILD)/power_conduit_pdu.json > $(OWN_BUILD)/power_conduit_pdu.txt
	@cat $(OWN_BUILD)/power_pdu_slice.txt $(OWN_BUILD)/power_conduit_pdu.txt

# The flow's timer against the sign-off on the final layouts: the 200 worst setup endpoints at SS and hold endpoints
# at FF of each mode, timed in a flow session on the flow's own parasitics and again on the sign-off's
# (scripts/timing_correlation.py). Fails where fewer than 95% of a mode's endpoints agree within 5 ps.
CORRELATION_BUILD ?= $(BUILD)/correlation
CORRELATION_COUNT ?= 200
correlation_sdc = $(if $(filter func,$(2)),$(FLOW_SDC.$(1)),constraints/$(1)/$(2).sdc)

define correlation_rule
$(CORRELATION_BUILD)/$(1)/$(2).endpoints: $(SIGNOFF_OUT)/$(1)/timing/$(2)/SS/sta.tsv $(SIGNOFF_OUT)/$(1)/timing/$(2)/FF/sta.tsv \
    scripts/timing_correlation.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/timing_correlation.py endpoints --signoff $(SIGNOFF_OUT)/$(1) --mode $(2) \
	  --count $(CORRELATION_COUNT) --out $$@

$(CORRELATION_BUILD)/$(1)/$(2).%.tsv: $(CORRELATION_BUILD)/$(1)/$(2).endpoints scripts/timing_correlation.tcl \
    $(call final_db,$(1))
	CORR_BLOCK=$(1) CORR_DB=$(call final_db,$(1)) CORR_SDC=$(call correlation_sdc,$(1),$(2)) \
	CORR_SPEF="$$(if $$(filter flow,$$*),slow $(call final_wires,$(1)) fast $(call final_wires,$(1)),slow $(call final_spef,$(1),SS) fast $(call final_spef,$(1),FF))" \
	CORR_ENDPOINTS=$$< CORR_OUT=$$@ BLOCK_BUILD=$(BUILD)/$(1) FLOW_SDC=$(FLOW_SDC.$(1)) SLICE_VIEWS=$(SLICE_VIEWS) \
	SCAN=$(FLOW_SCAN) timeout 1800 $(PNR) -exit scripts/timing_correlation.tcl > $$@.log 2>&1 \
	  || { tail -n 5 $$@.log; exit 1; }
endef
$(foreach level,$(OWN_LEVELS),$(foreach mode,$(OWN_MODES),$(eval $(call correlation_rule,$(level),$(mode)))))

.PHONY: timing-correlation
timing-correlation: $(foreach level,$(OWN_LEVELS),$(foreach mode,$(OWN_MODES),$(foreach side,flow reference,\
    $(CORRELATION_BUILD)/$(level)/$(mode).$(side).tsv)))
	@status=0; for level in $(OWN_LEVELS); do \
	  $(PYTHON) scripts/timing_correlation.py compare --level $$level --work $(CORRELATION_BUILD)/$$level \
	    --modes $(OWN_MODES) --table $(CORRELATION_BUILD)/$$level.tsv > $(CORRELATION_BUILD)/$$level.rpt || status=1; \
	  cat $(CORRELATION_BUILD)/$$level.rpt; \
	done; exit $$status
