# SPEED GRADE 140 MHz
# Release 2.0 is built by this make again with RELEASE=2.0 (see the Makefile), in its own
# build folder, from release 1.2's applied sources.
GRADE_BUILD := $(BUILD)/g140
grade_make = $(MAKE) --no-print-directory RELEASE=2.0 BUILD=$(GRADE_BUILD) GRADE_SOURCES=$(METAL_SRC)

.PHONY: grade grade-cluster grade-top
ifneq ($(RELEASE),2.0)
grade-cluster: $(METAL_SRC)/applied
	+$(grade_make) route-cluster gds-cluster abstract-cluster

grade-top: grade-cluster
	+$(grade_make) gds-top

grade: grade-top
endif
