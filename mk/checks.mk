# Project's own checks

CHECKS_DIR := build/checks
CHECK_STAGE ?= placed
CLOCK_STAGE ?= $(if $(wildcard build/wl_port/cts.odb),cts,$(CHECK_STAGE))
CHECK_STA := sta -no_splash -exit
CHECK_OPENROAD := openroad -no_splash -exit
CHECK_PYTHON := openroad -no_splash -python -exit
CHECKS := gray skew insertion slvt utilization channels scan-shift shift-exceptions scan-exceptions fourstate flat-timing \
  output-hold-shift mode-hold

# Sign-off's routed views; once all are there, the flat checks read them
FINAL_VIEWS := $(foreach level,wl_port wl_top,build/signoff/$(level)/layout/final.v \
  build/signoff/$(level)/parasitics/SS.spef)
ROUTED := $(if $(filter-out $(wildcard $(FINAL_VIEWS)),$(FINAL_VIEWS)),,yes)

# A level's newest database: final once routed, else the check stage's
level_db = $(firstword $(wildcard build/$(1)/final.odb) build/$(1)/$(CHECK_STAGE).odb)
estimates = $(if $(ROUTED),,$(CHECKS_DIR)/wl_port/$(1).v $(CHECKS_DIR)/wl_top/$(1).v)

.PHONY: checks checks-selftest $(addprefix check-,$(CHECKS)) $(addprefix selftest-,$(CHECKS))

# Netlist and estimated parasitics of a level's database
# A missing database is left to the script, which names it.
define check_views
$(CHECKS_DIR)/$(1)/$(2).v: $(wildcard build/$(1)/$(2).odb) scripts/checks/views.tcl
	@mkdir -p $(CHECKS_DIR)/$(1)
	LEVEL=$(1) STAGE=$(2) $(CHECK_OPENROAD) scripts/checks/views.tcl > $(CHECKS_DIR)/views_$(1)_$(2).log 2>&1 || \
	  { tail -n 5 $(CHECKS_DIR)/views_$(1)_$(2).log; exit 1; }
	@tail -n 1 $(CHECKS_DIR)/views_$(1)_$(2).log
endef
$(foreach level,wl_port wl_top,$(foreach stage,$(sort $(CHECK_STAGE) $(CLOCK_STAGE)), \
  $(eval $(call check_views,$(level),$(stage)))))

# Checks on the layout
check-gray: $(call estimates,$(CHECK_STAGE))
	@mkdir -p $(CHECKS_DIR)
	STAGE=$(CHECK_STAGE) $(CHECK_STA) scripts/checks/gray_buses.tcl

check-skew: $(call estimates,$(CLOCK_STAGE))
	STAGE=$(CLOCK_STAGE) $(CHECK_STA) scripts/checks/clock_skew.tcl

check-insertion: $(call estimates,$(CLOCK_STAGE))
	STAGE=$(CLOCK_STAGE) $(CHECK_STA) scripts/checks/clock_insertion.tcl

check-slvt:
	$(CHECK_PYTHON) scripts/checks/slvt_share.py $(call level_db,wl_port) $(call level_db,wl_top)

check-utilization:
	$(CHECK_PYTHON) scripts/checks/utilization.py $(call level_db,wl_port)

CHANNELS_DB ?= $(call level_db,wl_top)
check-channels:
	$(CHECK_PYTHON) scripts/checks/channels.py $(CHANNELS_DB)

# Scan shift of the partition, and of the top once it has a database
check-scan-shift: $(CHECKS_DIR)/wl_port/$(CHECK_STAGE).v $(if $(wildcard build/wl_top/$(CHECK_STAGE).odb),$(CHECKS_DIR)/wl_top/$(CHECK_STAGE).v)
	python3 scripts/checks/scan_shift.py wl_port $(CHECKS_DIR)/wl_port/$(CHECK_STAGE).v
	$(if $(wildcard build/wl_top/$(CHECK_STAGE).odb), \
	  python3 scripts/checks/scan_shift.py wl_top $(CHECKS_DIR)/wl_port/$(CHECK_STAGE).v $(CHECKS_DIR)/wl_top/$(CHECK_STAGE).v, \
	  @echo "scan: build/wl_top/$(CHECK_STAGE).odb does not exist yet, so only the partition was shifted")

# Synchronizer first stages under the shift-mode hold exception
check-shift-exceptions:
	$(CHECK_PYTHON) scripts/checks/shift_exceptions.py $(call level_db,wl_port) $(call level_db,wl_top)

# Scan paths under the functional-mode exceptions
check-scan-exceptions:
	$(CHECK_PYTHON) scripts/checks/scan_exceptions.py $(call level_db,wl_port) $(call level_db,wl_top)

# Four-state reset on the RTL
check-fourstate:
	python3 scripts/checks/fourstate_reset.py

# Flat timing, one session per mode and corner
# FLAT_STAGE=placed times the estimates of that stage instead, which never
# passes.
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_SESSIONS))
check-flat-timing-%: $(if $(FLAT_STAGE),$(call estimates,$(FLAT_STAGE)))
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) $(if $(FLAT_STAGE),STAGE=$(FLAT_STAGE)) \
	  $(CHECK_STA) scripts/checks/flat_timing.tcl

# Shift-mode output hold of the routed top, one session per corner
# It reads sign-off's parasitics, so they must not be older than the
# database. A session passes only when its log ends in its PASS line.
OUTPUT_HOLD_CORNERS := slow fast
OUTPUT_HOLD_DIR := $(CHECKS_DIR)/output_hold_shift
output_hold_spef = build/signoff/wl_top/parasitics/$(if $(filter fast,$(1)),FF,SS).spef

# Run one session into a log: name, settings, corner
define output_hold_session
	@mkdir -p $(OUTPUT_HOLD_DIR)
	@{ $(2) CORNER=$(3) $(CHECK_OPENROAD) scripts/checks/output_hold_shift.tcl; echo "output hold: openroad exit $$?"; } 2>&1 | \
	  tee $(OUTPUT_HOLD_DIR)/$(1).log
	@grep -q "^output hold: openroad exit 0$$" $(OUTPUT_HOLD_DIR)/$(1).log && \
	  [ "$$(grep -v "^output hold: openroad exit" $(OUTPUT_HOLD_DIR)/$(1).log | tail -n 1)" = "PASS output hold shift $(3)" ] || \
	  { echo "output hold: $(1) did not pass, see $(OUTPUT_HOLD_DIR)/$(1).log"; exit 1; }
endef

check-output-hold-shift: $(addprefix check-output-hold-shift-,$(OUTPUT_HOLD_CORNERS))
check-output-hold-shift-%:
	@if [ -e $(call output_hold_spef,$*) ] && [ -e build/wl_top/final.odb ] && \
	  [ $(call output_hold_spef,$*) -ot build/wl_top/final.odb ]; then \
	  echo "FAIL output hold shift $*: $(call output_hold_spef,$*) is older than build/wl_top/final.odb"; exit 1; fi
	$(call output_hold_session,$*,,$*)

# Mode hold around the update toggles, proved on wl_apb_regs alone
# A task passes only when sby proves every property unbounded. A bounded,
# undecided or missing result fails.
MODE_HOLD_DIR := $(CHECKS_DIR)/mode_hold
MODE_HOLD_PROPERTIES := hold_after_toggle hold_after_reset_clear

# Prove one task of the proof into its folder and list each property: task
define mode_hold_run
( mkdir -p $(MODE_HOLD_DIR); \
  echo "mode hold: proving $(1), log in $(MODE_HOLD_DIR)/$(1).log"; \
  start=$$(date +%s); \
  sby -f -d $(MODE_HOLD_DIR)/$(1) tests/cases/mode_hold_proof.sby $(1) > $(MODE_HOLD_DIR)/$(1).log 2>&1; \
  code=$$?; \
  grep -E 'summary: +(engine_|counterexample|failed assertion)' $(MODE_HOLD_DIR)/$(1).log | \
    sed 's/^.*summary: */mode hold: /'; \
  status=$$(sby --status --latest $(MODE_HOLD_DIR)/$(1) 2>&1); \
  echo "$$status" | sed 's/^mode_hold_proof\./mode hold: /'; \
  echo "mode hold: sby exit $$code after $$(( $$(date +%s) - start )) s"; \
  missed=""; \
  for property in $(MODE_HOLD_PROPERTIES); do \
    echo "$$status" | grep -q "^mode_hold_proof\.$$property PASS$$" || missed="$$missed $$property"; \
  done; \
  if [ $$code -eq 0 ] && [ -z "$$missed" ] && grep -q 'DONE (PASS' $(MODE_HOLD_DIR)/$(1).log; then \
    echo "PASS mode hold $(1)"; \
  else \
    echo "FAIL mode hold $(1): not proved:$${missed:- see the log}"; exit 1; \
  fi )
endef

check-mode-hold:
	@$(call mode_hold_run,rtl)

# Every check, each run even when an earlier one fails; -k also runs every
# session of a check that has several (flat timing) when one of them misses
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) -k --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# Self-test: each check on its bad input
# A check must fail there, and for the reason that the input plants.
SELFTEST := $(CHECKS_DIR)/selftest

# Run a check that must fail: name, command, pattern that its log must hold
define expect_failure
	@mkdir -p $(SELFTEST)
	@echo "selftest: $(1)"
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
	  tail -n 20 $(SELFTEST)/$(1).log; echo "selftest: $(1) passed a bad input"; exit 1; fi
	@grep -E -m 4 '$(3)' $(SELFTEST)/$(1).log || \
	  { tail -n 20 $(SELFTEST)/$(1).log; echo "selftest: $(1) failed for another reason"; exit 1; }
	@echo "selftest: $(1) rejected its bad input"
endef

selftest-gray: $(call estimates,$(CHECK_STAGE))
	$(call expect_failure,gray,FAULT=tests/cases/checks_gray_slow_bit.tcl STAGE=$(CHECK_STAGE) \
	  $(CHECK_STA) scripts/checks/gray_buses.tcl,u_port3/timebase_gray .* MISS)

# Before the tree is built, the database itself is the bad input.
selftest-skew: $(call estimates,$(CLOCK_STAGE))
	$(call expect_failure,skew,FAULT=tests/cases/checks_clock_slow_buffer.tcl STAGE=$(CLOCK_STAGE) \
	  $(CHECK_STA) scripts/checks/clock_skew.tcl,no clock tree is built|MISS clk_)

selftest-insertion: $(call estimates,$(CLOCK_STAGE))
	$(call expect_failure,insertion,FAULT=tests/cases/checks_clock_slow_buffer.tcl STAGE=$(CLOCK_STAGE) \
	  $(CHECK_STA) scripts/checks/clock_insertion.tcl,no clock tree is built|MISS clk_)

selftest-slvt:
	@mkdir -p $(SELFTEST)
	$(CHECK_PYTHON) tests/cases/checks_slvt_swap.py $(call level_db,wl_port) $(SELFTEST)/slvt_bad.odb
	$(call expect_failure,slvt,$(CHECK_PYTHON) scripts/checks/slvt_share.py $(SELFTEST)/slvt_bad.odb,MISS wl_port: SLVT)

selftest-utilization:
	@mkdir -p $(SELFTEST)
	$(CHECK_PYTHON) tests/cases/checks_utilization_short_core.py $(call level_db,wl_port) $(SELFTEST)/utilization_bad.odb
	$(call expect_failure,utilization,$(CHECK_PYTHON) scripts/checks/utilization.py $(SELFTEST)/utilization_bad.odb,MISS utilization)

selftest-channels:
	@mkdir -p $(SELFTEST)
	$(CHECK_PYTHON) tests/cases/checks_channels_wide.py $(CHANNELS_DB) $(SELFTEST)/channels_bad.odb
	$(call expect_failure,channels,$(CHECK_PYTHON) scripts/checks/channels.py $(SELFTEST)/channels_bad.odb,MISS u_port0 to u_port1)

selftest-scan-shift: $(CHECKS_DIR)/wl_port/$(CHECK_STAGE).v
	@mkdir -p $(SELFTEST)
	python3 tests/cases/checks_scan_tied_enable.py $< $(SELFTEST)/scan_bad.v
	$(call expect_failure,scan-shift,python3 scripts/checks/scan_shift.py wl_port $(SELFTEST)/scan_bad.v \
	  --out $(SELFTEST)/scan,SHIFT FAIL)

selftest-shift-exceptions:
	@mkdir -p $(SELFTEST)
	$(CHECK_PYTHON) tests/cases/checks_shift_exception_tied_enable.py $(call level_db,wl_port) $(SELFTEST)/shift_bad.odb
	$(call expect_failure,shift-exceptions,$(CHECK_PYTHON) scripts/checks/shift_exceptions.py \
	  $(SELFTEST)/shift_bad.odb,MISS wl_port: SE of .* comes from no port)

selftest-scan-exceptions:
	@mkdir -p $(SELFTEST)
	$(CHECK_PYTHON) tests/cases/checks_scan_exception_tied_enable.py $(call level_db,wl_port) $(SELFTEST)/scan_exception_bad.odb
	$(call expect_failure,scan-exceptions,$(CHECK_PYTHON) scripts/checks/scan_exceptions.py \
	  $(SELFTEST)/scan_exception_bad.odb,MISS wl_port: SE of .* comes from no port)

selftest-fourstate:
	$(call expect_failure,fourstate,python3 scripts/checks/fourstate_reset.py \
	  --replace rtl/wl_sync.sv=tests/cases/checks_fourstate_stuck_sync.sv \
	  --out $(SELFTEST)/fourstate,FAIL fourstate: [0-9]+ of [0-9]+ control outputs are X or Z after reset)

# Before routing, the missing views are the bad input.
selftest-flat-timing:
	$(call expect_failure,flat-timing,FAULT=tests/cases/checks_flat_timing_tight_clock.tcl MODE=func CORNER=slow \
	  $(CHECK_STA) scripts/checks/flat_timing.tcl,no routed views|func +slow +setup +clk_log +-[0-9])

# On a small top with one partition: both corners pass, and each bad input
# fails for its own reason
OUTPUT_HOLD_CASE := $(SELFTEST)/output_hold_shift
OUTPUT_HOLD_INPUTS := DATABASE=$(OUTPUT_HOLD_CASE)/case.odb PARTITION_LIB=tests/cases/output_hold_shift_port.lib \
  OUT_DIR=$(OUTPUT_HOLD_CASE)
OUTPUT_HOLD_SPEF := SPEF=tests/cases/output_hold_shift_top.spef
selftest-output-hold-shift: OUTPUT_HOLD_DIR := $(OUTPUT_HOLD_CASE)
selftest-output-hold-shift:
	@mkdir -p $(OUTPUT_HOLD_CASE)
	@echo "selftest: output-hold-shift, writing the case database"
	@CASE_DB=$(OUTPUT_HOLD_CASE)/case.odb $(CHECK_OPENROAD) tests/cases/output_hold_shift_case.tcl \
	  > $(OUTPUT_HOLD_CASE)/case.log 2>&1 || { tail -n 5 $(OUTPUT_HOLD_CASE)/case.log; exit 1; }
	$(call output_hold_session,good_slow,$(OUTPUT_HOLD_INPUTS) $(OUTPUT_HOLD_SPEF),slow)
	$(call output_hold_session,good_fast,$(OUTPUT_HOLD_INPUTS) $(OUTPUT_HOLD_SPEF),fast)
	$(call expect_failure,output-hold-shift-budget,$(OUTPUT_HOLD_INPUTS) $(OUTPUT_HOLD_SPEF) CORNER=fast \
	  FAULT=tests/cases/checks_output_hold_shift_mesh_budget.tcl $(CHECK_OPENROAD) scripts/checks/output_hold_shift.tcl,^MISS mesh_out mesh_out -[0-9.]+ ps)
	$(call expect_failure,output-hold-shift-mean,$(OUTPUT_HOLD_INPUTS) $(OUTPUT_HOLD_SPEF) CORNER=slow \
	  FAULT=tests/cases/checks_output_hold_shift_mean_reference.tcl $(CHECK_OPENROAD) scripts/checks/output_hold_shift.tcl,^MISS cluster port0_(rp_push|throttle) -[0-9.]+ ps)
	$(call expect_failure,output-hold-shift-parasitics,$(OUTPUT_HOLD_INPUTS) SPEF=$(OUTPUT_HOLD_CASE)/none.spef CORNER=slow \
	  $(CHECK_OPENROAD) scripts/checks/output_hold_shift.tcl,^FAIL output hold shift slow: missing .*none.spef)

# The registers of e4e2372 toggle a port's line on a ready rise in a CTRL
# write's setup cycle, one edge before the write changes cfg_mode.
selftest-mode-hold:
	@mkdir -p $(MODE_HOLD_DIR)
	git show e4e2372:rtl/wl_apb_regs.sv > $(MODE_HOLD_DIR)/wl_apb_regs_e4e2372.sv
	$(call expect_failure,mode-hold,$(call mode_hold_run,e4e2372),hold_after_toggle (FAIL|at ))

checks-selftest:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory selftest-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-selftest: no failure shown for:$$failed"; exit 1; fi; \
	echo "checks-selftest: every check rejected its bad input"
