# HAND-OFF VIEWS
# Both levels for chip integration, from their routed databases, into build/views/LEVEL.
VIEWS := $(BUILD)/views
VIEW_LOGS := $(VIEWS)/logs
VIEW_CLUSTER := $(VIEWS)/rxe_cluster
VIEW_TOP := $(VIEWS)/rxe_top
VIEW_MODES := func scan_shift mbist
VIEW_CORNERS := slow typ fast
VIEW_THREADS ?= 2
VIEW_PNR = $(call PNR_AT,$(VIEW_THREADS))

# Final databases of both levels, each with its DEF, netlist and SPEF beside it. The top's
# is its route stage unless its rules name a later one.
VIEW_CLUSTER_FINAL := $(CLUSTER_FINAL)
VIEW_TOP_FINAL := $(or $(TOP_FINAL),$(TOP_LEVEL)/7_route)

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

.PHONY: views
views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"

# GDS
$(VIEW_CLUSTER)/rxe_cluster.gds: $(CLUSTER)/rxe_cluster.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_TOP)/rxe_top.gds: $(TOP_LEVEL)/rxe_top.gds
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
	  VIEW_ODB=$(3) VIEW_SDC=constraints/$(1)/$(call view_mode,$(2)).sdc \
	  VIEW_SPEF=$(VIEWS)/$(1)/$(1)_$(call view_corner,$(2)).spef VIEW_LIB=$@ $(4) \
	  $(VIEW_PNR) flow/views/timing_view.tcl > $(VIEW_LOGS)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/$(1)_$(2).log; exit 1; }
	@grep '^views: $(1) ' $(VIEW_LOGS)/$(1)_$(2).log
endef

$(VIEW_CLUSTER)/rxe_cluster_%.lib: $(VIEW_CLUSTER_FINAL).odb $(foreach corner,$(VIEW_CORNERS),$(VIEW_CLUSTER)/rxe_cluster_$(corner).spef) \
  $(CLUSTER_MODE_SDC) flow/views/timing_view.tcl
	$(call view_timing,rxe_cluster,$*,$(VIEW_CLUSTER_FINAL).odb)

$(VIEW_TOP)/rxe_top_%.lib: $(VIEW_CLUSTER)/rxe_cluster_%.lib $(VIEW_TOP_FINAL).odb \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP)/rxe_top_$(corner).spef) $(TOP_MODE_SDC) flow/views/timing_view.tcl
	$(call view_timing,rxe_top,$*,$(VIEW_TOP_FINAL).odb,VIEW_BLOCK_LIB=$<)

# CONSTRAINTS
# Each mode as read at the slow corner, whole, with its port delays counted from a named
# register's clock pin.
define view_constraints
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=flow VIEW_ODB=$(3) VIEW_SDC=constraints/$(1)/$(2).sdc VIEW_SPEF=$(VIEWS)/$(1)/$(1)_slow.spef \
	  VIEW_SDC_OUT=$@ $(4) $(VIEW_PNR) flow/views/constraints.tcl > $(VIEW_LOGS)/$(1)_$(2)_sdc.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/$(1)_$(2)_sdc.log; exit 1; }
endef

$(VIEW_CLUSTER)/rxe_cluster_%.sdc: $(VIEW_CLUSTER_FINAL).odb $(VIEW_CLUSTER)/rxe_cluster_slow.spef $(CLUSTER_MODE_SDC) \
  flow/views/constraints.tcl
	$(call view_constraints,rxe_cluster,$*,$(VIEW_CLUSTER_FINAL).odb)

$(VIEW_TOP)/rxe_top_%.sdc: $(VIEW_CLUSTER)/rxe_cluster_%_slow.lib $(VIEW_TOP_FINAL).odb $(VIEW_TOP)/rxe_top_slow.spef \
  $(TOP_MODE_SDC) flow/views/constraints.tcl
	$(call view_constraints,rxe_top,$*,$(VIEW_TOP_FINAL).odb,VIEW_BLOCK_LIB=$<)
