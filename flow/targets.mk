# TARGET CHECKS
# Targets that sign-off does not measure, each from the latest database of its level. The
# routed stage is taken once it exists, else the placed one.
TARGETS := $(BUILD)/targets
TARGET_THREADS ?= 4
TARGET_PNR = $(PNR_TOOL) -no_init -no_splash -threads $(TARGET_THREADS) -exit

latest = $(lastword $(wildcard $(1)/4_place.$(2) $(1)/7_route.$(2)))
CLUSTER_ODB ?= $(call latest,$(CLUSTER),odb)
CLUSTER_SPEF ?= $(wildcard $(CLUSTER)/7_route.spef)
TOP_ODB ?= $(call latest,$(TOP_LEVEL),odb)
TOP_SPEF ?= $(wildcard $(TOP_LEVEL)/7_route.spef)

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
# timed with parasitics estimated from its placement.
TIMING := $(TARGETS)/timing
CLUSTER_NETLIST_FINAL ?= $(call latest,$(CLUSTER),v)
TOP_NETLIST_FINAL ?= $(call latest,$(TOP_LEVEL),v)
TOP_TIMING_SPEF = $(or $(TOP_SPEF),$(TIMING)/rxe_top_estimated.spef)
CLUSTER_TIMING_SPEF = $(or $(CLUSTER_SPEF),$(TIMING)/rxe_cluster_estimated.spef)
timing_env = FLOW_DIR=flow TOP_NETLIST=$(TOP_NETLIST_FINAL) CLUSTER_NETLIST=$(CLUSTER_NETLIST_FINAL) \
  TOP_SPEF=$(TOP_TIMING_SPEF) CLUSTER_SPEF=$(CLUSTER_TIMING_SPEF) SDC_DIR=constraints/rxe_top

.PHONY: timing-parasitics flat-timing clock-skew

timing-parasitics:
	@mkdir -p $(TIMING)
	$(if $(TOP_SPEF),,FLOW_DIR=flow CHECK_ODB=$(TOP_ODB) SPEF_OUT=$(TIMING)/rxe_top_estimated.spef \
	  $(TARGET_PNR) scripts/targets/estimate_spef.tcl > $(TIMING)/rxe_top_estimated.log 2>&1)
	$(if $(CLUSTER_SPEF),,FLOW_DIR=flow CHECK_ODB=$(CLUSTER_ODB) SPEF_OUT=$(TIMING)/rxe_cluster_estimated.spef \
	  $(TARGET_PNR) scripts/targets/estimate_spef.tcl > $(TIMING)/rxe_cluster_estimated.log 2>&1)

flat-timing: timing-parasitics
	$(timing_env) REPORTS=$(TIMING)/flat $(TARGET_PNR) scripts/targets/flat_timing.tcl > $(TIMING)/flat.log 2>&1; \
	  status=$$?; grep -E '^(target|Error)' $(TIMING)/flat.log; exit $$status

clock-skew: timing-parasitics
	@failed=0; for corner in slow fast; do \
	  $(timing_env) CORNER=$$corner $(TARGET_PNR) scripts/targets/port_clock.tcl > $(TIMING)/port_clock_$$corner.log 2>&1 \
	    || failed=1; grep -E '^(clock|target|Error)' $(TIMING)/port_clock_$$corner.log; \
	done; exit $$failed
