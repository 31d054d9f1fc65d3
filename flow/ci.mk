# Continuous integration checks

SIGNOFF = signoff run signoff/bwf.toml
PLACED_ODB = $(RESULTS_DIR)/4_1_global_place.odb
CI_LOG_DIR = $(BUILD_DIR)/ci

# Cores for the groups that run side by side, out of the runner's 15
# Each Verilator build takes 4 of signoff's cores, and a build starts only while one is still free,
# so the function checks need at least 9 for their three builds to overlap; they take the 11 that the
# flow leaves. The flow takes 4, and the checks of the placed database follow it in that share.
CI_SIGNOFF_CORES = 11
CI_THREADS = 4
CI_EARLY_CORES = 4
CI_STEPS = signoff-function flow signoff-early floorplan-check floorplan-check-test

.PHONY: ci floorplan-check floorplan-check-test

# Hold the placed design to the floorplan and scan targets
floorplan-check:
	PLACED_ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit -threads 4 flow/checks/floorplan_check.tcl

# Show that the floorplan check fails on a damaged copy of the database
floorplan-check-test:
	bash flow/checks/tests/run.sh $(PLACED_ODB)

# Run the function checks beside the flow and the checks of the placed database, then count the results
# A step that leaves no result behind counts as failed.
ci: SHELL := /bin/bash
ci:
	@mkdir -p $(CI_LOG_DIR); \
	rm -f $(CI_LOG_DIR)/*.log $(CI_LOG_DIR)/*.result; \
	echo "ci: $$(nproc) cores"; \
	step() { \
	  name=$$1; shift; \
	  echo "ci: $$name started"; \
	  start=$$SECONDS; \
	  if "$$@" > $(CI_LOG_DIR)/$$name.log 2>&1; then result=passed; else result=FAILED; fi; \
	  echo "$$result $$((SECONDS - start))" > $(CI_LOG_DIR)/$$name.result; \
	  echo "ci: $$name $$result in $$((SECONDS - start)) s"; \
	}; \
	step signoff-function $(SIGNOFF) -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff-ci & \
	{ \
	  step flow $(MAKE) --no-print-directory flow-ci THREADS=$(CI_THREADS); \
	  step signoff-early $(SIGNOFF) -j $(CI_EARLY_CORES) --early $(PLACED_ODB) --out build/signoff-early & \
	  step floorplan-check $(MAKE) --no-print-directory floorplan-check & \
	  step floorplan-check-test $(MAKE) --no-print-directory floorplan-check-test & \
	  wait; \
	} & \
	wait; \
	for name in $(CI_STEPS); do \
	  echo "ci: log of $$name"; \
	  cat $(CI_LOG_DIR)/$$name.log; \
	done; \
	passed=0; failed=0; \
	for name in $(CI_STEPS); do \
	  result=FAILED; seconds=-; \
	  [ -f $(CI_LOG_DIR)/$$name.result ] && read result seconds < $(CI_LOG_DIR)/$$name.result; \
	  if [ "$$result" = passed ]; then \
	    echo "ci: $$name passed in $$seconds s"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$name FAILED after $$seconds s, log in $(CI_LOG_DIR)/$$name.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: wall time $$SECONDS s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
