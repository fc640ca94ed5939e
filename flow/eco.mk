# RELEASE 1.1 ECO
# Not read by the Makefile since release 1.2 is laid out from its own sources: these rules
# run at commit f3e4065, where the Makefile includes them.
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
# The new RTL as a whole, with the settings of the top's own synthesis and its constraints
# less 4 ns of the core period (constraints/eco). Its registers keep their names, so the ECO
# matches them with the routed database's.
ECO_SYNTH_SDC := constraints/eco/rxe_top_synth.sdc
$(ECO_LEVEL)/1_synth.sha: $(ECO_SRC)/applied $(CLUSTER_VIEW_LEF) $(CLUSTER_VIEW_LIB) FORCE
	$(call hash_inputs,$(SYNTH) $(SYNTH_PARAMETERS) threads $(TOP_THREADS),$(ECO_TOP_RTL) $(TOP_SDC_FILES) $(ECO_SYNTH_SDC) $(SYNTH_SCRIPT) $(CLUSTER_VIEW_LEF) $(CLUSTER_VIEW_LIB))

# The ECO's constraint sources the top's own, so synthesis reads it from a copy beside them.
$(ECO_LEVEL)/1_synth.v: $(ECO_LEVEL)/1_synth.sha
	@rm -rf $(ECO_LEVEL)/constraints && mkdir -p $(ECO_LEVEL)/constraints
	@cp $(TOP_SDC_FILES) $(ECO_SYNTH_SDC) $(ECO_LEVEL)/constraints/
	THREADS=$(TOP_THREADS) DESIGN_TOP=$(TOP_DESIGN) RTL_FILES="$(ECO_TOP_RTL)" \
	  SYNTH_SDC=$(ECO_LEVEL)/constraints/$(notdir $(ECO_SYNTH_SDC)) \
	  SYNTH_RESULTS=$(ECO_LEVEL) SYNTH_NETLIST=$@ SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  SYNTH_EXTRA_LIBS=$(CLUSTER_VIEW_LIB) SYNTH_EXTRA_LEFS=$(CLUSTER_VIEW_LEF) \
	  $(SYNTH) > $(ECO_LEVEL)/1_synth.log 2>&1 || { tail -20 $(ECO_LEVEL)/1_synth.log; exit 1; }
	@cat $(ECO_LEVEL)/synth_count.txt

.PHONY: synth-eco
synth-eco: $(ECO_LEVEL)/1_synth.v

# START
# The released top database as the router left it: its netlist and places, read from it.
eco_env = $(top_env) RESULTS=$(ECO_LEVEL) ECO_START=$(ECO_LEVEL)/10_start ROUTED_REPAIR=$(ROUTED_REPAIR)

$(ECO_LEVEL)/10_start.sha: $(TOP_FINAL).odb FORCE
	$(call hash_inputs,$(TOP_PNR),$(TOP_FINAL).odb flow/eco/start.tcl $(TOP_FLOW))

$(ECO_LEVEL)/10_start.v: $(ECO_LEVEL)/10_start.sha
	$(eco_env) INPUT_ODB=$(TOP_FINAL).odb $(TOP_PNR) flow/eco/start.tcl > $(ECO_LEVEL)/10_start.log 2>&1 \
	  || { tail -20 $(ECO_LEVEL)/10_start.log; exit 1; }
	@grep '^eco:' $(ECO_LEVEL)/10_start.log

# PLAN
# The changed registers' cones of the new netlist, mapped onto the start by register and
# port names, with new clock leaves, scan links and the spare islands. Each group of new
# registers is placed by its anchors. The counts, their handshake registers and their
# sums sit with the read select by the ring head: a count's sum that crossed the die from
# the ingress or the egress to the read select missed setup by 2.3 to 4.1 ns, while the
# handshakes cross it with one gate in the path.
ECO_GROUPS := count=^u_ring_head\.(segment|verdict)_(count|pending)_q|^u_ring_head\.u_(segment|verdict)_gate=^u_ring_head\.u_bridge\.core_read_data_q;$\
  frame=^u_ring_head\.u_bridge\.(packet|holding)_data_q=^u_ring_head\.u_bridge\.(packet|holding)_data_q
# Seven islands along the strip and five down the column, 31 cells each with their ties
ECO_SPARES := 7;5;sg13g2_inv_2=4,sg13g2_nand2_1=4,sg13g2_nor2_1=4,sg13g2_mux2_1=4,sg13g2_buf_4=4,sg13g2_sdfrbpq_1=4

ECO_PLAN_LEFS := $(CELL_LEF) $(SRAM_LEFS) $(CLUSTER_VIEW_LEF)

$(ECO_LEVEL)/10_plan.sha: $(ECO_LEVEL)/10_start.v $(ECO_LEVEL)/1_synth.v $(TOP_LEVEL)/1_synth.v FORCE
	$(call hash_inputs,$(PYTHON) $(ECO_GROUPS) $(ECO_SPARES),flow/eco/plan.py $(ECO_LEVEL)/10_start.v $(ECO_LEVEL)/10_start_places.tsv \
	  $(ECO_LEVEL)/1_synth.v $(TOP_LEVEL)/1_synth.v $(ECO_PLAN_LEFS) $(CELL_LIB_TYP))

# String hashing is seeded, since the plan must come out the same in every run.
$(ECO_LEVEL)/10_plan.tcl: $(ECO_LEVEL)/10_plan.sha
	PYTHONHASHSEED=0 $(PYTHON) flow/eco/plan.py --new $(ECO_LEVEL)/1_synth.v --old $(TOP_LEVEL)/1_synth.v \
	  --start $(ECO_LEVEL)/10_start.v --places $(ECO_LEVEL)/10_start_places.tsv --ports $(ECO_LEVEL)/10_start_ports.tsv \
	  --lef $(ECO_PLAN_LEFS) --liberty $(CELL_LIB_TYP) --chains 8 --groups '$(ECO_GROUPS)' --spares '$(ECO_SPARES)' \
	  --plan $@ --table $(ECO_LEVEL)/10_plan.tsv > $(ECO_LEVEL)/10_plan.log 2>&1 || { cat $(ECO_LEVEL)/10_plan.log; exit 1; }
	@grep -v 'plan: changed' $(ECO_LEVEL)/10_plan.log

# PATCH, PLACEMENT, ROUTING AND REPAIR
$(ECO_LEVEL)/10_patch.sha: $(ECO_LEVEL)/10_plan.tcl $(CLUSTER_VIEW_LIBS) FORCE
	$(call hash_inputs,$(TOP_PNR),$(ECO_LEVEL)/10_plan.tcl $(TOP_FINAL).odb flow/eco/apply.tcl $(ROUTED_REPAIR) $(TOP_MODE_SDC) $(TOP_FLOW) \
	  flow/top/scenes.tcl $(CLUSTER_VIEW_LIBS))

$(ECO_LEVEL)/10_patch.odb: $(ECO_LEVEL)/10_patch.sha
	$(eco_env) INPUT_ODB=$(TOP_FINAL).odb ECO_PLAN=$(ECO_LEVEL)/10_plan.tcl $(TOP_PNR) flow/eco/apply.tcl \
	  > $(ECO_LEVEL)/10_patch.log 2>&1 || { tail -20 $(ECO_LEVEL)/10_patch.log; exit 1; }
	@grep -E '^(eco|scan)' $(ECO_LEVEL)/10_patch.log | grep -v 'eco: removed'

# HOLD ROUNDS
# The start's own ECO steps: hold ends below the margin and pins over a limit, found on the
# routed wires in a session of their own, then mended.
$(ECO_LEVEL)/10_hold.sha: $(ECO_LEVEL)/10_patch.odb FORCE
	$(call hash_inputs,$(TOP_PNR) $(ECO_ROUNDS),$(ECO_LEVEL)/10_patch.odb flow/top/eco_find.tcl flow/top/eco.tcl $(TOP_MODE_SDC) \
	  $(TOP_FLOW) flow/top/scenes.tcl $(CLUSTER_VIEW_LIBS))

$(ECO_LEVEL)/10_hold.odb: $(ECO_LEVEL)/10_hold.sha
	@input=$(ECO_LEVEL)/10_patch; for round in $$(seq $(ECO_ROUNDS)); do \
	  plan=$(ECO_LEVEL)/10_hold_plan_$$round.tsv; stage=10_hold_$$round; \
	  $(eco_env) INPUT_ODB=$$input.odb ECO_PLAN=$$plan $(TOP_PNR) flow/top/eco_find.tcl \
	    > $(ECO_LEVEL)/$${stage}_find.log 2>&1 || { tail -20 $(ECO_LEVEL)/$${stage}_find.log; exit 1; }; \
	  grep '^eco:' $(ECO_LEVEL)/$${stage}_find.log; \
	  if [ ! -s $$plan ]; then break; fi; \
	  $(eco_env) INPUT_ODB=$$input.odb ECO_PLAN=$$plan ECO_STAGE=$$stage $(TOP_PNR) flow/top/eco.tcl \
	    > $(ECO_LEVEL)/$$stage.log 2>&1 || { tail -20 $(ECO_LEVEL)/$$stage.log; exit 1; }; \
	  grep '^eco:' $(ECO_LEVEL)/$$stage.log; \
	  input=$(ECO_LEVEL)/$$stage; \
	done; \
	cp $$input.odb $(ECO_LEVEL)/10_hold.odb; cp $$input.def $(ECO_LEVEL)/10_hold.def

# FILL, FINAL NETLIST AND EXTRACTION
ECO_FINAL := $(ECO_LEVEL)/10_eco

$(ECO_FINAL).sha: $(ECO_LEVEL)/10_hold.odb FORCE
	$(call hash_inputs,$(TOP_PNR),$(ECO_LEVEL)/10_hold.odb $(ECO_LEVEL)/10_start_places.tsv flow/eco/finish.tcl $(TOP_MODE_SDC) \
	  $(TOP_FLOW) flow/top/scenes.tcl $(CLUSTER_VIEW_LIBS))

$(ECO_FINAL).odb: $(ECO_FINAL).sha
	$(eco_env) INPUT_ODB=$(ECO_LEVEL)/10_hold.odb ECO_FINAL=10_eco $(TOP_PNR) flow/eco/finish.tcl \
	  > $(ECO_LEVEL)/10_eco.log 2>&1 || { tail -20 $(ECO_LEVEL)/10_eco.log; exit 1; }
	@grep '^final:' $(ECO_LEVEL)/10_eco.log

$(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).spef: $(ECO_FINAL).odb

# GDS AND PICTURE
$(ECO_LEVEL)/rxe_top.gds: $(ECO_FINAL).odb $(CLUSTER_GDS) flow/common/stream.py
	$(PYTHON_KLAYOUT) flow/common/stream.py --def $(ECO_FINAL).def --top $(TOP_DESIGN) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CLUSTER_VIEW_LEF) --gds $(CELL_GDS) $(SRAM_GDS) $(CLUSTER_GDS) \
	  --map $(LAYER_MAP) -o $@ > $(ECO_LEVEL)/stream.log 2>&1 || { tail -20 $(ECO_LEVEL)/stream.log; exit 1; }
	@tail -1 $(ECO_LEVEL)/stream.log

$(ECO_LEVEL)/rxe_top.png: $(ECO_FINAL).odb flow/top/picture.tcl
	CLUSTER_LEF=$(CLUSTER_VIEW_LEF) PICTURE_DEF=$(ECO_FINAL).def PICTURE_PNG=$@ PICTURE_POWER=0 \
	  $(PICTURE) flow/top/picture.tcl > $(ECO_LEVEL)/picture.log 2>&1

.PHONY: eco layout-eco gds-eco
layout-eco: $(ECO_FINAL).odb
gds-eco: $(ECO_LEVEL)/rxe_top.gds
eco: gds-eco

# The plan's swept cells, listed under the sign-off configuration's [frozen] except
.PHONY: eco-except
eco-except: $(ECO_LEVEL)/10_plan.tcl
	$(PYTHON) flow/eco/removed.py $(ECO_LEVEL)/10_plan.tsv signoff/rxe_top_eco.toml

# PICTURE OF THE CHANGE
# The die, the window around the ring head where the counts and the read select sit, and
# that window with the ECO's cells alone.
ECO_PICTURE_AREA ?= 1000 1900 1600 2256

$(ECO_LEVEL)/rxe_top_eco.png $(ECO_LEVEL)/rxe_top_eco_zoom.png $(ECO_LEVEL)/rxe_top_eco_change.png &: \
  $(ECO_FINAL).odb flow/eco/picture.tcl
	CLUSTER_LEF=$(CLUSTER_VIEW_LEF) PICTURE_DEF=$(ECO_FINAL).def PICTURE_PNG=$(ECO_LEVEL)/rxe_top_eco.png \
	  PICTURE_ZOOM_PNG=$(ECO_LEVEL)/rxe_top_eco_zoom.png PICTURE_CHANGE_PNG=$(ECO_LEVEL)/rxe_top_eco_change.png \
	  PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  $(PICTURE) flow/eco/picture.tcl > $(ECO_LEVEL)/picture.log 2>&1 || { tail -20 $(ECO_LEVEL)/picture.log; exit 1; }

.PHONY: picture-eco
picture-eco: $(ECO_LEVEL)/rxe_top_eco.png
