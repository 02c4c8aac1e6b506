# =============================================================================
# eco.mk : release 1.1, the response arbiter's change as patches and an ECO
# =============================================================================
# Release 1.0's sources stay as they are. The patches in eco/ are applied to
# a copy of them under the build folder:
#   $(ECO_SRC)  : RTL and bench patches, release 1.1's sources
#   $(ECO_BASE) : the bench patches alone (the bench and the skid-stay watch
#                 in the arbiter's assertion section), on release 1.0's RTL,
#                 where the new assertions must fail
#   $(ECO_SRC_1_2)  : release 1.2's sources, release 1.1's with the port
#                     repairs and their bench cases
#   $(ECO_BASE_1_2) : release 1.1's sources with those bench cases alone,
#                     where the new cases must fail
# Each copy is a project root of its own (rtl/, tb/, macros/, constraints/,
# design.json), and design.json in $(ECO_DIR) names the patched files from
# the project's root, for sign-off.

ECO_DIR        ?= $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_BASE       := $(ECO_DIR)/base
ECO_RTL_PATCH  := eco/rtl_rsp_arbiter.patch
ECO_TB_PATCH   := eco/rtl_rsp_wait_checks.patch eco/tb_rsp_wait.patch
ECO_SRC_1_2    := $(ECO_DIR)/src_1_2
ECO_BASE_1_2   := $(ECO_DIR)/base_1_2
ECO_RTL_1_2    := eco/rtl_port_repairs.patch
ECO_TB_1_2     := eco/tb_port_cases.patch
ECO_COPY       := rtl tb macros constraints design.json
ECO_COPY_FILES := $(RTL_FILES) $(wildcard tb/*) $(wildcard macros/*) $(wildcard constraints/*) design.json

.PHONY: eco-src eco-base eco-bench eco-base-bench eco-bench-1.2 eco-base-bench-1.2 eco-index-wide-1.2

eco-src:  $(ECO_SRC)/patched $(ECO_SRC_1_2)/patched $(ECO_DIR)/design.json $(ECO_DIR)/design-1200.json \
          $(ECO_DIR)/design_slice-1200.json
eco-base: $(ECO_BASE)/patched $(ECO_BASE_1_2)/patched

# A copy of the sources with the given patches applied; patch stops on any
# hunk that does not apply as written.
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO_COPY) $(1)/
	for p in $(2); do patch -p1 --forward --no-backup-if-mismatch -d $(1) < $$p || exit 1; done
	touch $(1)/patched
endef

$(ECO_SRC)/patched: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_COPY_FILES) eco/eco.mk
	$(call eco_copy,$(ECO_SRC),$(ECO_RTL_PATCH) $(ECO_TB_PATCH))

$(ECO_BASE)/patched: $(ECO_TB_PATCH) $(ECO_COPY_FILES) eco/eco.mk
	$(call eco_copy,$(ECO_BASE),$(ECO_TB_PATCH))

$(ECO_SRC_1_2)/patched: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_RTL_1_2) $(ECO_TB_1_2) $(ECO_COPY_FILES) eco/eco.mk
	$(call eco_copy,$(ECO_SRC_1_2),$(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_RTL_1_2) $(ECO_TB_1_2))

$(ECO_BASE_1_2)/patched: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_TB_1_2) $(ECO_COPY_FILES) eco/eco.mk
	$(call eco_copy,$(ECO_BASE_1_2),$(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_TB_1_2))

# The patched design's description, with its paths from the project's root
$(ECO_DIR)/design.json: $(ECO_SRC)/patched eco/design_json.py
	python3 eco/design_json.py $(ECO_SRC) $@

# Release 1.2's descriptions of both levels, at 833 ps
$(ECO_DIR)/design-1200.json: $(ECO_SRC_1_2)/patched eco/design_json.py
	python3 eco/design_json.py $(ECO_SRC_1_2) $@ --period 0.833

$(ECO_DIR)/design_slice-1200.json: $(ECO_SRC_1_2)/patched eco/design_json.py designs/igu_slice.json
	python3 eco/design_json.py $(ECO_SRC_1_2) $@ --base designs/igu_slice.json --period 0.833

# The bench on each copy, with the bench's own script
eco-bench: $(ECO_SRC)/patched
	$(ECO_SRC)/tb/run.sh

eco-base-bench: $(ECO_BASE)/patched
	$(ECO_BASE)/tb/run.sh

eco-bench-1.2: $(ECO_SRC_1_2)/patched
	$(ECO_SRC_1_2)/tb/run.sh

eco-base-bench-1.2: $(ECO_BASE_1_2)/patched
	$(ECO_BASE_1_2)/tb/run.sh

# Release 1.2's idx_latency run with the index latency varying over 1 to
# 100 cycles. The bench's index memory returns the ready beat that fell due
# first, with no bound on its wait, so it can return beats later than 100
# cycles after their reads, outside the bound of the throughput goals
# (integration notes, section 11.4). The run fails its rate checks (R28).
eco-index-wide-1.2: $(ECO_SRC_1_2)/patched
	$(ECO_SRC_1_2)/tb/run.sh idx_latency
	$(ECO_SRC_1_2)/build/tb/obj/igu_tb +test=idx_latency +index_latency_wide +seed=1 +period_ns=0.833 \
	  > $(ECO_SRC_1_2)/build/tb/logs/idx_latency_wide.log 2>&1; \
	  grep -E "CHECK FAILED|RESULT index latency|^BENCH" $(ECO_SRC_1_2)/build/tb/logs/idx_latency_wide.log; \
	  grep -q "^BENCH PASS" $(ECO_SRC_1_2)/build/tb/logs/idx_latency_wide.log

# -----------------------------------------------------------------------------
# ECO on release 1.0's routed top
# -----------------------------------------------------------------------------
ECO_RESULTS   := $(FLOW_BUILD)/igu_top_eco
ECO_NETLIST   := $(BUILD)/eco/synth/igu_top/synth.v
ECO_REGISTERS := u_rsp_xbar.after_last_q*
ECO_LIBERTY    = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)) \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(SLICE_RESULTS)/igu_slice_slow.lib
ECO_ENV        = $(TOP_ENV) RESULTS_DIR=$(ECO_RESULTS) ECO_CONES=$(ECO_RESULTS)/cones.json.tcl \
                 ECO_START=$(TOP_RESULTS)/final.odb

.PHONY: eco-final

$(ECO_RESULTS)/cones.json: flow/eco/cones.py $(ECO_NETLIST) $(TOP_RESULTS)/final.odb $(SLICE_RESULTS)/igu_slice_slow.lib
	@mkdir -p $(@D)
	python3 flow/eco/cones.py $(ECO_NETLIST) '$(ECO_REGISTERS)' $@ --reuse $(TOP_RESULTS)/final.v $(ECO_LIBERTY) \
	  > $(@D)/cones.log 2>&1 || { tail -n 5 $(@D)/cones.log; exit 1; }
	@cat $(@D)/cones.log

$(ECO_RESULTS)/2_route.odb: flow/eco/1_edit.tcl $(ECO_RESULTS)/cones.json $(TOP_SCRIPTS) $(ROUTER_HOOKS)
	$(ECO_ENV) $(PNR) $< > $(@D)/1_edit.log 2>&1

# The first round's layout is extracted, and the second round repairs the
# ECO's cells on those parasitics.
$(ECO_RESULTS)/3_round1.odb: flow/eco/3_final.tcl $(ECO_RESULTS)/2_route.odb $(ROUTER_HOOKS)
	$(ECO_ENV) ECO_ROUTED=2_route ECO_OUT=3_round1 $(PNR) $< > $(@D)/3_round1.log 2>&1

$(ECO_RESULTS)/4_repair.odb: flow/eco/4_repair.tcl $(ECO_RESULTS)/3_round1.odb
	$(ECO_ENV) $(PNR) $< > $(@D)/4_repair.log 2>&1

$(ECO_RESULTS)/final.odb: flow/eco/3_final.tcl $(ECO_RESULTS)/4_repair.odb $(ROUTER_HOOKS)
	$(ECO_ENV) ECO_ROUTED=4_repair ECO_OUT=final $(PNR) $< > $(@D)/final.log 2>&1

$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/final.v: $(ECO_RESULTS)/final.odb

eco-final: $(ECO_RESULTS)/final.odb

# The sign-off file's frozen table lists the cells that the ECO removed.
.PHONY: eco-frozen
eco-frozen: $(ECO_RESULTS)/final.odb flow/eco/frozen_except.py
	python3 flow/eco/frozen_except.py $(ECO_RESULTS)/1_edit_removed.txt signoff/igu_top-eco.frozen.toml
