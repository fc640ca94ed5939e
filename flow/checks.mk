# NETLIST CHECKS
# Each check takes its netlist from a variable, so that the routed netlists can replace
# the placed ones.
NETSIM ?= tools/netsim.sh
TCLSH ?= tclsh
NETSIM_BUILD := $(RELEASE_BUILD)/netsim
CLUSTER_NETLIST ?= $(BUILD)/cluster/4_place.v
TOP_NETLIST ?= $(BUILD)/rxe_top/4_place.v
TOP_CLUSTER_NETLIST ?= $(CLUSTER_NETLIST)

# Chain lengths as the placement log states them, compared with the traced ones
CLUSTER_SCAN_LOG ?= $(BUILD)/cluster/4_place.log
CLUSTER_SCAN_LENGTHS ?= $(shell sed -n 's/^scan: chains of \(.*\) flops$$/\1/p' $(CLUSTER_SCAN_LOG) 2>/dev/null | sed 's/ and / /g')

# Each block chain of the top runs through its own flops and then chain (N mod 2) of one
# cluster. The top's placement log gives its own flops per chain.
TOP_SCAN_LENGTHS ?= $(shell sed -n -E 's/^scan: (top flops per block chain|chains of) //p' $(RELEASE_SCAN_LOG) 2>/dev/null \
  | tr -cs '0-9' ' ' | awk -v cluster='$(CLUSTER_SCAN_LENGTHS)' \
    'BEGIN { split(cluster, block, " ") } { for (i = 1; i <= NF; i++) printf "%d ", $$i + block[(i - 1) % 2 + 1] }')

# The stuck bit sits in the table of lane 2, which is macro 3 in the order of the STATUS
# fail bits (class map, then tables 0 to 3).
STUCK_MACRO ?= g_lane[2].u_lane.u_table.u_macro
STUCK_MACRO_INDEX ?= 3
STUCK_CLUSTER ?= 1
CLUSTER_RESET_CUT ?= g_flow\[0\].u_buffer.count_q\[0\]*
TOP_RESET_CUT ?= u_reorder.tail_q\[0\]*

# From release 1.2 a BIST pass clears DISPATCH_ENABLE, and the top's BIST check asks for
# that. Its bad input is a copy of the release's own top netlist in which the register's
# data logic reads the BIST pass tied low.
MBIST_DISPATCH_CLEAR ?= 1
DISPATCH_KEPT_NETLIST := $(NETSIM_BUILD)/cases/top_dispatch_kept/rxe_top.v
dispatch_bad_netlist := $(DISPATCH_KEPT_NETLIST)

# CLOCK GATES
# From release 4.0 the cluster's holding registers sit behind clock gates. The scan check
# must also refuse a word gate with its test enable tied low, and the four-state check a word
# gate enabled from a flop of another word, which has no reset.
GATED_CLUSTER := $(filter 4.0,$(RELEASE))
SCAN_BAD_GATE ?= g_flow[0].u_buffer.g_word[12].u_gate.u_cell
XPROP_BAD_GATE ?= g_flow[0].u_buffer.g_word[0].u_gate.u_cell
XPROP_BAD_SOURCE ?= g_flow[1].u_buffer.g_word[0].u_gate.u_cell
gate_edit = $(TCLSH) scripts/netsim/gate_edit.tcl
grep_literal = $(subst .,\.,$(subst [,\[,$(subst ],\],$(1))))

comma := ,
scan_shift = $(TCLSH) scripts/scan_shift/scan_shift.tcl --sim $(NETSIM)
four_state = $(TCLSH) scripts/four_state/four_state.tcl --sim $(NETSIM)
mbist_netlist = $(TCLSH) scripts/mbist_netlist/mbist_netlist.tcl --sim $(NETSIM)
top_netlists = --netlists $(TOP_NETLIST) --netlists $(TOP_CLUSTER_NETLIST)

# The check must exit non-zero and report the failure named by the pattern. A check that
# cannot run fails too, but without that report, so it does not count as a refusal.
define refused
	@mkdir -p $(dir $(3))
	@status=0; $(1) > $(3) 2>&1 || status=$$?; cat $(3); \
	if [ $$status -ne 0 ] && grep -q -e '$(2)' $(3); then echo "bad input refused, as it must be"; \
	else echo "bad input not refused"; exit 1; fi
endef

.PHONY: check-netsim-cluster check-scan-cluster check-xprop-cluster check-mbist-cluster \
  check-netsim-cluster-bad check-scan-cluster-bad check-xprop-cluster-bad check-mbist-cluster-bad \
  check-scan-cluster-gate-bad check-xprop-cluster-gate-bad \
  check-netsim-top check-scan-top check-xprop-top check-mbist-top \
  check-netsim-top-bad check-scan-top-bad check-xprop-top-bad check-mbist-top-bad \
  check-mbist-top-dispatch-bad

# CLUSTER
check-netsim-cluster: check-scan-cluster check-xprop-cluster check-mbist-cluster

check-scan-cluster:
	$(scan_shift) --work $(NETSIM_BUILD)/cluster/scan --top rxe_cluster --netlists $(CLUSTER_NETLIST) \
	  --expect "$(CLUSTER_SCAN_LENGTHS)"

check-xprop-cluster:
	$(four_state) --work $(NETSIM_BUILD)/cluster/four_state --top rxe_cluster --netlists $(CLUSTER_NETLIST)

check-mbist-cluster:
	$(mbist_netlist) --work $(NETSIM_BUILD)/cluster/mbist --top rxe_cluster --netlists $(CLUSTER_NETLIST)

# CLUSTER BAD INPUTS
check-netsim-cluster-bad: check-scan-cluster-bad check-xprop-cluster-bad check-mbist-cluster-bad

check-scan-cluster-bad: $(if $(GATED_CLUSTER),check-scan-cluster-gate-bad)
	$(TCLSH) tests/cases/scan_break.tcl $(CLUSTER_NETLIST) $(NETSIM_BUILD)/cases/scan_link/rxe_cluster.v rxe_cluster link 1
	$(call refused,$(scan_shift) --work $(NETSIM_BUILD)/cases/scan_link/run --top rxe_cluster \
	  --netlists $(NETSIM_BUILD)/cases/scan_link/rxe_cluster.v,pattern lost,$(NETSIM_BUILD)/cases/scan_link.log)
	$(TCLSH) tests/cases/scan_break.tcl $(CLUSTER_NETLIST) $(NETSIM_BUILD)/cases/scan_enable/rxe_cluster.v rxe_cluster enable 0
	$(call refused,$(scan_shift) --work $(NETSIM_BUILD)/cases/scan_enable/run --top rxe_cluster \
	  --netlists $(NETSIM_BUILD)/cases/scan_enable/rxe_cluster.v,pattern lost,$(NETSIM_BUILD)/cases/scan_enable.log)

check-xprop-cluster-bad: $(if $(GATED_CLUSTER),check-xprop-cluster-gate-bad)
	$(TCLSH) tests/cases/reset_cut.tcl $(CLUSTER_NETLIST) $(NETSIM_BUILD)/cases/reset_cut/rxe_cluster.v '$(CLUSTER_RESET_CUT)'
	$(call refused,$(four_state) --work $(NETSIM_BUILD)/cases/reset_cut/run --top rxe_cluster \
	  --netlists $(NETSIM_BUILD)/cases/reset_cut/rxe_cluster.v,unknown at,$(NETSIM_BUILD)/cases/reset_cut.log)

check-scan-cluster-gate-bad:
	$(gate_edit) $(CLUSTER_NETLIST) $(NETSIM_BUILD)/cases/scan_gate/rxe_cluster.v rxe_cluster '$(SCAN_BAD_GATE)' SCE 0
	$(call refused,$(scan_shift) --work $(NETSIM_BUILD)/cases/scan_gate/run --top rxe_cluster \
	  --netlists $(NETSIM_BUILD)/cases/scan_gate/rxe_cluster.v,gate $(call grep_literal,$(SCAN_BAD_GATE)): open on,$(NETSIM_BUILD)/cases/scan_gate.log)

check-xprop-cluster-gate-bad:
	$(gate_edit) $(CLUSTER_NETLIST) $(NETSIM_BUILD)/cases/gate_unknown/rxe_cluster.v rxe_cluster '$(XPROP_BAD_GATE)' GATE \
	  'behind:$(XPROP_BAD_SOURCE)'
	$(call refused,$(four_state) --work $(NETSIM_BUILD)/cases/gate_unknown/run --top rxe_cluster \
	  --netlists $(NETSIM_BUILD)/cases/gate_unknown/rxe_cluster.v,gate $(call grep_literal,$(XPROP_BAD_GATE)) unknown at,$(NETSIM_BUILD)/cases/gate_unknown.log)

# The pass must fail on the stuck bit, and name the macro when it is expected.
check-mbist-cluster-bad:
	$(TCLSH) tests/cases/mbist_stuck_bit.tcl $(CLUSTER_NETLIST) $(NETSIM_BUILD)/cases/mbist_stuck/rxe_cluster.v \
	  $(NETSIM_BUILD)/cases/mbist_stuck/stuck_model.v '$(STUCK_MACRO)' 37 1
	$(call refused,$(mbist_netlist) --work $(NETSIM_BUILD)/cases/mbist_stuck/run --top rxe_cluster \
	  --netlists $(NETSIM_BUILD)/cases/mbist_stuck/rxe_cluster.v --models $(NETSIM_BUILD)/cases/mbist_stuck/stuck_model.v,mbist_fail 1$(comma) 0 expected,$(NETSIM_BUILD)/cases/mbist_stuck.log)
	$(mbist_netlist) --work $(NETSIM_BUILD)/cases/mbist_stuck/named --top rxe_cluster \
	  --netlists $(NETSIM_BUILD)/cases/mbist_stuck/rxe_cluster.v --models $(NETSIM_BUILD)/cases/mbist_stuck/stuck_model.v \
	  --fail_macro $(STUCK_MACRO_INDEX)

# TOP
check-netsim-top: check-scan-top check-xprop-top check-mbist-top

check-scan-top:
	@test $(words $(TOP_SCAN_LENGTHS)) -eq 8 -a $(words $(CLUSTER_SCAN_LENGTHS)) -eq 2 \
	  || { echo "no chain lengths of the top in $(RELEASE_SCAN_LOG) or of the cluster in $(CLUSTER_SCAN_LOG)"; exit 1; }
	$(scan_shift) --work $(NETSIM_BUILD)/top/scan --top rxe_top $(top_netlists) --expect "$(TOP_SCAN_LENGTHS)"

# From release 1.2 the ports stay closed until DISPATCH_ENABLE is written, so the run writes
# it first and lasts long enough for the ports to open.
FOUR_STATE_TOP_OPTIONS = $(if $(filter 1,$(MBIST_DISPATCH_CLEAR)),--dispatch_enable 15 --run_cycles 400)

check-xprop-top:
	$(four_state) --work $(NETSIM_BUILD)/top/four_state --top rxe_top $(top_netlists) $(FOUR_STATE_TOP_OPTIONS)

check-mbist-top:
	$(mbist_netlist) --work $(NETSIM_BUILD)/top/mbist --top rxe_top $(top_netlists) \
	  --dispatch_clear $(MBIST_DISPATCH_CLEAR)

# TOP BAD INPUTS
check-netsim-top-bad: check-scan-top-bad check-xprop-top-bad check-mbist-top-bad \
  $(if $(filter 1,$(MBIST_DISPATCH_CLEAR)),check-mbist-top-dispatch-bad)

check-scan-top-bad:
	$(TCLSH) tests/cases/scan_break.tcl $(TOP_NETLIST) $(NETSIM_BUILD)/cases/top_scan_link/rxe_top.v rxe_top link 5 \
	  $(TOP_CLUSTER_NETLIST)
	$(call refused,$(scan_shift) --work $(NETSIM_BUILD)/cases/top_scan_link/run --top rxe_top \
	  --netlists $(NETSIM_BUILD)/cases/top_scan_link/rxe_top.v --netlists $(TOP_CLUSTER_NETLIST),pattern lost,$(NETSIM_BUILD)/cases/top_scan_link.log)

check-xprop-top-bad:
	$(TCLSH) tests/cases/reset_cut.tcl $(TOP_NETLIST) $(NETSIM_BUILD)/cases/top_reset_cut/rxe_top.v '$(TOP_RESET_CUT)'
	$(call refused,$(four_state) --work $(NETSIM_BUILD)/cases/top_reset_cut/run --top rxe_top \
	  --netlists $(NETSIM_BUILD)/cases/top_reset_cut/rxe_top.v --netlists $(TOP_CLUSTER_NETLIST) $(FOUR_STATE_TOP_OPTIONS),unknown at,$(NETSIM_BUILD)/cases/top_reset_cut.log)

# One cluster gets a copy of the cluster netlist with the stuck macro, so that the top's
# STATUS must name that cluster alone.
check-mbist-top-bad:
	$(TCLSH) tests/cases/block_copy.tcl $(TOP_NETLIST) $(NETSIM_BUILD)/cases/top_mbist_stuck/rxe_top.v \
	  $(TOP_CLUSTER_NETLIST) $(NETSIM_BUILD)/cases/top_mbist_stuck/rxe_cluster_copy.v u_cluster$(STUCK_CLUSTER)
	$(TCLSH) tests/cases/mbist_stuck_bit.tcl $(NETSIM_BUILD)/cases/top_mbist_stuck/rxe_cluster_copy.v \
	  $(NETSIM_BUILD)/cases/top_mbist_stuck/rxe_cluster_copy.v $(NETSIM_BUILD)/cases/top_mbist_stuck/stuck_model.v \
	  '$(STUCK_MACRO)' 37 1
	$(call refused,$(mbist_netlist) --work $(NETSIM_BUILD)/cases/top_mbist_stuck/run --top rxe_top \
	  --netlists $(NETSIM_BUILD)/cases/top_mbist_stuck/rxe_top.v --netlists $(TOP_CLUSTER_NETLIST) \
	  --netlists $(NETSIM_BUILD)/cases/top_mbist_stuck/rxe_cluster_copy.v \
	  --models $(NETSIM_BUILD)/cases/top_mbist_stuck/stuck_model.v,mbist_fail 1$(comma) 0 expected,$(NETSIM_BUILD)/cases/top_mbist_stuck.log)
	$(mbist_netlist) --work $(NETSIM_BUILD)/cases/top_mbist_stuck/named --top rxe_top \
	  --netlists $(NETSIM_BUILD)/cases/top_mbist_stuck/rxe_top.v --netlists $(TOP_CLUSTER_NETLIST) \
	  --netlists $(NETSIM_BUILD)/cases/top_mbist_stuck/rxe_cluster_copy.v \
	  --models $(NETSIM_BUILD)/cases/top_mbist_stuck/stuck_model.v \
	  --fail_cluster $(STUCK_CLUSTER) --fail_macro $(STUCK_MACRO_INDEX)

# Both passes must be seen to keep the written value.
check-mbist-top-dispatch-bad:
	$(if $(DISPATCH_KEPT_NETLIST),$(TCLSH) tests/cases/dispatch_kept.tcl $(TOP_NETLIST) $(DISPATCH_KEPT_NETLIST) \
	  'u_ring_head.dispatch_enable_q*' 'u_bist_sequencer.pass_q*')
	$(call refused,$(mbist_netlist) --work $(NETSIM_BUILD)/cases/top_dispatch_kept/run --top rxe_top \
	  --netlists $(dispatch_bad_netlist) --netlists $(TOP_CLUSTER_NETLIST) --dispatch_clear 1,DISPATCH_ENABLE 0x5 after the ended pass$(comma) 0x0 expected,$(NETSIM_BUILD)/cases/top_dispatch_kept.log)
	@grep -q 'DISPATCH_ENABLE 0xa after the stopped pass, 0x0 expected' $(NETSIM_BUILD)/cases/top_dispatch_kept.log \
	  || { echo "the stopped pass was not refused"; exit 1; }
