# Kalymnos-BWF implementation

include flow/settings.mk
include flow/backend.mk

# Final timing repair on the routed database
# ECO_REPAIR=0 writes the routed database unchanged.
ECO_REPAIR ?= 1
# The ECO routes again the signal nets of every cell within this distance (um) of a changed one.
# It is set here and not in flow/backend.mk, which every stage after placement hashes.
ECO_NEIGHBOUR_UM = 2.0

export DESIGN COLUMNS THREADS PLATFORM_DIR RESULTS_DIR
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS LVT_LIBS SLVT_LIBS SEQ_LIB
export RTL_FILES ABC_EXE ABC_DELAY_PS DONT_USE_CELLS FLOP_CELLS ASYNC_FLOP_CELL ASYNC_FLOP_SOURCE
export TIE_HI TIE_LO BUFFER_CELL SDC_FILE TEST_ENABLE_PINS
export UTILIZATION ASPECT CORE_HEIGHT DIE_WIDTH DIE_HEIGHT DIE_AREA_MAX CORE_MARGIN_X CORE_MARGIN_Y MACRO_CHANNEL MACRO_GAP EAST_STRIP
export MACRO_HALO_X MACRO_HALO_Y TAP_CELL TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
export M7_BAND_PITCH_TRACKS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER
export FLOW_HOME PLACE_DENSITY SCAN_CHAINS SCAN_DOMAINS SCAN_CELL_MAP SYNC_FIRST_STAGE SETUP_MARGIN_PS
export FAST_LVT_LIBS FAST_SLVT_LIBS CLOCK_WIRE_LAYER CLOCK_BUFFERS CLOCK_ROOT_BUFFER MACRO_CLOCK_PIN
export CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER CLOCK_DELAY_BUFFER_DERATE CLOCK_PIN_BUFFER CLOCK_PIN_BUFFER_PORTS CLOCK_TREE_OPTIONS MEMORY_CLOCK_LEVELS MEMORY_CLOCK_RADIUS MEMORY_HOLD_TARGET_PS MEMORY_SETUP_FLOOR_PS MEMORY_READ_HOLD_FLOOR_PS CLOCK_DELAY_PORTS CLOCK_DELAY_REFERENCE CLOCK_DELAY_CELL CLOCK_GATE_CELL CLOCK_GATE_SINKS CLOCK_LEAF_SLEW_PS CLOCK_LEAF_SPAN
export MAX_CLOCK_ROUTING_LAYER FORWARD_BUFFER FORWARD_GROUPS FORWARD_CHAIN LANE_OUTPUT_BUFFER LANE_INVERTER FORWARD_OUTPUT_BUFFER ECO_REPAIR HOLD_MARGIN_PS SHIFT_HOLD_MARGIN_PS
export ECO_HOLD_MARGIN_PS ECO_SETUP_MARGIN_PS ECO_SHIFT_HOLD_MARGIN_PS ECO_SLEW_MARGIN ECO_NEIGHBOUR_UM SDC_SHIFT SDC_FLOW_SHIFT
export ROUTING_ADJUSTMENT FILL_CELLS RCX_RULES GDS_FILES KLAYOUT_TECH KLAYOUT_LAYERS

STAGE = flow/scripts/stage.sh
OPENROAD = openroad -no_init -no_splash -exit
YOSYS = yosys -c
SCRIPTS = flow/scripts
VIEWS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(MACRO_LIBS) $(LVT_LIBS) $(SLVT_LIBS)
COMMON = flow/settings.mk $(SCRIPTS)/load.tcl $(VIEWS) $(SDC_FILES)

.PHONY: all libs libs_fast synth floorplan pdn global_place place cts shift_hold global_route route gds eco clock-report shift-port-report tx-skew-report skew-report-test eco-check-test flow-ci clean

all: place

# Unpack the slow corner Liberty of both Vt flavors
KIT_LIBS = $(foreach lib,$(LVT_LIBS) $(SLVT_LIBS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/$(notdir $(lib))*))
libs:
	@$(STAGE) libs "$(LVT_LIBS) $(SLVT_LIBS)" "$(KIT_LIBS)" "" -- \
	  bash -c 'mkdir -p $(LIB_DIR) && for f in $(KIT_LIBS); do \
	    case $$f in *.gz) gunzip -c $$f > $(LIB_DIR)/$$(basename $$f .gz) ;; *) cp $$f $(LIB_DIR)/ ;; esac; done'

synth: libs
	@$(STAGE) synth "$(RESULTS_DIR)/1_synth.v" \
	  "flow/settings.mk $(SCRIPTS)/synth.tcl $(SCRIPTS)/abc.sh $(RTL_FILES) $(LVT_LIBS) $(MACRO_LIBS)" \
	  "COLUMNS=$(COLUMNS)" -- $(YOSYS) $(SCRIPTS)/synth.tcl

floorplan: synth
	@$(STAGE) floorplan "$(RESULTS_DIR)/2_floorplan.odb" \
	  "$(COMMON) $(SCRIPTS)/floorplan.tcl $(RESULTS_DIR)/1_synth.v" \
	  "SDC_FILE=$(SDC_FILE)" -- $(OPENROAD) $(SCRIPTS)/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn "$(RESULTS_DIR)/3_pdn.odb" \
	  "$(COMMON) $(SCRIPTS)/pdn.tcl $(RESULTS_DIR)/2_floorplan.odb" \
	  "SDC_FILE=$(SDC_FILE)" -- $(OPENROAD) $(SCRIPTS)/pdn.tcl

global_place: pdn
	@$(STAGE) global_place "$(RESULTS_DIR)/4_1_global_place.odb" \
	  "$(COMMON) $(SCRIPTS)/global_place.tcl $(SCRIPTS)/scan.tcl $(RESULTS_DIR)/3_pdn.odb" \
	  "SDC_FILE=$(SDC_FILE)" -- $(OPENROAD) $(SCRIPTS)/global_place.tcl

place: spares
	@$(STAGE) place "$(RESULTS_DIR)/4_place.odb" \
	  "$(COMMON) $(SCRIPTS)/place.tcl $(SCRIPTS)/picture.py $(RESULTS_DIR)/4_2_spares.odb" \
	  "SDC_FILE=$(SDC_FILE) FORWARD_GROUPS=$(FORWARD_GROUPS) BUFFER_CELL=$(BUFFER_CELL) SPARE_PREFIX=$(SPARE_PREFIX)" -- $(OPENROAD) $(SCRIPTS)/place.tcl

# Unpack the fast corner Liberty for repair and reports after the tree
FAST_KIT_LIBS = $(foreach lib,$(FAST_LVT_LIBS) $(FAST_SLVT_LIBS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/$(notdir $(lib))*))
libs_fast:
	@$(STAGE) libs_fast "$(FAST_LVT_LIBS) $(FAST_SLVT_LIBS)" "$(FAST_KIT_LIBS)" "" -- \
	  bash -c 'mkdir -p $(LIB_DIR) && for f in $(FAST_KIT_LIBS); do \
	    case $$f in *.gz) gunzip -c $$f > $(LIB_DIR)/$$(basename $$f .gz) ;; *) cp $$f $(LIB_DIR)/ ;; esac; done'

BACKEND = flow/settings.mk flow/backend.mk $(SCRIPTS)/corners.tcl $(VIEWS) $(FAST_LVT_LIBS) $(FAST_SLVT_LIBS) $(SDC_FILES)

cts: place libs_fast
	@$(STAGE) cts "$(RESULTS_DIR)/5_cts.odb" \
	  "$(BACKEND) $(SCRIPTS)/cts.tcl $(SCRIPTS)/forward.tcl $(SCRIPTS)/scan_order.tcl $(RESULTS_DIR)/4_place.odb" \
	  "SDC_FILE=$(SDC_FILE)" -- $(OPENROAD) $(SCRIPTS)/cts.tcl

# Repair hold in scan shift, whose one test clock times the paths between domains
shift_hold: cts
	@$(STAGE) shift_hold "$(RESULTS_DIR)/5_1_shift.odb" \
	  "$(BACKEND) $(SCRIPTS)/shift_hold.tcl $(RESULTS_DIR)/5_cts.odb" \
	  "SDC_FILE=$(SDC_FLOW_SHIFT)" -- env SDC_FILE=$(SDC_FLOW_SHIFT) $(OPENROAD) $(SCRIPTS)/shift_hold.tcl

global_route: shift_hold
	@$(STAGE) global_route "$(RESULTS_DIR)/6_1_global_route.odb" \
	  "$(BACKEND) $(SCRIPTS)/global_route.tcl $(RESULTS_DIR)/5_1_shift.odb" \
	  "SDC_FILE=$(SDC_FILE)" -- $(OPENROAD) $(SCRIPTS)/global_route.tcl

route: global_route
	@$(STAGE) route "$(RESULTS_DIR)/6_3_fill.odb" \
	  "$(BACKEND) $(SCRIPTS)/route.tcl $(RESULTS_DIR)/6_1_global_route.odb" \
	  "SDC_FILE=$(SDC_FILE)" -- $(OPENROAD) $(SCRIPTS)/route.tcl

# The ECO repairs what the routed database still misses and writes the final database
# A shift pass repairs hold in scan shift, a functional pass repairs slew, setup and hold, and a hold
# pass repairs the functional hold misses that the functional pass's own changes left, each on
# parasitics extracted from the database before it, and both modes are reported on the result.
# A last shift pass repairs what the shift pass's own estimate and the functional passes moved: in
# the first run of 677967c a reset input's removal check in shift read -0.9 ps at FF at the end.
ECO_STEPS = \
  EXTRACT_ODB=6_3_fill.odb EXTRACT_SPEF=6_3_fill.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
  ECO_MODE=shift SDC_FILE=$(SDC_FLOW_SHIFT) ECO_INPUT=6_3_fill ECO_OUTPUT=6_4_shift OPENROAD='$(OPENROAD)' bash $(SCRIPTS)/eco_pass.sh && \
  EXTRACT_ODB=6_4_shift.odb EXTRACT_SPEF=6_4_shift.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
  ECO_MODE=func SDC_FILE=$(SDC_FLOW) ECO_INPUT=6_4_shift ECO_OUTPUT=6_5_func OPENROAD='$(OPENROAD)' bash $(SCRIPTS)/eco_pass.sh && \
  EXTRACT_ODB=6_5_func.odb EXTRACT_SPEF=6_5_func.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
  ECO_MODE=hold SDC_FILE=$(SDC_FLOW) ECO_INPUT=6_5_func ECO_OUTPUT=6_6_hold OPENROAD='$(OPENROAD)' bash $(SCRIPTS)/eco_pass.sh && \
  EXTRACT_ODB=6_6_hold.odb EXTRACT_SPEF=6_6_hold.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
  ECO_MODE=shift SDC_FILE=$(SDC_FLOW_SHIFT) ECO_INPUT=6_6_hold ECO_OUTPUT=6_final OPENROAD='$(OPENROAD)' bash $(SCRIPTS)/eco_pass.sh && \
  EXTRACT_ODB=6_final.odb EXTRACT_SPEF=6_final.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
  ECO_MODE=func SDC_FILE=$(SDC_FUNC) ECO_OUTPUT=6_final $(OPENROAD) $(SCRIPTS)/eco_check.tcl && \
  ECO_MODE=shift SDC_FILE=$(SDC_FLOW_SHIFT) ECO_OUTPUT=6_final $(OPENROAD) $(SCRIPTS)/eco_check.tcl

eco: route
	@$(STAGE) eco "$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.spef" \
	  "$(BACKEND) $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco_retry.tcl $(SCRIPTS)/eco_pass.sh $(SCRIPTS)/eco_check.tcl $(RESULTS_DIR)/6_3_fill.odb" \
	  "ECO_REPAIR=$(ECO_REPAIR) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_SHIFT_HOLD_MARGIN_PS=$(ECO_SHIFT_HOLD_MARGIN_PS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_NEIGHBOUR_UM=$(ECO_NEIGHBOUR_UM)" \
	  -- bash -c "$(ECO_STEPS)"

gds: eco
	@$(STAGE) gds "$(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/reports/route.png" \
	  "flow/backend.mk $(SCRIPTS)/gds.py $(SCRIPTS)/route_picture.py $(GDS_FILES) $(KLAYOUT_TECH) $(RESULTS_DIR)/6_final.def" "" -- \
	  bash -c "klayout -zz -r $(SCRIPTS)/gds.py -rd def_file=$(RESULTS_DIR)/6_final.def -rd gds_file=$(RESULTS_DIR)/6_final.gds && \
	    klayout -zz -r $(SCRIPTS)/route_picture.py -rd gds_file=$(RESULTS_DIR)/6_final.gds \
	      -rd png_file=$(RESULTS_DIR)/reports/route.png -rd width_px=1600"

# Hand-off views of the final database, one session a corner
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_ODB = $(RESULTS_DIR)/6_final.odb
VIEWS_INPUTS = $(BACKEND) flow/constraints/bwf_ports.sdc $(SCRIPTS)/views.tcl flow/checks/report_session.tcl $(RCX_RULES) $(VIEWS_ODB)

.PHONY: views
views: eco
	@$(STAGE) views_slow "$(addprefix $(VIEWS_DIR)/,bwf_slow.lib bwf_slow.sdc bwf.lef bwf.v bwf.spef bwf_pins.txt)" \
	  "$(VIEWS_INPUTS)" "SDC_FILE=$(SDC_FUNC) CORNER=slow VIEWS_DIR=$(VIEWS_DIR)" -- \
	  env SDC_FILE=$(SDC_FUNC) CORNER=slow VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) $(OPENROAD) $(SCRIPTS)/views.tcl
	@$(STAGE) views_fast "$(addprefix $(VIEWS_DIR)/,bwf_fast.lib bwf_fast.sdc)" \
	  "$(VIEWS_INPUTS)" "SDC_FILE=$(SDC_FUNC) CORNER=fast VIEWS_DIR=$(VIEWS_DIR)" -- \
	  env SDC_FILE=$(SDC_FUNC) CORNER=fast VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) $(OPENROAD) $(SCRIPTS)/views.tcl

# Clock and TX skew reports, one session a corner on the routed database
REPORT_ODB ?= $(RESULTS_DIR)/6_final.odb
CHECK_CORNERS = slow fast

clock-report:
	@for corner in $(CHECK_CORNERS); do \
	  SDC_FILE=$(SDC_FUNC) REPORT_ODB=$(REPORT_ODB) CORNER=$$corner $(OPENROAD) -threads $(THREADS) flow/checks/clock_report.tcl || exit 1; done

# Worst shift hold between the clock ports, the skew that a top may leave between them in shift
shift-port-report:
	@for corner in $(CHECK_CORNERS); do \
	  SDC_FILE=$(SDC_SHIFT) REPORT_ODB=$(REPORT_ODB) CORNER=$$corner $(OPENROAD) -threads $(THREADS) flow/checks/shift_port_report.tcl || exit 1; done

tx-skew-report:
	@for corner in $(CHECK_CORNERS); do \
	  SDC_FILE=$(SDC_FUNC) REPORT_ODB=$(REPORT_ODB) CORNER=$$corner $(OPENROAD) -threads $(THREADS) flow/checks/tx_skew_report.tcl || exit 1; done

# Show that both reports fail on a doctored budget and on a damaged copy of the database
skew-report-test:
	SDC_FILE=$(SDC_FUNC) bash flow/checks/tests/skew_reports.sh $(REPORT_ODB)

# Show that the ECO check fails on damaged copies of the final database and on a missing SPEF
eco-check-test:
	SDC_FUNC=$(SDC_FUNC) SDC_FLOW_SHIFT=$(SDC_FLOW_SHIFT) ECO_CHECK_OUT=$(BUILD_DIR)/checks/eco_check \
	  bash flow/checks/tests/eco_check.sh $(RESULTS_DIR)

# Study: time 2,400 forward clock chains on the report database and rank them
STUDY_DIR = $(BUILD_DIR)/studies/forward_chains
study-forward-chains:
	OPENROAD="$(OPENROAD) -threads 3" bash flow/studies/forward_chain_search.sh $(abspath $(REPORT_ODB)) $(STUDY_DIR)
	python3 flow/studies/forward_chain_rank.py $(STUDY_DIR) 15

# Continuous integration stops after global placement and the spare islands
flow-ci: spares

clean:
	rm -rf $(RESULTS_DIR)

# Setup slack of the APB register-write cone at placement, after the tree and at global route, SS only
CONE_RESULTS ?= $(RESULTS_DIR)
CONE_OUT ?= $(RESULTS_DIR)/reports/cone.txt
.PHONY: cone-report
cone-report:
	bash flow/tools/cone_report.sh $(CONE_RESULTS) $(CONE_OUT)

include flow/spares.mk
include flow/ci.mk
include flow/handoff.mk

# Rebuild the level to GDS, then run the sign-off and the project's own checks
# Every step runs even after a failure, and the summary counts them. A step that leaves no result
# behind counts as failed.
SIGNOFF_LOG_DIR = $(BUILD_DIR)/signoff-make
# A release run adds --record, which renews runs/signoff.csv
SIGNOFF_RUN_ARGS ?=
FINAL_ODB = $(RESULTS_DIR)/6_final.odb

.PHONY: signoff design-report design-report-test four-state four-state-test scan-shift scan-shift-test

# Utilization, SLVT share and M7 reservation
design-report:
	SDC_FILE=$(SDC_FUNC) REPORT_ODB=$(REPORT_ODB) $(OPENROAD) -threads $(THREADS) flow/checks/design_report.tcl

design-report-test:
	SDC_FILE=$(SDC_FUNC) bash flow/checks/tests/design_report.sh $(REPORT_ODB)

# Four-state reset test of the RTL, the synthesized netlist and the final database
# The resets fall 0.1, 3.1 and 9.9 ns after a rising apb_clk edge, since the phase decides how late
# the APB side takes its reset.
FOUR_STATE_STARTS = 5.1 8.1 14.9
four-state:
	@failed=0; \
	for start in $(FOUR_STATE_STARTS); do \
	  for source in rtl $(RESULTS_DIR)/1_synth.v $(FINAL_ODB); do \
	    FOUR_STATE_OUT=$(BUILD_DIR)/checks/four_state/start_$$start \
	      bash tests/four_state/run.sh $$source +reset_start=$$start || failed=$$((failed + 1)); done; done; \
	echo "four_state: $$failed of 9 runs failed"; \
	test $$failed -eq 0

four-state-test:
	bash tests/four_state/negative.sh $(RESULTS_DIR)/1_synth.v

# Shift every scan chain of the final database
scan-shift:
	bash tests/scan_shift/run.sh $(FINAL_ODB) $(RESULTS_DIR)/reports/scan_chains.txt

scan-shift-test:
	bash tests/scan_shift/negative.sh $(FINAL_ODB)

# The project's own checks of the final database run one after another, beside the sign-off run
# and the four-state test. The integration check reads the hand-off views, so views comes before it.
SIGNOFF_CHECKS = clock-report shift-port-report tx-skew-report design-report scan-shift lane-report views spare-report integration-check
SIGNOFF_STEPS = flow signoff-run $(SIGNOFF_CHECKS) four-state
signoff: SHELL := /bin/bash
signoff:
	@mkdir -p $(SIGNOFF_LOG_DIR); \
	rm -f $(SIGNOFF_LOG_DIR)/*.log $(SIGNOFF_LOG_DIR)/*.result; \
	step() { \
	  name=$$1; shift; \
	  echo "signoff: $$name started"; \
	  start=$$SECONDS; \
	  if "$$@" > $(SIGNOFF_LOG_DIR)/$$name.log 2>&1; then result=passed; else result=FAILED; fi; \
	  echo "$$result $$((SECONDS - start))" > $(SIGNOFF_LOG_DIR)/$$name.result; \
	  echo "signoff: $$name $$result in $$((SECONDS - start)) s, log in $(SIGNOFF_LOG_DIR)/$$name.log"; \
	}; \
	step flow $(MAKE) --no-print-directory gds; \
	step signoff-run signoff run signoff/bwf.toml $(SIGNOFF_RUN_ARGS) & \
	{ \
	  for check in $(SIGNOFF_CHECKS); do \
	    step $$check $(MAKE) --no-print-directory $$check; \
	  done; \
	} & \
	step four-state $(MAKE) --no-print-directory four-state & \
	wait; \
	passed=0; failed=0; \
	for name in $(SIGNOFF_STEPS); do \
	  result=FAILED; seconds=-; \
	  [ -f $(SIGNOFF_LOG_DIR)/$$name.result ] && read result seconds < $(SIGNOFF_LOG_DIR)/$$name.result; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "signoff: $$name $$result ($$seconds s)"; \
	done; \
	tail -n 1 $(SIGNOFF_LOG_DIR)/signoff-run.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
