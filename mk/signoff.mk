# sign-off runs and the continuous-integration subset

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=
LEVELS := pdu_slice conduit_pdu
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The in-checkout build folder is passed as the configuration's own relative default: a run records the files that it
# judged by their path inside the checkout, and the top's levels check finds the slice's GDS only among those.
SIGNOFF_BUILD := $(if $(filter $(abspath $(ROOT)/build),$(abspath $(BUILD))),build,$(BUILD))

.PHONY: test ci-function ci-layout ci-early signoff signoff-pdu_slice signoff-conduit_pdu

# The landing checks: the model first, then the function checks of both levels side by side with the slice's flow to
# global placement, its equivalence and the early checks. The top's mutants take longest, so the top gets most jobs.
CI_JOBS.pdu_slice ?= 4
CI_JOBS.conduit_pdu ?= 8
test: run-list model-test sim-c2 sim-c2-opposite
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function-pdu_slice ci-function-conduit_pdu ci-layout

ci-layout:
	$(MAKE) --no-print-directory flow-ci equivalence-ci ci-early

ci-function: $(addprefix ci-function-,$(LEVELS))

ci-function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(CI_JOBS.$*) -D build=$(SIGNOFF_BUILD) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_$*

ci-early: $(BUILD)/pdu_slice/4_place.odb $(BUILD)/conduit_pdu/synth/synth.v
	$(SIGNOFF) run signoff/pdu_slice.toml -j $(SIGNOFF_JOBS) -D build=$(SIGNOFF_BUILD) --early $(BUILD)/pdu_slice/4_place.def --out $(BUILD)/signoff/early_pdu_slice
	$(SIGNOFF) run signoff/conduit_pdu.toml -j $(SIGNOFF_JOBS) -D build=$(SIGNOFF_BUILD) --early $(BUILD)/conduit_pdu/synth/synth.v --out $(BUILD)/signoff/early_conduit_pdu

# Power and IR drop of each level again over the workload's steady part, between the bench's FIGURE lines
# steady_start_ns and steady_end_ns. The configurations are written here because the top's must carry the slice's
# steady power in power.macro_mw: the sign-off takes a hardened block's power only from a run that read its GDS, and
# a run of power and ir alone reads none.
STEADY_JOBS ?= 4
STEADY_WINDOW := '[power]' 'from_ns = "steady_start_ns"' 'to_ns = "steady_end_ns"'
steady_slice_mw = $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
  $(BUILD)/signoff/pdu_slice_steady/report.json

define steady.pdu_slice
@mkdir -p $(BUILD)/signoff
printf '%s\n' 'include = "signoff/pdu_slice.toml"' 'name = "pdu_slice-steady"' $(STEADY_WINDOW) \
  > $(BUILD)/signoff/pdu_slice_steady.toml
$(SIGNOFF) run $(BUILD)/signoff/pdu_slice_steady.toml -j $(STEADY_JOBS) -D build=$(SIGNOFF_BUILD) --only power,ir \
  --out $(BUILD)/signoff/pdu_slice_steady
endef

define steady.conduit_pdu
slice_mw=$$($(steady_slice_mw)) && \
printf '%s\n' 'include = "signoff/conduit_pdu.toml"' 'name = "conduit_pdu-steady"' $(STEADY_WINDOW) \
  "macro_mw = { pdu_slice = $$slice_mw }" > $(BUILD)/signoff/conduit_pdu_steady.toml
$(SIGNOFF) run $(BUILD)/signoff/conduit_pdu_steady.toml -j $(STEADY_JOBS) -D build=$(SIGNOFF_BUILD) --only power,ir \
  --out $(BUILD)/signoff/conduit_pdu_steady
endef

.PHONY: steady-pdu_slice steady-conduit_pdu

# Whole sign-off, slice first because the top reads its run. The slice's runs go beside the top's flow, and the
# own checks read both levels' runs, their netlists and parasitics.
signoff-pdu_slice: $(BUILD)/pdu_slice/pdu_slice.gds
	$(SIGNOFF) run signoff/pdu_slice.toml -j $(SIGNOFF_JOBS) -D build=$(SIGNOFF_BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pdu_slice
	$(steady.pdu_slice)

steady-pdu_slice: $(BUILD)/pdu_slice/pdu_slice.gds
	$(steady.pdu_slice)

# the top is timed with the slice's view of each corner, the typical one included, which its flow does not read
signoff-conduit_pdu: flow-gds $(foreach corner,slow fast typical,$(SLICE_VIEWS)/pdu_slice_$(corner).lib)
	$(SIGNOFF) run signoff/conduit_pdu.toml -j $(SIGNOFF_JOBS) -D build=$(SIGNOFF_BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/conduit_pdu
	$(steady.conduit_pdu)

steady-conduit_pdu: flow-gds $(foreach corner,slow fast typical,$(SLICE_VIEWS)/pdu_slice_$(corner).lib)
	$(steady.conduit_pdu)

signoff:
	$(MAKE) --no-print-directory -j 2 signoff-pdu_slice flow-gds
	$(MAKE) --no-print-directory signoff-conduit_pdu
	$(MAKE) --no-print-directory own-checks

# the top's bump feed points follow its power grid
.PHONY: bumps
bumps: $(BUILD)/conduit_pdu/$(final_stage.conduit_pdu).def
	python3 scripts/bump_sources.py $< signoff/conduit_pdu_bumps.toml
