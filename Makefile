# Kuduro-BMR build entry points. Results go under build/, which CI and a release run start empty.

PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/kuduro_bmr.toml

.PHONY: all function mutants coverage test cases fit-table ci early signoff clean

all: place

# REFERENCE MODEL AND CASES
fit-table:
	$(PYTHON) tools/gen_fit_table.py --write

cases:
	$(PYTHON) tools/gen_cases.py

# The tests that read a placed database run in CI after global placement (ci-test-placed)
test:
	$(PYTHON) -m pytest -q -m "not placed" tests/refmodel tests/flow tests/checks

# FUNCTION
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_function

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff_mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff_coverage

-include model/model.mk
-include flow/flow.mk
include flow/ci.mk
include flow/handoff.mk
include checks/checks.mk

# CONTINUOUS INTEGRATION
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff_early

# The tests, the function checks and the flow through global placement run side by side (flow/ci.mk)
ci:
	$(MAKE) -j10 test ci-function ci-coverage ci-mutants ci-check ci-floorplan ci-test-placed ci-early check-lane-equivalence

# FULL SIGN-OFF
# Every stage to GDS, the whole signoff run and the project's own checks. A failing signoff check or own check
# does not stop the others, and the target fails at the end if any of them failed. SIGNOFF_ARGS=--record writes
# the run's figures to runs/signoff.csv, for the first build of a design whose figures moved.
SIGNOFF_ARGS ?=

signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -D results=$(FLOW_DIR)/results/asap7/kuduro_bmr/base --out build/signoff \
	  || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
