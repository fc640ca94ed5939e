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

# Each stuck copy is a target of its own, so that make -j runs them side by side.
capture_stuck_targets := $(foreach case,$(CAPTURE_CASES),capture-stuck-$(subst :,-,$(case)))

.PHONY: capture-gates capture-gates-bad capture-survivors $(capture_stuck_targets)

capture-gates:
	$(capture) --work $(CAPTURE_BUILD)/run --netlists $(CLUSTER_NETLIST) --cases "$(CAPTURE_CASES)"

capture-gates-bad: $(capture_stuck_targets)

$(capture_stuck_targets): capture-stuck-%:
	$(call capture_stuck_case,$(subst -,:,$*))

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

# SURVIVORS BUILT FROM THEIR RTL
# Each listed survivor is also built from its own RTL: the mutant's find and replace on a copy
# of the build's applied sources, then the build's synthesis, floorplan, power grid and
# placement with scan stitching, each in a build folder of its own. The unmutated copy is
# built the same way and must give the build's own placed netlist, on which the capture and
# scan shift checks pass, so that a refusal comes from the mutant.
SURVIVORS_BUILT := $(BUILD)/lp_survivors
SURVIVORS_CHECKS ?= $(SURVIVORS_BUILT)/checks
# The bad input reads this copy's netlist in place of every survivor's
SURVIVORS_READ_AS ?=

.PHONY: capture-survivors-built capture-survivors-built-bad

ifneq ($(RELEASE),4.0)
survivor_sources = $(PYTHON) scripts/capture/survivor_sources.py --mutants scripts/eco_mutants/lp_mutants.json
LP_CLUSTER_FILES := $(notdir $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/rxe_cluster_lp.json))
built_cluster = $(SURVIVORS_BUILT)/$(1)/cluster
built_netlist = $(call built_cluster,$(or $(SURVIVORS_READ_AS),$(1)))/4_place.v
built_make = $(MAKE) --no-print-directory RELEASE=4.0 BUILD=$(SURVIVORS_BUILT)/$(1) LP_SOURCES=$(SURVIVORS_BUILT)/$(1)/src \
  CLUSTER_RTL="$(addprefix $(SURVIVORS_BUILT)/$(1)/src/rtl/,$(LP_CLUSTER_FILES))" $(call built_cluster,$(1))/4_place.odb
# In the copy built from the RTL the word gates' outputs stay unknown through the shift, which
# the scan shift check counts as open edges, so it names no gate shut and the line required is
# that of the word group's unshifted flops.
word_unshifted = ^FAIL: gated word: [0-9]* of [0-9]* flops not shifted

# Name: sources and the layout stages up to the placed, scan-stitched netlist
define built_copy
	@$(survivor_sources) --sources $(LP_SRC) --name $(1) --out $(SURVIVORS_BUILT)/$(1)/src
	+@$(call built_make,$(1)) > $(SURVIVORS_BUILT)/$(1)/build.log 2>&1 || { tail -20 $(SURVIVORS_BUILT)/$(1)/build.log; exit 1; }
	@echo "copy $(1): $$(cat $(call built_cluster,$(1))/synth_count.txt)"
	@echo "copy $(1): $$(grep '^place: [0-9]* instances' $(call built_cluster,$(1))/4_place.log)"

endef

# Name, command, pattern of the failing line, check. The verdict holds the first line that the
# pattern finds in a failed run, or why the copy was not refused.
define built_verdict
	@status=0; $(2) > $(SURVIVORS_CHECKS)/$(1).log 2>&1 || status=$$?; \
	line=$$(grep -m 1 -e '$(3)' $(SURVIVORS_CHECKS)/$(1).log); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "refused: $$line"; \
	elif [ $$status -eq 0 ]; then echo "not refused: the check passed"; \
	else echo "not refused: the check failed (status $$status) without the expected line: $$(grep -m 1 '^FAIL' $(SURVIVORS_CHECKS)/$(1).log || tail -1 $(SURVIVORS_CHECKS)/$(1).log)"; \
	fi > $(SURVIVORS_CHECKS)/$(1).verdict
	@echo "survivor $(1), $(4): $$(cat $(SURVIVORS_CHECKS)/$(1).verdict)"

endef

# Name, bank pattern
built_capture = $(call built_verdict,$(1),$(capture) --work $(SURVIVORS_CHECKS)/$(1) --netlists $(call built_netlist,$(1)) \
  --cases "$(CAPTURE_CASES)",other banks changed .*behind $(2),capture check)

capture-survivors-built: $(LP_SRC)/applied
	@$(survivor_sources) --list | $(PYTHON) -c "import sys; listed = sorted(sys.stdin.read().split()); \
	  made = sorted(sys.argv[1:]); sys.exit(0 if listed == made else 'survivors listed: %s; checked: %s' % (listed, made))" \
	  $(CAPTURE_SURVIVOR_NAMES)
	+$(lp_make) $(LP_BUILD)/cluster/4_place.odb
	+$(lp_make) capture-gates check-scan-cluster
	$(call built_copy,unmutated)
	@cmp -s $(call built_cluster,unmutated)/4_place.v $(LP_BUILD)/cluster/4_place.v \
	  || { echo "capture-survivors-built: the unmutated copy's placed netlist differs from the build's"; exit 1; }
	@echo "copy unmutated: the same placed netlist as the build's"
	$(foreach name,$(CAPTURE_SURVIVOR_NAMES),$(call built_copy,$(name)))
	@rm -rf $(SURVIVORS_CHECKS)
	@mkdir -p $(SURVIVORS_CHECKS)
	$(call built_capture,word_strobe_dropped,$(behind_word))
	$(call built_capture,head_gate_free_only,$(behind_head))
	$(call built_capture,access_gate_open,$(behind_access))
	$(call built_capture,verdict_gate_open,$(behind_verdict))
	$(call built_capture,buffer_test_enable_test_mode,$(behind_buffer))
	$(call built_capture,access_test_enable_test_mode,$(behind_access))
	$(call built_capture,verdict_test_enable_test_mode,$(behind_verdict))
	$(call built_verdict,word_test_enable_tied_low,$(scan_shift) --work $(SURVIVORS_CHECKS)/word_test_enable_tied_low --top rxe_cluster \
	  --netlists $(call built_netlist,word_test_enable_tied_low) \
	  --expect "$$(sed -n 's/^scan: chains of \(.*\) flops$$/\1/p' $(dir $(call built_netlist,word_test_enable_tied_low))4_place.log | sed 's/ and / /g')",$(word_unshifted),scan shift check)
	@refused=0; for name in $(CAPTURE_SURVIVOR_NAMES); do \
	  grep -q '^refused: ' $(SURVIVORS_CHECKS)/$$name.verdict && refused=$$((refused + 1)); \
	done; \
	echo "capture-survivors-built: $$refused of $(words $(CAPTURE_SURVIVOR_NAMES)) survivors built from their RTL refused"; \
	test $$refused -eq $(words $(CAPTURE_SURVIVOR_NAMES)) || { echo "capture-survivors-built: a survivor was not refused"; exit 1; }

# The unmutated netlist read in place of every survivor must fail the target, with every
# survivor passing its check.
capture-survivors-built-bad: $(LP_SRC)/applied
	@mkdir -p $(SURVIVORS_BUILT)
	@if $(MAKE) --no-print-directory capture-survivors-built SURVIVORS_READ_AS=unmutated SURVIVORS_CHECKS=$(SURVIVORS_BUILT)/bad \
	  > $(SURVIVORS_BUILT)/bad.log 2>&1; then \
	  cat $(SURVIVORS_BUILT)/bad.log; echo "capture-survivors-built passed the unmutated netlist in place of every survivor"; exit 1; fi
	@grep -E '^(survivor|capture-survivors-built)' $(SURVIVORS_BUILT)/bad.log
	@grep -q '^capture-survivors-built: a survivor was not refused' $(SURVIVORS_BUILT)/bad.log \
	  && test $$(grep -c '^survivor .*: not refused: the check passed$$' $(SURVIVORS_BUILT)/bad.log) -eq $(words $(CAPTURE_SURVIVOR_NAMES)) \
	  || { echo "capture-survivors-built failed on the unmutated netlist without reporting each survivor as passed"; exit 1; }
	@echo "capture-survivors-built refused the unmutated netlist in place of every survivor, as it must"
endif
