# POWER BY GROUP
# Sign-off's per-instance power of release 1.2 at full load, grouped by function with the
# routed layout, at both levels. The folders are sign-off folders (power/instances.tsv,
# report.json, layout/final.def).
POWER_GROUPS := $(BUILD)/power_groups
POWER_BEFORE := $(BUILD)/lp_before
POWER_GROUPS_CLUSTER ?= $(POWER_BEFORE)/cluster
POWER_GROUPS_TOP ?= $(POWER_BEFORE)/top

# RELEASE 1.2 BEFORE
# Sign-off's power check on release 1.2's final databases, each level in a run of its own.
# The cluster's configuration of release 1.2 reads the release 1.0 bench, since the cluster
# did not change; here it reads release 1.2's bench at 8.333 ns, so that both releases are
# measured on the same workload and window. --only power signs nothing off.
.PHONY: power-before-1.2
power-before-1.2: $(CLUSTER)/rxe_cluster.gds $(TOP_LEVEL)/rxe_top.gds $(METAL_SRC)/applied
	@mkdir -p $(POWER_BEFORE)
	sed -e 's# +period_ns=7.142##' -e 's#7\.142#8.333#' -e 's#constraints/rxe_cluster_140/#constraints/rxe_cluster/#' \
	  designs/rxe_cluster_140.json > $(POWER_BEFORE)/rxe_cluster_1_2.json
	sed -e 's#designs/rxe_cluster.json#$(POWER_BEFORE)/rxe_cluster_1_2.json#' \
	  -e '0,/^design/s#^\(design = .*\)#\1\nname = "rxe_cluster-1.2-power"#' signoff/rxe_cluster.toml > $(POWER_BEFORE)/cluster.toml
	signoff run $(POWER_BEFORE)/cluster.toml --only power -j $(SIGNOFF_JOBS) --out $(POWER_BEFORE)/cluster
	signoff run signoff/rxe_top.toml --only power -j $(SIGNOFF_JOBS) --out $(POWER_BEFORE)/top \
	  -D cluster_run=$(POWER_BEFORE)/cluster

.PHONY: power-groups-1.2 power-groups-4.0 power-groups-bad holding-registers holding-registers-bad holding-saving

power-groups-1.2:
	$(PYTHON) scripts/power/groups.py $(POWER_GROUPS_CLUSTER) --rst --out $(POWER_GROUPS)/1.2/rxe_cluster.rst \
	  --list $(POWER_GROUPS)/1.2/rxe_cluster_instances.tsv
	$(PYTHON) scripts/power/groups.py $(POWER_GROUPS_TOP) --rst --out $(POWER_GROUPS)/1.2/rxe_top.rst \
	  --list $(POWER_GROUPS)/1.2/rxe_top_instances.tsv --cluster-report $(POWER_GROUPS_CLUSTER)/report.json

# Release 1.2 against the low-power build, group by group, from the build's own sign-off.
# The build's top run counts its four clusters as macros at the cluster run's power, and
# release 1.2's top run, taken with --only power, does not; each side's cluster report lets
# the sum check take either.
POWER_GROUPS_CLUSTER_4_0 ?= $(BUILD)/signoff/rxe_cluster-lp
POWER_GROUPS_TOP_4_0 ?= $(BUILD)/signoff/rxe_top-lp

power-groups-4.0:
	$(PYTHON) scripts/power/groups.py --compare $(POWER_GROUPS_CLUSTER) $(POWER_GROUPS_CLUSTER_4_0) --rst \
	  --out $(POWER_GROUPS)/4.0/rxe_cluster.rst
	$(PYTHON) scripts/power/groups.py --compare $(POWER_GROUPS_TOP) $(POWER_GROUPS_TOP_4_0) --rst \
	  --cluster-reports $(POWER_GROUPS_CLUSTER)/report.json $(POWER_GROUPS_CLUSTER_4_0)/report.json \
	  --out $(POWER_GROUPS)/4.0/rxe_top.rst

# A power table without the first flow's word store is not the run that report.json
# describes, so the grouping must refuse it.
POWER_GROUPS_BAD := $(BUILD)/bad/power_groups

power-groups-bad:
	@rm -rf $(POWER_GROUPS_BAD) && mkdir -p $(POWER_GROUPS_BAD)/power
	cp $(POWER_GROUPS_CLUSTER)/report.json $(POWER_GROUPS_CLUSTER)/power/power.tcl $(POWER_GROUPS_BAD)/
	mv $(POWER_GROUPS_BAD)/power.tcl $(POWER_GROUPS_BAD)/power/
	ln -s $(abspath $(POWER_GROUPS_CLUSTER))/layout $(POWER_GROUPS_BAD)/layout
	grep -v '^g_flow\[0\]\.u_buffer\.word_' $(POWER_GROUPS_CLUSTER)/power/instances.tsv > $(POWER_GROUPS_BAD)/power/instances.tsv
	@if $(PYTHON) scripts/power/groups.py $(POWER_GROUPS_BAD) > $(POWER_GROUPS_BAD)/groups.log 2>&1; then \
	  cat $(POWER_GROUPS_BAD)/groups.log; echo "power groups accepted a table without a word store"; exit 1; fi
	@grep '^FAIL rxe_cluster: the table is not the run that sign-off reported' $(POWER_GROUPS_BAD)/groups.log \
	  || { cat $(POWER_GROUPS_BAD)/groups.log; echo "power groups failed for another reason"; exit 1; }
	@echo "power groups refused a table without a word store, as they must"
	@if [ -f $(POWER_GROUPS_TOP_4_0)/report.json ]; then \
	  rm -rf $(POWER_GROUPS_BAD)/top && mkdir -p $(POWER_GROUPS_BAD)/top/power && \
	  cp $(POWER_GROUPS_TOP_4_0)/report.json $(POWER_GROUPS_BAD)/top/ && \
	  cp $(POWER_GROUPS_TOP_4_0)/power/power.tcl $(POWER_GROUPS_BAD)/top/power/ && \
	  ln -s $(abspath $(POWER_GROUPS_TOP_4_0))/layout $(POWER_GROUPS_BAD)/top/layout && \
	  grep -v '^u_ingress0\.' $(POWER_GROUPS_TOP_4_0)/power/instances.tsv > $(POWER_GROUPS_BAD)/top/power/instances.tsv && \
	  if $(PYTHON) scripts/power/groups.py --compare $(POWER_GROUPS_TOP) $(POWER_GROUPS_BAD)/top \
	      --cluster-reports $(POWER_GROUPS_CLUSTER)/report.json $(POWER_GROUPS_CLUSTER_4_0)/report.json \
	      > $(POWER_GROUPS_BAD)/top.log 2>&1; then \
	    cat $(POWER_GROUPS_BAD)/top.log; echo "power groups accepted a top table without an ingress"; exit 1; fi; \
	  grep '^FAIL after: the table is not the run that sign-off reported' $(POWER_GROUPS_BAD)/top.log \
	    || { cat $(POWER_GROUPS_BAD)/top.log; echo "power groups failed the top table for another reason"; exit 1; }; \
	  echo "power groups refused a top table without an ingress, with the clusters counted, as they must"; \
	else echo "power-groups-bad: no sign-off run of the build's top in $(POWER_GROUPS_TOP_4_0)"; exit 1; fi

# HOLDING REGISTERS
# Flops that hold their value through their own data input, in the synthesized cluster of
# release 1.2 and of the low-power build, and the clock gates ahead of them.
HOLDING_CLUSTER_1_2 ?= $(BUILD)/cluster/1_synth.v
HOLDING_CLUSTER_4_0 ?= $(BUILD)/lp/cluster/1_synth.v
HOLDING_DEPTH ?= 3
HOLDING_LIBERTY := $(CELL_LIB_TYP) $(SRAM_LIBS_TYP)
holding = $(PYTHON) scripts/power/holding.py --depth $(HOLDING_DEPTH) $(foreach lib,$(HOLDING_LIBERTY),--liberty $(lib))
holding_netlists = --netlist 1.2=$(HOLDING_CLUSTER_1_2) --netlist 4.0=$(HOLDING_CLUSTER_4_0)

holding-registers:
	$(holding) $(holding_netlists) --out $(POWER_GROUPS)/holding.txt

# Expected saving of each gate group from release 1.2's per-instance power. Word and head
# loads are the line-rate figures (a word once in 192 cycles, a head word once in 8 per
# flow). Segment slots load on every fourth first beat of the cluster, verdicts with each
# lane result, and the access register with each ring command, at the rates of sign-off's
# workload. A closed gate costs what the reorder buffer's entry gates draw at the top, and an
# open one what the cluster clock gates draw there at full load.
HOLDING_ACTIVITY ?= $(POWER_GROUPS_CLUSTER)/activity/activity.tcl
HOLDING_RATES := --rate 'word store=1/192' --rate 'head words=1/8' \
  --rate 'segment contexts and tags=in_first_q$$_DFF_PN0_.Q/4' \
  --rate 'verdict registers=g_lane[0].u_lane.done_valid$$_DFF_PN0_.Q' \
  --rate 'access register=u_ring_node.u_bridge.command_valid$$_DFF_PN0_.Q'

holding-saving:
	$(holding) $(holding_netlists) --power $(POWER_GROUPS_CLUSTER) --activity $(HOLDING_ACTIVITY) \
	  $(HOLDING_RATES) --gate-power $(POWER_GROUPS_TOP) \
	  --gate-closed 'u_reorder.g_entry[*].u_gate.u_cell' --gate-open 'u_clock_control.g_gate[*].u_gate.u_cell' \
	  --out $(POWER_GROUPS)/saving.txt

# BAD INPUT
# Of the three flops in the case, one holds on an enable, one loads every cycle and one
# toggles, so exactly one must be found. With its loop cut the case must fail that count.
HOLDING_BAD := $(BUILD)/bad/holding

holding-registers-bad:
	@mkdir -p $(HOLDING_BAD)
	$(holding) --netlist tests/cases/holding_flops.v --names --expect 1 > $(HOLDING_BAD)/found.log \
	  || { cat $(HOLDING_BAD)/found.log; exit 1; }
	@grep -x 'holding: hold_flop through hold_select, hold_inverter' $(HOLDING_BAD)/found.log \
	  || { cat $(HOLDING_BAD)/found.log; echo "holding registers: hold_flop not found alone"; exit 1; }
	sed 's/\.A1(hold_q)/.A1(data)/' tests/cases/holding_flops.v > $(HOLDING_BAD)/loop_cut.v
	@if $(holding) --netlist $(HOLDING_BAD)/loop_cut.v --expect 1 > $(HOLDING_BAD)/loop_cut.log; then \
	  cat $(HOLDING_BAD)/loop_cut.log; echo "holding registers found a loop in a netlist without one"; exit 1; fi
	@grep '^FAIL: 0 holding flops' $(HOLDING_BAD)/loop_cut.log \
	  || { cat $(HOLDING_BAD)/loop_cut.log; echo "holding registers failed for another reason"; exit 1; }
	@echo "holding registers found exactly the holding flop, and refused the netlist without it"
