# Kuduro-BMR build entry points. Results go under build/, which CI and a release run start empty.

PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/kuduro_bmr.toml

.PHONY: all function bench mutants coverage test cases fit-table model ci early signoff clean

all: place

# REFERENCE MODEL AND CASES
fit-table:
	$(PYTHON) tools/gen_fit_table.py --write rtl/kbmr_fit_table_pkg.sv

cases:
	$(PYTHON) tools/gen_cases.py

test:
	$(PYTHON) -m pytest -q tests/refmodel tests/flow

# FUNCTION
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_function

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff_mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff_coverage

-include model/model.mk
-include flow/flow.mk

clean:
	rm -rf build/*
