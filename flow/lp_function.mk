# FUNCTION OF THE LOW-POWER BUILD
# The low-power build must keep release 1.2's function exactly. Its RTL and release 1.2's
# run every bench run of the build's design description from the same start states, with
# every output of the top recorded at every clock edge, and no port may differ. Mutants of
# the new gate enables must fail the bench's own tests, or survive for a listed cause.
LP_FUNCTION := $(LP_BUILD)/function
LP_FUNCTION_THREADS ?= 4

# Random start values follow a register's scope and name, so modules are kept whole and
# the registers behind the new gates are recorded at time zero in both builds.
LP_PORTS_SIM ?= tools/rtlsim.sh
LP_PORTS_COMMAND = $(PYTHON) scripts/mutant_ports/mutant_ports.py --sim $(LP_PORTS_SIM) \
  --design designs/rxe_top_lp.json --against designs/rxe_top_metal.json --keep-modules --start-record \
  --jobs $(LP_FUNCTION_THREADS)

# The workload run catches every mutant the bench can see but the access gate opened for
# writes only, which ring_access catches. The ring reset run holds scan_ring, the one test
# with test_mode high, for the mutants of the test enable.
LP_MUTANTS_TESTS := ^(workload|ring_access|ring_reset|scan_ring|count_ring_reset|dispatch_ring_reset)$$
LP_MUTANTS_SIM ?= tools/activity.sh
LP_MUTANTS_COMMAND = ACTIVITY_THREADS=$(LP_FUNCTION_THREADS) $(PYTHON) scripts/eco_mutants/eco_mutants.py \
  --sim $(LP_MUTANTS_SIM) --design designs/rxe_top_lp.json --design-sources $(LP_SRC) --sources $(LP_SRC) \
  --mutants scripts/eco_mutants/lp_mutants.json

.PHONY: lp-ports lp-ports-bad lp-ports-survivors lp-mutants lp-mutants-bad

ifneq ($(RELEASE),4.0)
# PORT RECORDS
lp-ports: $(LP_SRC)/applied
	$(LP_PORTS_COMMAND) --list-runs --work $(LP_FUNCTION)/ports --mutants scripts/mutant_ports/lp.toml

# Two copies with a wrong gate enable must show a port difference, and a copy that holds the
# head word under another name must show a start difference.
lp-ports-bad: $(LP_SRC)/applied
	@mkdir -p $(LP_FUNCTION)/ports_bad
	@if $(LP_PORTS_COMMAND) --work $(LP_FUNCTION)/ports_bad --mutants scripts/mutant_ports/lp_bad.toml \
	  > $(LP_FUNCTION)/ports_bad/bad.log 2>&1; then \
	  cat $(LP_FUNCTION)/ports_bad/bad.log; echo "the comparison passed copies with a wrong gate enable"; exit 1; fi
	@cat $(LP_FUNCTION)/ports_bad/bad.log
	@for name in word_gate_next_pointer head_gate_inverted; do \
	  grep -q "^$$name: port difference in [0-9]* of" $(LP_FUNCTION)/ports_bad/bad.log \
	    || { echo "the comparison did not report the port difference of $$name"; exit 1; }; \
	done
	@grep -q '^head_data_renamed: start difference in [0-9]* of' $(LP_FUNCTION)/ports_bad/bad.log \
	  || { echo "the comparison did not report the start difference of head_data_renamed"; exit 1; }
	@echo "the comparison refused every copy with a wrong enable or start, as it must"

# The mutants listed as survivors, each held to release 1.2's ports
lp-ports-survivors: $(LP_SRC)/applied
	$(LP_PORTS_COMMAND) --work $(LP_FUNCTION)/ports_survivors --listed-survivors scripts/eco_mutants/lp_mutants.json

# ENABLE MUTANTS
lp-mutants: $(LP_SRC)/applied
	$(LP_MUTANTS_COMMAND) --work $(LP_FUNCTION)/mutants --tests '$(LP_MUTANTS_TESTS)'

# The idle test alone must leave mutants alive, which the check must report as a failure.
lp-mutants-bad: $(LP_SRC)/applied
	@mkdir -p $(LP_FUNCTION)/mutants_bad
	@if $(LP_MUTANTS_COMMAND) --work $(LP_FUNCTION)/mutants_bad --tests '^idle$$' \
	  > $(LP_FUNCTION)/mutants_bad/bad.log 2>&1; then \
	  cat $(LP_FUNCTION)/mutants_bad/bad.log; echo "every mutant was caught or listed with the idle test alone"; exit 1; fi
	@cat $(LP_FUNCTION)/mutants_bad/bad.log
	@grep -q '^eco_mutants: [0-9]* of the survivors listed with their cause, [1-9][0-9]* not' \
	  $(LP_FUNCTION)/mutants_bad/bad.log || { echo "the check failed without reporting an unlisted survivor"; exit 1; }
	@echo "the check refused the idle test alone, as it must"
endif
