# 64-STATE DERIVATIVE
# Release 3.0 is a product of its own: release 1.2's sources with the derivative's patches in
# s64/, applied after 1.2's to a copy. Both levels are built by this make again with
# RELEASE=3.0 (see the Makefile), in a build folder of their own, by the same rules with the
# derivative's constraints, design descriptions and layout settings.
S64_BUILD := $(BUILD)/s64
S64_SRC := $(S64_BUILD)/src
S64_PATCHES := $(sort $(wildcard s64/*.patch))
s64_make = $(MAKE) --no-print-directory RELEASE=3.0 BUILD=$(S64_BUILD) S64_SOURCES=$(S64_SRC)

.PHONY: s64-sources s64-patch s64 s64-cluster s64-top s64-make

ifneq ($(RELEASE),3.0)
# SOURCES
$(S64_SRC)/sources.sha: $(METAL_SRC)/applied FORCE
	$(call hash_inputs,patch -p1,$(S64_PATCHES) $(foreach tree,$(ECO_TREES),$(sort $(wildcard $(METAL_SRC)/$(tree)/*))))

$(S64_SRC)/applied: $(S64_SRC)/sources.sha
	@rm -rf $(addprefix $(S64_SRC)/,$(ECO_TREES))
	@cp -r $(addprefix $(METAL_SRC)/,$(ECO_TREES)) $(S64_SRC)/
	@for file in $(S64_PATCHES); do \
	  grep -q '^diff ' $$file || continue; \
	  patch -d $(S64_SRC) -p1 -s --no-backup-if-mismatch < $$file || { echo "s64: $$file does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "s64: $(words $(S64_PATCHES)) patches applied in $(S64_SRC)"

s64-sources: $(S64_SRC)/applied

# Each patch is the difference between release 1.2's sources and an edited copy in
# S64_PATCH_SOURCE, with the header kept from the committed file.
S64_PATCH_SOURCE ?= $(S64_BUILD)/edit

s64-patch: $(METAL_SRC)/applied
	@test -d $(S64_PATCH_SOURCE) || { echo "s64: no edited sources in $(S64_PATCH_SOURCE)"; exit 1; }
	@work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; \
	mkdir $$work/a $$work/b; \
	for tree in $(ECO_TREES); do cp -r $(METAL_SRC)/$$tree $$work/a/; cp -r $(S64_PATCH_SOURCE)/$$tree $$work/b/; done; \
	mkdir -p s64; \
	for name in rtl bench; do \
	  if [ $$name = rtl ]; then trees=rtl; else trees="tb model"; fi; \
	  file=s64/$$name.patch; \
	  { if [ -f $$file ]; then sed -n '1,/^$$/p' $$file; fi; \
	    for tree in $$trees; do (cd $$work && diff -ruN a/$$tree b/$$tree); done \
	      | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/'; } > $$work/$$name.patch; \
	  if grep -q '^diff ' $$work/$$name.patch; then mv $$work/$$name.patch $$file; echo "s64: $$file written"; fi; \
	done

# BOTH LEVELS
# Any targets of the derivative's own make, as S64_TARGETS
s64-make: $(S64_SRC)/applied
	+$(s64_make) $(S64_TARGETS)

s64-cluster: $(S64_SRC)/applied
	+$(s64_make) route-cluster gds-cluster abstract-cluster

s64-top: s64-cluster
	+$(s64_make) gds-top

s64: s64-top
endif

# CROSSING NETS
# Nets between the cluster's lanes and its north end, counted on the elaborated RTL with the
# lanes kept whole, against the corridor's budget. Release 1.2's cluster, whose lanes each
# have their own read and write data, must fail the same count.
CROSSING_MOST := 300
CROSSING_LIBS := $(CELL_LIB_TYP) $(SRAM_LIBS_TYP) $(call sram_lib,RM_IHPSG13_1P_512x64_c2_bm_bist,typ_1p20V_25C)
crossing_json = yosys -q -p "$(foreach lib,$(CROSSING_LIBS),read_liberty -lib $(lib);) read_slang --keep-hierarchy $(1); \
  hierarchy -top rxe_cluster; proc; opt_clean; write_json $(2)"
RELEASE_1_2_CLUSTER_RTL := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/rxe_cluster_140.json)

.PHONY: crossing-nets crossing-nets-bad
ifeq ($(RELEASE),3.0)
crossing-nets:
	@mkdir -p $(CLUSTER)
	$(call crossing_json,$(CLUSTER_RTL),$(CLUSTER)/crossing_nets.json)
	$(PYTHON) scripts/views/crossing_nets.py $(CLUSTER)/crossing_nets.json --most $(CROSSING_MOST) | tee $(CLUSTER)/crossing_nets.txt

crossing-nets-bad:
	@mkdir -p $(CLUSTER)/bad
	$(call crossing_json,$(RELEASE_1_2_CLUSTER_RTL),$(CLUSTER)/bad/crossing_nets.json)
	@if $(PYTHON) scripts/views/crossing_nets.py $(CLUSTER)/bad/crossing_nets.json --most $(CROSSING_MOST) > $(CLUSTER)/bad/crossing_nets.txt; then \
	  echo "crossing nets: release 1.2's cluster passed"; exit 1; fi
	@grep -E '^(crossing nets|target):' $(CLUSTER)/bad/crossing_nets.txt
	@echo "crossing nets: release 1.2's cluster refused, as it must"
endif
