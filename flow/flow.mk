# =============================================================================
# flow.mk : floorplan to detailed placement of the slice and the top
# =============================================================================
# PNR runs one Tcl script in the router and exits with its status.

ROUTER        ?= openroad
PNR           ?= $(ROUTER) -exit
OPENROAD      ?= openroad
FLOW_HOME     ?= /opt/orfs/flow

BUILD         ?= build
FLOW_BUILD    ?= $(BUILD)/flow
SYNTH_BUILD   ?= $(BUILD)/synth
SLICE_NETLIST ?= $(SYNTH_BUILD)/igu_slice/synth.v
TOP_NETLIST   ?= $(SYNTH_BUILD)/igu_top/synth.v
SLICE_SDC     ?= constraints/igu_slice.sdc
TOP_SDC       ?= constraints/igu_top.sdc

SLICE_RESULTS := $(FLOW_BUILD)/igu_slice
TOP_RESULTS   := $(FLOW_BUILD)/igu_top
SLICE_VIEW_FILES := $(SLICE_RESULTS)/igu_slice.lef \
                    $(foreach corner,slow typical fast,$(SLICE_RESULTS)/igu_slice_$(corner).lib)
PICTURES      := $(FLOW_BUILD)/pictures

FLOW_COMMON   := flow/common.tcl flow/scan.tcl
SLICE_SCRIPTS := $(FLOW_COMMON) flow/slice/settings.tcl
TOP_SCRIPTS   := $(FLOW_COMMON) flow/top/settings.tcl

SLICE_ENV = FLOW_HOME=$(FLOW_HOME) ROUTER_HOOKS=$(ROUTER_HOOKS) DESIGN_NAME=igu_slice RESULTS_DIR=$(SLICE_RESULTS) \
            SYNTH_NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC)
TOP_ENV   = FLOW_HOME=$(FLOW_HOME) ROUTER_HOOKS=$(ROUTER_HOOKS) DESIGN_NAME=igu_top RESULTS_DIR=$(TOP_RESULTS) \
            SYNTH_NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(SLICE_RESULTS)

.PHONY: slice-floorplan slice-place slice-final slice-views top-floorplan top-bump-sources top-place top-final flow-final \
        flow-place floorplan-check floorplan-check-slice floorplan-check-top floorplan-check-bad \
        flow-pictures

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
$(SLICE_RESULTS)/1_floorplan.odb: flow/slice/1_floorplan.tcl $(SLICE_SCRIPTS) $(SLICE_NETLIST) $(SLICE_SDC)
	@mkdir -p $(@D)
	$(SLICE_ENV) $(PNR) $< > $(@D)/1_floorplan.log 2>&1

$(SLICE_RESULTS)/2_pdn.odb: flow/slice/2_pdn.tcl $(SLICE_RESULTS)/1_floorplan.odb
	$(SLICE_ENV) $(PNR) $< > $(@D)/2_pdn.log 2>&1

$(SLICE_RESULTS)/3_scan_swap.odb: flow/slice/3_scan_swap.tcl $(SLICE_RESULTS)/2_pdn.odb
	$(SLICE_ENV) $(PNR) $< > $(@D)/3_scan_swap.log 2>&1

$(SLICE_RESULTS)/4_place.odb: flow/slice/4_place.tcl $(SLICE_RESULTS)/3_scan_swap.odb
	$(SLICE_ENV) $(PNR) $< > $(@D)/4_place.log 2>&1

$(SLICE_RESULTS)/5_scan_stitch.odb: flow/slice/5_scan_stitch.tcl $(SLICE_RESULTS)/4_place.odb
	$(SLICE_ENV) $(PNR) $< > $(@D)/5_scan_stitch.log 2>&1

$(SLICE_RESULTS)/6_detail_place.odb: flow/slice/6_detail_place.tcl $(SLICE_RESULTS)/5_scan_stitch.odb
	$(SLICE_ENV) $(PNR) $< > $(@D)/6_detail_place.log 2>&1

$(SLICE_RESULTS)/7_cts.odb: flow/slice/7_cts.tcl $(SLICE_RESULTS)/6_detail_place.odb
	$(SLICE_ENV) $(PNR) $< > $(@D)/7_cts.log 2>&1

$(SLICE_RESULTS)/8_global_route.odb: flow/slice/8_global_route.tcl $(SLICE_RESULTS)/7_cts.odb
	$(SLICE_ENV) $(PNR) $< > $(@D)/8_global_route.log 2>&1

$(SLICE_RESULTS)/9_detail_route.odb: flow/slice/9_detail_route.tcl $(SLICE_RESULTS)/8_global_route.odb $(ROUTER_HOOKS)
	$(SLICE_ENV) $(PNR) $< > $(@D)/9_detail_route.log 2>&1

$(SLICE_RESULTS)/final.odb: flow/slice/10_final.tcl $(SLICE_RESULTS)/9_detail_route.odb $(ROUTER_HOOKS)
	$(SLICE_ENV) $(PNR) $< > $(@D)/10_final.log 2>&1

$(SLICE_RESULTS)/final.def $(SLICE_RESULTS)/final.gds $(SLICE_RESULTS)/final.v: $(SLICE_RESULTS)/final.odb

# One session a corner. The slow one also writes the abstract.
$(SLICE_RESULTS)/igu_slice_%.lib: flow/slice/11_views.tcl $(SLICE_RESULTS)/final.odb
	$(SLICE_ENV) FLOW_CORNER=$* $(PNR) $< > $(@D)/11_views_$*.log 2>&1

$(SLICE_RESULTS)/igu_slice.lef: $(SLICE_RESULTS)/igu_slice_slow.lib

slice-floorplan: $(SLICE_RESULTS)/2_pdn.odb
slice-place:     $(SLICE_RESULTS)/6_detail_place.odb
slice-final:     $(SLICE_RESULTS)/final.odb
slice-views:     $(SLICE_VIEW_FILES)

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
$(TOP_RESULTS)/1_floorplan.odb: flow/top/1_floorplan.tcl $(TOP_SCRIPTS) $(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEW_FILES)
	@mkdir -p $(@D)
	$(TOP_ENV) $(PNR) $< > $(@D)/1_floorplan.log 2>&1

$(TOP_RESULTS)/2_pdn.odb: flow/top/2_pdn.tcl $(TOP_RESULTS)/1_floorplan.odb
	$(TOP_ENV) $(PNR) $< > $(@D)/2_pdn.log 2>&1

$(TOP_RESULTS)/3_scan_swap.odb: flow/top/3_scan_swap.tcl $(TOP_RESULTS)/2_pdn.odb
	$(TOP_ENV) $(PNR) $< > $(@D)/3_scan_swap.log 2>&1

$(TOP_RESULTS)/4_place.odb: flow/top/4_place.tcl $(TOP_RESULTS)/3_scan_swap.odb
	$(TOP_ENV) $(PNR) $< > $(@D)/4_place.log 2>&1

$(TOP_RESULTS)/5_scan_stitch.odb: flow/top/5_scan_stitch.tcl $(TOP_RESULTS)/4_place.odb
	$(TOP_ENV) $(PNR) $< > $(@D)/5_scan_stitch.log 2>&1

$(TOP_RESULTS)/6_detail_place.odb: flow/top/6_detail_place.tcl $(TOP_RESULTS)/5_scan_stitch.odb
	$(TOP_ENV) $(PNR) $< > $(@D)/6_detail_place.log 2>&1

$(TOP_RESULTS)/7_cts.odb: flow/top/7_cts.tcl $(TOP_RESULTS)/6_detail_place.odb
	$(TOP_ENV) $(PNR) $< > $(@D)/7_cts.log 2>&1

$(TOP_RESULTS)/8_global_route.odb: flow/top/8_global_route.tcl $(TOP_RESULTS)/7_cts.odb
	$(TOP_ENV) $(PNR) $< > $(@D)/8_global_route.log 2>&1

$(TOP_RESULTS)/9_detail_route.odb: flow/top/9_detail_route.tcl $(TOP_RESULTS)/8_global_route.odb $(ROUTER_HOOKS)
	$(TOP_ENV) $(PNR) $< > $(@D)/9_detail_route.log 2>&1

$(TOP_RESULTS)/9_eco.odb: flow/top/9_eco.tcl $(TOP_RESULTS)/9_detail_route.odb
	$(TOP_ENV) $(PNR) $< > $(@D)/9_eco.log 2>&1

$(TOP_RESULTS)/final.odb: flow/top/10_final.tcl $(TOP_RESULTS)/9_eco.odb $(ROUTER_HOOKS) $(SLICE_RESULTS)/final.gds
	$(TOP_ENV) $(PNR) $< > $(@D)/10_final.log 2>&1

$(TOP_RESULTS)/final.def $(TOP_RESULTS)/final.gds $(TOP_RESULTS)/final.v: $(TOP_RESULTS)/final.odb

# The top's sign-off file lists the bumps' feed points from the grid stage.
top-bump-sources: $(TOP_RESULTS)/2_pdn.odb
	python3 flow/top/bump_sources.py $(TOP_RESULTS)/bump_sources.txt signoff/igu_top.toml

top-floorplan: $(TOP_RESULTS)/2_pdn.odb
top-place:     $(TOP_RESULTS)/6_detail_place.odb
top-final:     $(TOP_RESULTS)/final.odb

flow-place: slice-place top-place
flow-final: slice-final slice-views top-final

# -----------------------------------------------------------------------------
# Checks and pictures
# -----------------------------------------------------------------------------
floorplan-check: floorplan-check-slice floorplan-check-top

floorplan-check-slice: $(SLICE_RESULTS)/6_detail_place.odb
	$(SLICE_ENV) CHECK_DEF=$(SLICE_RESULTS)/6_detail_place.def $(PNR) flow/checks/floorplan_check.tcl

floorplan-check-top: $(TOP_RESULTS)/6_detail_place.odb
	$(TOP_ENV) CHECK_DEF=$(TOP_RESULTS)/6_detail_place.def $(PNR) flow/checks/floorplan_check.tcl

# The check must fail on a slice whose floorplan breaks its targets.
floorplan-check-bad:
	@if $(SLICE_ENV) CHECK_DEF=tests/cases/floorplan_bad/igu_slice.def $(PNR) flow/checks/floorplan_check.tcl; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	  echo "floorplan check failed the bad floorplan, as it must"; \
	fi

# The pictures come from the open tool, which reads the DEF.
flow-pictures: $(SLICE_RESULTS)/final.odb $(TOP_RESULTS)/final.odb
	@mkdir -p $(PICTURES)
	$(SLICE_ENV) PICTURE_DEF=$(SLICE_RESULTS)/final.def PICTURE_PNG=$(PICTURES)/igu_slice_routed.png PICTURE_ROUTED=1 \
	  PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(PICTURES)/igu_slice.log 2>&1
	$(TOP_ENV) PICTURE_DEF=$(TOP_RESULTS)/final.def PICTURE_PNG=$(PICTURES)/igu_top_routed.png PICTURE_ROUTED=1 \
	  PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(PICTURES)/igu_top.log 2>&1
