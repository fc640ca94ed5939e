# HAND-OFF VIEWS
# Both levels for chip integration, from their routed databases, into views/LEVEL under
# the release's build folder.
VIEWS := $(RELEASE_BUILD)/views
VIEW_LOGS := $(VIEWS)/logs
VIEW_CLUSTER := $(VIEWS)/rxe_cluster
VIEW_TOP := $(VIEWS)/rxe_top
VIEW_MODES := func scan_shift mbist
VIEW_CORNERS := slow typ fast
VIEW_THREADS ?= 2
VIEW_PNR = $(call PNR_AT,$(VIEW_THREADS))

# Final databases of both levels, each with its DEF, netlist and SPEF beside it. The top's
# is the one of the release.
VIEW_CLUSTER_FINAL := $(CLUSTER_FINAL)
VIEW_TOP_FINAL := $(RELEASE_TOP)

# Sign-off extracts with one rule set and times the slow corner with 12% more wire
# capacitance and the fast corner with 12% less. The SPEF views do the same.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1
SPEF_SCALE_fast := 0.88

view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v _physical.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).lib)))
VIEW_FILES := $(call view_files,rxe_cluster) $(call view_files,rxe_top)

# A Liberty view's stem is MODE_CORNER.
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(patsubst %_$(call view_corner,$(1)),%,$(1))

# From release 1.2 on, each level's scan chain description (flow/chains.mk) joins its views.
VIEW_CHAINS := $(if $(filter 1.2 2.0 3.0,$(RELEASE)),$(VIEW_CLUSTER)/rxe_cluster.chains $(VIEW_TOP)/rxe_top.chains)

.PHONY: views check-views check-views-bad pin-table
views: $(VIEW_FILES) $(VIEW_CHAINS)
	@echo "views: $(words $(VIEW_FILES) $(VIEW_CHAINS)) files in $(VIEWS)"

# SCAN CHAINS
$(VIEW_CLUSTER)/rxe_cluster.chains $(VIEW_TOP)/rxe_top.chains &: $(CLUSTER_FINAL).v $(RELEASE_TOP).v \
  scripts/views/scan_chains.tcl scripts/scan_shift/trace_chains.tcl
	$(MAKE) --no-print-directory scan-chains
	@mkdir -p $(VIEW_CLUSTER) $(VIEW_TOP)
	cp $(CHAINS_OUT)/rxe_cluster.chains $(VIEW_CLUSTER)/rxe_cluster.chains
	cp $(CHAINS_OUT)/rxe_top.chains $(VIEW_TOP)/rxe_top.chains


# GDS
$(VIEW_CLUSTER)/rxe_cluster.gds: $(CLUSTER)/rxe_cluster.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_TOP)/rxe_top.gds: $(RELEASE_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
define view_netlists
	@mkdir -p $(VIEWS)/$(1) $(VIEW_LOGS)
	FLOW_DIR=flow VIEW_ODB=$(2) VIEW_LEF=$(VIEWS)/$(1)/$(1).lef VIEW_NETLIST=$(VIEWS)/$(1)/$(1).v \
	  VIEW_PHYSICAL_NETLIST=$(VIEWS)/$(1)/$(1)_physical.v $(VIEW_PNR) flow/views/netlists.tcl \
	  > $(VIEW_LOGS)/$(1)_netlists.log 2>&1 || { tail -20 $(VIEW_LOGS)/$(1)_netlists.log; exit 1; }
endef

$(VIEW_CLUSTER)/rxe_cluster.lef $(VIEW_CLUSTER)/rxe_cluster.v $(VIEW_CLUSTER)/rxe_cluster_physical.v &: \
  $(VIEW_CLUSTER_FINAL).odb flow/views/netlists.tcl
	$(call view_netlists,rxe_cluster,$(VIEW_CLUSTER_FINAL).odb)

$(VIEW_TOP)/rxe_top.lef $(VIEW_TOP)/rxe_top.v $(VIEW_TOP)/rxe_top_physical.v &: \
  $(VIEW_TOP_FINAL).odb flow/views/netlists.tcl
	$(call view_netlists,rxe_top,$(VIEW_TOP_FINAL).odb)

# SPEF
$(VIEW_CLUSTER)/rxe_cluster_%.spef: $(VIEW_CLUSTER_FINAL).odb flow/views/scale_spef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/views/scale_spef.py $(VIEW_CLUSTER_FINAL).spef $(SPEF_SCALE_$*) $@

$(VIEW_TOP)/rxe_top_%.spef: $(VIEW_TOP_FINAL).odb flow/views/scale_spef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/views/scale_spef.py $(VIEW_TOP_FINAL).spef $(SPEF_SCALE_$*) $@

# LIBERTY
# One session for each mode and corner, since with several corners loaded the fast view
# takes the slow corner's delays. The top's view holds the cluster's view of the same mode
# and corner.
define view_timing
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=flow VIEW_LEVEL=$(1) VIEW_MODE=$(call view_mode,$(2)) VIEW_CORNER=$(call view_corner,$(2)) \
	  VIEW_ODB=$(3) VIEW_SDC=constraints/$(1)$(GRADE_SUFFIX)/$(call view_mode,$(2)).sdc \
	  VIEW_SPEF=$(VIEWS)/$(1)/$(1)_$(call view_corner,$(2)).spef VIEW_LIB=$(or $(5),$@) $(4) \
	  $(VIEW_PNR) flow/views/timing_view.tcl > $(VIEW_LOGS)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/$(1)_$(2).log; exit 1; }
	@grep '^views: $(1) ' $(VIEW_LOGS)/$(1)_$(2).log
endef

# The cluster's view is written with node_id free and once for each node number, and the
# ring pins whose arcs depend on the number get one set of arcs for each.
VIEW_WORK := $(VIEWS)/work

$(VIEW_CLUSTER)/rxe_cluster_%.lib: $(VIEW_CLUSTER_FINAL).odb $(foreach corner,$(VIEW_CORNERS),$(VIEW_CLUSTER)/rxe_cluster_$(corner).spef) \
  $(CLUSTER_MODE_SDC) flow/views/timing_view.tcl flow/views/node_arcs.py
	@mkdir -p $(VIEW_WORK)
	rm -f $(VIEW_WORK)/rxe_cluster_$*_node_*.lib
	$(call view_timing,rxe_cluster,$*,$(VIEW_CLUSTER_FINAL).odb,VIEW_NODE_MODELS=$(VIEW_WORK)/rxe_cluster_$*_node,$(VIEW_WORK)/rxe_cluster_$*_free.lib)
	$(PYTHON) flow/views/node_arcs.py --free $(VIEW_WORK)/rxe_cluster_$*_free.lib --nodes $(VIEW_WORK)/rxe_cluster_$*_node -o $@

$(VIEW_TOP)/rxe_top_%.lib: $(VIEW_CLUSTER)/rxe_cluster_%.lib $(VIEW_TOP_FINAL).odb \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP)/rxe_top_$(corner).spef) $(TOP_MODE_SDC) flow/views/timing_view.tcl
	$(call view_timing,rxe_top,$*,$(VIEW_TOP_FINAL).odb,VIEW_BLOCK_LIB=$<)

# CONSTRAINTS
# Each mode as read at the slow corner, whole, with its port delays counted from a named
# register's clock pin.
define view_constraints
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=flow VIEW_ODB=$(3) VIEW_SDC=constraints/$(1)$(GRADE_SUFFIX)/$(2).sdc VIEW_SPEF=$(VIEWS)/$(1)/$(1)_slow.spef \
	  VIEW_SDC_OUT=$@ $(4) $(VIEW_PNR) flow/views/constraints.tcl > $(VIEW_LOGS)/$(1)_$(2)_sdc.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/$(1)_$(2)_sdc.log; exit 1; }
endef

$(VIEW_CLUSTER)/rxe_cluster_%.sdc: $(VIEW_CLUSTER_FINAL).odb $(VIEW_CLUSTER)/rxe_cluster_slow.spef $(CLUSTER_MODE_SDC) \
  flow/views/constraints.tcl
	$(call view_constraints,rxe_cluster,$*,$(VIEW_CLUSTER_FINAL).odb)

$(VIEW_TOP)/rxe_top_%.sdc: $(VIEW_CLUSTER)/rxe_cluster_%_slow.lib $(VIEW_TOP_FINAL).odb $(VIEW_TOP)/rxe_top_slow.spef \
  $(TOP_MODE_SDC) flow/views/constraints.tcl
	$(call view_constraints,rxe_top,$*,$(VIEW_TOP_FINAL).odb,VIEW_BLOCK_LIB=$<)

# PIN TABLES
# The integration notes' pin tables are written from the abstracts.
# Releases 3.0 and 4.0 have tables of their own, between markers named s64 and lp.
VIEW_PIN_MARKER := $(if $(filter 3.0,$(RELEASE)),--marker s64)$(if $(filter 4.0,$(RELEASE)),--marker lp)

pin-table: $(VIEW_TOP)/rxe_top.lef $(VIEW_CLUSTER)/rxe_cluster.lef scripts/views/pin_table.py
	$(PYTHON) scripts/views/pin_table.py --lef $(VIEW_TOP)/rxe_top.lef $(VIEW_CLUSTER)/rxe_cluster.lef --doc doc/integration.rst \
	  $(VIEW_PIN_MARKER)

# CHECKS
# The views are read back as an integrator reads them, and the top timed with the cluster's
# views must agree with flat timing of both netlists. A view may read more slack than flat
# timing by VIEW_OPTIMISM at most, and less by VIEW_PESSIMISM at most.
VIEW_CHECK := $(VIEWS)/check
VIEW_REFERENCE := $(VIEW_CHECK)/reference
VIEW_OPTIMISM := 0.05
VIEW_PESSIMISM := 0.25

# wake crosses from the ring clock into the top's core clock under a bound that ignores
# clock latency. The view's arc holds the cluster's ring clock latency, which the bound
# would leave out, so there only optimism is judged.
VIEW_CROSSINGS := wake:func,mbist

VIEW_PIN_CHECK := --check $(VIEW_PIN_MARKER)

view_scenes := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_REFERENCE_FILES := $(foreach scene,$(view_scenes),$(VIEW_REFERENCE)/flat_$(scene).tsv $(VIEW_REFERENCE)/cluster_$(scene).tsv)
VIEW_REFERENCE_INPUTS := $(VIEW_TOP)/rxe_top_physical.v $(VIEW_CLUSTER)/rxe_cluster_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP)/rxe_top_$(corner).spef $(VIEW_CLUSTER)/rxe_cluster_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_CLUSTER)/rxe_cluster_$(mode).sdc) scripts/views/timing.tcl
view_check = PNR="$(VIEW_PNR)" PYTHON=$(PYTHON) FLOW_DIR=flow VIEW_MODES="$(VIEW_MODES)" VIEW_CORNERS="$(VIEW_CORNERS)" \
  VIEW_OPTIMISM=$(VIEW_OPTIMISM) VIEW_PESSIMISM=$(VIEW_PESSIMISM) VIEW_CROSSINGS="$(VIEW_CROSSINGS)" \
  PIN_TABLE_CHECK="$(VIEW_PIN_CHECK)" CLUSTER_DEF=$(VIEW_CLUSTER_FINAL).def TOP_DEF=$(VIEW_TOP_FINAL).def bash scripts/views/check.sh

# Reference: both netlists flat, and the cluster alone between its registers, each in a
# session of one mode and one corner. Flat timing reads the top's own constraints, which
# find the clock muxes of every cluster copy by query; the written constraints of the top
# hold only its own.
define view_reference
	@mkdir -p $(VIEW_REFERENCE)
	FLOW_DIR=flow CHECK_METHOD=$(1) CHECK_CORNER=$(call view_corner,$(2)) CHECK_OUT=$@ \
	  TOP_NETLIST=$(VIEW_TOP)/rxe_top_physical.v TOP_SPEF=$(VIEW_TOP)/rxe_top_$(call view_corner,$(2)).spef \
	  TOP_SDC=$(TOP_CONSTRAINTS)/$(call view_mode,$(2)).sdc CLUSTER_NETLIST=$(VIEW_CLUSTER)/rxe_cluster_physical.v \
	  CLUSTER_SPEF=$(VIEW_CLUSTER)/rxe_cluster_$(call view_corner,$(2)).spef \
	  CLUSTER_SDC=$(VIEW_CLUSTER)/rxe_cluster_$(call view_mode,$(2)).sdc \
	  $(VIEW_PNR) scripts/views/timing.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
endef

$(VIEW_REFERENCE)/flat_%.tsv: $(VIEW_REFERENCE_INPUTS) $(TOP_MODE_SDC)
	$(call view_reference,flat,$*)

$(VIEW_REFERENCE)/cluster_%.tsv: $(VIEW_REFERENCE_INPUTS)
	$(call view_reference,cluster,$*)

check-views: $(VIEW_FILES) $(VIEW_REFERENCE_FILES) scripts/views/check.sh scripts/views/check_views.py
	@mkdir -p $(VIEW_CHECK)
	@$(view_check) $(VIEWS) $(VIEW_CHECK) $(VIEW_REFERENCE) > $(VIEW_CHECK)/check.log 2>&1; status=$$?; \
	  grep '^views:' $(VIEW_CHECK)/check.log; exit $$status

# BAD VIEWS
# Damaged copies of the views, which the check must refuse: the cluster's fast Liberty in
# place of its slow one, the top's abstract without one pin, and the top's abstract with
# the keep-out blocked.
VIEW_BAD := $(VIEWS)/bad
VIEW_BAD_PIN := m_axis_tvalid

define view_copy
	rm -rf $(VIEW_BAD)/$(1); mkdir -p $(VIEW_BAD)/$(1)/rxe_cluster $(VIEW_BAD)/$(1)/rxe_top
	for file in $(abspath $(VIEW_FILES)); do ln -s $$file $(VIEW_BAD)/$(1)/$${file#$(abspath $(VIEWS))/}; done
endef

define view_refused
	@if $(view_check) $(VIEW_BAD)/$(1) $(VIEW_BAD)/$(1)_check $(VIEW_REFERENCE) > $(VIEW_BAD)/$(1).log 2>&1; then \
	  grep '^views:' $(VIEW_BAD)/$(1).log; echo "check-views passed the $(1) case"; exit 1; fi
	@grep ': FAIL$$' $(VIEW_BAD)/$(1).log | head -8
	@grep -q -e '$(2)' $(VIEW_BAD)/$(1).log || { echo "check-views did not report the $(1) case"; exit 1; }
	@echo "check-views refused the $(1) case, as it must"
endef

check-views-bad: $(VIEW_FILES) $(VIEW_REFERENCE_FILES) scripts/views/check.sh scripts/views/check_views.py \
  tests/cases/views_remove_pin.py tests/cases/views_block_keepout.py
	$(call view_copy,corner)
	for mode in $(VIEW_MODES); do \
	  rm $(VIEW_BAD)/corner/rxe_cluster/rxe_cluster_$${mode}_slow.lib; \
	  cp $(VIEW_CLUSTER)/rxe_cluster_$${mode}_fast.lib $(VIEW_BAD)/corner/rxe_cluster/rxe_cluster_$${mode}_slow.lib; \
	done
	$(call view_copy,pin)
	rm $(VIEW_BAD)/pin/rxe_top/rxe_top.lef
	$(PYTHON) tests/cases/views_remove_pin.py $(VIEW_TOP)/rxe_top.lef $(VIEW_BAD_PIN) $(VIEW_BAD)/pin/rxe_top/rxe_top.lef
	$(call view_copy,keepout)
	rm $(VIEW_BAD)/keepout/rxe_top/rxe_top.lef
	$(PYTHON) tests/cases/views_block_keepout.py $(VIEW_TOP)/rxe_top.lef $(VIEW_BAD)/keepout/rxe_top/rxe_top.lef
	$(call view_refused,corner,func slow setup at .*: FAIL)
	$(call view_refused,pin,LEF signal pins .* missing $(VIEW_BAD_PIN).*: FAIL)
	$(call view_refused,keepout,abstract on Metal1 over the keep-out .*: FAIL)
