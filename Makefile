# ============================================================================
# Makefile  Build, test and implementation targets
# ============================================================================

BUILD  ?= build
export TMPDIR := /tmp

STAMP  := flow/stamp
COMMON := $(sort $(wildcard rtl/common/*.v rtl/common/*.vh))

# per-area rules add their targets to these lists
LINT_TARGETS  :=
TEST_TARGETS  :=
FULL_TARGETS  :=
MODEL_TARGETS :=

.PHONY: all ci lint test full model release clean FORCE

all: test

include $(sort $(wildcard mk/*.mk))

lint: $(LINT_TARGETS)

# the test command of the README, run by .ci/run
ci: lint test synth pack faults

test: $(TEST_TARGETS)

full: $(FULL_TARGETS)

model: $(MODEL_TARGETS)

# every full-length run of a clean checkout, with a summary in
# build/release/summary.md
release:
	BUILD=$(BUILD) flow/release.sh

clean:
	rm -rf $(BUILD)/*

FORCE:
