THREADS ?= 6
# Layout thread counts, pinned: a layout stage's result depends on its thread count, so
# these are part of the design's inputs and the signed-off databases were made at them.
override CLUSTER_THREADS := 6
override TOP_THREADS := 8
BUILD ?= build
PYTHON ?= python3

# Release whose top the project checks read: 1.2, 2.0 for the 140 MHz grade, 3.0 for the
# 64-state derivative or 4.0 for the low-power build
RELEASE ?= 1.2

# SPEED GRADE
# Release 2.0 is the 140 MHz grade of release 1.2: both levels built anew from release 1.2's
# applied sources (GRADE_SOURCES) by the same rules, in a build folder of their own, with the
# grade's constraints, design descriptions and layout settings. make grade-... and signoff
# call this make again with those settings (flow/grade.mk).
CORE_PERIOD := 8.333
ifeq ($(RELEASE),2.0)
GRADE := 140
CORE_PERIOD := 7.142
GRADE_SUFFIX := _$(GRADE)
CLUSTER_CONSTRAINTS := constraints/rxe_cluster$(GRADE_SUFFIX)
CLUSTER_DESIGN := designs/rxe_cluster$(GRADE_SUFFIX).json
TOP_CONSTRAINTS := constraints/rxe_top$(GRADE_SUFFIX)
TOP_RTL_DIR := $(GRADE_SOURCES)/rtl
export GRADE
endif

# 64-STATE DERIVATIVE
# Release 3.0 is built the same way from its own applied sources (S64_SOURCES, see
# flow/s64.mk) at 120 MHz, with 1024x64 table macros. GRADE names the build's variant for
# the layout scripts: 140 for release 2.0, s64 for release 3.0.
ifeq ($(RELEASE),3.0)
GRADE := s64
GRADE_SUFFIX := _$(GRADE)
TABLE_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
CLUSTER_CONSTRAINTS := constraints/rxe_cluster$(GRADE_SUFFIX)
CLUSTER_DESIGN := designs/rxe_cluster$(GRADE_SUFFIX).json
TOP_CONSTRAINTS := constraints/rxe_top$(GRADE_SUFFIX)
TOP_RTL_DIR := $(S64_SOURCES)/rtl
export GRADE TABLE_SRAM
endif

# LOW-POWER BUILD
# Release 4.0 is release 1.2's 32-state product at 120 MHz with clock gates on its holding
# registers, built the same way from its own applied sources (LP_SOURCES, see flow/lp.mk) in
# an outline derived again from its cells. GRADE lp names it for the layout scripts.
ifeq ($(RELEASE),4.0)
GRADE := lp
GRADE_SUFFIX := _$(GRADE)
CLUSTER_CONSTRAINTS := constraints/rxe_cluster$(GRADE_SUFFIX)
CLUSTER_DESIGN := designs/rxe_cluster$(GRADE_SUFFIX).json
TOP_CONSTRAINTS := constraints/rxe_top$(GRADE_SUFFIX)
TOP_RTL_DIR := $(LP_SOURCES)/rtl
export GRADE
endif

export THREADS CLUSTER_THREADS TOP_THREADS

.DEFAULT_GOAL := all
.PHONY: all FORCE

# Stage inputs are hashed by content: a stage's .sha file is rewritten only when the
# hash of its settings and files changes, so a rebuild that gives the same bytes
# stops there instead of redoing every later stage.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; md5sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

include flow/config.mk
include tools/tools.mk
include flow/sources.mk

# Release 1.2's top is built from its applied sources.
ifeq ($(RELEASE),1.2)
TOP_RTL_DIR := $(METAL_SRC)/rtl
TOP_RTL_APPLIED := $(METAL_SRC)/applied
endif

include flow/cluster/rules.mk
include flow/top/rules.mk

# RELEASE
# Release 1.2 is both levels' own flow from its applied sources. Releases 1.0 and 1.1 and
# the 1.1 ECO and 1.2 metal change on their databases (flow/eco.mk, flow/metal.mk) are no
# longer part of the build; they build at commit f3e4065. The checks of each release write
# under a folder of their own, since their file rules would otherwise take one release's
# results as up to date for another.
ifeq ($(RELEASE),1.2)
RELEASE_TOP := $(TOP_FINAL)
release_top_latest = $(call latest,$(TOP_LEVEL),$(1))
RELEASE_GDS := $(TOP_LEVEL)/rxe_top.gds
RELEASE_SCAN_LOG := $(TOP_LEVEL)/4_place.log
RELEASE_DESIGN := designs/rxe_top_metal.json
RELEASE_SOURCES := $(METAL_SRC)/applied
RELEASE_BUILD := $(BUILD)
else ifeq ($(RELEASE),2.0)
RELEASE_TOP := $(TOP_FINAL)
release_top_latest = $(call latest,$(TOP_LEVEL),$(1))
RELEASE_GDS := $(TOP_LEVEL)/rxe_top.gds
RELEASE_SCAN_LOG := $(TOP_LEVEL)/4_place.log
RELEASE_DESIGN := designs/rxe_top$(GRADE_SUFFIX).json
RELEASE_SOURCES := $(GRADE_SOURCES)/applied
RELEASE_BUILD := $(BUILD)
else ifeq ($(RELEASE),3.0)
RELEASE_TOP := $(TOP_FINAL)
release_top_latest = $(call latest,$(TOP_LEVEL),$(1))
RELEASE_GDS := $(TOP_LEVEL)/rxe_top.gds
RELEASE_SCAN_LOG := $(TOP_LEVEL)/4_place.log
RELEASE_DESIGN := designs/rxe_top$(GRADE_SUFFIX).json
RELEASE_SOURCES := $(S64_SOURCES)/applied
RELEASE_BUILD := $(BUILD)
else ifeq ($(RELEASE),4.0)
RELEASE_TOP := $(TOP_FINAL)
release_top_latest = $(call latest,$(TOP_LEVEL),$(1))
RELEASE_GDS := $(TOP_LEVEL)/rxe_top.gds
RELEASE_SCAN_LOG := $(TOP_LEVEL)/4_place.log
RELEASE_DESIGN := designs/rxe_top$(GRADE_SUFFIX).json
RELEASE_SOURCES := $(LP_SOURCES)/applied
RELEASE_BUILD := $(BUILD)
else
$(error RELEASE must be 1.2, 2.0, 3.0 or 4.0, not $(RELEASE); releases 1.0 and 1.1 build at commit f3e4065)
endif

# Release 1.2's routed layout, both levels
.PHONY: layout-1.2
ifeq ($(RELEASE),1.2)
layout-1.2: gds-cluster abstract-cluster gds-top
endif

include flow/checks.mk
include flow/targets.mk
include flow/power.mk
include flow/latency.mk
include flow/views.mk
include flow/chains.mk
include flow/bist.mk
include flow/mutant_ports.mk
include flow/eco_mutants.mk
include flow/metal_mutants.mk
include flow/grade.mk
include flow/s64.mk
include flow/s64_mutants.mk
include flow/lp.mk
include flow/capture.mk
include flow/power_groups.mk
include flow/lp_function.mk
include ci.mk

FORCE:
