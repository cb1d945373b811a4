# Wavellite-NIR build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build
LEVELS := wl_port wl_top

.PHONY: all place synth check-floorplan check-floorplan-selftest FORCE
all: place check-floorplan

include $(wildcard mk/*.mk)

# Inputs
RTL_FILES := rtl/wl_pkg.sv $(filter-out rtl/wl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_wl_port ?= $(RTL_FILES)
RTL_wl_top ?= $(RTL_FILES)
SDC_wl_port ?= constraints/wl_port.func.sdc
SDC_wl_top ?= constraints/wl_top.func.sdc
FLOW_COMMON := flow/platform.tcl flow/common.tcl flow/settings.py flow/stamp.sh
# The wire figures that set_placement_rc reads, an input of every stage that
# estimates parasitics
WIRE_RC := flow/wire_rc.tcl

OPENROAD := openroad -no_splash -exit
OPENROAD_PYTHON := env PYTHONPATH=flow openroad -python -exit
PYTHON_EXE ?= python3

# Stage template
# $(1) level, $(2) stage, $(3) previous stage, $(4) input file, $(5) command,
# $(6) further inputs, such as the stage's script and the SDC
define stage
$(BUILD)/$(1)/$(2).hash: $(if $(3),$(BUILD)/$(1)/$(3).done) FORCE
	@flow/stamp.sh $$@ $(FLOW_COMMON) $(wildcard flow/$(1)/*.tcl) $(4) $(6)

$(BUILD)/$(1)/$(2).done: $(BUILD)/$(1)/$(2).hash
	@echo "$(1): $(2)"
	@cd . && export LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) \
	  IN_DB="$(4)" OUT_DB=$(BUILD)/$(1)/$(2).odb RTL_FILES="$(RTL_$(1))" && \
	  /usr/bin/time -f "$(1) $(2): %e s, %M kB" $(5) > $(BUILD)/$(1)/$(2).log 2>&1 || \
	  { tail -n 30 $(BUILD)/$(1)/$(2).log; echo "$(1): $(2) failed, see $(BUILD)/$(1)/$(2).log"; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/$(2).log
	@touch $$@

$(2)-$(1): $(BUILD)/$(1)/$(2).done
.PHONY: $(2)-$(1)
endef

# ECO on the routed database
# ECO=no, the default, takes the swap stage straight from the detailed
# route. ECO=yes runs the eco stage between them, whose detailed route did
# not end in partition run 3 (every net rerouted, over 2 h 40 min) and grew
# from 13,273 to 56,833 violations in partition run 4 (changed nets and
# their neighbours rerouted), so it is not yet part of the default build.
ECO ?= no
ROUTED_FROM := $(if $(filter yes,$(ECO)),eco,route)
# The swap stage (flow/vt_swap.tcl) then swaps RVT cells on the routed
# setup misses to their LVT twins, and LVT cells on the paths still short to
# SLVT; the twins keep every wire, so it needs no router. On build 6e's
# route it took the slow-corner setup from -37.0 to +5.2 ps (147 cells to
# LVT, 60 to SLVT, 3 taken back).
# The holdeco stage (flow/hold_eco.tcl) then times the shift mode on the
# routes and puts a hold cell in front of each scan input short of 5 ps,
# routing only the changed nets and their neighbours; with none short it
# passes the database on unchanged. The setupeco stage (flow/setup_eco.tcl)
# repairs setup on the endpoints still short of 5 ps at SS on the routes,
# with larger cells and buffers, and routes only the changed nets and their
# neighbours; with none short it passes the database on unchanged. The slew
# stage (flow/slew_swap.tcl)
# then swaps the driver of each net over the slew limit less 10 ps at SS to
# its faster twin, again without a router, and the final stage reads its
# database.
FINAL_FROM := slew

# Port partition
$(eval $(call stage,wl_port,synth,,$(RTL_wl_port),yosys -c flow/synth.tcl,flow/synth.tcl flow/abc.script))
$(eval $(call stage,wl_port,floorplan,synth,$(BUILD)/wl_port/synth.v,$(OPENROAD) flow/floorplan.tcl,flow/floorplan.tcl $(SDC_wl_port)))
$(eval $(call stage,wl_port,pins,floorplan,$(BUILD)/wl_port/floorplan.odb,$(OPENROAD_PYTHON) flow/pins.py,flow/pins.py))
$(eval $(call stage,wl_port,pdn,pins,$(BUILD)/wl_port/pins.odb,$(OPENROAD) flow/pdn.tcl,flow/pdn.tcl))
$(eval $(call stage,wl_port,scan,pdn,$(BUILD)/wl_port/pdn.odb,$(OPENROAD_PYTHON) flow/scan_swap.py,flow/scan_swap.py))
$(eval $(call stage,wl_port,anchor,scan,$(BUILD)/wl_port/scan.odb,$(OPENROAD_PYTHON) flow/anchors.py,flow/anchors.py))
$(eval $(call stage,wl_port,global,anchor,$(BUILD)/wl_port/anchor.odb,$(OPENROAD) flow/place.tcl,flow/place.tcl $(WIRE_RC) $(SDC_wl_port)))
$(eval $(call stage,wl_port,stitch,global,$(BUILD)/wl_port/global.odb,$(OPENROAD_PYTHON) flow/scan_stitch.py,flow/scan_stitch.py $(BUILD)/wl_port/sync_instances.txt))
$(eval $(call stage,wl_port,placed,stitch,$(BUILD)/wl_port/stitch.odb,$(OPENROAD) flow/repair.tcl,flow/repair.tcl $(WIRE_RC) $(SDC_wl_port)))
$(eval $(call stage,wl_port,abstract,placed,$(BUILD)/wl_port/placed.odb,$(OPENROAD) flow/abstract.tcl,flow/abstract.tcl $(WIRE_RC) $(SDC_wl_port)))
$(eval $(call stage,wl_port,abstract_typical,abstract,$(BUILD)/wl_port/placed.odb,env CORNER=typical $(OPENROAD) flow/abstract.tcl,flow/abstract.tcl $(WIRE_RC) $(SDC_wl_port)))
$(eval $(call stage,wl_port,abstract_fast,abstract_typical,$(BUILD)/wl_port/placed.odb,env CORNER=fast $(OPENROAD) flow/abstract.tcl,flow/abstract.tcl $(WIRE_RC) $(SDC_wl_port)))

# Port partition after placement
# The views of the routed partition go to build/wl_port/views, one Liberty
# file a corner, each written in a session of its own.
$(eval $(call stage,wl_port,gates,placed,$(BUILD)/wl_port/placed.odb,$(OPENROAD_PYTHON) flow/gate_clones.py,flow/gate_clones.py))
$(eval $(call stage,wl_port,cts,gates,$(BUILD)/wl_port/gates.odb,$(OPENROAD) flow/cts.tcl,flow/cts.tcl flow/scan_restitch.tcl flow/port_skew.tcl $(WIRE_RC) $(SDC_wl_port)))
$(eval $(call stage,wl_port,shift,cts,$(BUILD)/wl_port/cts.odb,env SHIFT_SDC=constraints/wl_port.shift.sdc $(OPENROAD) flow/shift.tcl,\
  flow/shift.tcl $(WIRE_RC) constraints/wl_port.shift.sdc $(SDC_wl_port)))
$(eval $(call stage,wl_port,grt,shift,$(BUILD)/wl_port/shift.odb,$(OPENROAD) flow/grt.tcl,flow/grt.tcl $(WIRE_RC) $(SDC_wl_port)))
$(eval $(call stage,wl_port,route,grt,$(BUILD)/wl_port/grt.odb,$(OPENROAD) flow/route.tcl,flow/route.tcl))
$(eval $(call stage,wl_port,eco,route,$(BUILD)/wl_port/route.odb,$(OPENROAD) flow/eco.tcl,flow/eco.tcl $(WIRE_RC) $(SDC_wl_port)))
$(eval $(call stage,wl_port,swap,$(ROUTED_FROM),$(BUILD)/wl_port/$(ROUTED_FROM).odb,$(OPENROAD) flow/vt_swap.tcl,flow/vt_swap.tcl flow/slvt.tcl $(SDC_wl_port)))
$(eval $(call stage,wl_port,holdeco,swap,$(BUILD)/wl_port/swap.odb,env SHIFT_SDC=constraints/wl_port.shift.sdc $(OPENROAD) flow/hold_eco.tcl,\
  flow/hold_eco.tcl flow/hold_eco_func.tcl flow/slvt.tcl constraints/wl_port.shift.sdc $(SDC_wl_port)))
$(eval $(call stage,wl_port,setupeco,holdeco,$(BUILD)/wl_port/holdeco.odb,$(OPENROAD) flow/setup_eco.tcl,flow/setup_eco.tcl flow/slvt.tcl $(SDC_wl_port)))
$(eval $(call stage,wl_port,slew,setupeco,$(BUILD)/wl_port/setupeco.odb,$(OPENROAD) flow/slew_swap.tcl,flow/slew_swap.tcl flow/slvt.tcl $(SDC_wl_port)))
$(eval $(call stage,wl_port,final,$(FINAL_FROM),$(BUILD)/wl_port/$(FINAL_FROM).odb,$(OPENROAD) flow/final.tcl,flow/final.tcl flow/slvt.tcl $(SDC_wl_port)))
$(eval $(call stage,wl_port,gds,final,$(BUILD)/wl_port/final.odb,$(PYTHON_EXE) flow/gds.py wl_port,flow/gds.py))
$(eval $(call stage,wl_port,views_slow,final,$(BUILD)/wl_port/final.odb,env CORNER=slow $(OPENROAD) flow/views.tcl,flow/views.tcl flow/slvt.tcl $(SDC_wl_port)))
$(eval $(call stage,wl_port,views_typical,views_slow,$(BUILD)/wl_port/final.odb,env CORNER=typical $(OPENROAD) flow/views.tcl,flow/views.tcl flow/slvt.tcl $(SDC_wl_port)))
$(eval $(call stage,wl_port,views_fast,views_typical,$(BUILD)/wl_port/final.odb,env CORNER=fast $(OPENROAD) flow/views.tcl,flow/views.tcl flow/slvt.tcl $(SDC_wl_port)))
finish-wl_port: gds-wl_port views_fast-wl_port
.PHONY: finish-wl_port

# Top
# Stages that time the top read the partition's views, so those are inputs too.
PARTITION_VIEWS := $(BUILD)/wl_port/views/wl_port.lef $(BUILD)/wl_port/views/wl_port_slow.lib
$(eval $(call stage,wl_top,synth,,$(RTL_wl_top),yosys -c flow/synth.tcl,flow/synth.tcl flow/abc.script))
$(BUILD)/wl_top/floorplan.hash: $(BUILD)/wl_port/views_fast.done
$(eval $(call stage,wl_top,floorplan,synth,$(BUILD)/wl_top/synth.v,$(OPENROAD) flow/floorplan.tcl,flow/floorplan.tcl $(PARTITION_VIEWS) $(SDC_wl_top)))
$(eval $(call stage,wl_top,macros,floorplan,$(BUILD)/wl_top/floorplan.odb,$(OPENROAD_PYTHON) flow/macros.py,flow/macros.py))
$(eval $(call stage,wl_top,pins,macros,$(BUILD)/wl_top/macros.odb,$(OPENROAD_PYTHON) flow/pins.py,flow/pins.py))
$(eval $(call stage,wl_top,pdn,pins,$(BUILD)/wl_top/pins.odb,$(OPENROAD) flow/pdn.tcl,flow/pdn.tcl))
$(eval $(call stage,wl_top,scan,pdn,$(BUILD)/wl_top/pdn.odb,$(OPENROAD_PYTHON) flow/scan_swap.py,flow/scan_swap.py))
$(eval $(call stage,wl_top,anchor,scan,$(BUILD)/wl_top/scan.odb,$(OPENROAD_PYTHON) flow/anchors.py,flow/anchors.py))
$(eval $(call stage,wl_top,outputs,anchor,$(BUILD)/wl_top/anchor.odb,$(OPENROAD_PYTHON) flow/anchor_outputs.py,flow/anchor_outputs.py))
$(eval $(call stage,wl_top,global,outputs,$(BUILD)/wl_top/outputs.odb,$(OPENROAD) flow/place.tcl,flow/place.tcl $(WIRE_RC) $(SDC_wl_top) $(PARTITION_VIEWS)))
$(eval $(call stage,wl_top,stitch,global,$(BUILD)/wl_top/global.odb,$(OPENROAD_PYTHON) flow/scan_stitch.py,flow/scan_stitch.py $(BUILD)/wl_top/sync_instances.txt))
$(eval $(call stage,wl_top,placed,stitch,$(BUILD)/wl_top/stitch.odb,$(OPENROAD) flow/repair.tcl,flow/repair.tcl $(WIRE_RC) $(SDC_wl_top) $(PARTITION_VIEWS)))

# Top after placement
# The tree, the repairs and the final timing read the partition's views at
# both corners, and the GDS merges the partition's layout, so these stages
# run again when the partition's files change. The banks have no layout.
PARTITION_CORNERS := $(PARTITION_VIEWS) $(BUILD)/wl_port/views/wl_port_fast.lib
PARTITION_GDS := $(BUILD)/wl_port/final.gds
$(eval $(call stage,wl_top,gates,placed,$(BUILD)/wl_top/placed.odb,$(OPENROAD_PYTHON) flow/gate_clones.py,flow/gate_clones.py))
$(eval $(call stage,wl_top,cts,gates,$(BUILD)/wl_top/gates.odb,$(OPENROAD) flow/top_tree.tcl,flow/top_tree.tcl $(WIRE_RC) $(SDC_wl_top) $(PARTITION_CORNERS)))
$(eval $(call stage,wl_top,shift,cts,$(BUILD)/wl_top/cts.odb,env SHIFT_SDC=constraints/wl_top.shift.sdc $(OPENROAD) flow/shift.tcl,\
  flow/shift.tcl $(WIRE_RC) constraints/wl_top.shift.sdc $(SDC_wl_top) $(PARTITION_CORNERS)))
$(eval $(call stage,wl_top,grt,shift,$(BUILD)/wl_top/shift.odb,$(OPENROAD) flow/top_grt.tcl,flow/top_grt.tcl flow/spef_merge.py $(WIRE_RC) $(SDC_wl_top) $(PARTITION_CORNERS)))
$(eval $(call stage,wl_top,route,grt,$(BUILD)/wl_top/grt.odb,$(OPENROAD) flow/top_route.tcl,flow/top_route.tcl))
$(eval $(call stage,wl_top,eco,route,$(BUILD)/wl_top/route.odb,$(OPENROAD) flow/eco.tcl,flow/eco.tcl $(WIRE_RC) $(SDC_wl_top) $(PARTITION_CORNERS)))
$(eval $(call stage,wl_top,swap,$(ROUTED_FROM),$(BUILD)/wl_top/$(ROUTED_FROM).odb,$(OPENROAD) flow/vt_swap.tcl,flow/vt_swap.tcl flow/slvt.tcl $(SDC_wl_top) $(PARTITION_CORNERS)))
$(eval $(call stage,wl_top,holdeco,swap,$(BUILD)/wl_top/swap.odb,env SHIFT_SDC=constraints/wl_top.shift.sdc $(OPENROAD) flow/hold_eco.tcl,\
  flow/hold_eco.tcl flow/hold_eco_func.tcl flow/slvt.tcl constraints/wl_top.shift.sdc $(SDC_wl_top) $(PARTITION_CORNERS)))
$(eval $(call stage,wl_top,setupeco,holdeco,$(BUILD)/wl_top/holdeco.odb,$(OPENROAD) flow/setup_eco.tcl,flow/setup_eco.tcl flow/slvt.tcl $(SDC_wl_top) $(PARTITION_CORNERS)))
$(eval $(call stage,wl_top,slew,setupeco,$(BUILD)/wl_top/setupeco.odb,$(OPENROAD) flow/slew_swap.tcl,flow/slew_swap.tcl flow/slvt.tcl $(SDC_wl_top) $(PARTITION_CORNERS)))
$(eval $(call stage,wl_top,final,$(FINAL_FROM),$(BUILD)/wl_top/$(FINAL_FROM).odb,$(OPENROAD) flow/final.tcl,flow/final.tcl flow/slvt.tcl $(SDC_wl_top) $(PARTITION_CORNERS)))
$(eval $(call stage,wl_top,gds,final,$(BUILD)/wl_top/final.odb,$(PYTHON_EXE) flow/gds.py wl_top \
  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(BUILD)/wl_port/views/wl_port.lef --macro-gds $(PARTITION_GDS) --empty fakeram_256x128,\
  flow/gds.py $(BUILD)/wl_port/views/wl_port.lef $(PARTITION_GDS)))
finish-wl_top: gds-wl_top
.PHONY: finish-wl_top

# Level targets
place-wl_port: placed-wl_port abstract-wl_port abstract_fast-wl_port
place-wl_top: placed-wl_top
place: place-wl_port place-wl_top
synth: synth-wl_port synth-wl_top
.PHONY: place-wl_port place-wl_top

# Floorplan and scan check on the placed databases
check-floorplan-%: $(BUILD)/%/placed.done
	LEVEL=$* BUILD_DIR=$(BUILD)/$* $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/$*/placed.odb

check-floorplan: check-floorplan-wl_port check-floorplan-wl_top

# The check must reject a database that breaks the floorplan rules, and for
# the reasons that were broken, not because it cannot run.
check-floorplan-selftest: $(BUILD)/wl_port/placed.done
	@mkdir -p $(BUILD)/selftest
	LEVEL=wl_port BUILD_DIR=$(BUILD)/wl_port IN_DB=$(BUILD)/wl_port/placed.odb OUT_DB=$(BUILD)/selftest/floorplan_bad.odb \
	  $(OPENROAD_PYTHON) tests/cases/floorplan_bad.py
	@if LEVEL=wl_port BUILD_DIR=$(BUILD)/wl_port $(OPENROAD_PYTHON) scripts/check_floorplan.py \
	    $(BUILD)/selftest/floorplan_bad.odb > $(BUILD)/selftest/check.log 2>&1; then \
	  cat $(BUILD)/selftest/check.log; echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	fi
	@grep -E "^MISS|^check_floorplan" $(BUILD)/selftest/check.log
	@grep -q "^MISS pins on the north edge" $(BUILD)/selftest/check.log && \
	  grep -q "^MISS scan flops off every chain" $(BUILD)/selftest/check.log || \
	  { echo "check_floorplan.py failed for another reason"; exit 1; }
	@echo "check_floorplan.py rejected the bad floorplan, as it must"

FORCE:
