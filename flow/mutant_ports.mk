# PORTS OF THE SURVIVING MUTANTS
# Each mutant that sign-off's mutant check left alive is applied to a copy of the RTL, and the
# bench's runs record every output port at every clock edge on the unmutated and the mutated
# copy from the same start states. The target passes only if no port differs.
MUTANT_PORTS := $(BUILD)/mutant_ports
MUTANT_PORTS_SIM ?= tools/rtlsim.sh
MUTANT_PORTS_THREADS ?= 3
MUTANT_PORTS_COMMAND = $(PYTHON) scripts/mutant_ports/mutant_ports.py --sim $(MUTANT_PORTS_SIM) \
  --work $(MUTANT_PORTS) --jobs $(MUTANT_PORTS_THREADS)

.PHONY: mutant-ports mutant-ports-bad

mutant-ports:
	$(MUTANT_PORTS_COMMAND) --mutants scripts/mutant_ports/survivors.toml

# A mutant that the bench catches through the verdicts must show a port difference and fail
# the comparison.
mutant-ports-bad:
	@mkdir -p $(MUTANT_PORTS)
	@if $(MUTANT_PORTS_COMMAND) --mutants scripts/mutant_ports/bad.toml > $(MUTANT_PORTS)/bad.log 2>&1; then \
	  cat $(MUTANT_PORTS)/bad.log; echo "the comparison passed a mutant that changes the verdicts"; exit 1; fi
	@cat $(MUTANT_PORTS)/bad.log
	@grep -q '^state_new_bit_inverted: port difference in [0-9]* of' $(MUTANT_PORTS)/bad.log \
	  || { echo "the comparison did not report the port difference"; exit 1; }
	@echo "the comparison refused a mutant that changes a port, as it must"

# The 140 MHz grade's runs left one mutant that release 1.0's did not, on the grade's sources.
.PHONY: mutant-ports-140
mutant-ports-140: $(METAL_SRC)/applied
	$(PYTHON) scripts/mutant_ports/mutant_ports.py --sim $(MUTANT_PORTS_SIM) --design designs/rxe_top_140.json \
	  --work $(MUTANT_PORTS)_140 --jobs $(MUTANT_PORTS_THREADS) --mutants scripts/mutant_ports/survivors_140.toml
