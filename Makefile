# Murter-RRM build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/murter_rrm.toml
JOBS ?= 8
PLACED_DB := build/flow/results/asap7/murter_rrm/base/3_place.odb

.PHONY: all cases cases-check model-test bench mutants rtl-check ci early signoff

all: eco

# Generate the bench's cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Regenerate the cases into build/ and compare them with the committed ones
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --output build/cases
	diff -r -q -x README.rst tests/cases build/cases && echo "cases: committed cases equal the model's"

model-test:
	$(PYTHON) model/test_model.py

# Bench, design and lock on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

# Mutants and coverage on the RTL
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage -j $(JOBS) --out build/signoff/mutants

# The rtl check alone on the built layout, which stands in where a full run's rtl verdict is in doubt
rtl-check:
	signoff run $(SIGNOFF_CONFIG) --only rtl -j $(JOBS) --out build/signoff/rtl

# Constraints and taps on the placed database
early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) -j $(JOBS) --out build/signoff/early

# What every landing runs
ci: model-test cases-check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

# Every stage from a clean checkout, the full sign-off run, the project's own checks and the hand-off views
signoff: eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) || status=1; \
	$(MAKE) check-own || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

include flow/flow.mk
include flow/handoff.mk
-include scripts/checks.mk
-include flow/records.mk
