CLUSTER := $(BUILD)/cluster
CLUSTER_TOP := rxe_cluster
CLUSTER_SDC ?= constraints/rxe_cluster/func.sdc
CLUSTER_SDC_FILES := $(CLUSTER_SDC) $(wildcard constraints/rxe_cluster/*.tcl)
CLUSTER_DESIGN := designs/rxe_cluster.json

# RTL files in the order of the design description, else the package first and the rest.
ifneq ($(wildcard $(CLUSTER_DESIGN)),)
CLUSTER_RTL := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLUSTER_DESIGN))
else
CLUSTER_RTL := rtl/rxe_pkg.sv $(filter-out rtl/rxe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

CLUSTER_FLOW := flow/cluster/config.tcl $(wildcard flow/common/*.tcl)
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
CLUSTER_CORNERS := slow typ fast

cluster_env = FLOW_DIR=flow DESIGN_TOP=$(CLUSTER_TOP) RESULTS=$(CLUSTER) SDC=$(CLUSTER_SDC)

.PHONY: synth-cluster floorplan-cluster place-cluster abstract-cluster equiv-cluster \
  check-cluster check-cluster-bad picture-cluster clean-cluster
all: abstract-cluster check-cluster

synth-cluster: $(CLUSTER)/1_synth.v
floorplan-cluster: $(CLUSTER)/3_pdn.odb
place-cluster: $(CLUSTER)/4_place.odb $(CLUSTER)/rxe_cluster_place.png
abstract-cluster: $(CLUSTER)/rxe_cluster.lef $(foreach corner,$(CLUSTER_CORNERS),$(CLUSTER)/rxe_cluster_$(corner).lib)
equiv-cluster: $(CLUSTER)/equiv/passed

# SYNTHESIS
$(CLUSTER)/1_synth.sha: FORCE
	$(call hash_inputs,$(SYNTH) $(SYNTH_PARAMETERS),$(CLUSTER_RTL) $(CLUSTER_SDC_FILES) $(SYNTH_SCRIPT) $(KIT_VIEWS))

$(CLUSTER)/1_synth.v: $(CLUSTER)/1_synth.sha
	DESIGN_TOP=$(CLUSTER_TOP) RTL_FILES="$(CLUSTER_RTL)" SYNTH_SDC=$(CLUSTER_SDC) \
	  SYNTH_RESULTS=$(CLUSTER) SYNTH_NETLIST=$@ SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(SYNTH) > $(CLUSTER)/1_synth.log 2>&1 || { tail -20 $(CLUSTER)/1_synth.log; exit 1; }
	@cat $(CLUSTER)/synth_count.txt

# FLOORPLAN, SCAN FLOPS AND POWER GRID
$(CLUSTER)/2_floorplan.sha: $(CLUSTER)/1_synth.v FORCE
	$(call hash_inputs,$(PNR),$< $(CLUSTER_SDC_FILES) $(CLUSTER_FLOW) $(KIT_VIEWS) flow/cluster/floorplan.tcl)

$(CLUSTER)/2_floorplan.odb: $(CLUSTER)/2_floorplan.sha
	$(cluster_env) NETLIST=$(CLUSTER)/1_synth.v $(PNR) flow/cluster/floorplan.tcl > $(CLUSTER)/2_floorplan.log 2>&1 \
	  || { tail -20 $(CLUSTER)/2_floorplan.log; exit 1; }

$(CLUSTER)/3_pdn.sha: $(CLUSTER)/2_floorplan.odb FORCE
	$(call hash_inputs,$(PNR),$< $(CLUSTER_SDC_FILES) $(CLUSTER_FLOW) flow/cluster/pdn.tcl)

$(CLUSTER)/3_pdn.odb: $(CLUSTER)/3_pdn.sha
	$(cluster_env) INPUT_ODB=$(CLUSTER)/2_floorplan.odb $(PNR) flow/cluster/pdn.tcl > $(CLUSTER)/3_pdn.log 2>&1 \
	  || { tail -20 $(CLUSTER)/3_pdn.log; exit 1; }

# PLACEMENT, SCAN CHAINS AND REPAIR
$(CLUSTER)/4_place.sha: $(CLUSTER)/3_pdn.odb FORCE
	$(call hash_inputs,$(PNR),$< $(CLUSTER_SDC_FILES) $(CLUSTER_FLOW) flow/cluster/place.tcl)

$(CLUSTER)/4_place.odb: $(CLUSTER)/4_place.sha
	$(cluster_env) INPUT_ODB=$(CLUSTER)/3_pdn.odb $(PNR) flow/cluster/place.tcl > $(CLUSTER)/4_place.log 2>&1 \
	  || { tail -20 $(CLUSTER)/4_place.log; exit 1; }
	@grep '^place:' $(CLUSTER)/4_place.log

$(CLUSTER)/rxe_cluster_place.png: $(CLUSTER)/4_place.odb flow/common/picture.tcl
	PICTURE_DEF=$(CLUSTER)/4_place.def PICTURE_PNG=$@ PICTURE_POWER=0 \
	  $(PICTURE) flow/common/picture.tcl > $(CLUSTER)/picture.log 2>&1
	PICTURE_DEF=$(CLUSTER)/3_pdn.def PICTURE_PNG=$(CLUSTER)/rxe_cluster_pdn.png PICTURE_POWER=1 \
	  $(PICTURE) flow/common/picture.tcl >> $(CLUSTER)/picture.log 2>&1

# ABSTRACT
# One session for each corner, since with several loaded every view takes the slow
# corner's clock-to-output.
$(CLUSTER)/rxe_cluster.lef: $(CLUSTER)/4_place.odb flow/cluster/abstract.tcl
	$(cluster_env) INPUT_ODB=$< CORNER=slow ABSTRACT_LEF=$@ ABSTRACT_LIB=$(CLUSTER)/rxe_cluster_slow.lib \
	  $(PNR) flow/cluster/abstract.tcl > $(CLUSTER)/abstract_slow.log 2>&1 || { tail -20 $(CLUSTER)/abstract_slow.log; exit 1; }

$(CLUSTER)/rxe_cluster_slow.lib: $(CLUSTER)/rxe_cluster.lef

$(CLUSTER)/rxe_cluster_typ.lib $(CLUSTER)/rxe_cluster_fast.lib: $(CLUSTER)/rxe_cluster_%.lib: $(CLUSTER)/4_place.odb flow/cluster/abstract.tcl
	$(cluster_env) INPUT_ODB=$< CORNER=$* ABSTRACT_LIB=$@ \
	  $(PNR) flow/cluster/abstract.tcl > $(CLUSTER)/abstract_$*.log 2>&1 || { tail -20 $(CLUSTER)/abstract_$*.log; exit 1; }

# EQUIVALENCE
# The placed netlist, scan stitched, against the RTL with scan_en held at 0 and the scan
# outputs taken off both sides.
$(CLUSTER)/equiv/net/rxe_cluster.v: $(CLUSTER)/4_place.odb flow/common/netlist.tcl
	@mkdir -p $(@D)
	$(cluster_env) INPUT_ODB=$< NETLIST_OUT=$@ REMOVE_PORTS="scan_out*" \
	  $(PNR) flow/common/netlist.tcl > $(CLUSTER)/equiv/netlist.log 2>&1 || { tail -20 $(CLUSTER)/equiv/netlist.log; exit 1; }

$(CLUSTER)/equiv/passed: $(CLUSTER)/equiv/net/rxe_cluster.v $(CLUSTER)/1_synth.v tools/equiv.sh
	rm -f $@
	DESIGN_TOP=$(CLUSTER_TOP) RTL_FILES="$(CLUSTER_RTL)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(EQUIV) $(CLUSTER)/equiv $< $(CLUSTER)/stages "scan_out" "scan_en" "clk ring_clk"
	touch $@

# FLOORPLAN CHECK
check-cluster: $(CLUSTER)/4_place.odb
	$(cluster_env) CHECK_ODB=$< $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(CLUSTER)/check_floorplan.log | grep -E '^(check|FAIL|PASS)'
	@grep -q '^PASS' $(CLUSTER)/check_floorplan.log

# The check must refuse a layout with a macro turned the wrong way and an unstitched chain.
check-cluster-bad: $(CLUSTER)/4_place.odb
	@mkdir -p $(CLUSTER)/bad
	$(cluster_env) INPUT_ODB=$< BAD_ODB=$(CLUSTER)/bad/bad.odb \
	  $(PNR) tests/cases/check_floorplan_bad.tcl > $(CLUSTER)/bad/make_bad.log 2>&1
	@if $(cluster_env) CHECK_ODB=$(CLUSTER)/bad/bad.odb $(PNR) scripts/check_floorplan.tcl > $(CLUSTER)/bad/check.log 2>&1 \
	  && grep -q '^PASS' $(CLUSTER)/bad/check.log; then \
	  echo "check_floorplan passed a bad layout"; exit 1; \
	else grep -E '^FAIL' $(CLUSTER)/bad/check.log; echo "check_floorplan refused the bad layout, as it must"; fi

clean-cluster:
	rm -rf $(CLUSTER)
