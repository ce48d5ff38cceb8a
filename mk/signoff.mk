# sign-off runs and the continuous-integration subset

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
LEVELS := pdu_slice conduit_pdu
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The in-checkout build folder is passed as the configuration's own relative default: a run records the files that it
# judged by their path inside the checkout, and the top's levels check finds the slice's GDS only among those.
SIGNOFF_BUILD := $(if $(filter $(abspath $(ROOT)/build),$(abspath $(BUILD))),build,$(BUILD))

.PHONY: test ci-function ci-early signoff signoff-pdu_slice signoff-conduit_pdu

# the landing checks: model, bench, slice flow to global placement, equivalence, early sign-off
test: model-test ci-function flow-ci equivalence-ci ci-early

ci-function:
	$(SIGNOFF) run signoff/pdu_slice.toml -j $(SIGNOFF_JOBS) -D build=$(SIGNOFF_BUILD) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_pdu_slice
	$(SIGNOFF) run signoff/conduit_pdu.toml -j $(SIGNOFF_JOBS) -D build=$(SIGNOFF_BUILD) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_conduit_pdu

ci-early: $(BUILD)/pdu_slice/4_place.odb $(BUILD)/conduit_pdu/synth/synth.v
	$(SIGNOFF) run signoff/pdu_slice.toml -j $(SIGNOFF_JOBS) -D build=$(SIGNOFF_BUILD) --early $(BUILD)/pdu_slice/4_place.def --out $(BUILD)/signoff/early_pdu_slice
	$(SIGNOFF) run signoff/conduit_pdu.toml -j $(SIGNOFF_JOBS) -D build=$(SIGNOFF_BUILD) --early $(BUILD)/conduit_pdu/synth/synth.v --out $(BUILD)/signoff/early_conduit_pdu

# whole sign-off, slice first because the top reads its run
signoff-pdu_slice: flow-gds
	$(SIGNOFF) run signoff/pdu_slice.toml -j $(SIGNOFF_JOBS) -D build=$(SIGNOFF_BUILD) --out $(BUILD)/signoff/pdu_slice

signoff-conduit_pdu: flow-gds signoff-pdu_slice
	$(SIGNOFF) run signoff/conduit_pdu.toml -j $(SIGNOFF_JOBS) -D build=$(SIGNOFF_BUILD) --out $(BUILD)/signoff/conduit_pdu

signoff: signoff-pdu_slice signoff-conduit_pdu own-checks

# the top's bump feed points follow its power grid
.PHONY: bumps
bumps: $(BUILD)/conduit_pdu/8_eco.def
	python3 scripts/bump_sources.py $< signoff/conduit_pdu_bumps.toml
