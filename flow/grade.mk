# SPEED GRADE 140 MHz
# Release 2.0 is built by this make again with RELEASE=2.0 (see the Makefile), in its own
# build folder, from release 1.2's applied sources.
GRADE_BUILD := $(BUILD)/g140
grade_make = $(MAKE) --no-print-directory RELEASE=2.0 BUILD=$(GRADE_BUILD) GRADE_SOURCES=$(METAL_SRC)

.PHONY: grade grade-cluster grade-top grade-make
ifneq ($(RELEASE),2.0)
# Any targets of the grade's own make, as GRADE_TARGETS
grade-make: $(METAL_SRC)/applied
	+$(grade_make) $(GRADE_TARGETS)

grade-cluster: $(METAL_SRC)/applied
	+$(grade_make) route-cluster gds-cluster abstract-cluster

grade-top: grade-cluster
	+$(grade_make) gds-top

grade: grade-top
endif

# RELEASE 1.2 AT 140 MHz
# Every endpoint of the routed release 1.2 databases below 0.5 ns of slack at the grade's
# period, one session for each level, mode and corner, with the parasitics scaled as
# sign-off scales them (12% more capacitance at the slow corner, 12% less at the fast).
# The top takes the release 1.2 cluster's views.
GRADE_BEFORE := $(BUILD)/g140_before
GRADE_BEFORE_MARGIN := 0.5
GRADE_140 := 140

.PHONY: grade-before
ifneq ($(RELEASE),2.0)
grade-before: $(CLUSTER)/7_route.odb $(TOP_FINAL).odb
	@mkdir -p $(GRADE_BEFORE)
	$(foreach corner,$(FLAT_CORNERS),$(TCLSH) scripts/targets/corner_spef.tcl $(CLUSTER)/7_route.spef \
	  $(GRADE_BEFORE)/rxe_cluster_$(corner).spef $(CAP_SCALE_$(corner)) && \
	  $(TCLSH) scripts/targets/corner_spef.tcl $(TOP_FINAL).spef $(GRADE_BEFORE)/rxe_top_$(corner).spef $(CAP_SCALE_$(corner)) && ) true
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do for level in rxe_cluster rxe_top; do \
	  if [ $$level = rxe_cluster ]; then odb=$(CLUSTER)/7_route.odb; extra=; \
	  else odb=$(TOP_FINAL).odb; extra=$(CLUSTER)/rxe_cluster_$$corner.lib; fi; \
	  FLOW_DIR=flow ENDPOINTS_ODB=$$odb ENDPOINTS_SPEF=$(GRADE_BEFORE)/$${level}_$$corner.spef \
	    ENDPOINTS_SDC=constraints/$${level}_$(GRADE_140)/$$mode.sdc ENDPOINTS_CORNER=$$corner \
	    ENDPOINTS_MARGIN=$(GRADE_BEFORE_MARGIN) ENDPOINTS_EXTRA_LIBS=$$extra \
	    ENDPOINTS_OUT=$(GRADE_BEFORE)/$${level}_$${mode}_$$corner.tsv $(TARGET_PNR) scripts/grade/endpoints.tcl \
	    > $(GRADE_BEFORE)/$${level}_$${mode}_$$corner.log 2>&1 & \
	 done; done; wait; done
	$(PYTHON) scripts/grade/classes.py --below 0 $(foreach level,rxe_cluster rxe_top,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(level):$(mode):$(corner):$(GRADE_BEFORE)/$(level)_$(mode)_$(corner).tsv))) \
	  > $(GRADE_BEFORE)/failing.tsv
	$(PYTHON) scripts/grade/classes.py --below $(GRADE_BEFORE_MARGIN) $(foreach level,rxe_cluster rxe_top,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(level):$(mode):$(corner):$(GRADE_BEFORE)/$(level)_$(mode)_$(corner).tsv))) \
	  > $(GRADE_BEFORE)/near.tsv
	@column -t -s '	' $(GRADE_BEFORE)/failing.tsv | cut -c1-150
endif

# Sign-off's own timing of the same databases: copies of release 1.2's configurations with
# the grade's limits and constraints, run with --only slack, which signs nothing off.
GRADE_BEFORE_SIGNOFF := $(GRADE_BEFORE)/signoff
.PHONY: grade-before-signoff
ifneq ($(RELEASE),2.0)
grade-before-signoff: $(CLUSTER)/rxe_cluster.gds $(TOP_FINAL).odb
	@mkdir -p $(GRADE_BEFORE_SIGNOFF)
	sed -e 's#signoff/rxe_cluster.limits.toml#signoff/rxe_cluster_140.limits.toml#' \
	  -e 's#constraints/rxe_cluster/#constraints/rxe_cluster_140/#' \
	  -e '0,/^design/s#^\(design = .*\)#\1\nname = "rxe_cluster-1.2-at-140"#' \
	  signoff/rxe_cluster.toml > $(GRADE_BEFORE_SIGNOFF)/cluster.toml
	sed -e 's#signoff/rxe_top.limits.toml#signoff/rxe_top_140.limits.toml#' -e 's#constraints/rxe_top/#constraints/rxe_top_140/#' \
	  -e '0,/^design/s#^\(design = .*\)#\1\nname = "rxe_top-1.2-at-140"#' signoff/rxe_top.toml > $(GRADE_BEFORE_SIGNOFF)/top.toml
	-signoff run $(GRADE_BEFORE_SIGNOFF)/cluster.toml --only slack -j $(SIGNOFF_JOBS) --out $(GRADE_BEFORE_SIGNOFF)/cluster
	-signoff run $(GRADE_BEFORE_SIGNOFF)/top.toml --only slack -j $(SIGNOFF_JOBS) --out $(GRADE_BEFORE_SIGNOFF)/top \
	  -D cluster_run=$(GRADE_BEFORE_SIGNOFF)/cluster
endif
