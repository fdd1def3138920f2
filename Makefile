# Silvereye-JD joint detector

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 8
CONFIG := signoff/joint_detector.toml

.PHONY: all cases model-test bench signoff-bench early check-floorplan ci clean signoff

all: place

# reference model and vectors
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest model/test_model.py
	$(PYTHON) model/test_review.py

# own quick bench runner
bench:
	scripts/run_bench.sh

# sign-off checks that CI runs
signoff-bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-bench

include flow/flow.mk
include scripts/checks.mk

early: $(PLACED_ODB)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out build/signoff-early

ci: model-test bench signoff-bench place early check-floorplan

# The whole level from a clean checkout to GDS, then the sign-off command and the
# project's own checks; each runs even when one before it fails.
signoff: handoff
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff-full || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory reset-capture || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory scan-check || status=1; \
	$(MAKE) --no-print-directory scan-capture || status=1; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff* build/bench build/grade
