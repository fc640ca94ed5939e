# RELEASE 1.2 METAL ECO
# Not read by the Makefile since release 1.2 is laid out from its own sources: these rules
# run at commit f3e4065, where the Makefile includes them.
# Release 1.1 stays as its sources and scripts make it. Release 1.2 clears DISPATCH_ENABLE
# by a core reset and by a BIST pass, as a change of the metal layers alone on the routed
# 1.1 database, made with the 1.1 spare cells. Its RTL, model and bench changes are the
# patches in eco/1.2, applied after those of 1.1 to a copy of the 1.1 sources.
METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(sort $(wildcard eco/1.2/*.patch))
METAL_LEVEL := $(METAL)/rxe_top
METAL_TOP_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(TOP_RTL))

.PHONY: metal-sources metal-patch

# SOURCES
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

# Each patch is the difference of one tree between release 1.1 and an edited copy of the
# sources in METAL_PATCH_SOURCE, with the header kept from the committed file.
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

# SYNTHESIS
# The 1.2 RTL as a whole, with the settings and constraints of the 1.1 synthesis. It is
# the reference for equivalence; the layout takes none of its cells.
$(METAL_LEVEL)/1_synth.sha: $(METAL_SRC)/applied $(CLUSTER_VIEW_LEF) $(CLUSTER_VIEW_LIB) FORCE
	$(call hash_inputs,$(SYNTH) $(SYNTH_PARAMETERS) threads $(TOP_THREADS),$(METAL_TOP_RTL) $(TOP_SDC_FILES) $(ECO_SYNTH_SDC) $(SYNTH_SCRIPT) $(CLUSTER_VIEW_LEF) $(CLUSTER_VIEW_LIB))

$(METAL_LEVEL)/1_synth.v: $(METAL_LEVEL)/1_synth.sha
	@rm -rf $(METAL_LEVEL)/constraints && mkdir -p $(METAL_LEVEL)/constraints
	@cp $(TOP_SDC_FILES) $(ECO_SYNTH_SDC) $(METAL_LEVEL)/constraints/
	THREADS=$(TOP_THREADS) DESIGN_TOP=$(TOP_DESIGN) RTL_FILES="$(METAL_TOP_RTL)" \
	  SYNTH_SDC=$(METAL_LEVEL)/constraints/$(notdir $(ECO_SYNTH_SDC)) \
	  SYNTH_RESULTS=$(METAL_LEVEL) SYNTH_NETLIST=$@ SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  SYNTH_EXTRA_LIBS=$(CLUSTER_VIEW_LIB) SYNTH_EXTRA_LEFS=$(CLUSTER_VIEW_LEF) \
	  $(SYNTH) > $(METAL_LEVEL)/1_synth.log 2>&1 || { tail -20 $(METAL_LEVEL)/1_synth.log; exit 1; }
	@cat $(METAL_LEVEL)/synth_count.txt

.PHONY: synth-metal
synth-metal: $(METAL_LEVEL)/1_synth.v


# PLAN
# The 1.1 database as make builds it. The plan finds the registers and the spares by query.
metal_env = $(top_env) RESULTS=$(METAL_LEVEL) METAL_PLAN=$(METAL_LEVEL)/11_plan.tsv METAL_PINS=$(METAL_LEVEL)/11_pins.tsv

$(METAL_LEVEL)/11_plan.sha: $(ECO_FINAL).odb FORCE
	$(call hash_inputs,$(TOP_PNR),$(ECO_FINAL).odb flow/metal/plan.tcl $(TOP_FLOW))

$(METAL_LEVEL)/11_plan.tsv: $(METAL_LEVEL)/11_plan.sha
	$(metal_env) INPUT_ODB=$(ECO_FINAL).odb $(TOP_PNR) flow/metal/plan.tcl > $(METAL_LEVEL)/11_plan.log 2>&1 \
	  || { tail -20 $(METAL_LEVEL)/11_plan.log; exit 1; }
	@grep '^metal:' $(METAL_LEVEL)/11_plan.log

# SPLIT AND ROUTE
# Nets rerouted whole and held nets with their stubs cut back, then the new wiring routed in
# a scratch session where every other net is fixed metal.
METAL_LAYERS := Metal2-Metal4
metal_route_env = $(metal_env) START_DEF=$(ECO_FINAL).def METAL_LAYERS=$(METAL_LAYERS) \
  METAL_REWIRE=$(METAL_LEVEL)/11_rewire.tcl METAL_ROUTES=$(METAL_LEVEL)/11_routes.tsv METAL_SCRATCH=$(METAL_LEVEL)/11_scratch.def

$(METAL_LEVEL)/11_route.sha: $(METAL_LEVEL)/11_plan.tsv FORCE
	$(call hash_inputs,$(TOP_PNR) $(METAL_LAYERS),$(METAL_LEVEL)/11_plan.tsv $(METAL_LEVEL)/11_pins.tsv $(ECO_FINAL).def \
	  flow/metal/prune.py flow/metal/wires.py flow/metal/route.tcl $(TECH_LEF) $(CELL_LEF) $(CLUSTER_VIEW_LEF))

$(METAL_LEVEL)/11_routes.tsv: $(METAL_LEVEL)/11_route.sha
	$(PYTHON) flow/metal/prune.py --def $(ECO_FINAL).def --tech $(TECH_LEF) --plan $(METAL_LEVEL)/11_plan.tsv \
	  --pins $(METAL_LEVEL)/11_pins.tsv --rewire $(METAL_LEVEL)/11_rewire.tcl --routes $@ > $(METAL_LEVEL)/11_prune.log 2>&1 \
	  || { cat $(METAL_LEVEL)/11_prune.log; exit 1; }
	@grep -v '? no,' $(METAL_LEVEL)/11_prune.log

$(METAL_LEVEL)/11_scratch.def: $(METAL_LEVEL)/11_routes.tsv
	$(metal_route_env) $(TOP_PNR) flow/metal/route.tcl > $(METAL_LEVEL)/11_route.log 2>&1 \
	  || { tail -20 $(METAL_LEVEL)/11_route.log; exit 1; }
	@grep '^metal:' $(METAL_LEVEL)/11_route.log

# SPLICE AND FINAL DATABASE
METAL_FINAL := $(METAL_LEVEL)/11_metal

$(METAL_FINAL).def: $(METAL_LEVEL)/11_scratch.def flow/metal/splice.py
	$(PYTHON) flow/metal/splice.py --start $(ECO_FINAL).def --scratch $(METAL_LEVEL)/11_scratch.def \
	  --routes $(METAL_LEVEL)/11_routes.tsv -o $@

$(METAL_FINAL).sha: $(METAL_FINAL).def $(CLUSTER_VIEW_LIBS) FORCE
	$(call hash_inputs,$(TOP_PNR),$(METAL_FINAL).def flow/metal/finish.tcl $(TOP_MODE_SDC) $(TOP_FLOW) \
	  flow/top/scenes.tcl $(CLUSTER_VIEW_LIBS))

$(METAL_FINAL).odb: $(METAL_FINAL).sha
	$(metal_env) METAL_DEF=$(METAL_FINAL).def $(TOP_PNR) flow/metal/finish.tcl > $(METAL_LEVEL)/11_metal.log 2>&1 \
	  || { tail -20 $(METAL_LEVEL)/11_metal.log; exit 1; }
	@grep '^final:' $(METAL_LEVEL)/11_metal.log

$(METAL_FINAL).v $(METAL_FINAL).spef: $(METAL_FINAL).odb

# GDS
$(METAL_LEVEL)/rxe_top.gds: $(METAL_FINAL).odb $(CLUSTER_GDS) flow/common/stream.py
	$(PYTHON_KLAYOUT) flow/common/stream.py --def $(METAL_FINAL).def --top $(TOP_DESIGN) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CLUSTER_VIEW_LEF) --gds $(CELL_GDS) $(SRAM_GDS) $(CLUSTER_GDS) \
	  --map $(LAYER_MAP) -o $@ > $(METAL_LEVEL)/stream.log 2>&1 || { tail -20 $(METAL_LEVEL)/stream.log; exit 1; }
	@tail -1 $(METAL_LEVEL)/stream.log

.PHONY: metal layout-metal gds-metal
layout-metal: $(METAL_FINAL).odb
gds-metal: $(METAL_LEVEL)/rxe_top.gds
metal: gds-metal synth-metal

# PICTURE OF THE CHANGE
# The window from the DISPATCH_ENABLE registers to spare island 2, as routed and with the
# changed nets alone.
METAL_PICTURE_AREA ?= 880 2000 1360 2200

$(METAL_LEVEL)/rxe_top_metal_zoom.png $(METAL_LEVEL)/rxe_top_metal_change.png &: $(METAL_FINAL).def flow/metal/picture.tcl
	CLUSTER_LEF=$(CLUSTER_VIEW_LEF) PICTURE_DEF=$(METAL_FINAL).def METAL_ROUTES=$(METAL_LEVEL)/11_routes.tsv \
	  PICTURE_ZOOM_PNG=$(METAL_LEVEL)/rxe_top_metal_zoom.png PICTURE_CHANGE_PNG=$(METAL_LEVEL)/rxe_top_metal_change.png \
	  PICTURE_AREA="$(METAL_PICTURE_AREA)" \
	  $(PICTURE) flow/metal/picture.tcl > $(METAL_LEVEL)/picture.log 2>&1 || { tail -20 $(METAL_LEVEL)/picture.log; exit 1; }

.PHONY: picture-metal
picture-metal: $(METAL_LEVEL)/rxe_top_metal_change.png
