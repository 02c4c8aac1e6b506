# =============================================================================
# flow.mk : floorplan to detailed placement of the slice and the top
# =============================================================================
# PNR runs one Tcl script in the router and exits with its status.

# -----------------------------------------------------------------------------
# Speed grades
# -----------------------------------------------------------------------------
# GRADE 1100 is release 1.1's 909 ps. GRADE 1200 implements release 1.1's
# sources (the patched copy) again at 833 ps, in a build folder of its own,
# with the grade's settings on top of each level's.
GRADE ?= 1100
ifeq ($(GRADE),1200)
FLOW_BUILD          := $(BUILD)/flow_1200
SYNTH_BUILD         := $(BUILD)/eco/synth_1200
# The slice keeps release 1.1's synthesis and closes by threshold swaps in
# layout: synthesized at 833 ps it took 0.5% more area, and the routed slice
# missed its utilization (record R26).
SLICE_NETLIST       := $(BUILD)/eco/synth/igu_slice/synth.v
CORE_PERIOD         := 833
FLOW_GRADE_SETTINGS := flow/grade_1200.tcl
export CORE_PERIOD FLOW_GRADE_SETTINGS
PICTURE_TOP_RESULTS := $(FLOW_BUILD)/igu_top
PICTURE_DOC         := doc/pictures/routed_1200.png
CHAIN_MAP_DIR       := doc/grade_1200
VIEWS_DIR           := $(BUILD)/views_1200
VIEWS_TOP_RESULTS   := $(FLOW_BUILD)/igu_top
VIEWS_TOP_CONFIG    := signoff/igu_top-1200.toml
TOP_SIGNOFF_REPORT  := $(BUILD)/signoff/igu_top-1200/report.json
else ifneq ($(GRADE),1100)
$(error unknown GRADE $(GRADE), 1100 or 1200)
endif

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
SLICE_VIEWS_DIR ?= $(SLICE_RESULTS)
SLICE_VIEW_FILES := $(SLICE_VIEWS_DIR)/igu_slice.lef \
                    $(foreach corner,slow typical fast,$(SLICE_VIEWS_DIR)/igu_slice_$(corner).lib)
PICTURES      := $(FLOW_BUILD)/pictures

FLOW_COMMON   := flow/common.tcl flow/scan.tcl
SLICE_SCRIPTS := $(FLOW_COMMON) flow/slice/settings.tcl $(FLOW_GRADE_SETTINGS)
TOP_SCRIPTS   := $(FLOW_COMMON) flow/top/settings.tcl $(FLOW_GRADE_SETTINGS)

SLICE_ENV = FLOW_HOME=$(FLOW_HOME) ROUTER_HOOKS=$(ROUTER_HOOKS) DESIGN_NAME=igu_slice RESULTS_DIR=$(SLICE_RESULTS) \
            SYNTH_NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC)
TOP_ENV   = FLOW_HOME=$(FLOW_HOME) ROUTER_HOOKS=$(ROUTER_HOOKS) DESIGN_NAME=igu_top RESULTS_DIR=$(TOP_RESULTS) \
            SYNTH_NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS_DIR)

.PHONY: slice-floorplan slice-place slice-final slice-views top-floorplan top-bump-sources top-place top-final flow-final \
        flow-place floorplan-check floorplan-check-slice floorplan-check-top floorplan-check-bad \
        flow-pictures chain-maps chain-map-bad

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

# Views of the placed slice, after its tree, on wires estimated from placement
$(SLICE_RESULTS)/7_cts_views/igu_slice_%.lib: flow/slice/11_views.tcl $(SLICE_RESULTS)/7_cts.odb
	$(SLICE_ENV) VIEWS_STAGE=7_cts FLOW_CORNER=$* $(PNR) $< > $(SLICE_RESULTS)/7_cts_views_$*.log 2>&1

$(SLICE_RESULTS)/7_cts_views/igu_slice.lef: $(SLICE_RESULTS)/7_cts_views/igu_slice_slow.lib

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
	python3 flow/top/bump_sources.py $(TOP_RESULTS)/bump_sources.txt signoff/igu_top.common.toml

top-floorplan: $(TOP_RESULTS)/2_pdn.odb
top-place:     $(TOP_RESULTS)/6_detail_place.odb
top-final:     $(TOP_RESULTS)/final.odb

flow-place: slice-place top-place
flow-final: slice-final slice-views top-final

# -----------------------------------------------------------------------------
# Flat timing before routing
# -----------------------------------------------------------------------------
# The top is placed and its tree built on the placed slice's views, and both
# levels are then timed flat on wires estimated from placement, before either
# is routed.
PLACED_TOP_RESULTS := $(FLOW_BUILD)/igu_top_placed
PLACED_FLAT        := $(FLOW_BUILD)/placed_flat
PLACED_VIEWS       := $(SLICE_RESULTS)/7_cts_views

.PHONY: flat-placed

ifneq ($(TOP_RESULTS),$(PLACED_TOP_RESULTS))
$(PLACED_TOP_RESULTS)/7_cts.odb: $(SLICE_RESULTS)/7_cts.odb $(TOP_NETLIST) $(TOP_SCRIPTS) $(wildcard flow/top/[1-7]_*.tcl)
	$(MAKE) TOP_RESULTS=$(PLACED_TOP_RESULTS) SLICE_VIEWS_DIR=$(PLACED_VIEWS) $(PLACED_TOP_RESULTS)/7_cts.odb
endif

$(PLACED_FLAT)/%/SS.spef: flow/placed_parasitics.tcl
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=$* RESULTS_DIR=$(if $(filter igu_slice,$*),$(SLICE_RESULTS),$(PLACED_TOP_RESULTS)) \
	  SDC_FILE=$(if $(filter igu_slice,$*),$(SLICE_SDC),$(TOP_SDC)) SLICE_VIEWS=$(PLACED_VIEWS) \
	  PARASITICS_STAGE=7_cts PARASITICS_DIR=$(@D) $(PNR) $< > $(@D)/parasitics.log 2>&1

$(PLACED_FLAT)/igu_slice/SS.spef: $(SLICE_RESULTS)/7_cts.odb
$(PLACED_FLAT)/igu_top/SS.spef: $(PLACED_TOP_RESULTS)/7_cts.odb

flat-placed: $(PLACED_FLAT)/igu_slice/SS.spef $(PLACED_FLAT)/igu_top/SS.spef
	FLAT_ESTIMATED_WIRES=1 FLAT_SLICE_NETLIST=$(SLICE_RESULTS)/7_cts.v FLAT_TOP_NETLIST=$(PLACED_TOP_RESULTS)/7_cts.v \
	  FLAT_SLICE_SPEF_DIR=$(PLACED_FLAT)/igu_slice FLAT_TOP_SPEF_DIR=$(PLACED_FLAT)/igu_top \
	  FLAT_REPORT=$(PLACED_FLAT)/flat_timing checks/flat_timing.sh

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

# The top's abstract is held to release 1.1's, kept as a table because the
# release 1.1 views are not built in a fresh checkout.
.PHONY: dropin-check dropin-floorplan
dropin-check:
	python3 checks/dropin_lef.py flow/grade_1200/igu_top_abstract_1_1.tsv $(TOP_HANDOFF)/igu_top.lef

# The same on the top's grid stage, built on the placed slice's views, which
# takes minutes where the routed top takes an hour
ifneq ($(TOP_RESULTS),$(PLACED_TOP_RESULTS))
$(PLACED_TOP_RESULTS)/2_pdn.odb: $(SLICE_RESULTS)/7_cts.odb $(PLACED_VIEWS)/igu_slice_slow.lib \
                                $(TOP_NETLIST) $(TOP_SCRIPTS) flow/top/1_floorplan.tcl flow/top/2_pdn.tcl
	$(MAKE) TOP_RESULTS=$(PLACED_TOP_RESULTS) SLICE_VIEWS_DIR=$(PLACED_VIEWS) $(PLACED_TOP_RESULTS)/2_pdn.odb
endif

dropin-floorplan: $(PLACED_TOP_RESULTS)/2_pdn.odb flow/top/grid_abstract.tcl
	$(TOP_ENV) RESULTS_DIR=$(PLACED_TOP_RESULTS) SLICE_VIEWS=$(PLACED_VIEWS) ABSTRACT_LEF=$(PLACED_TOP_RESULTS)/grid_abstract.lef \
	  $(PNR) flow/top/grid_abstract.tcl > $(PLACED_TOP_RESULTS)/grid_abstract.log 2>&1
	python3 checks/dropin_lef.py flow/grade_1200/igu_top_abstract_1_1.tsv $(PLACED_TOP_RESULTS)/grid_abstract.lef

# The chain maps are traced in the final layouts and kept with the documents.
# The top's map takes each slice chain from the slice's map.
CHAIN_MAP_DIR          ?= doc
CHAIN_MAP_SLICE_LAYOUT ?= $(SLICE_RESULTS)/final.odb
CHAIN_MAP_TOP_LAYOUT   ?= $(TOP_RESULTS)/final.odb
CHAIN_MAP_SLICE_VIEWS  ?= $(patsubst %/,%,$(dir $(CHAIN_MAP_SLICE_LAYOUT)))
CHAIN_MAP_LOGS         := $(BUILD)/chain_map
CHAIN_MAPS             := $(CHAIN_MAP_DIR)/chain_map_igu_slice.tsv $(CHAIN_MAP_DIR)/chain_map_igu_top.tsv

chain-maps: $(CHAIN_MAPS)

$(CHAIN_MAP_DIR)/chain_map_igu_slice.tsv: flow/chain_map.tcl flow/common.tcl $(CHAIN_MAP_SLICE_LAYOUT)
	@mkdir -p $(CHAIN_MAP_LOGS) $(@D)
	FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=igu_slice RESULTS_DIR=$(dir $(CHAIN_MAP_SLICE_LAYOUT)) SDC_FILE=$(SLICE_SDC) \
	  SDC_MODE=func CHAIN_LAYOUT=$(CHAIN_MAP_SLICE_LAYOUT) CHAIN_MAP=$@ \
	  $(PNR) flow/chain_map.tcl > $(CHAIN_MAP_LOGS)/igu_slice.log 2>&1

$(CHAIN_MAP_DIR)/chain_map_igu_top.tsv: flow/chain_map.tcl flow/common.tcl $(CHAIN_MAP_TOP_LAYOUT) \
                                        $(CHAIN_MAP_DIR)/chain_map_igu_slice.tsv
	@mkdir -p $(CHAIN_MAP_LOGS)
	FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=igu_top RESULTS_DIR=$(dir $(CHAIN_MAP_TOP_LAYOUT)) SDC_FILE=$(TOP_SDC) \
	  SDC_MODE=func SLICE_VIEWS=$(CHAIN_MAP_SLICE_VIEWS) CHAIN_SLICE_MAP=$(CHAIN_MAP_DIR)/chain_map_igu_slice.tsv \
	  CHAIN_LAYOUT=$(CHAIN_MAP_TOP_LAYOUT) CHAIN_MAP=$@ \
	  $(PNR) flow/chain_map.tcl > $(CHAIN_MAP_LOGS)/igu_top.log 2>&1

# The map must fail on the slice's placement before its chains are stitched,
# and on the final slice with one clock gate's test enable moved to scan_mode.
CHAIN_MAP_BAD_LAYOUT   ?= $(SLICE_RESULTS)/4_place.odb
CHAIN_MAP_GATE_LAYOUT  := $(CHAIN_MAP_LOGS)/gate_on_scan_mode.odb
CHAIN_MAP_SLICE_ENV     = FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=igu_slice SDC_FILE=$(SLICE_SDC) SDC_MODE=func

chain-map-bad: $(CHAIN_MAP_BAD_LAYOUT) $(CHAIN_MAP_SLICE_LAYOUT)
	@mkdir -p $(CHAIN_MAP_LOGS)
	@if $(CHAIN_MAP_SLICE_ENV) RESULTS_DIR=$(dir $<) \
	    CHAIN_LAYOUT=$< CHAIN_MAP=$(CHAIN_MAP_LOGS)/unstitched.tsv \
	    $(PNR) flow/chain_map.tcl > $(CHAIN_MAP_LOGS)/unstitched.log 2>&1; then \
	  echo "chain map passed an unstitched layout"; exit 1; \
	elif grep -q "scan flops are on no chain" $(CHAIN_MAP_LOGS)/unstitched.log; then \
	  grep -m 1 "scan flops are on no chain" $(CHAIN_MAP_LOGS)/unstitched.log; \
	  echo "chain map failed the unstitched layout, as it must"; \
	else \
	  tail -n 3 $(CHAIN_MAP_LOGS)/unstitched.log; echo "chain map failed, but not for the missing chains"; exit 1; \
	fi
	@rm -f $(CHAIN_MAP_GATE_LAYOUT)
	@$(CHAIN_MAP_SLICE_ENV) RESULTS_DIR=$(CHAIN_MAP_LOGS) \
	  GATE_LAYOUT_IN=$(CHAIN_MAP_SLICE_LAYOUT) GATE_LAYOUT_OUT=$(CHAIN_MAP_GATE_LAYOUT) \
	  $(PNR) tests/cases/chain_map_gate_bad/edit_layout.tcl > $(CHAIN_MAP_LOGS)/gate_edit.log 2>&1 || \
	  { tail -n 3 $(CHAIN_MAP_LOGS)/gate_edit.log; echo "clock gate edit failed"; exit 1; }
	@grep "^edit_layout:" $(CHAIN_MAP_LOGS)/gate_edit.log
	@if $(CHAIN_MAP_SLICE_ENV) RESULTS_DIR=$(CHAIN_MAP_LOGS) \
	    CHAIN_LAYOUT=$(CHAIN_MAP_GATE_LAYOUT) CHAIN_MAP=$(CHAIN_MAP_LOGS)/gate_on_scan_mode.tsv \
	    $(PNR) flow/chain_map.tcl > $(CHAIN_MAP_LOGS)/gate_on_scan_mode.log 2>&1; then \
	  echo "chain map passed a clock gate with its test enable on scan_mode"; exit 1; \
	elif grep -q "^chain_map: clock gate .*: SE from scan_mode$$" $(CHAIN_MAP_LOGS)/gate_on_scan_mode.log; then \
	  grep -m 1 "^chain_map: clock gate .*: SE from scan_mode$$" $(CHAIN_MAP_LOGS)/gate_on_scan_mode.log; \
	  echo "chain map failed the clock gate on scan_mode, as it must"; \
	else \
	  tail -n 3 $(CHAIN_MAP_LOGS)/gate_on_scan_mode.log; echo "chain map failed, but not for the clock gate"; exit 1; \
	fi

# The pictures come from the open tool, which reads the DEF. The top's is
# release 1.1's, the top after the arbiter ECO.
PICTURE_TOP_RESULTS ?= $(FLOW_BUILD)/igu_top_eco

flow-pictures: $(SLICE_RESULTS)/final.odb $(PICTURE_TOP_RESULTS)/final.def
	@mkdir -p $(PICTURES)
	$(SLICE_ENV) PICTURE_DEF=$(SLICE_RESULTS)/final.def PICTURE_PNG=$(PICTURES)/igu_slice_routed.png PICTURE_ROUTED=1 \
	  PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(PICTURES)/igu_slice.log 2>&1
	$(TOP_ENV) PICTURE_DEF=$(PICTURE_TOP_RESULTS)/final.def PICTURE_PNG=$(PICTURES)/igu_top_routed.png PICTURE_ROUTED=1 \
	  PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(PICTURES)/igu_top.log 2>&1

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Each level's views stand in a folder of their own, with a manifest, and the
# consistency check holds them to each other and to what sign-off read. The
# slice's abstract and timing views are the ones that the top reads.
# The top's views are those of release 1.1, the top after the arbiter ECO.
VIEWS_DIR          ?= $(BUILD)/views
VIEWS_TOP_RESULTS  ?= $(FLOW_BUILD)/igu_top_eco
VIEWS_TOP_CONFIG   ?= signoff/igu_top-eco.toml
TOP_SIGNOFF_REPORT ?= $(BUILD)/signoff/igu_top-eco/report.json
VIEWS_TOP_ENV       = $(TOP_ENV) RESULTS_DIR=$(VIEWS_TOP_RESULTS)
VIEW_CORNERS       := slow typical fast
VIEW_MODES         := func shift capture mbist
SLICE_HANDOFF      := $(VIEWS_DIR)/igu_slice
TOP_HANDOFF        := $(VIEWS_DIR)/igu_top
VIEWS_LOGS         := $(VIEWS_DIR)/logs

handoff_files = $(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v $(1)/$(2)_pg.v \
                $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(1)/$(2)_$(mode).sdc)
SLICE_HANDOFF_FILES := $(call handoff_files,$(SLICE_HANDOFF),igu_slice)
TOP_HANDOFF_FILES   := $(call handoff_files,$(TOP_HANDOFF),igu_top)

.PHONY: views views-files

# The top's sessions run one at a time. The views are written before any
# sign-off run, and checked against the top's sign-off report after it.
.NOTPARALLEL: views views-files $(SLICE_HANDOFF)/manifest.tsv $(TOP_HANDOFF)/manifest.tsv

views-files: $(SLICE_HANDOFF)/manifest.tsv $(TOP_HANDOFF)/manifest.tsv

views: views-files
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_SLICE_RESULTS=$(SLICE_RESULTS) VIEWS_SIGNOFF_REPORT=$(TOP_SIGNOFF_REPORT) \
	  VIEWS_TOP_CONFIG=$(VIEWS_TOP_CONFIG) timeout 900 python3 checks/views_check.py

$(SLICE_HANDOFF)/manifest.tsv: flow/views_manifest.sh $(SLICE_HANDOFF_FILES)
	flow/views_manifest.sh $@ $(SLICE_HANDOFF_FILES)

$(TOP_HANDOFF)/manifest.tsv: flow/views_manifest.sh $(TOP_HANDOFF_FILES)
	flow/views_manifest.sh $@ $(TOP_HANDOFF_FILES)

# Slice: the layout, netlist, abstract and timing views of its flow, and the
# parasitics that each view's session extracted
$(SLICE_HANDOFF)/igu_slice.gds: $(SLICE_RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_HANDOFF)/igu_slice.v: $(SLICE_RESULTS)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_HANDOFF)/igu_slice.lef: $(SLICE_RESULTS)/igu_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_HANDOFF)/igu_slice_%.lib: $(SLICE_RESULTS)/igu_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_HANDOFF)/igu_slice_%.spef: $(SLICE_RESULTS)/igu_slice_%.lib
	@mkdir -p $(@D)
	cp $(SLICE_RESULTS)/11_views_$*.spef $@

# One session a mode. The functional one also writes the supplied netlist.
$(SLICE_HANDOFF)/igu_slice_%.sdc: flow/views_mode.tcl $(SLICE_RESULTS)/final.odb $(SLICE_SDC)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(SLICE_ENV) SDC_MODE=$* VIEWS_DIR=$(@D) $(PNR) $< > $(VIEWS_LOGS)/igu_slice_$*.log 2>&1

$(SLICE_HANDOFF)/igu_slice_pg.v: $(SLICE_HANDOFF)/igu_slice_func.sdc
	@test -s $@

# Top: one session a corner for its timing view and parasitics, and one a
# mode for its constraints
$(TOP_HANDOFF)/igu_top.gds: $(VIEWS_TOP_RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/igu_top.v: $(VIEWS_TOP_RESULTS)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/igu_top_%.lib $(TOP_HANDOFF)/igu_top_%.spef: flow/top/11_views.tcl $(VIEWS_TOP_RESULTS)/final.odb \
                                                 $(SLICE_VIEW_FILES) $(TOP_SDC)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(VIEWS_TOP_ENV) FLOW_CORNER=$* VIEWS_DIR=$(@D) $(PNR) $< > $(VIEWS_LOGS)/igu_top_$*.log 2>&1

$(TOP_HANDOFF)/igu_top.lef: $(TOP_HANDOFF)/igu_top_slow.lib
	@test -s $@

$(TOP_HANDOFF)/igu_top_%.sdc: flow/views_mode.tcl $(VIEWS_TOP_RESULTS)/final.odb $(SLICE_VIEW_FILES) $(TOP_SDC)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(VIEWS_TOP_ENV) SDC_MODE=$* VIEWS_DIR=$(@D) $(PNR) $< > $(VIEWS_LOGS)/igu_top_$*.log 2>&1

$(TOP_HANDOFF)/igu_top_pg.v: $(TOP_HANDOFF)/igu_top_func.sdc
	@test -s $@
