TOP_LEVEL := $(BUILD)/rxe_top
TOP_DESIGN := rxe_top
# The routed, mended and filled database that the GDS, the views and sign-off take
TOP_FINAL := $(TOP_LEVEL)/9_fill
TOP_CONSTRAINTS ?= constraints/rxe_top
TOP_SDC := $(TOP_CONSTRAINTS)/func.sdc
TOP_SDC_FILES := $(TOP_SDC) $(wildcard constraints/rxe_top/*.tcl) \
  $(if $(filter-out constraints/rxe_top,$(TOP_CONSTRAINTS)),$(wildcard constraints/rxe_top/*.sdc))
TOP_FLOW := flow/top/config.tcl flow/top/regions.tcl $(wildcard flow/common/*.tcl) $(if $(GRADE),$(GRADE_REPAIR_SETTINGS) $(ROUTED_REPAIR))

# The cluster's own units stay out of the top's synthesis, which sees the cluster only
# through its views.
CLUSTER_UNITS := rtl/rxe_cluster.sv rtl/rxe_lane.sv rtl/rxe_classifier.sv rtl/rxe_flow_buffer.sv \
  rtl/rxe_verdict_builder.sv rtl/rxe_ring_node.sv rtl/rxe_bist_ctrl.sv rtl/rxe_table_ram.sv \
  rtl/rxe_class_ram.sv
# Applied sources hold the same files as rtl/, so the list is taken from rtl/ and holds
# before they are written.
TOP_RTL_DIR ?= rtl
TOP_RTL := $(patsubst rtl/%,$(TOP_RTL_DIR)/%,rtl/rxe_pkg.sv $(filter-out rtl/rxe_pkg.sv $(CLUSTER_UNITS),\
  $(sort $(wildcard rtl/*.sv))))

# Views of the cluster: its abstract, or the placeholder written from the planned size and
# port budgets (CLUSTER_VIEWS=$(PLACEHOLDER_VIEWS)) while the cluster is not yet placed.
PLACEHOLDER_VIEWS ?= $(BUILD)/flow_b/cluster
CLUSTER_VIEWS ?= $(CLUSTER)
CLUSTER_VIEW_LEF := $(CLUSTER_VIEWS)/rxe_cluster.lef
CLUSTER_VIEW_LIB := $(CLUSTER_VIEWS)/rxe_cluster_slow.lib

CLUSTER_VIEW_LIBS := $(foreach corner,slow typ fast,$(CLUSTER_VIEWS)/rxe_cluster_$(corner).lib)
TOP_MODE_SDC := $(sort $(wildcard constraints/rxe_top/*.sdc $(TOP_CONSTRAINTS)/*.sdc)) $(wildcard constraints/rxe_top/*.tcl)

top_env = FLOW_DIR=flow DESIGN_TOP=$(TOP_DESIGN) RESULTS=$(TOP_LEVEL) SDC=$(TOP_SDC) RCX_RULES=$(PLATFORM)/rcx_patterns.rules \
  CLUSTER_LEF=$(CLUSTER_VIEW_LEF) CLUSTER_LIB=$(CLUSTER_VIEW_LIB) \
  CLUSTER_LIB_SLOW=$(CLUSTER_VIEWS)/rxe_cluster_slow.lib CLUSTER_LIB_TYP=$(CLUSTER_VIEWS)/rxe_cluster_typ.lib \
  CLUSTER_LIB_FAST=$(CLUSTER_VIEWS)/rxe_cluster_fast.lib $(if $(GRADE),REPAIR_SETTINGS=$(GRADE_REPAIR_SETTINGS) ROUTED_REPAIR=$(ROUTED_REPAIR))

.PHONY: synth-top floorplan-top place-top cts-top groute-top route-top eco-top gds-top picture-top cluster-placeholder clean-top

synth-top: $(TOP_LEVEL)/1_synth.v
floorplan-top: $(TOP_LEVEL)/3_pdn.odb
place-top: $(TOP_LEVEL)/4_place.odb
cts-top: $(TOP_LEVEL)/5_cts.odb
groute-top: $(TOP_LEVEL)/6_groute.odb
route-top: $(TOP_FINAL).odb
eco-top: $(TOP_LEVEL)/8_eco.odb
gds-top: $(TOP_LEVEL)/rxe_top.gds
picture-top: $(TOP_LEVEL)/rxe_top.png
cluster-placeholder: $(PLACEHOLDER_VIEWS)/rxe_cluster.lef

$(PLACEHOLDER_VIEWS)/rxe_cluster.lef $(PLACEHOLDER_VIEWS)/rxe_cluster_slow.lib &: flow/top/cluster_placeholder.tcl
	tclsh $< $(PLACEHOLDER_VIEWS) 700.0 1870.0 $(CORE_PERIOD)

# SYNTHESIS
$(TOP_LEVEL)/1_synth.sha: $(CLUSTER_VIEW_LEF) $(CLUSTER_VIEW_LIB) $(TOP_RTL_APPLIED) FORCE
	$(call hash_inputs,$(SYNTH) $(SYNTH_PARAMETERS) threads $(TOP_THREADS),$(TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) $(CLUSTER_VIEW_LEF) $(CLUSTER_VIEW_LIB))

$(TOP_LEVEL)/1_synth.v: $(TOP_LEVEL)/1_synth.sha
	THREADS=$(TOP_THREADS) DESIGN_TOP=$(TOP_DESIGN) RTL_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_RESULTS=$(TOP_LEVEL) SYNTH_NETLIST=$@ SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  SYNTH_EXTRA_LIBS=$(CLUSTER_VIEW_LIB) SYNTH_EXTRA_LEFS=$(CLUSTER_VIEW_LEF) \
	  $(SYNTH) > $(TOP_LEVEL)/1_synth.log 2>&1 || { tail -20 $(TOP_LEVEL)/1_synth.log; exit 1; }
	@cat $(TOP_LEVEL)/synth_count.txt

# FLOORPLAN, SCAN FLOPS AND POWER GRID
$(TOP_LEVEL)/2_floorplan.sha: $(TOP_LEVEL)/1_synth.v FORCE
	$(call hash_inputs,$(TOP_PNR),$< $(TOP_SDC_FILES) $(TOP_FLOW) flow/top/floorplan.tcl $(CLUSTER_VIEW_LEF) flow/top/pins_release_1_2.tsv)

$(TOP_LEVEL)/2_floorplan.odb: $(TOP_LEVEL)/2_floorplan.sha
	$(top_env) NETLIST=$(TOP_LEVEL)/1_synth.v $(TOP_PNR) flow/top/floorplan.tcl > $(TOP_LEVEL)/2_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_LEVEL)/2_floorplan.log; exit 1; }
	@grep '^floorplan:' $(TOP_LEVEL)/2_floorplan.log

$(TOP_LEVEL)/3_pdn.sha: $(TOP_LEVEL)/2_floorplan.odb FORCE
	$(call hash_inputs,$(TOP_PNR),$< $(TOP_SDC_FILES) $(TOP_FLOW) flow/top/pdn.tcl)

$(TOP_LEVEL)/3_pdn.odb: $(TOP_LEVEL)/3_pdn.sha
	$(top_env) INPUT_ODB=$(TOP_LEVEL)/2_floorplan.odb $(TOP_PNR) flow/top/pdn.tcl > $(TOP_LEVEL)/3_pdn.log 2>&1 \
	  || { tail -20 $(TOP_LEVEL)/3_pdn.log; exit 1; }

# PLACEMENT, SCAN CHAINS AND REPAIR
$(TOP_LEVEL)/4_place.sha: $(TOP_LEVEL)/3_pdn.odb FORCE
	$(call hash_inputs,$(TOP_PNR),$< $(TOP_SDC_FILES) $(TOP_FLOW) flow/top/scenes.tcl flow/top/place.tcl $(CLUSTER_VIEW_LIB))

$(TOP_LEVEL)/4_place.odb: $(TOP_LEVEL)/4_place.sha
	$(top_env) INPUT_ODB=$(TOP_LEVEL)/3_pdn.odb $(TOP_PNR) flow/top/place.tcl > $(TOP_LEVEL)/4_place.log 2>&1 \
	  || { tail -20 $(TOP_LEVEL)/4_place.log; exit 1; }
	@grep -E '^(place|scan):' $(TOP_LEVEL)/4_place.log

# CLOCK TREE AND REPAIR
$(TOP_LEVEL)/5_cts.sha: $(TOP_LEVEL)/4_place.odb $(CLUSTER_VIEW_LIBS) FORCE
	$(call hash_inputs,$(TOP_PNR),$< $(TOP_MODE_SDC) $(TOP_FLOW) flow/top/scenes.tcl flow/top/cts.tcl $(CLUSTER_VIEW_LIBS))

$(TOP_LEVEL)/5_cts.odb: $(TOP_LEVEL)/5_cts.sha
	$(top_env) INPUT_ODB=$(TOP_LEVEL)/4_place.odb $(TOP_PNR) flow/top/cts.tcl > $(TOP_LEVEL)/5_cts.log 2>&1 \
	  || { tail -20 $(TOP_LEVEL)/5_cts.log; exit 1; }
	@grep '^cts:' $(TOP_LEVEL)/5_cts.log

# GLOBAL ROUTE, CLUSTER DIODES AND REPAIR
$(TOP_LEVEL)/6_groute.sha: $(TOP_LEVEL)/5_cts.odb $(CLUSTER_VIEW_LIBS) FORCE
	$(call hash_inputs,$(TOP_PNR),$< $(TOP_MODE_SDC) $(TOP_FLOW) flow/top/scenes.tcl flow/top/groute.tcl $(CLUSTER_VIEW_LIBS))

$(TOP_LEVEL)/6_groute.odb: $(TOP_LEVEL)/6_groute.sha
	$(top_env) INPUT_ODB=$(TOP_LEVEL)/5_cts.odb $(TOP_PNR) flow/top/groute.tcl > $(TOP_LEVEL)/6_groute.log 2>&1 \
	  || { tail -20 $(TOP_LEVEL)/6_groute.log; exit 1; }
	@grep '^groute:' $(TOP_LEVEL)/6_groute.log

# DETAILED ROUTE AND REPAIR ON EXTRACTED WIRES
$(TOP_LEVEL)/7_route.sha: $(TOP_LEVEL)/6_groute.odb $(CLUSTER_VIEW_LIBS) FORCE
	$(call hash_inputs,$(TOP_PNR),$< $(TOP_MODE_SDC) $(TOP_FLOW) flow/top/scenes.tcl flow/top/route.tcl $(CLUSTER_VIEW_LIBS))

$(TOP_LEVEL)/7_route.odb: $(TOP_LEVEL)/7_route.sha
	$(top_env) INPUT_ODB=$(TOP_LEVEL)/6_groute.odb $(TOP_PNR) flow/top/route.tcl > $(TOP_LEVEL)/7_route.log 2>&1 \
	  || { tail -20 $(TOP_LEVEL)/7_route.log; exit 1; }
	@grep '^route:' $(TOP_LEVEL)/7_route.log

# ECO
# Hold ends below the ECO margin and pins over a limit, found on the routed wires in a
# session of its own, then mended on the routed database.
$(TOP_LEVEL)/8_eco.sha: $(TOP_LEVEL)/7_route.odb $(CLUSTER_VIEW_LIBS) FORCE
	$(call hash_inputs,$(TOP_PNR),$< $(TOP_MODE_SDC) $(TOP_FLOW) flow/top/scenes.tcl flow/top/eco_find.tcl flow/top/eco.tcl $(CLUSTER_VIEW_LIBS))

# Each round finds the misses on the last round's database and mends them. A round whose
# plan is empty ends the stage with the database it was given.
ECO_ROUNDS := 2

$(TOP_LEVEL)/8_eco.odb: $(TOP_LEVEL)/8_eco.sha
	@input=$(TOP_LEVEL)/7_route; for round in $$(seq $(ECO_ROUNDS)); do \
	  plan=$(TOP_LEVEL)/8_eco_plan_$$round.tsv; stage=8_eco_$$round; \
	  $(top_env) INPUT_ODB=$$input.odb ECO_PLAN=$$plan $(TOP_PNR) flow/top/eco_find.tcl \
	    > $(TOP_LEVEL)/$${stage}_find.log 2>&1 || { tail -20 $(TOP_LEVEL)/$${stage}_find.log; exit 1; }; \
	  grep '^eco:' $(TOP_LEVEL)/$${stage}_find.log; \
	  if [ ! -s $$plan ]; then break; fi; \
	  $(top_env) INPUT_ODB=$$input.odb ECO_PLAN=$$plan ECO_STAGE=$$stage $(TOP_PNR) flow/top/eco.tcl \
	    > $(TOP_LEVEL)/$$stage.log 2>&1 || { tail -20 $(TOP_LEVEL)/$$stage.log; exit 1; }; \
	  grep '^eco:' $(TOP_LEVEL)/$$stage.log; \
	  input=$(TOP_LEVEL)/$$stage; \
	done; \
	cp $$input.odb $(TOP_LEVEL)/8_eco.odb; cp $$input.def $(TOP_LEVEL)/8_eco.def

# FILL, FINAL NETLIST AND EXTRACTION
$(TOP_LEVEL)/9_fill.sha: $(TOP_LEVEL)/8_eco.odb $(CLUSTER_VIEW_LIBS) FORCE
	$(call hash_inputs,$(TOP_PNR),$< $(TOP_MODE_SDC) $(TOP_FLOW) flow/top/scenes.tcl flow/top/fill.tcl $(CLUSTER_VIEW_LIBS))

$(TOP_LEVEL)/9_fill.odb: $(TOP_LEVEL)/9_fill.sha
	$(top_env) INPUT_ODB=$(TOP_LEVEL)/8_eco.odb $(TOP_PNR) flow/top/fill.tcl > $(TOP_LEVEL)/9_fill.log 2>&1 \
	  || { tail -20 $(TOP_LEVEL)/9_fill.log; exit 1; }
	@grep '^final:' $(TOP_LEVEL)/9_fill.log

$(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef: $(TOP_FINAL).odb

# GDS
# The routed DEF is streamed with the kit's cell and SRAM layouts and the cluster's own GDS.
CLUSTER_GDS := $(CLUSTER)/rxe_cluster.gds

$(TOP_LEVEL)/rxe_top.gds: $(TOP_FINAL).odb $(CLUSTER_GDS) flow/common/stream.py
	$(PYTHON_KLAYOUT) flow/common/stream.py --def $(TOP_FINAL).def --top $(TOP_DESIGN) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CLUSTER_VIEW_LEF) --gds $(CELL_GDS) $(SRAM_GDS) $(CLUSTER_GDS) \
	  --map $(LAYER_MAP) -o $@ > $(TOP_LEVEL)/stream.log 2>&1 || { tail -20 $(TOP_LEVEL)/stream.log; exit 1; }
	@tail -1 $(TOP_LEVEL)/stream.log

# PICTURE
# The routed layout without supply straps, so that the cluster abstracts and the strip show.
$(TOP_LEVEL)/rxe_top.png: $(TOP_FINAL).odb flow/top/picture.tcl
	CLUSTER_LEF=$(CLUSTER_VIEW_LEF) PICTURE_DEF=$(TOP_FINAL).def PICTURE_PNG=$@ PICTURE_POWER=0 \
	  $(PICTURE) flow/top/picture.tcl > $(TOP_LEVEL)/picture.log 2>&1

clean-top:
	rm -rf $(TOP_LEVEL)
