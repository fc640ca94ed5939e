THREADS ?= 6
# Layout thread counts, pinned: a layout stage's result depends on its thread count, so
# these are part of the design's inputs and the signed-off databases were made at them.
override CLUSTER_THREADS := 6
override TOP_THREADS := 8
BUILD ?= build
PYTHON ?= python3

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
include flow/cluster/rules.mk
include flow/top/rules.mk
include flow/checks.mk
include flow/targets.mk
include flow/power.mk
include flow/latency.mk
include flow/views.mk
include flow/bist.mk
include flow/mutant_ports.mk
include flow/eco.mk
include flow/eco_mutants.mk
include ci.mk

FORCE:
