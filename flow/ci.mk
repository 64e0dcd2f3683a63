# CONTINUOUS INTEGRATION
CI_CORES ?= $(shell nproc)
CI_FUNCTION_JOBS ?= 2
CI_COVERAGE_JOBS ?= 2
CI_MUTANT_JOBS ?= $(shell echo $$(( $(CI_CORES) > 10 ? $(CI_CORES) - 6 : 4 )))
CI_EARLY_JOBS ?= 6
CI_CHECK_MODES := flow func shift capture

# The placement gates read 3_place.odb from the folder in KBMR_RESULTS, so the legalized database takes that name
# in a folder of its own
FLOW_CI := $(FLOW_WORK)/ci

# The stamp name begins with place-, so that every stage that clears the placement stamps clears this one too
FLOW_GLOBAL_INPUTS := flow/place.tcl flow/ci_place.tcl
FLOW_GLOBAL_HASH := $(call flow_hash,$(FLOW_GLOBAL_INPUTS),$(FLOW_FLOORPLAN_HASH))
FLOW_GLOBAL_STAMP := $(FLOW_STAMPS)/place-global-$(FLOW_GLOBAL_HASH)

.PHONY: place-global ci-function ci-coverage ci-mutants ci-check ci-floorplan ci-test-placed ci-early \
  $(addprefix ci-check-,$(CI_CHECK_MODES))

place-global: $(FLOW_GLOBAL_STAMP)

# GLOBAL PLACEMENT
# ORFS steps 3_1 to 3_3, whose hook stitches the scan chains, and then legalization. The placement stage's later
# files and stamps are left alone, because these steps remake its first three from the same inputs.
$(FLOW_GLOBAL_STAMP): FLOW_STAGE_DONT_USE = $(FLOW_DONT_USE)
$(FLOW_GLOBAL_STAMP): $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_HASH)
	$(call flow_clear,place-global)
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	rm -rf $(FLOW_CI) && mkdir -p $(FLOW_CI)
	KBMR_GLOBAL_DB=$(FLOW_RESULTS)/3_3_place_gp.odb KBMR_CI_DB=$(FLOW_CI)/3_place.odb \
	  openroad -exit -no_init -threads 1 -log $(FLOW_CI)/legalize.log $(FLOW_ROOT)/flow/ci_place.tcl \
	  > $(FLOW_CI)/legalize.out 2>&1 || { tail -20 $(FLOW_CI)/legalize.out; exit 1; }
	touch $@

# PLACEMENT GATES
# One session for each mode, as in the placement stage. This database has had no setup repair, so its slack is
# reported and held to none of the placement stage's limits.
ci-check: $(addprefix ci-check-,$(CI_CHECK_MODES))

$(addprefix ci-check-,$(CI_CHECK_MODES)): ci-check-%: $(FLOW_GLOBAL_STAMP)
	status=0; \
	if [ $* = flow ]; then unset SIGNOFF_MODE; else export SIGNOFF_MODE=$*; fi; \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 KBMR_ROOT=$(FLOW_ROOT) KBMR_RESULTS=$(FLOW_CI) \
	  openroad -exit -no_init -threads 2 -log $(FLOW_CI)/check_$*.log \
	  $(FLOW_ROOT)/flow/check_place.tcl > $(FLOW_CI)/check_$*.out 2>&1 || status=1; \
	grep -h "^check:" $(FLOW_CI)/check_$*.log; \
	exit $$status

# FLOORPLAN AND SCAN TARGETS
ci-floorplan: $(FLOW_GLOBAL_STAMP)
	$(PYTHON) tests/flow/check_floorplan.py --database $(FLOW_CI)/3_place.odb --synth-stat $(FLOW_SYNTH_STAT)

# TESTS ON THE PLACED DATABASE
ci-test-placed: $(FLOW_GLOBAL_STAMP)
	KBMR_PLACED_DB=$(FLOW_CI)/3_place.odb $(PYTHON) -m pytest -q -m placed tests/checks tests/flow

# EARLY SIGN-OFF
# Its port audits run one mode after another whatever -j is, so this run, about nine minutes, ends CI
ci-early: $(FLOW_GLOBAL_STAMP)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_CI)/3_place.odb -j $(CI_EARLY_JOBS) --out build/signoff_early

# FUNCTION
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_FUNCTION_JOBS) --out build/signoff_function

ci-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(CI_COVERAGE_JOBS) --out build/signoff_coverage

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(CI_MUTANT_JOBS) --out build/signoff_mutants
