# Synthesis, place and route, equivalence and simulation tools
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
PICTURE_TOOL := openroad

# SYNTHESIS
# The script reads DESIGN_TOP, RTL_FILES, SYNTH_SDC, SYNTH_RESULTS and SYNTH_NETLIST.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_ENV = $(if $(filter lp,$(GRADE)),SYNTH_SDC_SHARED=constraints)
SYNTH = $(SYNTH_ENV) $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# Stage scripts are plain OpenROAD Tcl, run with the thread count pinned: each level's
# layout stages take that level's count (CLUSTER_THREADS, TOP_THREADS), since a stage's
# result depends on it; checks that only read a database take THREADS.
PNR_AT = $(PNR_TOOL) -no_init -no_splash -threads $(1) -exit
PNR = $(call PNR_AT,$(THREADS))
CLUSTER_PNR = $(call PNR_AT,$(CLUSTER_THREADS))
TOP_PNR = $(call PNR_AT,$(TOP_THREADS))
# Repair on a routed database with the router's own command, for the ECO
ROUTED_REPAIR := tools/routed_repair.tcl
# The router's own repair settings for the 140 MHz grade's top
GRADE_REPAIR_SETTINGS := tools/repair_settings.tcl

# PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# EQUIVALENCE
# tools/equiv.sh REFERENCE_DIR NETLIST STAGES_DIR: reference from the RTL, job file and proof.
EQUIV = tools/equiv.sh
# The same on a netlist that must fail: passes only on a proof of a difference.
EQUIV_BAD = tools/equiv_bad.sh

# SIMULATION
SIM = $(SIM_TOOL) sim
