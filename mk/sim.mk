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

# Unit bench of the log's replay queues at the log's full rate
LOG_RATE_DIR := build/bench/log_rate
LOG_RATE_RTL := rtl/wl_clock_gate.sv rtl/wl_log_bank.sv rtl/wl_log.sv
LOG_RATE_BINARY := $(LOG_RATE_DIR)/obj/Vwl_log_rate_tb
LOG_RATE_RUNS := log_heads_in_step log_heads_together log_held_second_word

.PHONY: sim sim-build sim-log-rate-build cases-check model-check

# Build the bench with the simulation models of the banks and the clock gate
sim-build:
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module wl_top_tb -Mdir $(SIM_DIR)/obj \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }
	@echo "bench built: $(SIM_BINARY)"

# Build the log's unit bench with the same models
sim-log-rate-build:
	@mkdir -p $(LOG_RATE_DIR)
	verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module wl_log_rate_tb -Mdir $(LOG_RATE_DIR)/obj \
	  $(SIM_MODELS) $(LOG_RATE_RTL) tb/wl_log_rate_tb.sv > $(LOG_RATE_DIR)/build.log 2>&1 \
	  || { tail -40 $(LOG_RATE_DIR)/build.log; exit 1; }
	@echo "bench built: $(LOG_RATE_BINARY)"

# Run every run that signoff runs and the rule runs, with clk_log at its stated period,
# then the runs of the log's unit bench
sim: sim-build sim-log-rate-build
	@python3 -c 'import json; [print(a) for a in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]]' \
	  > $(SIM_DIR)/runs.txt
	@for run in $(SIM_RULE_RUNS); do echo "+test=$$run"; done >> $(SIM_DIR)/runs.txt
	@test -s $(SIM_DIR)/runs.txt || { echo "no runs listed in $(SIM_DESIGN)"; exit 1; }
	@for run in $(LOG_RATE_RUNS); do echo "+test=$$run"; done > $(LOG_RATE_DIR)/runs.txt
	@failed=0; \
	for bench in $(SIM_DIR):$(SIM_BINARY) $(LOG_RATE_DIR):$(LOG_RATE_BINARY); do \
	  dir=$${bench%%:*}; \
	  binary=$${bench#*:}; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    log=$$dir/run.$$name.log; \
	    start=$$(date +%s.%N); \
	    $$binary $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	    code=$$?; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    last=$$(grep -v -E '^(- |FIGURE )' $$log | grep -v '^\s*$$' | tail -1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      printf '%-24s PASS  %5.1f s\n' "$$name" "$$seconds"; \
	    else \
	      printf '%-24s FAIL  %5.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 -E 'BENCH FAIL|ERROR|%Error' $$log)"; \
	      failed=1; \
	    fi; \
	    grep '^FIGURE ' $$log | sed 's/^/    /'; \
	  done < $$dir/runs.txt; \
	done; \
	exit $$failed

# Check that the committed vectors are what the model writes
cases-check:
	python3 model/gen_cases.py --check

model-check:
	python3 model/wl_model.py
