# RELEASE 1.1 ECO
# Release 1.0 stays as committed in rtl/, tb/ and model/, and make rebuilds its database
# with the rules above. Release 1.1 adds the segment and verdict counts as a functional
# ECO on that database. Its RTL, model and bench changes are patches in eco/, applied to
# a copy of the sources.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TREES := rtl tb model
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LEVEL := $(ECO)/rxe_top
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-sources eco-patch

# SOURCES
$(ECO_SRC)/sources.sha: FORCE
	$(call hash_inputs,patch -p1,$(ECO_PATCHES) $(foreach tree,$(ECO_TREES),$(sort $(wildcard $(tree)/*))))

$(ECO_SRC)/applied: $(ECO_SRC)/sources.sha
	@rm -rf $(addprefix $(ECO_SRC)/,$(ECO_TREES))
	@cp -r $(ECO_TREES) $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$file || { echo "eco: $$file does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

eco-sources: $(ECO_SRC)/applied

# Each patch is the difference of one tree between release 1.0 and an edited copy of the
# sources in ECO_PATCH_SOURCE, with the header kept from the committed file.
ECO_PATCH_SOURCE ?= $(ECO)/edit
eco_patch_name = $(if $(filter rtl,$(1)),rtl,bench)

eco-patch:
	@test -d $(ECO_PATCH_SOURCE) || { echo "eco: no edited sources in $(ECO_PATCH_SOURCE)"; exit 1; }
	@work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; \
	mkdir $$work/a $$work/b; \
	for tree in $(ECO_TREES); do cp -r $$tree $$work/a/; cp -r $(ECO_PATCH_SOURCE)/$$tree $$work/b/; done; \
	for name in rtl bench; do \
	  if [ $$name = rtl ]; then trees=rtl; else trees="tb model"; fi; \
	  file=eco/$$name.patch; \
	  { if [ -f $$file ]; then sed -n '1,/^$$/p' $$file; fi; \
	    for tree in $$trees; do (cd $$work && diff -ruN a/$$tree b/$$tree); done \
	      | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/'; } > $$work/$$name.patch; \
	  if grep -q '^diff ' $$work/$$name.patch; then mv $$work/$$name.patch $$file; echo "eco: $$file written"; fi; \
	done

# SYNTHESIS
# The new RTL as a whole, with the settings of the top's own synthesis. Its registers keep
# their names, so the ECO matches them with the routed database's.
$(ECO_LEVEL)/1_synth.sha: $(ECO_SRC)/applied $(CLUSTER_VIEW_LEF) $(CLUSTER_VIEW_LIB) FORCE
	$(call hash_inputs,$(SYNTH) $(SYNTH_PARAMETERS) threads $(TOP_THREADS),$(ECO_TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) $(CLUSTER_VIEW_LEF) $(CLUSTER_VIEW_LIB))

$(ECO_LEVEL)/1_synth.v: $(ECO_LEVEL)/1_synth.sha
	THREADS=$(TOP_THREADS) DESIGN_TOP=$(TOP_DESIGN) RTL_FILES="$(ECO_TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_RESULTS=$(ECO_LEVEL) SYNTH_NETLIST=$@ SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  SYNTH_EXTRA_LIBS=$(CLUSTER_VIEW_LIB) SYNTH_EXTRA_LEFS=$(CLUSTER_VIEW_LEF) \
	  $(SYNTH) > $(ECO_LEVEL)/1_synth.log 2>&1 || { tail -20 $(ECO_LEVEL)/1_synth.log; exit 1; }
	@cat $(ECO_LEVEL)/synth_count.txt

.PHONY: synth-eco
synth-eco: $(ECO_LEVEL)/1_synth.v
