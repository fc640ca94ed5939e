# TARGET CHECKS
# Targets that sign-off does not measure, each from the latest database of its level. The
# routed stage is taken once it exists, else the placed one.
TARGETS := $(RELEASE_BUILD)/targets
TARGET_THREADS ?= 4
TARGET_PNR = $(PNR_TOOL) -no_init -no_splash -threads $(TARGET_THREADS) -exit

latest = $(lastword $(wildcard $(1)/4_place.$(2) $(1)/7_route.$(2) $(1)/9_fill.$(2)))
CLUSTER_ODB ?= $(call latest,$(CLUSTER),odb)
CLUSTER_SPEF ?= $(wildcard $(CLUSTER)/7_route.spef)
TOP_ODB ?= $(call release_top_latest,odb)
TOP_SPEF ?= $(wildcard $(RELEASE_TOP).spef)

.PHONY: targets targets-cluster targets-top targets-bad

targets: targets-cluster targets-top power-states

# LAYOUT TARGETS
# Each script prints its figure, its limit and PASS or FAIL, and exits 1 on a miss. Every
# script runs, and the target fails after the last one when any missed.
CLUSTER_TARGETS := utilization pin_edges
TOP_TARGETS := aspect channels keepout pin_edges
define run_targets
	@mkdir -p $(TARGETS)/$(3); failed=0; for script in $(2); do \
	  FLOW_DIR=flow CHECK_ODB=$(1) CHECK_LEVEL=$(4) $(TARGET_PNR) scripts/targets/$$script.tcl \
	    > $(TARGETS)/$(3)/$$script.log 2>&1 || failed=1; \
	  grep -E '^(target|Error)' $(TARGETS)/$(3)/$$script.log || { echo "$$script: no target line"; failed=1; }; \
	done; exit $$failed
endef

targets-cluster:
	$(call run_targets,$(CLUSTER_ODB),$(CLUSTER_TARGETS),cluster,rxe_cluster)

targets-top:
	$(call run_targets,$(TOP_ODB),$(TOP_TARGETS),top,rxe_top)

# BAD INPUTS
# Damaged copies of both databases, which every layout target must refuse.
define refuse_targets
	@mkdir -p $(TARGETS)/bad/$(3); for script in $(2); do \
	  if FLOW_DIR=flow CHECK_ODB=$(1) CHECK_LEVEL=$(4) $(TARGET_PNR) scripts/targets/$$script.tcl \
	    > $(TARGETS)/bad/$(3)/$$script.log 2>&1; then echo "$$script passed a bad layout"; exit 1; fi; \
	  grep -q ': FAIL$$' $(TARGETS)/bad/$(3)/$$script.log || { echo "$$script did not report the miss"; exit 1; }; \
	  grep ': FAIL$$' $(TARGETS)/bad/$(3)/$$script.log; \
	done; echo "every target refused the bad $(4), as it must"
endef

targets-bad:
	@mkdir -p $(TARGETS)/bad
	INPUT_ODB=$(CLUSTER_ODB) BAD_ODB=$(TARGETS)/bad/rxe_cluster.odb CASE_LEVEL=rxe_cluster \
	  $(TARGET_PNR) tests/cases/targets_bad.tcl > $(TARGETS)/bad/rxe_cluster.log 2>&1
	INPUT_ODB=$(TOP_ODB) BAD_ODB=$(TARGETS)/bad/rxe_top.odb CASE_LEVEL=rxe_top \
	  $(TARGET_PNR) tests/cases/targets_bad.tcl > $(TARGETS)/bad/rxe_top.log 2>&1
	$(call refuse_targets,$(TARGETS)/bad/rxe_cluster.odb,$(CLUSTER_TARGETS),cluster,rxe_cluster)
	$(call refuse_targets,$(TARGETS)/bad/rxe_top.odb,$(TOP_TARGETS),top,rxe_top)

# TIMING ACROSS THE HIERARCHY
# Both levels' final netlists and SPEF. Until a level is routed, its placed netlist is
# timed with parasitics estimated from its placement. Each session times one corner.
TIMING := $(TARGETS)/timing
CLUSTER_NETLIST_FINAL ?= $(call latest,$(CLUSTER),v)
TOP_NETLIST_FINAL ?= $(call release_top_latest,v)
TOP_TIMING_SPEF = $(or $(TOP_SPEF),$(TIMING)/rxe_top_estimated.spef)
CLUSTER_TIMING_SPEF = $(or $(CLUSTER_SPEF),$(TIMING)/rxe_cluster_estimated.spef)
FLAT_MODES := func scan_shift mbist
FLAT_CORNERS := slow fast
timing_env = FLOW_DIR=flow TOP_NETLIST=$(TOP_NETLIST_FINAL) CLUSTER_NETLIST=$(CLUSTER_NETLIST_FINAL) \
  TOP_SPEF=$(TIMING)/rxe_top_$(1).spef CLUSTER_SPEF=$(TIMING)/rxe_cluster_$(1).spef SDC_DIR=$(TOP_CONSTRAINTS) \
  CORNER=$(1)

# Sign-off extracts once and times the slow corner with 12% more capacitance and the fast
# corner with 12% less. Each corner here reads copies of both SPEF files whose capacitance
# unit is scaled the same way.
CAP_SCALE_slow := 1.12
CAP_SCALE_fast := 0.88
define corner_spef
	$(TCLSH) scripts/targets/corner_spef.tcl $(TOP_TIMING_SPEF) $(TIMING)/rxe_top_$(1).spef $(CAP_SCALE_$(1))
	$(TCLSH) scripts/targets/corner_spef.tcl $(CLUSTER_TIMING_SPEF) $(TIMING)/rxe_cluster_$(1).spef $(CAP_SCALE_$(1))

endef

.PHONY: timing-parasitics flat-timing flat-timing-bad clock-skew clock-skew-bad

timing-parasitics:
	@mkdir -p $(TIMING)
	$(if $(TOP_SPEF),,FLOW_DIR=flow CHECK_ODB=$(TOP_ODB) SPEF_OUT=$(TIMING)/rxe_top_estimated.spef \
	  $(TARGET_PNR) scripts/targets/estimate_spef.tcl > $(TIMING)/rxe_top_estimated.log 2>&1)
	$(if $(CLUSTER_SPEF),,FLOW_DIR=flow CHECK_ODB=$(CLUSTER_ODB) SPEF_OUT=$(TIMING)/rxe_cluster_estimated.spef \
	  $(TARGET_PNR) scripts/targets/estimate_spef.tcl > $(TIMING)/rxe_cluster_estimated.log 2>&1)
	$(foreach corner,$(FLAT_CORNERS),$(call corner_spef,$(corner)))

# One session for each mode and corner. Every session runs, and the target fails after the
# last one when any missed.
flat-timing: timing-parasitics
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call timing_env,$$corner) MODE=$$mode REPORTS=$(TIMING)/flat $(TARGET_PNR) scripts/targets/flat_timing.tcl \
	    > $(TIMING)/flat_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(target|ring|Error)' $(TIMING)/flat_$${mode}_$$corner.log \
	    || { echo "flat_timing $$mode $$corner: no target line"; failed=1; }; \
	done; done; exit $$failed

# A cluster SPEF without its clock tree nets must fail on the wires. Shift constraints whose
# ring clock muxes are cut on the clk input must fail on untimed ring paths, and those that
# leave the muxes free must fail on ring paths that are not clk to clk.
FLAT_BAD := $(TIMING)/bad
flat_bad_session = $(call timing_env,$(1)) MODE=$(2) REPORTS=$(FLAT_BAD)/$(3) $(4) \
  $(TARGET_PNR) scripts/targets/flat_timing.tcl

flat-timing-bad: timing-parasitics
	@mkdir -p $(FLAT_BAD)
	$(TCLSH) tests/cases/spef_drop_nets.tcl $(TIMING)/rxe_cluster_fast.spef $(FLAT_BAD)/rxe_cluster_fast.spef 'clknet_*'
	$(call refused,$(call flat_bad_session,fast,func,spef,CLUSTER_SPEF=$(FLAT_BAD)/rxe_cluster_fast.spef),^target: flat parasitics u_cluster.*: FAIL$$,$(FLAT_BAD)/spef.log)
	$(TCLSH) tests/cases/sdc_ring_mux.tcl constraints/rxe_top $(FLAT_BAD)/sdc_cut cut
	$(call refused,$(call flat_bad_session,slow,scan_shift,sdc_cut,SDC_DIR=$(FLAT_BAD)/sdc_cut),^target: flat ring paths .* [1-9][0-9]* checks untimed.*: FAIL$$,$(FLAT_BAD)/sdc_cut.log)
	$(TCLSH) tests/cases/sdc_ring_mux.tcl constraints/rxe_top $(FLAT_BAD)/sdc_free free
	$(call refused,$(call flat_bad_session,slow,scan_shift,sdc_free,SDC_DIR=$(FLAT_BAD)/sdc_free),^target: flat ring paths .* [1-9][0-9]* paths not clk to clk.*: FAIL$$,$(FLAT_BAD)/sdc_free.log)

clock-skew: timing-parasitics
	@failed=0; for corner in $(FLAT_CORNERS); do \
	  $(call timing_env,$$corner) $(TARGET_PNR) scripts/targets/port_clock.tcl > $(TIMING)/port_clock_$$corner.log 2>&1 \
	    || failed=1; grep -E '^(clock|target|Error)' $(TIMING)/port_clock_$$corner.log; \
	done; exit $$failed

# A top netlist whose clock buffer ahead of one cluster is a delay cell must miss the skew.
clock-skew-bad: timing-parasitics
	@mkdir -p $(FLAT_BAD)
	$(TCLSH) tests/cases/cluster_clock_delay.tcl $(TOP_NETLIST_FINAL) $(FLAT_BAD)/rxe_top_delayed.v u_cluster0 \
	  sg13g2_dlygate4sd3_1
	$(call refused,$(call timing_env,slow) TOP_NETLIST=$(FLAT_BAD)/rxe_top_delayed.v $(TARGET_PNR) scripts/targets/port_clock.tcl,^target: port register skew across the hierarchy .*: FAIL$$,$(FLAT_BAD)/port_clock.log)

# UNLOADED BUFFERS AND INVERTERS
# No buffer or inverter of either level's final layout may drive nothing. Spare cells, whose
# inputs are tied off, are left out. A copy of the cluster's DEF with the one load of a
# buffer taken off its net must fail.
UNLOADED_DEFS = $(call latest,$(CLUSTER),def) $(call release_top_latest,def)
unloaded_cells = $(PYTHON) scripts/targets/unloaded_cells.py --liberty $(CELL_LIB_TYP)

.PHONY: unloaded-cells unloaded-cells-bad
unloaded-cells:
	$(unloaded_cells) --def $(UNLOADED_DEFS)

unloaded-cells-bad:
	@mkdir -p $(FLAT_BAD)
	$(PYTHON) tests/cases/def_drop_load.py $(call latest,$(CLUSTER),def) $(FLAT_BAD)/unloaded.def
	$(call refused,$(unloaded_cells) --def $(FLAT_BAD)/unloaded.def,^target: unloaded buffers and inverters .* 1 .*limit 0: FAIL$$,$(FLAT_BAD)/unloaded.log)

# CAPTURE LAG
# At the 140 MHz grade and in release 3.0 every lane's capture flops lag their table's
# A_CLK within the specification's bounds at both corners. A copy whose capture flops hang
# on the table's clock net again must miss them. Release 3.0's fast bounds are the
# specification's starting bounds until they are set from its own build.
ifeq ($(RELEASE),3.0)
LAG_BOUNDS := slow {0.40 0.70} fast {0.15 0.30}
else
LAG_BOUNDS := slow {0.60 0.80} fast {0.25 0.45}
endif
lag_session = FLOW_DIR=flow CHECK_ODB=$(1) CHECK_SPEF=$(TIMING)/rxe_cluster_$(2).spef \
  CHECK_SDC=$(CLUSTER_CONSTRAINTS)/func.sdc CORNER=$(2) LAG_BOUNDS='$(LAG_BOUNDS)' \
  $(TARGET_PNR) scripts/targets/capture_lag.tcl

.PHONY: capture-lag capture-lag-bad
capture-lag: timing-parasitics
	@failed=0; for corner in $(FLAT_CORNERS); do \
	  $(call lag_session,$(CLUSTER_ODB),$$corner) > $(TIMING)/capture_lag_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(target|Error)' $(TIMING)/capture_lag_$$corner.log || { echo "capture lag $$corner: no target line"; failed=1; }; \
	done; exit $$failed

capture-lag-bad: timing-parasitics
	@mkdir -p $(FLAT_BAD)
	INPUT_ODB=$(CLUSTER_ODB) BAD_ODB=$(FLAT_BAD)/capture_lag.odb $(TARGET_PNR) tests/cases/capture_lag_bad.tcl \
	  > $(FLAT_BAD)/capture_lag_case.log 2>&1
	$(call refused,$(call lag_session,$(FLAT_BAD)/capture_lag.odb,slow),^target: capture lag.*: FAIL$$,$(FLAT_BAD)/capture_lag.log)

# PIN ORDER
# The low-power build keeps every pin of both levels on its edge and in release 1.2's order
# along it. A copy of the cluster's DEF with two pins' places swapped must fail.
PIN_ORDER_CLUSTER := --table flow/cluster/pins_release_1_2.tsv --table-die 0 0 700 1905.12
PIN_ORDER_TOP := --table flow/top/pins_release_1_2.tsv --table-die 0 0 3385.44 2256.66
pin_order = $(PYTHON) scripts/targets/pin_order.py

.PHONY: pin-order pin-order-bad
pin-order:
	$(pin_order) $(PIN_ORDER_CLUSTER) --def $(call latest,$(CLUSTER),def)
	$(pin_order) $(PIN_ORDER_TOP) --def $(call release_top_latest,def)

pin-order-bad:
	@mkdir -p $(FLAT_BAD)
	$(PYTHON) tests/cases/def_swap_pins.py $(call latest,$(CLUSTER),def) $(FLAT_BAD)/pins_swapped.def 'disp_data[0]' vrd_valid
	$(call refused,$(pin_order) $(PIN_ORDER_CLUSTER) --def $(FLAT_BAD)/pins_swapped.def,^target: pins of .* pairs in the other order [1-9][0-9]*.*: FAIL$$,$(FLAT_BAD)/pin_order.log)
