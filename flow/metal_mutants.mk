# RELEASE 1.2 MUTANTS
# Each mutant is one edit of the DISPATCH_ENABLE clear in a copy of the release 1.2 RTL. The
# bench's dispatch tests must fail on every one and pass on the unmutated copy.
METAL_MUTANTS := $(BUILD)/metal_mutants
METAL_MUTANTS_SIM ?= tools/activity.sh
METAL_MUTANTS_THREADS ?= $(THREADS)
METAL_MUTANTS_COMMAND = ACTIVITY_THREADS=$(METAL_MUTANTS_THREADS) $(PYTHON) scripts/eco_mutants/eco_mutants.py \
  --sim $(METAL_MUTANTS_SIM) --design designs/rxe_top_metal.json --design-sources $(METAL_SRC) --sources $(METAL_SRC) \
  --work $(METAL_MUTANTS) --mutants scripts/eco_mutants/metal_mutants.json --tests '^dispatch_\w+$$'

.PHONY: metal-mutants metal-mutants-bad

metal-mutants: $(METAL_SRC)/applied
	$(METAL_MUTANTS_COMMAND)

# The same runs with their dispatch tests left out must leave mutants alive, which the check
# must report as a failure.
metal-mutants-bad: $(METAL_SRC)/applied
	@mkdir -p $(METAL_MUTANTS)
	@if $(METAL_MUTANTS_COMMAND) --leave-out-counts > $(METAL_MUTANTS)/bad.log 2>&1; then \
	  cat $(METAL_MUTANTS)/bad.log; echo "every mutant was caught with the dispatch tests left out"; exit 1; fi
	@cat $(METAL_MUTANTS)/bad.log
	@grep -q '^eco_mutants: [0-9]* of [0-9]* caught, [0-9]* survived' $(METAL_MUTANTS)/bad.log \
	  || { echo "the check failed without reporting a survivor"; exit 1; }
	@echo "the check refused the runs without their dispatch tests, as it must"
