# LATENCY ON THE RTL
# Edge 0 of each segment (its last byte becomes the head byte of its flow buffer) to the
# edge that raises TVALID of its verdict, for verdicts that no older verdict or TREADY
# held back.
LATENCY := $(RELEASE_BUILD)/latency
LATENCY_RUNS := gated_latency workload
LATENCY_SIM ?= tools/activity.sh
LATENCY_THREADS ?= 4
LATENCY_COMMAND = ACTIVITY_THREADS=$(LATENCY_THREADS) $(PYTHON) scripts/latency/latency.py --sim $(LATENCY_SIM) \
  --design $(RELEASE_DESIGN) --work $(LATENCY)

.PHONY: latency latency-bad

latency: $(RELEASE_SOURCES)
	$(LATENCY_COMMAND) $(foreach run,$(LATENCY_RUNS),--run $(run))

# The write probe takes the edge that writes the last word into the buffer, one edge or
# more ahead of edge 0, which the check must refuse.
latency-bad: $(RELEASE_SOURCES)
	@mkdir -p $(LATENCY)
	@if $(LATENCY_COMMAND) --run gated_latency --probe write > $(LATENCY)/bad.log 2>&1; then \
	  cat $(LATENCY)/bad.log; echo "latency passed the write probe"; exit 1; fi
	@cat $(LATENCY)/bad.log
	@grep -q '^latency: .*: FAIL$$' $(LATENCY)/bad.log || { echo "latency did not report the miss"; exit 1; }
	@echo "latency refused the write probe, as it must"
