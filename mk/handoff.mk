# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_RUN := $(HANDOFF)/run
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/platform.tcl flow/common.tcl scripts/handoff/annotation.tcl

# The top's timing reads the partition's hand-off models of the same corner.
HANDOFF_ENV_wl_port :=
HANDOFF_ENV_wl_top := PARTITION_DIR=$(HANDOFF)/wl_port

.PHONY: handoff handoff-wl_port handoff-wl_top handoff-manifest handoff-selftest

# Hand-off step
# $(1) level, $(2) step, $(3) inputs, $(4) command, $(5) further environment
# Every step runs in a session of its own and stops on a non-zero exit or on
# an ERROR line in its log.
define handoff_step
$(HANDOFF_RUN)/$(1)/$(2).done: $(3)
	@mkdir -p $(HANDOFF_RUN)/$(1) $(HANDOFF)/$(1)
	@echo "handoff $(1): $(2)"
	@export LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) IN_DB=$(BUILD)/$(1)/final.odb SDC_FILE=constraints/$(1).func.sdc \
	  HANDOFF_DIR=$(HANDOFF)/$(1) WORK_DIR=$(HANDOFF_RUN)/$(1) $(HANDOFF_ENV_$(1)) $(5) && \
	  /usr/bin/time -f "$(1) $(2): %e s, %M kB" $(4) > $(HANDOFF_RUN)/$(1)/$(2).log 2>&1 || \
	  { tail -n 30 $(HANDOFF_RUN)/$(1)/$(2).log; echo "handoff $(1): $(2) failed, see $(HANDOFF_RUN)/$(1)/$(2).log"; exit 1; }
	@if grep -E -m 5 '^\[?ERROR|^Error' $(HANDOFF_RUN)/$(1)/$(2).log; then \
	  echo "handoff $(1): $(2) logged errors, see $(HANDOFF_RUN)/$(1)/$(2).log"; exit 1; fi
	@tail -n 1 $(HANDOFF_RUN)/$(1)/$(2).log
	@touch $$@
endef

# Steps of each level
# The top's timing steps also read the partition's models of every corner.
HANDOFF_LEVELS := wl_port wl_top
HANDOFF_TIMING_wl_port :=
HANDOFF_TIMING_wl_top := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/wl_port/model_$(corner).done)
HANDOFF_STEPS := layout physical parasitics $(addprefix model_,$(HANDOFF_CORNERS)) \
  $(addprefix sdc_,$(HANDOFF_MODES)) $(addprefix sdc_check_,$(HANDOFF_MODES)) ports
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)

# The top's GDS must hold the partition's layout, which is placed eight times.
HANDOFF_LAYOUT_wl_top := --partition wl_port --partition-gds $(BUILD)/wl_port/final.gds --instances 8 --empty fakeram_256x128

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_step,$(level),layout,\
  $(BUILD)/$(level)/gds.done scripts/handoff/layout.py,\
  $$(PYTHON_EXE) scripts/handoff/layout.py $(level) $(BUILD)/$(level)/final.gds $(HANDOFF)/$(level)/$(level).gds $(HANDOFF_LAYOUT_$(level)))))

$(HANDOFF_RUN)/wl_top/layout.done: $(BUILD)/wl_port/gds.done

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_step,$(level),physical,\
  $(BUILD)/$(level)/final.done scripts/handoff/physical.tcl $(HANDOFF_SCRIPTS),\
  $$(OPENROAD) scripts/handoff/physical.tcl)))

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_step,$(level),parasitics,\
  $(BUILD)/$(level)/final.done scripts/handoff/parasitics.tcl $(HANDOFF_SCRIPTS),\
  $$(OPENROAD) scripts/handoff/parasitics.tcl)))

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_step,$(level),model_$(corner),\
  $(HANDOFF_RUN)/$(level)/parasitics.done scripts/handoff/model.tcl constraints/$(level).func.sdc $(HANDOFF_SCRIPTS) $(HANDOFF_TIMING_$(level)),\
  $$(OPENROAD) scripts/handoff/model.tcl,CORNER=$(corner)))))

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_step,$(level),sdc_$(mode),\
  $(HANDOFF_RUN)/$(level)/parasitics.done scripts/handoff/constraints.tcl scripts/handoff/slack.tcl constraints/$(level).$(mode).sdc \
  $(HANDOFF_SCRIPTS) $(HANDOFF_TIMING_$(level)),\
  $$(OPENROAD) scripts/handoff/constraints.tcl,MODE=$(mode)))))

# Written SDC read back, which must time as the committed one
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_step,$(level),sdc_check_$(mode),\
  $(HANDOFF_RUN)/$(level)/sdc_$(mode).done scripts/handoff/sdc_check.tcl scripts/handoff/slack.tcl $(HANDOFF_SCRIPTS),\
  $$(OPENROAD) scripts/handoff/sdc_check.tcl,MODE=$(mode)))))

# Ports that each model times
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_step,$(level),ports,\
  $(HANDOFF_RUN)/$(level)/physical.done $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/$(level)/model_$(corner).done) scripts/handoff/model_ports.py,\
  $$(PYTHON_EXE) scripts/handoff/model_ports.py $(HANDOFF)/$(level)/$(level).v $(call HANDOFF_LIBS,$(level)))))

# Clock insertion of the partition, from its models
$(eval $(call handoff_step,wl_port,insertion,\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/wl_port/model_$(corner).done) scripts/handoff/insertion.py,\
  $$(PYTHON_EXE) scripts/handoff/insertion.py $(HANDOFF)/wl_port/wl_port_clock_insertion.csv $(call HANDOFF_LIBS,wl_port)))

handoff-wl_port: $(foreach step,$(HANDOFF_STEPS) insertion,$(HANDOFF_RUN)/wl_port/$(step).done)
handoff-wl_top: $(foreach step,$(HANDOFF_STEPS),$(HANDOFF_RUN)/wl_top/$(step).done)

# Manifest of every hand-off file
handoff-manifest:
	$(PYTHON_EXE) scripts/handoff/manifest.py $(HANDOFF)

# Every view, the Gray-bus report and the manifest
# The Gray-bus report has its own file, mk/gray_report.mk. While that file is
# absent the views are still built, and the target fails at the end.
HANDOFF_GRAY := $(if $(wildcard mk/gray_report.mk),gray-report)
handoff: finish-wl_port finish-wl_top handoff-wl_port handoff-wl_top $(HANDOFF_GRAY)
	@cat $(HANDOFF_RUN)/*/*.log | grep -E '^wl_(port|top) [a-z_]+: [0-9.]+ s, [0-9]+ kB$$' > $(HANDOFF_RUN)/times.txt
	@$(PYTHON_EXE) scripts/handoff/manifest.py $(HANDOFF)
	@if [ -z "$(HANDOFF_GRAY)" ]; then \
	  echo "handoff: the Gray-bus report is missing, because mk/gray_report.mk and its target gray-report are absent"; exit 1; fi
	@echo "handoff: views, manifest and Gray-bus report written"

# The manifest must reject a hand-off with a missing and an empty view, the
# layout step a top whose partition cell is empty, and the SDC check a
# written SDC that times otherwise than the committed one.
handoff-selftest: SELFTEST := $(HANDOFF_RUN)/selftest
handoff-selftest: $(HANDOFF_RUN)/wl_port/sdc_func.done
	@mkdir -p $(HANDOFF_RUN)/selftest
	$(PYTHON_EXE) tests/cases/handoff_missing_views.py $(HANDOFF_RUN)/selftest/views
	$(call expect_failure,handoff-manifest,$(PYTHON_EXE) scripts/handoff/manifest.py \
	  $(HANDOFF_RUN)/selftest/views,MISS wl_top/wl_top.lef is empty)
	$(PYTHON_EXE) tests/cases/handoff_empty_partition.py $(HANDOFF_RUN)/selftest/empty_partition.gds
	$(call expect_failure,handoff-layout,$(PYTHON_EXE) scripts/handoff/layout.py wl_top \
	  $(HANDOFF_RUN)/selftest/empty_partition.gds $(HANDOFF_RUN)/selftest/copy.gds \
	  --partition wl_port --instances 8,MISS wl_port holds no shapes)
	$(PYTHON_EXE) tests/cases/handoff_tight_clock.py $(HANDOFF)/wl_port/wl_port.func.sdc $(HANDOFF_RUN)/selftest/tight.sdc
	$(call expect_failure,handoff-sdc-check,env LEVEL=wl_port BUILD_DIR=$(BUILD)/wl_port IN_DB=$(BUILD)/wl_port/final.odb MODE=func \
	  HANDOFF_DIR=$(HANDOFF)/wl_port WORK_DIR=$(HANDOFF_RUN)/wl_port SDC_CHECK=$(HANDOFF_RUN)/selftest/tight.sdc \
	  $(OPENROAD) scripts/handoff/sdc_check.tcl,MISS .*tight.sdc: worst slack max)
	@echo "handoff-selftest: every hand-off check rejected its bad input"
