# RELEASE SOURCES
# rtl/, tb/ and model/ hold release 1.0's sources with the project's later fixes. Release
# 1.1's changes are the patches in eco/ and release 1.2's those in eco/1.2, each applied to a
# copy of the sources before it. Release 1.2's applied sources build the 1.2 top and are the
# base of the later releases.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TREES := rtl tb model
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(sort $(wildcard eco/1.2/*.patch))

.PHONY: eco-sources eco-patch metal-sources metal-patch

# RELEASE 1.1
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

# Each patch is the difference of one tree between the committed sources and an edited copy
# in ECO_PATCH_SOURCE, with the header kept from the committed file.
ECO_PATCH_SOURCE ?= $(ECO)/edit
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

# RELEASE 1.2
$(METAL_SRC)/sources.sha: $(ECO_SRC)/applied FORCE
	$(call hash_inputs,patch -p1,$(METAL_PATCHES) $(foreach tree,$(ECO_TREES),$(sort $(wildcard $(ECO_SRC)/$(tree)/*))))

$(METAL_SRC)/applied: $(METAL_SRC)/sources.sha
	@rm -rf $(addprefix $(METAL_SRC)/,$(ECO_TREES))
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(METAL_SRC)/
	@for file in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$file || { echo "metal: $$file does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "metal: $(words $(METAL_PATCHES)) patches applied in $(METAL_SRC)"

metal-sources: $(METAL_SRC)/applied

METAL_PATCH_SOURCE ?= $(METAL)/edit
metal-patch: $(ECO_SRC)/applied
	@test -d $(METAL_PATCH_SOURCE) || { echo "metal: no edited sources in $(METAL_PATCH_SOURCE)"; exit 1; }
	@work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; \
	mkdir $$work/a $$work/b; \
	for tree in $(ECO_TREES); do cp -r $(ECO_SRC)/$$tree $$work/a/; cp -r $(METAL_PATCH_SOURCE)/$$tree $$work/b/; done; \
	mkdir -p eco/1.2; \
	for name in rtl bench; do \
	  if [ $$name = rtl ]; then trees=rtl; else trees="tb model"; fi; \
	  file=eco/1.2/$$name.patch; \
	  { if [ -f $$file ]; then sed -n '1,/^$$/p' $$file; fi; \
	    for tree in $$trees; do (cd $$work && diff -ruN a/$$tree b/$$tree); done \
	      | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/'; } > $$work/$$name.patch; \
	  if grep -q '^diff ' $$work/$$name.patch; then mv $$work/$$name.patch $$file; echo "metal: $$file written"; fi; \
	done
