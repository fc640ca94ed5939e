# CI CHECKS OF THE PLACED CLUSTER
# The placed database is held to its constraints, macro legality and supplies in every
# mode; the damaged copy and the bad constraints must fail the same check.
CI := $(BUILD)/ci
MODES := func scan_shift mbist

.PHONY: ci-placed ci-placed-bad
ci-placed: $(CLUSTER)/4_place.odb
	@mkdir -p $(CI)
	@for mode in $(MODES); do \
	  INPUT_ODB=$(CLUSTER)/4_place.odb CHECK_SDCS=$(CLUSTER_CONSTRAINTS)/$$mode.sdc \
	    $(PNR) scripts/check_placed.tcl > $(CI)/check_placed_$$mode.log 2>&1 \
	    || { grep 'check_placed' $(CI)/check_placed_$$mode.log; exit 1; }; \
	  grep 'check_placed: PASS' $(CI)/check_placed_$$mode.log; \
	done

ci-placed-bad: $(CLUSTER)/4_place.odb
	@mkdir -p $(CI)
	@INPUT_ODB=$(CLUSTER)/4_place.odb BAD_ODB=$(CI)/bad_place.odb \
	  $(PNR) tests/cases/check_placed_bad.tcl > $(CI)/bad_place.log 2>&1
	@if INPUT_ODB=$(CI)/bad_place.odb CHECK_SDCS=tests/cases/check_placed_bad.sdc \
	    $(PNR) scripts/check_placed.tcl > $(CI)/check_placed_bad.log 2>&1; then \
	  echo "check_placed passed a damaged database"; exit 1; \
	fi
	@grep 'check_placed: FAIL' $(CI)/check_placed_bad.log | cut -c1-160

# CI
.PHONY: ci
ci:
	bash scripts/ci.sh

# SIGN-OFF OF EVERY LEVEL
# make signoff signs off release 4.0, the low-power build: both levels from the RTL to GDS in
# their own build folder, the sign-off command at each level (cluster first, since the top's
# levels check reads the cluster's run), then the project's own checks on the final netlists
# and databases, each with its bad input, and the hand-off views with their check, then the
# build's checks against release 1.2's RTL and its enable-mutant survivors built from their
# RTL. Every step runs; the target fails if any failed.
# signoff-3.0 does the same for the 64-state derivative, signoff-2.0 for the 140 MHz grade
# and signoff-1.2 for release 1.2.
SIGNOFF_JOBS ?= $(THREADS)
FINAL_NETLISTS = CLUSTER_NETLIST=$(CLUSTER)/7_route.v TOP_NETLIST=$(RELEASE_TOP).v
SIGNOFF_CLUSTER_CONFIG := signoff/rxe_cluster$(GRADE_SUFFIX).toml
SIGNOFF_TOP_CONFIG := signoff/rxe_top$(GRADE_SUFFIX).toml
SIGNOFF_CHAINS := $(if $(filter 1.2 2.0 3.0 4.0,$(RELEASE)),check-scan-chains check-scan-chains-bad)
SIGNOFF_LAG := $(if $(filter 2.0 3.0,$(RELEASE)),capture-lag capture-lag-bad)
SIGNOFF_GATES := $(if $(filter 4.0,$(RELEASE)),capture-gates capture-gates-bad capture-survivors density-cluster pin-order pin-order-bad latency latency-bad)
SIGNOFF_SPEF := $(if $(filter 1.2,$(RELEASE)),spef-connected spef-connected-bad)

.PHONY: signoff signoff-3.0 signoff-2.0 signoff-1.2 signoff-grade signoff-cluster signoff-top signoff-scripts
ifeq ($(filter 2.0 3.0 4.0,$(RELEASE)),)
signoff: $(LP_SRC)/applied
	@status=0; \
	$(lp_make) signoff-grade || status=1; \
	for target in $(LP_AFTER_SIGNOFF); do \
	  $(MAKE) --no-print-directory $$target || { echo "failed: $$target"; status=1; }; \
	done; \
	exit $$status

signoff-3.0: $(S64_SRC)/applied
	+$(s64_make) signoff-grade

signoff-2.0: $(METAL_SRC)/applied
	+$(grade_make) signoff-grade

signoff-1.2: signoff-grade
endif

signoff-grade: gds-cluster abstract-cluster gds-top
	@status=0; \
	$(MAKE) --no-print-directory signoff-cluster || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

# SIGNOFF_RECORD=--record renews runs/signoff.csv from the run, after a change that moves
# the main figures.
signoff-cluster: gds-cluster
	signoff run $(SIGNOFF_CLUSTER_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top: gds-top
	signoff run $(SIGNOFF_TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-scripts: gds-cluster $(RELEASE_GDS)
	@status=0; \
	for target in check-netsim-cluster check-netsim-top targets power-states flat-timing clock-skew unloaded-cells \
	    check-netsim-cluster-bad check-netsim-top-bad targets-bad power-states-bad flat-timing-bad clock-skew-bad \
	    unloaded-cells-bad \
	    views check-views check-views-bad $(SIGNOFF_CHAINS) $(SIGNOFF_LAG) $(SIGNOFF_GATES) $(SIGNOFF_SPEF); do \
	  $(MAKE) --no-print-directory $$target $(FINAL_NETLISTS) || { echo "failed: $$target"; status=1; }; \
	done; \
	exit $$status

# EXTRACTED NETS OF THE TOP
# Sign-off's extraction of release 1.2's top leaves one spare tie net with its driver apart
# from its loads, where its own routing and lvs checks find the net whole (signoff/pending).
# The flow's extraction of the same layout stands in: every net must join its driver to
# every load through its resistors. The bad input cuts that net's driver off.
SPEF_NET ?= spare_0_tie_3
.PHONY: spef-connected spef-connected-bad
spef-connected: $(RELEASE_GDS)
	$(PYTHON) scripts/spef/connected.py $(RELEASE_TOP).spef

spef-connected-bad: $(RELEASE_GDS)
	@mkdir -p $(BUILD)/spef
	$(PYTHON) tests/cases/spef_cut.py $(RELEASE_TOP).spef $(BUILD)/spef/cut.spef $(SPEF_NET)
	@if $(PYTHON) scripts/spef/connected.py $(BUILD)/spef/cut.spef > $(BUILD)/spef/cut.log 2>&1; then \
	  cat $(BUILD)/spef/cut.log; echo "the check passed a net cut from its driver"; exit 1; fi
	@grep -q '^spef: $(SPEF_NET): [0-9]* of [0-9]* pins apart' $(BUILD)/spef/cut.log \
	  || { cat $(BUILD)/spef/cut.log; echo "the check did not name $(SPEF_NET)"; exit 1; }
	@grep '^spef: ' $(BUILD)/spef/cut.log
	@echo "the check refused the cut net, as it must"
