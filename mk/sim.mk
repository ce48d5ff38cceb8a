.PHONY: sim sim-build sim-four-state sim-c2 sim-c2-opposite run-list

SIM_DIR ?= $(BUILD)/bench
SIM_JOBS ?= 4
SIM_PERIOD_NS ?= 0.9434
SIM_RUNS_FILE ?= tb/runs.txt

# one run instead of the list, as in SIM_ONLY="+test=random +seed=2"
SIM_ONLY ?=

SIM_RTL := $(wildcard rtl/*.v)
SIM_MODELS := tb/models/icg_model.v tb/models/logic_cells.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v
SIM_BENCH := $(wildcard tb/pdu_*.sv)
SIM_SOURCES := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)
SIM_CASES := $(wildcard tests/cases/*.hex)

# The synchronizers' first stages may then keep their old value at an edge where the testbench asks for it.
# Synthesis and the equivalence check never define it.
SIM_DEFINES := -DSYNC_SAMPLE_CHOICE

VERILATOR ?= verilator
SIM_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(SIM_DEFINES) -j $(SIM_JOBS)

# the four-state simulator's command is set in tools/tools.mk
SIM_FOUR_STATE ?= $(error SIM_FOUR_STATE is not set)

# runs every line of plusargs with the command $(1), logs each under $(2) by its plusargs, and passes a run whose last
# line of its own is BENCH PASS
define sim_runs
	@mkdir -p $(2)
	@{ if [ -n '$(SIM_ONLY)' ]; then echo '$(SIM_ONLY)'; else cat $(SIM_RUNS_FILE); fi; } | { \
	  failed=0; total=0; \
	  while read -r args; do \
	    [ -n "$$args" ] || continue; \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    start=$$(date +%s.%N); \
	    $(1) $$args +period_ns=$(SIM_PERIOD_NS) > $(2)/$$name.log 2>&1 < /dev/null; \
	    seconds=$$(awk -v a="$$start" -v b="$$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }'); \
	    total=$$(awk -v a="$$total" -v b="$$seconds" 'BEGIN { printf "%.2f", a + b }'); \
	    last=$$(grep -v '^- ' $(2)/$$name.log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-24s %s %7s s\n' "$$name" "$$result" "$$seconds"; \
	  done; \
	  printf '%-24s %s %7s s\n' "all runs" "$$([ $$failed -eq 0 ] && echo PASS || echo FAIL)" "$$total"; \
	  [ $$failed -eq 0 ]; }
endef

$(SIM_DIR)/verilator/Vpdu_tb: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) --top-module pdu_tb -Mdir $(SIM_DIR)/verilator $(SIM_SOURCES) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || { tail -20 $(SIM_DIR)/verilator/build.log; exit 1; }

sim-build: $(SIM_DIR)/verilator/Vpdu_tb

sim: $(SIM_DIR)/verilator/Vpdu_tb $(SIM_CASES)
	$(call sim_runs,$(SIM_DIR)/verilator/Vpdu_tb,$(SIM_DIR)/logs)

$(SIM_DIR)/four-state/files.f: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/four-state
	@printf '%s\n' $(SIM_SOURCES) > $@

sim-four-state: $(SIM_DIR)/four-state/files.f $(SIM_CASES)
	$(call sim_runs,$(SIM_FOUR_STATE) -f $(SIM_DIR)/four-state/files.f --top pdu_tb --timescale 1ns/1ps $(SIM_DEFINES),$(SIM_DIR)/four-state)

# The fwd_dis_change run with the scoreboard assuming the other value at C2. It passes only when the run fails and
# its log names a fetch at C2 whose row differs from the assumed one.
SIM_C2_LOG := $(SIM_DIR)/logs/c2_assume_opposite.log
sim-c2-opposite: $(SIM_DIR)/verilator/Vpdu_tb $(SIM_CASES)
	@mkdir -p $(SIM_DIR)/logs
	@$(SIM_DIR)/verilator/Vpdu_tb +test=fwd_dis_change +c2_assume_opposite +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_C2_LOG) 2>&1 < /dev/null; \
	last=$$(grep -v '^- ' $(SIM_C2_LOG) | tail -1); \
	rows=$$(grep -c 'C2 of a FWD_DIS change: retry' $(SIM_C2_LOG)); \
	grep -m 2 'C2 of a FWD_DIS change: retry' $(SIM_C2_LOG); \
	if [ "$$last" = "BENCH FAIL" ] && [ $$rows -gt 0 ]; then \
	  echo "c2_assume_opposite: PASS, the run failed on the row of a fetch at C2"; \
	else \
	  echo "c2_assume_opposite: FAIL, the run ended with '$$last' and named no fetch at C2 off its row"; exit 1; \
	fi

# the fwd_dis_change run alone, which fails unless both values are taken at C2
sim-c2: $(SIM_DIR)/verilator/Vpdu_tb $(SIM_CASES)
	@mkdir -p $(SIM_DIR)/logs
	@$(SIM_DIR)/verilator/Vpdu_tb +test=fwd_dis_change +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/logs/c2.log 2>&1 < /dev/null; \
	grep -m 1 'fetches at C2' $(SIM_DIR)/logs/c2.log; \
	last=$$(grep -v '^- ' $(SIM_DIR)/logs/c2.log | tail -1); \
	if [ "$$last" = "BENCH PASS" ]; then echo "c2: PASS"; else echo "c2: FAIL, the run ended with '$$last'"; exit 1; fi

# the run list of make sim is the one that the sign-off's function checks run at both levels
run-list:
	python3 scripts/run_list_same.py $(SIM_RUNS_FILE) designs/conduit_pdu.json designs/pdu_slice.json
