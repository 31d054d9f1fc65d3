# Spare cells: settings of the insertion stage and of the spare report
# The plan, section Spare cells, derives each figure.

# Name prefix of every spare cell and tie net
SPARE_PREFIX = spare_
# An island's cells start in rows of this width (um), SPARE_ISLAND_ROWS rows centred on the island
SPARE_ISLAND_WIDTH_UM = 4.0
SPARE_ISLAND_ROWS = 6
# East islands sit this fraction of the way from the macros' east edge to the core's, off the
# TX and RX pin column at the core's edge
SPARE_EAST_FRACTION = 0.40
# Bounds that the spare report holds the final database to
# Distance (um, Manhattan, centre to centre) from any standard cell to the centre of a complete island
SPARE_ISLAND_DISTANCE_UM = 40
# Distance (um, Manhattan) from each spare flop to a leaf buffer of each of its island's clocks that
# is not behind a clock gate and drives fewer than CLOCK_CLUSTER_SIZE sinks
SPARE_LEAF_DISTANCE_UM = 60
# No island's cell lies further than this (um, Manhattan) from the island's centre
SPARE_ISLAND_SPREAD_UM = 10
# No spare cell lies closer than this (um) to the core's east or west edge, where the lane and stream pins sit
SPARE_EDGE_KEEPOUT_UM = 4
# Spare cells, ties included, as a share of the standard cells outside the spares (percent)
SPARE_SHARE_MIN_PCT = 1.0
SPARE_SHARE_MAX_PCT = 2.0

export SPARE_PREFIX SPARE_ISLAND_WIDTH_UM SPARE_ISLAND_ROWS SPARE_EAST_FRACTION SPARE_ISLAND_DISTANCE_UM
export SPARE_LEAF_DISTANCE_UM SPARE_ISLAND_SPREAD_UM SPARE_EDGE_KEEPOUT_UM SPARE_SHARE_MIN_PCT SPARE_SHARE_MAX_PCT

.PHONY: spares

# Insert the spare islands into the globally placed database
spares: global_place
	@$(STAGE) spares "$(RESULTS_DIR)/4_2_spares.odb" \
	  "$(COMMON) flow/spares.mk $(SCRIPTS)/spares.tcl $(SCRIPTS)/spare_islands.tcl $(RESULTS_DIR)/4_1_global_place.odb" \
	  "SDC_FILE=$(SDC_FILE) TIE_HI=$(TIE_HI) TIE_LO=$(TIE_LO)" -- $(OPENROAD) $(SCRIPTS)/spares.tcl

.PHONY: spare-report spare-report-test

# Hold the report database's spare islands to the bounds above, and ship the report with the views
spare-report:
	SPARE_REPORT=$(RESULTS_DIR)/reports/spare_report.txt REPORT_ODB=$(REPORT_ODB) $(OPENROAD) -threads $(THREADS) flow/checks/spare_report.tcl
	mkdir -p $(VIEWS_DIR) && cp $(RESULTS_DIR)/reports/spare_report.txt $(VIEWS_DIR)/bwf_spares.txt

# Show that the spare report fails on damaged copies of the report database
spare-report-test:
	SPARE_REPORT_OUT=$(BUILD_DIR)/checks/spare_report bash flow/checks/tests/spare_report.sh $(REPORT_ODB)
