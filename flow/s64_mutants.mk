# RELEASE 3.0 MUTANTS
# Each mutant is one edit of the derivative's changed logic in a copy of its RTL. The
# derivative's own tests must fail on every one and pass on the unmutated copy. mbist_fault
# runs on the faulty-macro bench of the cluster's sign-off file, the others on the top bench.
# Every bench of the run also takes the whole-write checker, bound to the table macros, which
# sign-off's bench may not carry since it would reach inside the design.
S64_MUTANTS := $(BUILD)/s64_mutants
S64_MUTANTS_SIM ?= tools/activity.sh
S64_MUTANTS_THREADS ?= $(THREADS)
S64_MUTANTS_TESTS := ^(states_64|table_address|table_packets|tear_free|tear_free_under_load|mbist_fault)$$
S64_MUTANTS_COMMAND = ACTIVITY_THREADS=$(S64_MUTANTS_THREADS) $(PYTHON) scripts/eco_mutants/eco_mutants.py \
  --sim $(S64_MUTANTS_SIM) --design designs/rxe_top_s64.json --design-sources $(S64_SRC) --sources $(S64_SRC) \
  --extra-bench signoff/rxe_cluster_s64.toml --work $(S64_MUTANTS) --mutants scripts/eco_mutants/s64_mutants.json \
  --tests '$(S64_MUTANTS_TESTS)' --checker tests/checkers/whole_write_check.sv

.PHONY: s64-mutants s64-mutants-bad s64-split-write s64-split-write-bad

ifneq ($(RELEASE),3.0)
s64-mutants: $(S64_SRC)/applied
	$(S64_MUTANTS_COMMAND)

# The same runs with the derivative's tests left out must leave mutants alive, which the
# check must report as a failure.
s64-mutants-bad: $(S64_SRC)/applied
	@mkdir -p $(S64_MUTANTS)
	@if $(S64_MUTANTS_COMMAND) --leave-out-counts > $(S64_MUTANTS)/bad.log 2>&1; then \
	  cat $(S64_MUTANTS)/bad.log; echo "every mutant was caught with the derivative's tests left out"; exit 1; fi
	@cat $(S64_MUTANTS)/bad.log
	@grep -q '^eco_mutants: [0-9]* of [0-9]* caught, [0-9]* survived' $(S64_MUTANTS)/bad.log \
	  || { echo "the check failed without reporting a survivor"; exit 1; }
	@echo "the check refused the runs without the derivative's tests, as it must"

# SPLIT TABLE WRITES
# table_word3_alone writes word 3 of an entry in the lane's table cycle and the rest in the
# macro's next free cycle. tear_free_under_load keeps every lane of a cluster reading the
# entry in every cycle while it is rewritten, so the test alone must catch the mutant at the
# ports, without the whole-write checker, on every seed, and the unmutated copy must pass.
# The bad run puts states_64 in its place, which rewrites nothing under load, so the mutant
# must survive and the check must say so.
S64_SPLIT_WRITE := $(BUILD)/s64_split_write
S64_SPLIT_WRITE_SEEDS ?= 1 2 3 4 5
S64_SPLIT_WRITE_COMMAND = ACTIVITY_THREADS=$(S64_MUTANTS_THREADS) $(PYTHON) scripts/eco_mutants/eco_mutants.py \
  --sim $(S64_MUTANTS_SIM) --design designs/rxe_top_s64.json --design-sources $(S64_SRC) --sources $(S64_SRC) \
  --mutants scripts/eco_mutants/s64_mutants.json --mutant table_word3_alone

s64-split-write: $(S64_SRC)/applied
	@for seed in $(S64_SPLIT_WRITE_SEEDS); do \
	  echo "s64-split-write: seed $$seed"; \
	  $(S64_SPLIT_WRITE_COMMAND) --tests '^tear_free_under_load$$' --seed $$seed --work $(S64_SPLIT_WRITE)/seed$$seed || exit 1; \
	done
	@echo "s64-split-write: table_word3_alone caught and the unmutated copy passed with seeds $(S64_SPLIT_WRITE_SEEDS)"

s64-split-write-bad: $(S64_SRC)/applied
	@mkdir -p $(S64_SPLIT_WRITE)/bad
	@if $(S64_SPLIT_WRITE_COMMAND) --tests '^states_64$$' --seed 1 --work $(S64_SPLIT_WRITE)/bad > $(S64_SPLIT_WRITE)/bad.log 2>&1; then \
	  cat $(S64_SPLIT_WRITE)/bad.log; echo "table_word3_alone was caught without tear_free_under_load"; exit 1; fi
	@cat $(S64_SPLIT_WRITE)/bad.log
	@grep -q '^table_word3_alone: survived' $(S64_SPLIT_WRITE)/bad.log \
	  || { echo "the check failed without reporting the survivor"; exit 1; }
	@echo "the check refused the run in which table_word3_alone survived, as it must"

# PORTS OF THE SURVIVING MUTANTS
# Sign-off's mutant check left release 1.0's survivors alive in the derivative too. Each is
# written for the derivative's sources and compared port by port with the unmutated copy, as
# make mutant-ports does for release 1.0. A mutant that the bench catches through the
# verdicts must fail the comparison.
MUTANT_PORTS_S64 = $(PYTHON) scripts/mutant_ports/mutant_ports.py --sim $(MUTANT_PORTS_SIM) --design designs/rxe_top_s64.json \
  --work $(MUTANT_PORTS)_s64 --jobs $(MUTANT_PORTS_THREADS)

.PHONY: mutant-ports-s64 mutant-ports-s64-bad
mutant-ports-s64: $(S64_SRC)/applied
	$(MUTANT_PORTS_S64) --mutants scripts/mutant_ports/survivors_s64.toml

mutant-ports-s64-bad: $(S64_SRC)/applied
	@mkdir -p $(MUTANT_PORTS)_s64
	@if $(MUTANT_PORTS_S64) --mutants scripts/mutant_ports/bad_s64.toml > $(MUTANT_PORTS)_s64/bad.log 2>&1; then \
	  cat $(MUTANT_PORTS)_s64/bad.log; echo "the comparison passed a mutant that changes the verdicts"; exit 1; fi
	@cat $(MUTANT_PORTS)_s64/bad.log
	@grep -q '^state_new_bit_inverted: port difference in [0-9]* of' $(MUTANT_PORTS)_s64/bad.log \
	  || { echo "the comparison did not report the port difference"; exit 1; }
	@echo "the comparison refused a mutant that changes a port, as it must"
endif
