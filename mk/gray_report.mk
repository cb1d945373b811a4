# Gray-bus report of the hand-off

GRAY_HANDOFF := build/handoff
GRAY_WORK := build/gray_work
GRAY_THREADS := 4
GRAY_STA := sta -no_splash -threads $(GRAY_THREADS) -exit
GRAY_LIMITS := signoff/wl_top.limits.toml
GRAY_SCRIPTS := scripts/handoff/gray_report.tcl scripts/checks/flat_design.tcl flow/platform.tcl

# Routed views of both levels at a corner
# These are sign-off's outputs, which this file has no rule for, so make only
# checks that they are there and never rebuilds them.
gray_views = $(foreach level,wl_port wl_top,build/signoff/$(level)/layout/final.v \
  build/signoff/$(level)/parasitics/$(1).spef)

.PHONY: gray-report selftest-gray-report

# Time one corner in a session of its own
# The corners run one after the other unless make is given -j, and each
# session holds several GB with the top's parasitics.
define gray_corner
$(GRAY_WORK)/stitch_$(2).spef: scripts/handoff/gray_stitch.py $(call gray_views,$(2))
	@mkdir -p $(GRAY_WORK)
	python3 scripts/handoff/gray_stitch.py --top build/signoff/wl_top/parasitics/$(2).spef \
	  --partition build/signoff/wl_port/parasitics/$(2).spef --out $$@

$(GRAY_WORK)/bits_$(1).tsv: $(GRAY_SCRIPTS) $(call gray_views,$(2)) $(GRAY_WORK)/stitch_$(2).spef
	@echo "gray report: timing the $(1) corner"
	@CORNER=$(1) TABLE=$$@ STITCH=$(GRAY_WORK)/stitch_$(2).spef /usr/bin/time -f "gray report $(1): %e s, %M kB" \
	  $(GRAY_STA) scripts/handoff/gray_report.tcl > $(GRAY_WORK)/$(1).log 2>&1 || \
	  { grep -E '^(MISS|FAIL|Error)' $(GRAY_WORK)/$(1).log | head -n 20; tail -n 3 $(GRAY_WORK)/$(1).log; exit 1; }
	@tail -n 2 $(GRAY_WORK)/$(1).log
endef
$(eval $(call gray_corner,slow,SS))
$(eval $(call gray_corner,fast,FF))

gray-report: $(GRAY_WORK)/bits_slow.tsv $(GRAY_WORK)/bits_fast.tsv scripts/handoff/gray_report.py $(GRAY_LIMITS)
	@mkdir -p $(GRAY_HANDOFF)
	python3 scripts/handoff/gray_report.py --limits $(GRAY_LIMITS) \
	  --slow $(GRAY_WORK)/bits_slow.tsv --fast $(GRAY_WORK)/bits_fast.tsv \
	  --csv $(GRAY_HANDOFF)/gray_report.csv --text $(GRAY_HANDOFF)/gray_report.txt

# Self-test on a flat design with one bit cut
# The slow corner is enough. The merge must then reject the partial table
# that the session leaves.
selftest-gray-report: $(GRAY_SCRIPTS) $(call gray_views,SS) $(GRAY_WORK)/stitch_SS.spef
	@mkdir -p $(GRAY_WORK)/selftest
	@echo "selftest: gray-report"
	@if CORNER=slow STITCH=$(GRAY_WORK)/stitch_SS.spef TABLE=$(GRAY_WORK)/selftest/bits_slow.tsv FAULT=tests/cases/gray_report_cut_bit.tcl \
	    $(GRAY_STA) scripts/handoff/gray_report.tcl > $(GRAY_WORK)/selftest/gray_report.log 2>&1; then \
	  tail -n 20 $(GRAY_WORK)/selftest/gray_report.log; echo "selftest: gray-report passed a cut bit"; exit 1; fi
	@grep -E -m 4 'MISS u_port5/lg_ib_wptr_gray\[2\] ends at u_port5/.*, not at a synchronizer.s first stage' $(GRAY_WORK)/selftest/gray_report.log || \
	  { tail -n 20 $(GRAY_WORK)/selftest/gray_report.log; echo "selftest: gray-report failed for another reason"; exit 1; }
	@grep -E '^FAIL gray report slow: 639 of 640 bits' $(GRAY_WORK)/selftest/gray_report.log || \
	  { tail -n 20 $(GRAY_WORK)/selftest/gray_report.log; echo "selftest: gray-report did not fail on the count"; exit 1; }
	@if python3 scripts/handoff/gray_report.py --limits $(GRAY_LIMITS) --slow $(GRAY_WORK)/selftest/bits_slow.tsv.part \
	    --fast $(GRAY_WORK)/selftest/bits_slow.tsv.part --csv $(GRAY_WORK)/selftest/gray_report.csv \
	    --text $(GRAY_WORK)/selftest/gray_report.txt > $(GRAY_WORK)/selftest/merge.log 2>&1; then \
	  cat $(GRAY_WORK)/selftest/merge.log; echo "selftest: gray-report merged a partial table"; exit 1; fi
	@grep -E 'FAIL gray report: slow corner: u_port5/lg_ib_wptr_gray has bits \[0, 1, 3\]' $(GRAY_WORK)/selftest/merge.log || \
	  { cat $(GRAY_WORK)/selftest/merge.log; echo "selftest: the merge failed for another reason"; exit 1; }
	@echo "selftest: gray-report rejected the cut bit"
