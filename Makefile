# Grayling-FDTD build
SHELL := /bin/bash
PYTHON ?= python3
NUM_THREADS ?= 4
SIGNOFF_JOBS ?= 8
export OPENBLAS_NUM_THREADS := 1

.PHONY: all cases cases-check model-test ci ci-function ci-flow ci-early

all: fdtd_top-place

# Reference model and vectors
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# The committed vectors must equal what the generator writes now
cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/make_cases.py --out build/cases-check > /dev/null
	diff -r -q tests/cases build/cases-check

model-test:
	$(PYTHON) -m pytest -q model

include flow/flow.mk
include tb/bench.mk

# Checks of every landing
ci: model-test cases-check ram-test ci-function ci-flow ci-early

ci-function:
	signoff run signoff/fdtd_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function -j $(SIGNOFF_JOBS)
	signoff run signoff/fdtd_tile.toml --only lock,design,bench --out build/signoff/ci_tile_function -j $(SIGNOFF_JOBS)

ci-flow: fdtd_tile-check fdtd_top-synth

ci-early: ci-flow
	signoff run signoff/fdtd_tile.toml --early $(flow_last.fdtd_tile) --out build/signoff/ci_tile_early -j $(SIGNOFF_JOBS)
	signoff run signoff/fdtd_top.toml --early $(call flow_checkpoint,fdtd_top,synth) --out build/signoff/ci_top_early -j $(SIGNOFF_JOBS)
