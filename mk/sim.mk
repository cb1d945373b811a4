# Bench simulation

SIM_DIR := build/bench/sim
SIM_DESIGN := designs/wl_top.json
SIM_PERIOD_NS := 1.111
SIM_JSON = python3 -c 'import json,sys; d=json.load(open("$(SIM_DESIGN)")); print(eval(sys.argv[1]))'
SIM_RTL = $(shell $(SIM_JSON) '" ".join(d["files"])')
SIM_BENCH = $(shell $(SIM_JSON) '" ".join(d["bench"]["files"])')
SIM_MODELS := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
SIM_BINARY := $(SIM_DIR)/obj/Vwl_top_tb

# Runs of the replay, drain and register rules
# Sign-off's bench takes at most twelve runs, so these run only here.
SIM_RULE_RUNS := replay_cut_stream replay_read_error replay_stop_writes replay_after_stop \
  drain_busy reset_log_short record_region_held replay_empty_segment replay_start_behind \
  replay_lookahead replay_burst_groups replay_after_stamp_zero reset_port_release release_hold \
  replay_log_rate replay_busy_link replay_paced_bursts replay_paced_bursts_long \
  replay_after_apb_reset replay_long_burst replay_sync_behind_fifo \
  replay_full_rate

.PHONY: sim sim-build cases-check model-check

# Build the bench with the simulation models of the banks and the clock gate
sim-build:
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module wl_top_tb -Mdir $(SIM_DIR)/obj \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }
	@echo "bench built: $(SIM_BINARY)"

# Run every run that signoff runs and the rule runs, with clk_log at its stated period
sim: sim-build
	@python3 -c 'import json; [print(a) for a in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]]' \
	  > $(SIM_DIR)/runs.txt
	@for run in $(SIM_RULE_RUNS); do echo "+test=$$run"; done >> $(SIM_DIR)/runs.txt
	@test -s $(SIM_DIR)/runs.txt || { echo "no runs listed in $(SIM_DESIGN)"; exit 1; }
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v -E '^(- |FIGURE )' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-24s PASS  %5.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-24s FAIL  %5.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 -E 'BENCH FAIL|ERROR' $$log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE ' $$log | sed 's/^/    /'; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

# Check that the committed vectors are what the model writes
cases-check:
	python3 model/gen_cases.py --check

model-check:
	python3 model/wl_model.py
