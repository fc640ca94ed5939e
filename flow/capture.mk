# CAPTURE THROUGH THE CLOCK GATES
# Release 4.0's cluster netlist is loaded by scan so that one capture clock must write a
# chosen bank of a flow buffer through its clock gate, and every bank is read back by scan.
# A case names the bank as word:FLOW:WORD, head:FLOW:WORD (the head loaded from that word)
# or segment:FLOW:SLOT. Each case has a bad input of its own: a copy of the netlist with
# that bank's gate enable tied low, on which the case must fail.
capture = $(TCLSH) scripts/capture/capture.tcl --sim $(NETSIM)
CAPTURE_BUILD := $(NETSIM_BUILD)/capture
CAPTURE_CASES ?= word:0:0 word:0:12 word:0:23 word:1:0 word:1:12 word:1:23 head:0:7 head:1:18 \
  segment:0:1 segment:1:0

capture_field = $(word $(2),$(subst :, ,$(1)))
capture_gate = g_flow[$(call capture_field,$(1),2)].u_buffer.$(if $(filter head,$(call capture_field,$(1),1)),u_head_gate,g_$(call capture_field,$(1),1)[$(call capture_field,$(1),3)].u_gate).u_cell
capture_stuck = $(CAPTURE_BUILD)/stuck_$(subst :,_,$(1))

define capture_stuck_case
	$(gate_edit) $(CLUSTER_NETLIST) $(call capture_stuck,$(1))/rxe_cluster.v rxe_cluster '$(call capture_gate,$(1))' GATE 0
	$(call refused,$(capture) --work $(call capture_stuck,$(1))/run --netlists $(call capture_stuck,$(1))/rxe_cluster.v \
	  --cases "$(CAPTURE_CASES)",case $(1): bank of $(call grep_literal,$(call capture_gate,$(1))) not written,$(call capture_stuck,$(1)).log)

endef

.PHONY: capture-gates capture-gates-bad

capture-gates:
	$(capture) --work $(CAPTURE_BUILD)/run --netlists $(CLUSTER_NETLIST) --cases "$(CAPTURE_CASES)"

capture-gates-bad:
	$(foreach case,$(CAPTURE_CASES),$(call capture_stuck_case,$(case)))
