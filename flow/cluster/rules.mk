# KIT LAYOUTS FOR THE GDS
CELL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach name,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(name).gds)
LAYER_MAP := $(PLATFORM)/sg13g2.map
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

CLUSTER := $(BUILD)/cluster
CLUSTER_TOP := rxe_cluster
CLUSTER_CONSTRAINTS ?= constraints/rxe_cluster
CLUSTER_SDC := $(CLUSTER_CONSTRAINTS)/func.sdc
# A speed grade's constraints source the release's own, which count as its inputs too.
CLUSTER_SDC_FILES := $(CLUSTER_SDC) $(wildcard constraints/rxe_cluster/*.tcl) \
  $(if $(filter-out constraints/rxe_cluster,$(CLUSTER_CONSTRAINTS)),$(wildcard constraints/rxe_cluster/*.sdc))
CLUSTER_DESIGN ?= designs/rxe_cluster.json

# RTL files in the order of the design description, else the package first and the rest.
ifneq ($(wildcard $(CLUSTER_DESIGN)),)
CLUSTER_RTL := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLUSTER_DESIGN))
else
CLUSTER_RTL := rtl/rxe_pkg.sv $(filter-out rtl/rxe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

CLUSTER_FLOW := flow/cluster/config.tcl $(wildcard flow/common/*.tcl)
# Stages from the clock tree on time every mode at once.
CLUSTER_MODE_SDC := $(sort $(wildcard constraints/rxe_cluster/*.sdc $(CLUSTER_CONSTRAINTS)/*.sdc)) \
  $(wildcard constraints/rxe_cluster/*.tcl)
# The abstract and the hand-off views come from the routed database.
CLUSTER_FINAL := $(CLUSTER)/7_route
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
CLUSTER_CORNERS := slow typ fast

cluster_env = FLOW_DIR=flow DESIGN_TOP=$(CLUSTER_TOP) RESULTS=$(CLUSTER) SDC=$(CLUSTER_SDC) \
  RCX_RULES=$(PLATFORM)/rcx_patterns.rules

.PHONY: synth-cluster floorplan-cluster place-cluster cts-cluster groute-cluster route-cluster \
  gds-cluster abstract-cluster equiv-cluster equiv-cluster-bad check-cluster check-cluster-final check-cluster-bad \
  clean-cluster
all: route-cluster abstract-cluster gds-cluster check-cluster check-cluster-final

synth-cluster: $(CLUSTER)/1_synth.v
floorplan-cluster: $(CLUSTER)/3_pdn.odb
place-cluster: $(CLUSTER)/4_place.odb $(CLUSTER)/rxe_cluster_place.png
cts-cluster: $(CLUSTER)/5_cts.odb
groute-cluster: $(CLUSTER)/6_groute.odb
route-cluster: $(CLUSTER)/7_route.odb $(CLUSTER)/rxe_cluster.png
gds-cluster: $(CLUSTER)/rxe_cluster.gds
abstract-cluster: $(CLUSTER)/rxe_cluster.lef $(foreach corner,$(CLUSTER_CORNERS),$(CLUSTER)/rxe_cluster_$(corner).lib)
equiv-cluster: $(CLUSTER)/equiv/passed

# SYNTHESIS
$(CLUSTER)/1_synth.sha: FORCE
	$(call hash_inputs,$(SYNTH) $(SYNTH_PARAMETERS) threads $(CLUSTER_THREADS),$(CLUSTER_RTL) $(CLUSTER_SDC_FILES) $(SYNTH_SCRIPT) $(KIT_VIEWS))

$(CLUSTER)/1_synth.v: $(CLUSTER)/1_synth.sha
	THREADS=$(CLUSTER_THREADS) DESIGN_TOP=$(CLUSTER_TOP) RTL_FILES="$(CLUSTER_RTL)" SYNTH_SDC=$(CLUSTER_SDC) \
	  SYNTH_RESULTS=$(CLUSTER) SYNTH_NETLIST=$@ SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(SYNTH) > $(CLUSTER)/1_synth.log 2>&1 || { tail -20 $(CLUSTER)/1_synth.log; exit 1; }
	@cat $(CLUSTER)/synth_count.txt

# FLOORPLAN, SCAN FLOPS AND POWER GRID
$(CLUSTER)/2_floorplan.sha: $(CLUSTER)/1_synth.v FORCE
	$(call hash_inputs,$(CLUSTER_PNR),$< $(CLUSTER_SDC_FILES) $(CLUSTER_FLOW) $(KIT_VIEWS) flow/cluster/floorplan.tcl flow/cluster/pins_release_1_2.tsv)

$(CLUSTER)/2_floorplan.odb: $(CLUSTER)/2_floorplan.sha
	$(cluster_env) NETLIST=$(CLUSTER)/1_synth.v $(CLUSTER_PNR) flow/cluster/floorplan.tcl > $(CLUSTER)/2_floorplan.log 2>&1 \
	  || { tail -20 $(CLUSTER)/2_floorplan.log; exit 1; }

$(CLUSTER)/3_pdn.sha: $(CLUSTER)/2_floorplan.odb FORCE
	$(call hash_inputs,$(CLUSTER_PNR),$< $(CLUSTER_SDC_FILES) $(CLUSTER_FLOW) flow/cluster/pdn.tcl)

$(CLUSTER)/3_pdn.odb: $(CLUSTER)/3_pdn.sha
	$(cluster_env) INPUT_ODB=$(CLUSTER)/2_floorplan.odb $(CLUSTER_PNR) flow/cluster/pdn.tcl > $(CLUSTER)/3_pdn.log 2>&1 \
	  || { tail -20 $(CLUSTER)/3_pdn.log; exit 1; }

# PLACEMENT, SCAN CHAINS AND REPAIR
$(CLUSTER)/4_place.sha: $(CLUSTER)/3_pdn.odb FORCE
	$(call hash_inputs,$(CLUSTER_PNR),$< $(CLUSTER_SDC_FILES) $(CLUSTER_FLOW) flow/cluster/place.tcl)

$(CLUSTER)/4_place.odb: $(CLUSTER)/4_place.sha
	$(cluster_env) INPUT_ODB=$(CLUSTER)/3_pdn.odb $(CLUSTER_PNR) flow/cluster/place.tcl > $(CLUSTER)/4_place.log 2>&1 \
	  || { tail -20 $(CLUSTER)/4_place.log; exit 1; }
	@grep '^place:' $(CLUSTER)/4_place.log

$(CLUSTER)/rxe_cluster_place.png: $(CLUSTER)/4_place.odb flow/common/picture.tcl
	PICTURE_DEF=$(CLUSTER)/4_place.def PICTURE_PNG=$@ PICTURE_POWER=0 \
	  $(PICTURE) flow/common/picture.tcl > $(CLUSTER)/picture.log 2>&1
	PICTURE_DEF=$(CLUSTER)/3_pdn.def PICTURE_PNG=$(CLUSTER)/rxe_cluster_pdn.png PICTURE_POWER=1 \
	  $(PICTURE) flow/common/picture.tcl >> $(CLUSTER)/picture.log 2>&1

# CLOCK TREE AND REPAIR
$(CLUSTER)/5_cts.sha: $(CLUSTER)/4_place.odb FORCE
	$(call hash_inputs,$(CLUSTER_PNR),$< $(CLUSTER_MODE_SDC) $(CLUSTER_FLOW) flow/cluster/cts.tcl)

$(CLUSTER)/5_cts.odb: $(CLUSTER)/5_cts.sha
	$(cluster_env) INPUT_ODB=$(CLUSTER)/4_place.odb $(CLUSTER_PNR) flow/cluster/cts.tcl > $(CLUSTER)/5_cts.log 2>&1 \
	  || { tail -20 $(CLUSTER)/5_cts.log; exit 1; }
	@grep '^cts:' $(CLUSTER)/5_cts.log

# GLOBAL ROUTE, ANTENNAS AND REPAIR
$(CLUSTER)/6_groute.sha: $(CLUSTER)/5_cts.odb FORCE
	$(call hash_inputs,$(CLUSTER_PNR),$< $(CLUSTER_MODE_SDC) $(CLUSTER_FLOW) flow/cluster/groute.tcl)

$(CLUSTER)/6_groute.odb: $(CLUSTER)/6_groute.sha
	$(cluster_env) INPUT_ODB=$(CLUSTER)/5_cts.odb $(CLUSTER_PNR) flow/cluster/groute.tcl > $(CLUSTER)/6_groute.log 2>&1 \
	  || { tail -20 $(CLUSTER)/6_groute.log; exit 1; }
	@grep '^groute:' $(CLUSTER)/6_groute.log

# DETAILED ROUTE, FILL AND FINAL NETLIST
$(CLUSTER)/7_route.sha: $(CLUSTER)/6_groute.odb FORCE
	$(call hash_inputs,$(CLUSTER_PNR),$< $(CLUSTER_MODE_SDC) $(CLUSTER_FLOW) flow/cluster/route.tcl)

$(CLUSTER)/7_route.odb: $(CLUSTER)/7_route.sha
	$(cluster_env) INPUT_ODB=$(CLUSTER)/6_groute.odb $(CLUSTER_PNR) flow/cluster/route.tcl > $(CLUSTER)/7_route.log 2>&1 \
	  || { tail -20 $(CLUSTER)/7_route.log; exit 1; }
	@grep '^route:' $(CLUSTER)/7_route.log

$(CLUSTER)/7_route.def $(CLUSTER)/7_route.v: $(CLUSTER)/7_route.odb

# Small enough to be kept with the run records.
$(CLUSTER)/rxe_cluster.png: $(CLUSTER)/7_route.odb flow/common/picture.tcl
	PICTURE_DEF=$(CLUSTER)/7_route.def PICTURE_PNG=$@ PICTURE_POWER=0 PICTURE_WIDTH=300 \
	  $(PICTURE) flow/common/picture.tcl > $(CLUSTER)/picture_route.log 2>&1

# Global-route congestion over the floorplan, from the router's report before repair
$(CLUSTER)/rxe_cluster_congestion.png: $(CLUSTER)/6_groute.odb scripts/views/congestion_map.py
	$(PYTHON) scripts/views/congestion_map.py --def $(CLUSTER)/6_groute.def --report $(CLUSTER)/reports/6_groute_congestion.rpt \
	  --lef $(SRAM_LEFS) --width 300 -o $@

.PHONY: congestion-cluster
congestion-cluster: $(CLUSTER)/rxe_cluster_congestion.png

# Placed density in 20 um bins, with the density of the north end, the spine and the core.
# The regions stop at the macros' halo, which flow/cluster/config.tcl sets (14 um in the
# low-power build, 10 um in the others).
CLUSTER_MACRO_HALO := $(if $(filter lp,$(GRADE)),14.0,10.0)
$(CLUSTER)/rxe_cluster_density.png: $(CLUSTER)/4_place.odb $(CLUSTER)/7_route.odb scripts/views/density_map.py
	$(PYTHON) scripts/views/density_map.py --def $(CLUSTER)/4_place.def --cell-lef $(CELL_LEF) --lef $(SRAM_LEFS) \
	  --halo $(CLUSTER_MACRO_HALO) --width 300 -o $@ | tee $(CLUSTER)/density_place.txt
	$(PYTHON) scripts/views/density_map.py --def $(CLUSTER)/7_route.def --cell-lef $(CELL_LEF) --lef $(SRAM_LEFS) \
	  --halo $(CLUSTER_MACRO_HALO) --width 300 -o $(CLUSTER)/rxe_cluster_density_route.png | tee $(CLUSTER)/density_route.txt

.PHONY: density-cluster
density-cluster: $(CLUSTER)/rxe_cluster_density.png

# GDS
# The routed DEF is streamed with the kit's cell and SRAM layouts.
$(CLUSTER)/rxe_cluster.gds: $(CLUSTER)/7_route.odb flow/common/stream.py
	$(PYTHON_KLAYOUT) flow/common/stream.py --def $(CLUSTER)/7_route.def --top $(CLUSTER_TOP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) \
	  --map $(LAYER_MAP) -o $@ > $(CLUSTER)/stream.log 2>&1 || { tail -20 $(CLUSTER)/stream.log; exit 1; }
	@tail -1 $(CLUSTER)/stream.log

# ABSTRACT
# One session for each corner, since with several loaded every view takes the slow
# corner's clock-to-output.
$(CLUSTER)/rxe_cluster.lef: $(CLUSTER_FINAL).odb flow/cluster/abstract.tcl
	$(cluster_env) INPUT_ODB=$< INPUT_SPEF=$(CLUSTER_FINAL).spef CORNER=slow ABSTRACT_LEF=$@ ABSTRACT_LIB=$(CLUSTER)/rxe_cluster_slow.lib \
	  $(CLUSTER_PNR) flow/cluster/abstract.tcl > $(CLUSTER)/abstract_slow.log 2>&1 || { tail -20 $(CLUSTER)/abstract_slow.log; exit 1; }

$(CLUSTER)/rxe_cluster_slow.lib: $(CLUSTER)/rxe_cluster.lef

$(CLUSTER)/rxe_cluster_typ.lib $(CLUSTER)/rxe_cluster_fast.lib: $(CLUSTER)/rxe_cluster_%.lib: $(CLUSTER_FINAL).odb flow/cluster/abstract.tcl
	$(cluster_env) INPUT_ODB=$< INPUT_SPEF=$(CLUSTER_FINAL).spef CORNER=$* ABSTRACT_LIB=$@ \
	  $(CLUSTER_PNR) flow/cluster/abstract.tcl > $(CLUSTER)/abstract_$*.log 2>&1 || { tail -20 $(CLUSTER)/abstract_$*.log; exit 1; }

# EQUIVALENCE
# The placed netlist, scan stitched, against the RTL with scan_en held at 0 and the scan
# outputs taken off both sides.
$(CLUSTER)/equiv/net/rxe_cluster.v: $(CLUSTER)/4_place.odb flow/common/netlist.tcl
	@mkdir -p $(@D)
	$(cluster_env) INPUT_ODB=$< NETLIST_OUT=$@ REMOVE_PORTS="scan_out*" \
	  $(CLUSTER_PNR) flow/common/netlist.tcl > $(CLUSTER)/equiv/netlist.log 2>&1 || { tail -20 $(CLUSTER)/equiv/netlist.log; exit 1; }

$(CLUSTER)/equiv/passed: $(CLUSTER)/equiv/net/rxe_cluster.v $(CLUSTER)/1_synth.v tools/equiv.sh
	rm -f $@
	DESIGN_TOP=$(CLUSTER_TOP) RTL_FILES="$(CLUSTER_RTL)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(EQUIV) $(CLUSTER)/equiv $< $(CLUSTER)/stages "scan_out" "scan_en" "clk ring_clk"
	touch $@

# The check must prove the placed netlist with one NAND made a NOR different from the RTL.
EQUIV_BAD_CELLS ?= sg13g2_nand2_1 sg13g2_nor2_1
equiv-cluster-bad: $(CLUSTER)/equiv/net/rxe_cluster.v $(CLUSTER)/1_synth.v $(EQUIV) $(EQUIV_BAD)
	@mkdir -p $(CLUSTER)/equiv_bad
	$(PYTHON) tests/cases/cell_swap.py $< $(CLUSTER)/equiv_bad/rxe_cluster.v $(EQUIV_BAD_CELLS)
	DESIGN_TOP=$(CLUSTER_TOP) RTL_FILES="$(CLUSTER_RTL)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(EQUIV_BAD) $(CLUSTER)/equiv_bad/work $(CLUSTER)/equiv_bad/rxe_cluster.v $(CLUSTER)/stages "scan_out" "scan_en" "clk ring_clk"

# FLOORPLAN CHECK
check-cluster: $(CLUSTER)/4_place.odb
	$(cluster_env) CHECK_ODB=$< $(CLUSTER_PNR) scripts/check_floorplan.tcl 2>&1 | tee $(CLUSTER)/check_floorplan.log | grep -E '^(check|FAIL|PASS)'
	@grep -q '^PASS' $(CLUSTER)/check_floorplan.log

# The same targets on the routed database, with the final utilization.
check-cluster-final: $(CLUSTER)/7_route.odb
	$(cluster_env) CHECK_ODB=$< CHECK_STAGE=final $(CLUSTER_PNR) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(CLUSTER)/check_floorplan_final.log | grep -E '^(check|FAIL|PASS)'
	@grep -q '^PASS' $(CLUSTER)/check_floorplan_final.log

# The check must refuse a layout with a macro turned the wrong way, an unstitched chain and a
# clock gate whose test enable is off scan_en.
check-cluster-bad: $(CLUSTER)/4_place.odb
	@mkdir -p $(CLUSTER)/bad
	$(cluster_env) INPUT_ODB=$< BAD_ODB=$(CLUSTER)/bad/bad.odb \
	  $(CLUSTER_PNR) tests/cases/check_floorplan_bad.tcl > $(CLUSTER)/bad/make_bad.log 2>&1
	@if $(cluster_env) CHECK_ODB=$(CLUSTER)/bad/bad.odb $(CLUSTER_PNR) scripts/check_floorplan.tcl > $(CLUSTER)/bad/check.log 2>&1 \
	  && grep -q '^PASS' $(CLUSTER)/bad/check.log; then \
	  echo "check_floorplan passed a bad layout"; exit 1; \
	else grep -E '^FAIL' $(CLUSTER)/bad/check.log; echo "check_floorplan refused the bad layout, as it must"; fi

clean-cluster:
	rm -rf $(CLUSTER)
