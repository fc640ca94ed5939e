# MASK COMPARISON
# Not read by the Makefile since release 1.2 is laid out from its own sources: these rules
# run at commit f3e4065, where the Makefile includes them.
# Release 1.1's GDS against the release's own, layer by layer. The report lists every
# layer with the area of its difference and ends with the masks that differ.
GDS_MASKS = $(PYTHON_KLAYOUT) scripts/gds_masks/gds_masks.py
MASKS_REFERENCE ?= $(ECO_LEVEL)/rxe_top.gds
MASKS_BUILD := $(RELEASE_BUILD)/masks

# Releases after 1.1 sign off their comparison with it.
SIGNOFF_MASKS := $(if $(filter 1.2,$(RELEASE)),masks masks-bad,)

.PHONY: masks masks-bad
masks: $(MASKS_REFERENCE) $(RELEASE_GDS)
	@mkdir -p $(MASKS_BUILD)
	@$(GDS_MASKS) $(MASKS_REFERENCE) $(RELEASE_GDS) > $(MASKS_BUILD)/masks.rpt 2>&1; status=$$?; \
	cat $(MASKS_BUILD)/masks.rpt; echo "report: $(MASKS_BUILD)/masks.rpt"; exit $$status

# BAD INPUTS
# A copy of the reference with a 2 um box on Metal5, where that layer is empty, must be
# named as differing on that layer alone by the box's area. A truncated copy and a shape
# on a layer that the kit does not name must stop the comparison.
MASKS_ADDED_LAYER ?= 67/0
MASKS_ADDED_BOX ?= 1900,700,1902,702
MASKS_UNKNOWN_LAYER ?= 255/77

masks-bad: $(MASKS_REFERENCE)
	@mkdir -p $(MASKS_BUILD)/cases
	$(PYTHON_KLAYOUT) scripts/gds_masks/add_shape.py $(MASKS_REFERENCE) $(MASKS_BUILD)/cases/added.gds \
	  --layer $(MASKS_ADDED_LAYER) --box $(MASKS_ADDED_BOX)
	@$(GDS_MASKS) $(MASKS_REFERENCE) $(MASKS_BUILD)/cases/added.gds > $(MASKS_BUILD)/cases/added.rpt 2>&1 \
	  || { cat $(MASKS_BUILD)/cases/added.rpt; echo "comparison failed on the added shape"; exit 1; }
	@grep -v ' same$$' $(MASKS_BUILD)/cases/added.rpt
	@grep -q -x 'layers that differ: [A-Za-z0-9]*\.[a-z]* ($(MASKS_ADDED_LAYER))' $(MASKS_BUILD)/cases/added.rpt \
	  && grep -q -E ' $(MASKS_ADDED_LAYER) +differs  area 4\.000000 um2, texts 0$$' $(MASKS_BUILD)/cases/added.rpt \
	  || { echo "the added shape was not named on $(MASKS_ADDED_LAYER) alone"; exit 1; }
	@echo "added shape named, as it must be"
	@head -c 1000000 $(MASKS_REFERENCE) > $(MASKS_BUILD)/cases/truncated.gds
	$(call refused,$(GDS_MASKS) $(MASKS_REFERENCE) $(MASKS_BUILD)/cases/truncated.gds,cannot read,$(MASKS_BUILD)/cases/truncated.rpt)
	$(PYTHON_KLAYOUT) scripts/gds_masks/add_shape.py $(MASKS_REFERENCE) $(MASKS_BUILD)/cases/unknown.gds \
	  --layer $(MASKS_UNKNOWN_LAYER) --box $(MASKS_ADDED_BOX)
	$(call refused,$(GDS_MASKS) $(MASKS_REFERENCE) $(MASKS_BUILD)/cases/unknown.gds,layer table: $(MASKS_UNKNOWN_LAYER)$$,$(MASKS_BUILD)/cases/unknown.rpt)
