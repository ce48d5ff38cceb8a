MODEL_BUILD ?= $(BUILD)/model
MODEL_THREADS ?= $(THREADS)
MODEL_TIME_LIMIT ?= 300
PYTHON ?= python3

.PHONY: model-test model model-counterexamples cases

model-test:
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider test_pdu_model.py

# the pipeline model steps one clock edge per rule, so it never stops and has
# no deadlock to detect; the message model restarts after every finished run
murphi_deadlock_pdu_messages := stuck
murphi_deadlock_pdu_pipeline := off

model: model-pdu_messages model-pdu_pipeline

model-%:
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $(murphi_deadlock_$*) \
	  model/murphi/$*.m -o $(MODEL_BUILD)/$*.c > /dev/null
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread 2> $(MODEL_BUILD)/$*.cc.log
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { tail -n 60 $(MODEL_BUILD)/$*.log; echo "$*: error, time-out or crash"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	@echo "$*: $$(grep 'states, ' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"

model-counterexamples:
	$(PYTHON) model/counterexamples.py --build $(MODEL_BUILD)/counterexamples --threads $(MODEL_THREADS) \
	  --time-limit $(MODEL_TIME_LIMIT)

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	@if ! git diff --quiet -- tests/cases || [ -n "$$(git ls-files --others --exclude-standard -- tests/cases)" ]; then \
	  git status --short -- tests/cases; echo "tests/cases differ from the committed files"; exit 1; fi
