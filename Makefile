# Grayling-FDTD build
SHELL := /bin/bash
PYTHON ?= python3
export OPENBLAS_NUM_THREADS := 1
NUM_THREADS ?= 4

.PHONY: all cases model-test ci signoff clean

all: fdtd_top-place

# Reference model and vectors
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q model

-include flow/flow.mk
include tb/bench.mk
