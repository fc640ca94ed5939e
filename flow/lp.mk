# LOW-POWER BUILD
# Release 4.0 is a product of its own: release 1.2's sources with the build's patches in lp/,
# applied after 1.2's to a copy. Both levels are built by this make again with RELEASE=4.0
# (see the Makefile), in a build folder of their own, by the same rules with the build's
# constraints, design descriptions and layout settings.
LP_BUILD := $(BUILD)/lp
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
lp_make = $(MAKE) --no-print-directory RELEASE=4.0 BUILD=$(LP_BUILD) LP_SOURCES=$(LP_SRC)

.PHONY: lp-sources lp-patch lp lp-cluster lp-top lp-make

ifneq ($(RELEASE),4.0)
# SOURCES
$(LP_SRC)/sources.sha: $(METAL_SRC)/applied FORCE
	$(call hash_inputs,patch -p1,$(LP_PATCHES) $(foreach tree,$(ECO_TREES),$(sort $(wildcard $(METAL_SRC)/$(tree)/*))))

$(LP_SRC)/applied: $(LP_SRC)/sources.sha
	@rm -rf $(addprefix $(LP_SRC)/,$(ECO_TREES))
	@cp -r $(addprefix $(METAL_SRC)/,$(ECO_TREES)) $(LP_SRC)/
	@for file in $(LP_PATCHES); do \
	  grep -q '^diff ' $$file || continue; \
	  patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$file || { echo "lp: $$file does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "lp: $(words $(LP_PATCHES)) patches applied in $(LP_SRC)"

lp-sources: $(LP_SRC)/applied

# The patch is the difference between release 1.2's RTL and an edited copy in
# LP_PATCH_SOURCE, with the header kept from the committed file. The bench is release 1.2's.
LP_PATCH_SOURCE ?= $(LP_BUILD)/edit

lp-patch: $(METAL_SRC)/applied
	@test -d $(LP_PATCH_SOURCE) || { echo "lp: no edited sources in $(LP_PATCH_SOURCE)"; exit 1; }
	@work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; \
	mkdir $$work/a $$work/b; \
	cp -r $(METAL_SRC)/rtl $$work/a/; cp -r $(LP_PATCH_SOURCE)/rtl $$work/b/; \
	mkdir -p lp; \
	{ if [ -f lp/rtl.patch ]; then sed -n '1,/^$$/p' lp/rtl.patch; fi; \
	  (cd $$work && diff -ruN a/rtl b/rtl) | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/'; } > $$work/rtl.patch; \
	if grep -q '^diff ' $$work/rtl.patch; then mv $$work/rtl.patch lp/rtl.patch; echo "lp: lp/rtl.patch written"; fi

# BOTH LEVELS
# Any targets of the build's own make, as LP_TARGETS
lp-make: $(LP_SRC)/applied
	+$(lp_make) $(LP_TARGETS)

lp-cluster: $(LP_SRC)/applied
	+$(lp_make) route-cluster gds-cluster abstract-cluster

lp-top: lp-cluster
	+$(lp_make) gds-top

lp: lp-top
endif

# Checks that make signoff runs after the build's own sign-off: against release 1.2, function
# (flow/lp_function.mk), holding registers and power by group (flow/power_groups.mk); then
# the enable mutants' survivors built from their RTL (flow/capture.mk)
LP_AFTER_SIGNOFF := lp-ports lp-ports-bad lp-mutants lp-mutants-bad power-before-1.2 holding-registers \
  holding-registers-bad holding-saving power-groups-1.2 power-groups-4.0 power-groups-bad \
  capture-survivors-built capture-survivors-built-bad

# KIT'S EXTRA DRC RULES
# Sign-off's drc with the kit's extra rules, once on each level's GDS, from copies of the
# configurations that turn them on. They run on one core for over an hour on the top, which
# is why the configurations leave them out. --only drc signs nothing off.
EXTRA_DRC := $(BUILD)/extra_drc
.PHONY: extra-drc
extra-drc: $(if $(filter 4.0,$(RELEASE)),gds-cluster gds-top)
	@mkdir -p $(EXTRA_DRC)
	{ sed 's/^name = "rxe_cluster-\(.*\)"/name = "rxe_cluster-\1-extra-drc"/' $(SIGNOFF_CLUSTER_CONFIG); \
	  printf '\n[decks]\nextra_rules = true\n'; } > $(EXTRA_DRC)/cluster.toml
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^name = "rxe_top-\(.*\)"/name = "rxe_top-\1-extra-drc"/' \
	  $(SIGNOFF_TOP_CONFIG) > $(EXTRA_DRC)/top.toml
	@grep -q '^extra_rules = true' $(EXTRA_DRC)/top.toml || { echo "extra-drc: the top's configuration has no extra_rules line"; exit 1; }
	signoff run $(EXTRA_DRC)/cluster.toml --only drc -j 1 --out $(EXTRA_DRC)/cluster > $(EXTRA_DRC)/cluster.log 2>&1 & \
	signoff run $(EXTRA_DRC)/top.toml --only drc -j 1 --out $(EXTRA_DRC)/top > $(EXTRA_DRC)/top.log 2>&1 & \
	wait
	@$(MAKE) --no-print-directory extra-drc-verdict

# The verdict of both runs, from their logs: each must end in SIGNOFF PARTIAL with its drc
# check passed and no check failed.
.PHONY: extra-drc-verdict
extra-drc-verdict:
	@for level in cluster top; do \
	  test -f $(EXTRA_DRC)/$$level.log || { echo "extra-drc: no log of the $$level run"; exit 1; }; \
	  grep '^PASS  drc\|^FAIL\|^ERROR\|^SIGNOFF' $(EXTRA_DRC)/$$level.log | cut -c1-120; \
	  grep -q '^PASS  drc' $(EXTRA_DRC)/$$level.log && grep -q '^SIGNOFF PARTIAL' $(EXTRA_DRC)/$$level.log \
	    && ! grep -q '^FAIL\|^ERROR' $(EXTRA_DRC)/$$level.log || { echo "extra-drc: the $$level run did not pass drc"; exit 1; }; \
	done
	@echo "extra-drc: drc with the kit's extra rules passed at both levels"

