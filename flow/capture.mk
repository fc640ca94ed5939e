# CAPTURE THROUGH THE CLOCK GATES
# Release 4.0's cluster netlist is loaded by scan so that one capture clock must write a
# chosen bank through its clock gate, and every bank is read back by scan. A case names
# the bank as word:FLOW:WORD, head:FLOW:WORD (the head loaded from that word),
# segment:FLOW:SLOT, access (the access register, from the ring node's holding register)
# or verdict:FLOW:SLOT (the verdict registers, with the tag of that flow's slot). Each case
# has a bad input of its own: a copy of the netlist with that bank's gate enable tied low,
# on which the case must fail.
capture = $(TCLSH) scripts/capture/capture.tcl --sim $(NETSIM)
CAPTURE_BUILD := $(NETSIM_BUILD)/capture
CAPTURE_CASES ?= word:0:0 word:0:12 word:0:23 word:1:0 word:1:12 word:1:23 head:0:7 head:1:18 \
  segment:0:1 segment:1:0 access verdict:0:1 verdict:1:0

capture_field = $(word $(2),$(subst :, ,$(1)))
capture_buffer_gate = g_flow[$(call capture_field,$(1),2)].u_buffer.$(if $(filter head,$(call capture_field,$(1),1)),u_head_gate,g_$(call capture_field,$(1),1)[$(call capture_field,$(1),3)].u_gate).u_cell
capture_gate = $(if $(filter access,$(1)),u_access_gate.u_cell,$(if $(filter verdict,$(call capture_field,$(1),1)),u_verdict_builder.u_gate.u_cell,$(call capture_buffer_gate,$(1))))
capture_stuck = $(CAPTURE_BUILD)/stuck_$(subst :,_,$(1))

define capture_stuck_case
	$(gate_edit) $(CLUSTER_NETLIST) $(call capture_stuck,$(1))/rxe_cluster.v rxe_cluster '$(call capture_gate,$(1))' GATE 0
	$(call refused,$(capture) --work $(call capture_stuck,$(1))/run --netlists $(call capture_stuck,$(1))/rxe_cluster.v \
	  --cases "$(CAPTURE_CASES)",case $(1): bank of $(call grep_literal,$(call capture_gate,$(1))) not written,$(call capture_stuck,$(1)).log)

endef

# SURVIVORS OF THE ENABLE MUTANTS
# Each survivor listed in the mutant run of the build's enables is made as an edit of the
# netlist, which the capture check (or, for a test enable tied low, the scan shift check)
# must refuse. Tying a test enable to test_mode opens the gate in capture, where test_mode
# is high. The word and head enables are rebuilt from added cells, and the copies that
# rebuild the RTL's own enables the same way must pass, so that a refusal comes from the
# dropped term alone.
CAPTURE_SURVIVORS := $(CAPTURE_BUILD)/survivors
CAPTURE_SURVIVOR_NAMES := word_strobe_dropped head_gate_free_only access_gate_open verdict_gate_open \
  buffer_test_enable_test_mode access_test_enable_test_mode verdict_test_enable_test_mode word_test_enable_tied_low
enable_edit = $(TCLSH) tests/cases/gate_enable_edit.tcl
survivor_netlist = $(CAPTURE_SURVIVORS)/$(1)/rxe_cluster.v
survivor_edit = $(gate_edit) $(CLUSTER_NETLIST) $(call survivor_netlist,$(1)) rxe_cluster
survivor_enable_edit = $(enable_edit) $(CLUSTER_NETLIST) $(call survivor_netlist,$(1)) rxe_cluster
buffer_gates = group:word$(comma)head$(comma)segment

# Banks that a survivor must be seen to change, and the word gates shut in the shift
behind_word = g_flow\[[01]\]\.u_buffer\.g_word\[
behind_head = g_flow\[[01]\]\.u_buffer\.u_head_gate\.u_cell
behind_buffer = g_flow\[[01]\]\.u_buffer\.
behind_access = u_access_gate\.u_cell
behind_verdict = u_verdict_builder\.u_gate\.u_cell
word_shut = ^FAIL: gate g_flow\[[01]\]\.u_buffer\.g_word\[[0-9]*\]\.u_gate\.u_cell: open on [0-9]* of

# Name, edit, bank pattern, what the edit does
define capture_survivor
	@echo "survivor $(1): $(4)"
	$(2)
	$(call refused,$(capture) --work $(CAPTURE_SURVIVORS)/$(1)/run --netlists $(call survivor_netlist,$(1)) \
	  --cases "$(CAPTURE_CASES)",other banks changed .*behind $(3),$(CAPTURE_SURVIVORS)/$(1).log)
	@echo "survivor $(1): refused by the capture check"

endef

# Name, edit: a copy that must pass
define capture_control
	$(2)
	$(capture) --work $(CAPTURE_SURVIVORS)/$(1)/run --netlists $(call survivor_netlist,$(1)) --cases "$(CAPTURE_CASES)"

endef

.PHONY: capture-gates capture-gates-bad capture-survivors

capture-gates:
	$(capture) --work $(CAPTURE_BUILD)/run --netlists $(CLUSTER_NETLIST) --cases "$(CAPTURE_CASES)"

capture-gates-bad:
	$(foreach case,$(CAPTURE_CASES),$(call capture_stuck_case,$(case)))

capture-survivors:
	@$(PYTHON) -c "import json, sys; listed = sorted(m['name'] for m in json.load(open(sys.argv[1])) if 'survives' in m); \
	  made = sorted(sys.argv[2:]); sys.exit(0 if listed == made else 'survivors listed: %s; made: %s' % (listed, made))" \
	  scripts/eco_mutants/lp_mutants.json $(CAPTURE_SURVIVOR_NAMES)
	$(call capture_control,pointer_write,$(call survivor_enable_edit,pointer_write) pointer_write)
	$(call capture_control,free_load,$(call survivor_enable_edit,free_load) free_load)
	$(call capture_control,test_enable_scan_en,$(call survivor_edit,test_enable_scan_en) $(buffer_gates)$(comma)access$(comma)verdict SCE net:scan_en)
	$(call capture_survivor,word_strobe_dropped,$(call survivor_enable_edit,word_strobe_dropped) pointer,$(behind_word),GATE of each word gate from its write pointer decode alone)
	$(call capture_survivor,head_gate_free_only,$(call survivor_enable_edit,head_gate_free_only) free,$(behind_head),GATE of each head gate from !head_valid_q || head_done alone)
	$(call capture_survivor,access_gate_open,$(call survivor_edit,access_gate_open) u_access_gate.u_cell GATE 1,$(behind_access),GATE of the access gate tied high)
	$(call capture_survivor,verdict_gate_open,$(call survivor_edit,verdict_gate_open) u_verdict_builder.u_gate.u_cell GATE 1,$(behind_verdict),GATE of the verdict gate tied high)
	$(call capture_survivor,buffer_test_enable_test_mode,$(call survivor_edit,buffer_test_enable_test_mode) $(buffer_gates) SCE net:test_mode,$(behind_buffer),SCE of the word and head and segment gates on test_mode)
	$(call capture_survivor,access_test_enable_test_mode,$(call survivor_edit,access_test_enable_test_mode) u_access_gate.u_cell SCE net:test_mode,$(behind_access),SCE of the access gate on test_mode)
	$(call capture_survivor,verdict_test_enable_test_mode,$(call survivor_edit,verdict_test_enable_test_mode) u_verdict_builder.u_gate.u_cell SCE net:test_mode,$(behind_verdict),SCE of the verdict gate on test_mode)
	@echo "survivor word_test_enable_tied_low: SCE of every word gate tied low"
	$(call survivor_edit,word_test_enable_tied_low) group:word SCE 0
	$(call refused,$(scan_shift) --work $(CAPTURE_SURVIVORS)/word_test_enable_tied_low/run --top rxe_cluster \
	  --netlists $(call survivor_netlist,word_test_enable_tied_low),$(word_shut),$(CAPTURE_SURVIVORS)/word_test_enable_tied_low.log)
	@shut=$$(grep -c -e '$(word_shut)' $(CAPTURE_SURVIVORS)/word_test_enable_tied_low.log); \
	  echo "survivor word_test_enable_tied_low: refused by the scan shift check, $$shut word gates reported shut on shift edges"; \
	  test $$shut -eq 48
	@echo "capture-survivors: all $(words $(CAPTURE_SURVIVOR_NAMES)) listed survivors made as netlist edits and refused"
