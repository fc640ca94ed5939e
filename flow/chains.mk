# SCAN CHAIN DESCRIPTIONS
# Both levels' chains from their final netlists into build/chains/RELEASE, the top's with
# the flops inside every cluster copy. Another build calls the same rules with its own
# netlists and output folder.
CHAINS_OUT ?= $(BUILD)/chains/$(RELEASE)
CHAINS_CLUSTER_NETLIST ?= $(CLUSTER_FINAL).v
CHAINS_TOP_NETLIST ?= $(RELEASE_TOP).v
CHAINS_SHIFT := $(CHAINS_OUT)/shift
CHAINS_BAD := $(CHAINS_OUT)/bad

scan_chains = $(TCLSH) scripts/views/scan_chains.tcl
check_chains = $(PYTHON) scripts/views/check_chains.py
chains_top_netlists = --netlists $(CHAINS_TOP_NETLIST) --netlists $(CHAINS_CLUSTER_NETLIST)

.PHONY: scan-chains check-scan-chains check-scan-chains-bad

# The netlists are no prerequisites, as in the netlist checks, so that writing a
# description never starts a layout stage. The descriptions are written on every call.
scan-chains:
	$(scan_chains) --top rxe_cluster --netlists $(CHAINS_CLUSTER_NETLIST) --out $(CHAINS_OUT)/rxe_cluster.chains
	$(scan_chains) --top rxe_top $(chains_top_netlists) --out $(CHAINS_OUT)/rxe_top.chains

# CHECK
# The scan shift bench runs on the same netlists, and each chain's length and polarity at
# scan_out must match its description. A shift that fails is reported by the comparison.
define chains_check
	@mkdir -p $(CHAINS_SHIFT)
	@$(scan_shift) --work $(CHAINS_SHIFT)/$(1) --top $(1) $(2) > $(CHAINS_SHIFT)/$(1).log 2>&1 \
	  || tail -20 $(CHAINS_SHIFT)/$(1).log
	$(check_chains) --level $(1) --chains $(CHAINS_OUT)/$(1).chains --shift $(CHAINS_SHIFT)/$(1).log
endef

check-scan-chains: scan-chains
	$(call chains_check,rxe_cluster,--netlists $(CHAINS_CLUSTER_NETLIST))
	$(call chains_check,rxe_top,$(chains_top_netlists))

# BAD INPUTS
# Descriptions with one inversion or one flop dropped, each rewritten to agree with
# itself so that only the shift can refuse it, are held to the shift logs of the check.
# The top's dropped inversion is the first of its chain. A netlist with a scan link tied low
# gets no description.
CHAINS_BAD_CLUSTER_INVERSION ?= $(if $(filter 4.0,$(RELEASE)),1,0)
# Release 3.0's cluster chains have no inversion, so one that the netlist lacks is described.
CHAINS_BAD_CLUSTER_EDIT ?= $(if $(filter 3.0,$(RELEASE)),add-inversion,drop-inversion)
CHAINS_BAD_CLUSTER_FLOP ?= 1
CHAINS_BAD_TOP_INVERSION ?= 1
CHAINS_BAD_TOP_AFTER ?=
# The derivative's top chain 1 has no inversion in its layout of run r41, so one that the
# netlist lacks is described there too.
CHAINS_BAD_TOP_EDIT ?= $(if $(filter 3.0,$(RELEASE)),add-inversion $(CHAINS_BAD_TOP_INVERSION),\
  drop-inversion $(CHAINS_BAD_TOP_INVERSION) '$(CHAINS_BAD_TOP_AFTER)')
CHAINS_BAD_TOP_FLOP ?= 0
CHAINS_BAD_LINK ?= 5

define chains_refused
	@mkdir -p $(CHAINS_BAD)
	$(PYTHON) tests/cases/chains_edit.py $(CHAINS_OUT)/$(1).chains $(CHAINS_BAD)/$(1)_$(2).chains $(3)
	$(call refused,$(check_chains) --level $(1) --chains $(CHAINS_BAD)/$(1)_$(2).chains --shift $(CHAINS_SHIFT)/$(1).log,$(4),$(CHAINS_BAD)/$(1)_$(2).log)
endef

check-scan-chains-bad: check-scan-chains tests/cases/chains_edit.py tests/cases/scan_break.tcl
	$(call chains_refused,rxe_cluster,inversion,$(CHAINS_BAD_CLUSTER_EDIT) $(CHAINS_BAD_CLUSTER_INVERSION),^FAIL: chain $(CHAINS_BAD_CLUSTER_INVERSION): [a-z]* at scan_out described)
	$(call chains_refused,rxe_cluster,flop,drop-flop $(CHAINS_BAD_CLUSTER_FLOP),^FAIL: chain $(CHAINS_BAD_CLUSTER_FLOP): [0-9]* flops described)
	$(call chains_refused,rxe_top,inversion,$(CHAINS_BAD_TOP_EDIT),^FAIL: chain $(CHAINS_BAD_TOP_INVERSION): [a-z]* at scan_out described)
	$(call chains_refused,rxe_top,flop,drop-flop $(CHAINS_BAD_TOP_FLOP),^FAIL: chain $(CHAINS_BAD_TOP_FLOP): [0-9]* flops described)
	$(TCLSH) tests/cases/scan_break.tcl $(CHAINS_TOP_NETLIST) $(CHAINS_BAD)/rxe_top_link.v rxe_top link $(CHAINS_BAD_LINK) \
	  $(CHAINS_CLUSTER_NETLIST)
	$(call refused,$(scan_chains) --top rxe_top --netlists $(CHAINS_BAD)/rxe_top_link.v --netlists $(CHAINS_CLUSTER_NETLIST) \
	  --out $(CHAINS_BAD)/rxe_top_link.chains,^FAIL: chain $(CHAINS_BAD_LINK): .* constant,$(CHAINS_BAD)/rxe_top_link.log)
