# LOAD-STATE POWER
# Each state is simulated on the routed netlists, from reset through the table load over the
# ring and into its traffic, and dumped over the steady window that its testbench run
# prints. The router's timer reads the dump with both levels' routed parasitics and reports
# the top's own cells and each cluster instance apart. The limits hold at the first corner.
POWER := $(TARGETS)/power
POWER_STATES := workload one_busy idle
POWER_CORNERS := typ slow
POWER_TOP_NETLIST ?= $(RELEASE_TOP).v
POWER_CLUSTER_NETLIST ?= $(CLUSTER)/7_route.v
POWER_TOP_SPEF ?= $(RELEASE_TOP).spef
POWER_CLUSTER_SPEF ?= $(CLUSTER)/7_route.spef
POWER_SDC := $(TOP_SDC)
POWER_SIM ?= $(NETSIM)
POWER_THREADS ?= 4
POWER_SCOPE := rxe_activity_tb/bench/dut

# The workload's own 4,000 segments run for 35,000 cycles. With 640 the steady window
# between the 128 segments of fill and the 128 of drain is still about 3,000 cycles long.
POWER_PLUSARGS := workload=+segments=640

power_inputs = $(POWER_TOP_NETLIST) $(POWER_CLUSTER_NETLIST) $(POWER_TOP_SPEF) $(POWER_CLUSTER_SPEF)
check_power_inputs = for file in $(power_inputs); do \
  [ -s $$file ] || { echo "missing $$file: power is measured on the routed databases"; exit 1; }; done

activity_states = NETSIM_THREADS=$(POWER_THREADS) $(PYTHON) scripts/power/activity.py --sim $(POWER_SIM) \
  --design $(RELEASE_DESIGN) $(foreach entry,$(POWER_PLUSARGS),--plusargs $(entry))

# $(call state_power,WORK,STATE,CORNER): power of one state's dump at one corner
define state_power
	FLOW_DIR=flow POWER_CORNER=$(3) POWER_VCD=$(1)/$(2)/activity.vcd POWER_SCOPE=$(POWER_SCOPE) \
	  TOP_NETLIST=$(POWER_TOP_NETLIST) CLUSTER_NETLIST=$(POWER_CLUSTER_NETLIST) \
	  TOP_SPEF=$(POWER_TOP_SPEF) CLUSTER_SPEF=$(POWER_CLUSTER_SPEF) SDC=$(POWER_SDC) \
	  POWER_REPORT=$(1)/$(2)/$(3).rpt $(TARGET_PNR) scripts/power/state_power.tcl > $(1)/$(2)/$(3).log 2>&1 \
	  || { tail -20 $(1)/$(2)/$(3).log; exit 1; }
	@grep -E '^(clock|power):' $(1)/$(2)/$(3).log

endef

load_states = $(PYTHON) scripts/power/load_states.py --work $(1) --full workload --idle idle --one-busy one_busy \
  --corners $(2)

.PHONY: activity-states power-states power-states-bad

activity-states: $(RELEASE_SOURCES)
	@$(check_power_inputs)
	$(activity_states) --work $(POWER) --netlist $(POWER_TOP_NETLIST) --netlist $(POWER_CLUSTER_NETLIST) \
	  $(foreach state,$(POWER_STATES),--state $(state))

power-states: activity-states
	$(foreach state,$(POWER_STATES),$(foreach corner,$(POWER_CORNERS),$(call state_power,$(POWER),$(state),$(corner))))
	@$(call load_states,$(POWER),$(POWER_CORNERS)) > $(POWER)/summary.txt; status=$$?; cat $(POWER)/summary.txt; \
	  exit $$status

# BAD INPUTS
# Idle with every cluster's clock gate held open must miss the idle limit, and the idle dump
# without the cluster instances must miss the annotation bar at the cluster level. Both are
# judged with the other states' good runs, at the typical corner.
POWER_BAD := $(TARGETS)/bad/power
CLUSTER_GATES ?= u_clock_control.g_gate\[?\].u_gate.u_cell
POWER_CLUSTERS := u_cluster0 u_cluster1 u_cluster2 u_cluster3
open_gates_miss := ^idle cells over full-load cells, typ: .*FAIL$$
no_clusters_miss := ^annotated pins, idle, typ, rxe_cluster: .*FAIL$$

define copy_good_states
	@for state in $(filter-out idle,$(POWER_STATES)); do \
	  mkdir -p $(1)/$$state; cp $(POWER)/$$state/typ.log $(POWER)/$$state/window.txt $(1)/$$state/ || exit 1; done
endef

# $(call power_refused,WORK,PATTERN,WHAT): the summary must fail, on the line that the pattern finds
define power_refused
	@if $(call load_states,$(1),typ) > $(1)/summary.txt; then \
	  cat $(1)/summary.txt; echo "power-states passed $(3)"; exit 1; fi
	@grep -E '$(2)' $(1)/summary.txt || { cat $(1)/summary.txt; echo "power-states did not report $(3) as a miss"; exit 1; }
	@echo "power-states refused $(3), as it must"
endef

power-states-bad: $(RELEASE_SOURCES)
	@$(check_power_inputs)
	@mkdir -p $(POWER_BAD)
	$(TCLSH) tests/cases/power_open_gates.tcl $(POWER_TOP_NETLIST) $(POWER_BAD)/open_gates/rxe_top.v '$(CLUSTER_GATES)'
	$(activity_states) --work $(POWER_BAD)/open_gates --netlist $(POWER_BAD)/open_gates/rxe_top.v \
	  --netlist $(POWER_CLUSTER_NETLIST) --state idle
	$(call state_power,$(POWER_BAD)/open_gates,idle,typ)
	$(call copy_good_states,$(POWER_BAD)/open_gates)
	$(call power_refused,$(POWER_BAD)/open_gates,$(open_gates_miss),idle with open gates)
	@mkdir -p $(POWER_BAD)/no_clusters/idle
	$(PYTHON) tests/cases/power_drop_scopes.py $(POWER)/idle/activity.vcd $(POWER_BAD)/no_clusters/idle/activity.vcd \
	  $(POWER_CLUSTERS)
	cp $(POWER)/idle/window.txt $(POWER_BAD)/no_clusters/idle/
	$(call state_power,$(POWER_BAD)/no_clusters,idle,typ)
	$(call copy_good_states,$(POWER_BAD)/no_clusters)
	$(call power_refused,$(POWER_BAD)/no_clusters,$(no_clusters_miss),an idle dump without the clusters)
