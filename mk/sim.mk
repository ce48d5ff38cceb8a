.PHONY: sim sim-build sim-four-state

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

VERILATOR ?= verilator
SIM_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SIM_JOBS)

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
	$(call sim_runs,$(SIM_FOUR_STATE) -f $(SIM_DIR)/four-state/files.f --top pdu_tb --timescale 1ns/1ps,$(SIM_DIR)/four-state)
