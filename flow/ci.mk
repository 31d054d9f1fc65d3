# Continuous integration checks

SIGNOFF = signoff run signoff/bwf.toml
PLACED_ODB = $(RESULTS_DIR)/4_1_global_place.odb
CI_LOG_DIR = $(BUILD_DIR)/ci

.PHONY: ci floorplan-check floorplan-check-test

# Hold the placed design to the floorplan and scan targets
floorplan-check:
	PLACED_ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit -threads 4 flow/checks/floorplan_check.tcl

# Show that the floorplan check fails on a damaged copy of the database
floorplan-check-test:
	bash flow/checks/tests/run.sh $(PLACED_ODB)

# Run every step, keep going after a failure, and count the results
ci: SHELL := /bin/bash
ci:
	@mkdir -p $(CI_LOG_DIR); \
	passed=0; failed=0; \
	step() { \
	  name=$$1; shift; \
	  echo "ci: $$name"; \
	  if "$$@" 2>&1 | tee $(CI_LOG_DIR)/$$name.log; then \
	    echo "ci: $$name passed"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$name FAILED, log in $(CI_LOG_DIR)/$$name.log"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	set -o pipefail; \
	step signoff-function $(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-ci; \
	step flow $(MAKE) --no-print-directory flow-ci; \
	step signoff-early $(SIGNOFF) --early $(PLACED_ODB) --out build/signoff-early; \
	step floorplan-check $(MAKE) --no-print-directory floorplan-check; \
	step floorplan-check-test $(MAKE) --no-print-directory floorplan-check-test; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
