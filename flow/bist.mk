# BIST PROBES ON THE RTL
# The bench's BIST tests under a wrapper that watches the macros' BIST enables against the
# ingress ports, and the failing pass with a stuck read data bit and MBIST_FAIL one ring cycle
# behind its synchronizer, which the design must absorb.
BIST_PROBE := $(RELEASE_BUILD)/bist_probe
BIST_PROBE_SIM ?= tools/activity.sh
BIST_PROBE_THREADS ?= 4
BIST_PROBE_COMMAND = ACTIVITY_THREADS=$(BIST_PROBE_THREADS) $(PYTHON) scripts/bist_probe/bist_probe.py \
  --sim $(BIST_PROBE_SIM) --design $(RELEASE_DESIGN) --work $(BIST_PROBE)

.PHONY: bist-probe bist-probe-bad

bist-probe: $(RELEASE_SOURCES)
	$(BIST_PROBE_COMMAND)

# With MBIST_FAIL three ring cycles late, STATUS shows MBIST_DONE alone for longer than any
# design margin covers, which the read sweep must find.
bist-probe-bad: $(RELEASE_SOURCES)
	@mkdir -p $(BIST_PROBE)
	@if $(BIST_PROBE_COMMAND) --only status --fail-lag 3 > $(BIST_PROBE)/bad.log 2>&1; then \
	  cat $(BIST_PROBE)/bad.log; echo "the status sweep passed with MBIST_FAIL three ring cycles late"; exit 1; fi
	@cat $(BIST_PROBE)/bad.log
	@grep -q 'MBIST_DONE without MBIST_FAIL' $(BIST_PROBE)/bad.log || { echo "the sweep did not report the window"; exit 1; }
	@echo "the status sweep refused MBIST_FAIL three ring cycles late, as it must"
