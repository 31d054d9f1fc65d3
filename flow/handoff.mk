# Hand-off checks of bwf

# Per-lane tables, one session a corner on the report database
LANE_REPORT_DIR ?= $(RESULTS_DIR)/reports
LANE_REPORTS = $(foreach corner,$(CHECK_CORNERS),$(LANE_REPORT_DIR)/lanes_$(corner).txt)
LANE_REPORT_INPUTS = flow/settings.mk flow/backend.mk flow/scripts/corners.tcl flow/checks/report_session.tcl \
  flow/checks/lane_report.tcl $(SDC_FILES) $(REPORT_ODB)

# The GDS of the report database, for the abstract check
REPORT_GDS ?= $(patsubst %.odb,%.gds,$(REPORT_ODB))

INTEGRATION_DIR = tests/integration
INTEGRATION_CHECK = $(OPENROAD) -threads $(THREADS) flow/checks/integration_check.tcl

.PHONY: lane-report lane-report-test integration-check integration-check-test

# Write and judge the tables of both corners, and fail after both if either fails
lane-report:
	@status=0; for corner in $(CHECK_CORNERS); do \
	  SDC_FILE=$(SDC_FUNC) REPORT_ODB=$(REPORT_ODB) CORNER=$$corner LANE_REPORT=$(LANE_REPORT_DIR)/lanes_$$corner.txt \
	    $(OPENROAD) -threads $(THREADS) flow/checks/lane_report.tcl || status=1; done; exit $$status

# Show that the report fails on a damaged copy of the database
lane-report-test:
	SDC_FILE=$(SDC_FUNC) bash flow/checks/tests/lane_report.sh $(REPORT_ODB)

# A table that fails is kept, and the integration check then fails on its verdict
$(LANE_REPORT_DIR)/lanes_%.txt: $(LANE_REPORT_INPUTS)
	rm -f $@
	SDC_FILE=$(SDC_FUNC) REPORT_ODB=$(REPORT_ODB) CORNER=$* LANE_REPORT=$@ \
	  $(OPENROAD) -threads $(THREADS) flow/checks/lane_report.tcl || test -s $@

# Time the views with the DAC and ADC at the top, and compare them with the tables
integration-check: $(LANE_REPORTS)
	@status=0; for corner in $(CHECK_CORNERS); do \
	  CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) REPORT_GDS=$(REPORT_GDS) LANE_REPORT=$(LANE_REPORT_DIR)/lanes_$$corner.txt \
	    INTEGRATION_DIR=$(INTEGRATION_DIR) $(INTEGRATION_CHECK) || status=1; done; exit $$status

# Show that the check fails on damaged copies of the views
integration-check-test: $(LANE_REPORT_DIR)/lanes_fast.txt
	VIEWS_DIR=$(VIEWS_DIR) REPORT_GDS=$(REPORT_GDS) LANE_REPORT=$(LANE_REPORT_DIR)/lanes_fast.txt \
	  INTEGRATION_DIR=$(INTEGRATION_DIR) bash flow/checks/tests/integration_check.sh

# Hold buffers by stage and path class, one session a mode and corner
# The SPEF is the one beside the database, so a stage database without its own SPEF fails unless
# REPORT_PARASITICS=placement asks for the estimate.
.PHONY: hold-buffers
hold-buffers:
	@for mode in func shift; do for corner in $(CHECK_CORNERS); do \
	  sdc=$$([ $$mode = shift ] && echo $(SDC_SHIFT) || echo $(SDC_FLOW)); \
	  SDC_FILE=$$sdc CORNER=$$corner REPORT_ODB=$(REPORT_ODB) REPORT_SPEF=$(patsubst %.odb,%.spef,$(REPORT_ODB)) \
	    $(OPENROAD) -threads $(THREADS) flow/checks/hold_buffers.tcl || exit 1; done; done
