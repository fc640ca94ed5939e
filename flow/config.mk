# PROCESS KIT
PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_HOME ?= /opt/orfs/flow

# The layout uses the LEF views that sign-off reads, from the open flow's copy of the kit.
# Their via rules differ in name from the kit's own technology LEF, so a DEF written with
# the latter does not read back there.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef

# The Liberty views too are the copies that sign-off reads. The kit's own cell views are a
# later revision whose hold times read about 22 ps apart at the fast corner into the tables.
CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Layer resistance and capacitance for estimates before extraction
LAYER_RC := $(PLATFORM)/setRC.tcl

# MEMORIES
TABLE_SRAM ?= RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMS := $(TABLE_SRAM) RM_IHPSG13_1P_256x16_c2_bm_bist
SRAM_LEFS := $(foreach name,$(SRAMS),$(firstword $(wildcard $(PLATFORM)/lef/$(name).lef) $(KIT_REF)/sg13g2_sram/lef/$(name).lef))
sram_lib = $(firstword $(wildcard $(PLATFORM)/lib/$(1)_$(2).lib) $(KIT_REF)/sg13g2_sram/lib/$(1)_$(2).lib)
SRAM_LIBS_SLOW := $(foreach name,$(SRAMS),$(call sram_lib,$(name),slow_1p08V_125C))
SRAM_LIBS_TYP := $(foreach name,$(SRAMS),$(call sram_lib,$(name),typ_1p20V_25C))
SRAM_LIBS_FAST := $(foreach name,$(SRAMS),$(call sram_lib,$(name),fast_1p32V_m55C))

# SIGN-OFF HELPERS
SIGNOFF_SDC_DIR ?= /opt/signoff

export PDK_ROOT TECH_LEF CELL_LEF CELL_LIB_SLOW CELL_LIB_TYP CELL_LIB_FAST LAYER_RC
export SRAM_LEFS SRAM_LIBS_SLOW SRAM_LIBS_TYP SRAM_LIBS_FAST SIGNOFF_SDC_DIR
