# TARGET CHECKS
# Targets that sign-off does not measure, each from the latest database of its level. The
# routed stage is taken once it exists, else the placed one.
TARGETS := $(BUILD)/targets
TARGET_THREADS ?= 4
ACTIVITY ?= tools/activity.sh
TARGET_PNR = $(PNR_TOOL) -no_init -no_splash -threads $(TARGET_THREADS) -exit

latest = $(lastword $(wildcard $(1)/4_place.$(2) $(1)/7_route.$(2)))
CLUSTER_ODB ?= $(call latest,$(CLUSTER),odb)
CLUSTER_SPEF ?= $(wildcard $(CLUSTER)/7_route.spef)
TOP_ODB ?= $(call latest,$(TOP_LEVEL),odb)
TOP_SPEF ?= $(wildcard $(TOP_LEVEL)/7_route.spef)
CLUSTER_TYP_LIB ?= $(CLUSTER)/rxe_cluster_typ.lib

.PHONY: targets targets-cluster targets-top power-states activity-states targets-bad

targets: targets-cluster targets-top power-states

# LOAD-STATE POWER
# Each state's activity comes from its own testbench run, and each instance's power from
# that run: the top's own cells from the top's netlist and each cluster copy from the
# cluster's netlist with that copy's activity.
POWER := $(TARGETS)/power
POWER_STATES := workload one_busy idle
POWER_CLUSTERS := u_cluster0 u_cluster1 u_cluster2 u_cluster3
power_env = FLOW_DIR=flow LAYER_RC=$(LAYER_RC) POWER_REPORTS=$(POWER)/$(1)/$(2)

activity-states:
	$(PYTHON) scripts/power/activity.py --sim $(ACTIVITY) --work $(POWER) \
	  $(foreach state,$(POWER_STATES),--state $(state))

power-states: activity-states
	@for state in $(POWER_STATES); do \
	  $(call power_env,$$state,cluster) POWER_ODB=$(CLUSTER_ODB) POWER_SPEF="$(CLUSTER_SPEF)" POWER_EXTRA_LIBS="" \
	    POWER_ACTIVITY="$(foreach name,$(POWER_CLUSTERS),$(name) $(POWER)/$$state/$(name).tsv)" \
	    $(TARGET_PNR) scripts/power/instance_power.tcl > $(POWER)/$$state/cluster.log 2>&1 \
	    || { tail -20 $(POWER)/$$state/cluster.log; exit 1; }; \
	  $(call power_env,$$state,top) POWER_ODB=$(TOP_ODB) POWER_SPEF="$(TOP_SPEF)" POWER_EXTRA_LIBS="$(CLUSTER_TYP_LIB)" \
	    POWER_ACTIVITY="rxe_top $(POWER)/$$state/rxe_top.tsv" \
	    $(TARGET_PNR) scripts/power/instance_power.tcl > $(POWER)/$$state/top.log 2>&1 \
	    || { tail -20 $(POWER)/$$state/top.log; exit 1; }; \
	done
	$(PYTHON) scripts/power/load_states.py --work $(POWER) --full workload --idle idle --one-busy one_busy \
	  --clusters $(POWER_CLUSTERS) > $(POWER)/summary.txt; status=$$?; cat $(POWER)/summary.txt; exit $$status
