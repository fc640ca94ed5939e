# COUNT MUTANTS
# Each mutant is one edit of the count logic in a copy of the release 1.1 RTL. The bench's
# count tests must fail on every one and pass on the unmutated copy.
ECO_MUTANTS := $(BUILD)/eco_mutants
ECO_MUTANTS_SIM ?= tools/activity.sh
ECO_MUTANTS_THREADS ?= $(THREADS)
ECO_MUTANTS_COMMAND = ACTIVITY_THREADS=$(ECO_MUTANTS_THREADS) $(PYTHON) scripts/eco_mutants/eco_mutants.py \
  --sim $(ECO_MUTANTS_SIM) --sources $(ECO_SRC) --work $(ECO_MUTANTS)

.PHONY: eco-mutants eco-mutants-bad

eco-mutants: $(ECO_SRC)/applied
	$(ECO_MUTANTS_COMMAND)

# The same runs with their count tests left out must leave mutants alive, which the check
# must report as a failure.
eco-mutants-bad: $(ECO_SRC)/applied
	@mkdir -p $(ECO_MUTANTS)
	@if $(ECO_MUTANTS_COMMAND) --leave-out-counts > $(ECO_MUTANTS)/bad.log 2>&1; then \
	  cat $(ECO_MUTANTS)/bad.log; echo "every mutant was caught with the count tests left out"; exit 1; fi
	@cat $(ECO_MUTANTS)/bad.log
	@grep -q '^eco_mutants: [0-9]* of [0-9]* caught, [0-9]* survived' $(ECO_MUTANTS)/bad.log \
	  || { echo "the check failed without reporting a survivor"; exit 1; }
	@echo "the check refused the runs without their count tests, as it must"
