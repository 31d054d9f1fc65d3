# Release 1.3 ECO: TX saturation count and interrupt

SATURATION_DIR = $(BUILD_DIR)/saturation
SATURATION_PATCHES = $(wildcard eco/saturation/*.patch)

.PHONY: saturation-copy

# Copy the frozen sources and apply the patches
saturation-copy:
	@rm -rf $(SATURATION_DIR) && mkdir -p $(SATURATION_DIR)
	@cp -r rtl tb model tests design.json $(SATURATION_DIR)/
	@for patch in $(SATURATION_PATCHES); do \
	  echo "saturation-copy: applying $$patch"; \
	  patch -s -p1 -d $(SATURATION_DIR) < $$patch || exit 1; done

# Synthesize the patched copy as the base flow synthesizes the frozen RTL
SATURATION_RESULTS = $(BUILD_DIR)/bwf_saturation
SATURATION_RTL = $(addprefix $(SATURATION_DIR)/,$(RTL_FILES))

.PHONY: saturation-synth
saturation-synth: libs saturation-copy
	@RESULTS_DIR=$(SATURATION_RESULTS) $(STAGE) synth "$(SATURATION_RESULTS)/1_synth.v" \
	  "flow/settings.mk $(SCRIPTS)/synth.tcl $(SCRIPTS)/abc.sh $(SATURATION_RTL) $(LVT_LIBS) $(MACRO_LIBS)" \
	  "COLUMNS=$(COLUMNS)" -- env RESULTS_DIR=$(SATURATION_RESULTS) RTL_FILES="$(SATURATION_RTL)" $(YOSYS) $(SCRIPTS)/synth.tcl

# Fine-grained netlists of the frozen and the patched RTL
.PHONY: saturation-fine
saturation-fine: libs saturation-copy
	@mkdir -p $(SATURATION_RESULTS)
	@RESULTS_DIR=$(SATURATION_RESULTS) $(STAGE) fine_base "$(SATURATION_RESULTS)/base_fine.v" \
	  "flow/settings.mk $(SCRIPTS)/eco_fine.tcl $(RTL_FILES) $(LVT_LIBS) $(MACRO_LIBS)" "COLUMNS=$(COLUMNS)" -- \
	  env FINE_NETLIST=$(SATURATION_RESULTS)/base_fine.v $(YOSYS) $(SCRIPTS)/eco_fine.tcl
	@RESULTS_DIR=$(SATURATION_RESULTS) $(STAGE) fine_patched "$(SATURATION_RESULTS)/patched_fine.v" \
	  "flow/settings.mk $(SCRIPTS)/eco_fine.tcl $(SATURATION_RTL) $(LVT_LIBS) $(MACRO_LIBS)" "COLUMNS=$(COLUMNS)" -- \
	  env FINE_NETLIST=$(SATURATION_RESULTS)/patched_fine.v RTL_FILES="$(SATURATION_RTL)" $(YOSYS) $(SCRIPTS)/eco_fine.tcl

# Functional ECO on the final database of the base flow
# SATURATION_BASE_DEPS names the target that builds that database; a run on a database made
# elsewhere sets it empty.
SATURATION_BASE_DEPS ?= eco
SATURATION_START = $(RESULTS_DIR)/6_final.odb
SATURATION_PLAN = $(SATURATION_RESULTS)/eco_plan.json
SATURATION_LIBERTY = $(LVT_LIBS) $(SLVT_LIBS) $(MACRO_LIBS)

.PHONY: saturation-plan saturation-eco
saturation-plan: $(SATURATION_BASE_DEPS) saturation-synth saturation-fine
	@RESULTS_DIR=$(SATURATION_RESULTS) $(STAGE) saturation_plan "$(SATURATION_PLAN)" \
	  "eco/saturation/eco.mk $(SCRIPTS)/eco_cones.py $(SCRIPTS)/eco_routed_names.tcl $(SATURATION_RESULTS)/base_fine.v $(SATURATION_RESULTS)/patched_fine.v \
	   $(RESULTS_DIR)/1_synth.v $(SATURATION_RESULTS)/1_synth.v $(SATURATION_START) $(SATURATION_LIBERTY)" "" -- bash -c "\
	  ECO_START_ODB=$(SATURATION_START) ECO_ROUTED_NETS=$(SATURATION_RESULTS)/routed_nets.txt \
	    ECO_ROUTED_REGISTERS=$(SATURATION_RESULTS)/routed_registers.txt $(OPENROAD) $(SCRIPTS)/eco_routed_names.tcl && \
	  python3 $(SCRIPTS)/eco_cones.py --base-fine $(SATURATION_RESULTS)/base_fine.v --patched-fine $(SATURATION_RESULTS)/patched_fine.v \
	    --base $(RESULTS_DIR)/1_synth.v --patched $(SATURATION_RESULTS)/1_synth.v \
	    --routed-nets $(SATURATION_RESULTS)/routed_nets.txt --routed-registers $(SATURATION_RESULTS)/routed_registers.txt \
	    --liberty $(SATURATION_LIBERTY) --prefix eco_sat_ --plan $(SATURATION_PLAN)"

# Patch, place and route, then repair with the base flow's ECO passes and margins
SATURATION_STEPS = \
  ECO_START_ODB=$(SATURATION_START) ECO_PLAN=$(SATURATION_PLAN) ECO_OUTPUT=7_1_patch ECO_PASS_SCRIPT=eco_functional.tcl ECO_START_SPEF=$(RESULTS_DIR)/6_final.spef \
    ECO_SCAN_START_REPORT=$(RESULTS_DIR)/reports/scan_chains.txt ECO_SCAN_REPORT=$(SATURATION_RESULTS)/reports/scan_chains.txt \
    ECO_KEEP_MASTERS='^(TAPCELL|FILLER|DECAP)' ECO_PREFIX=eco_sat_ ECO_LEAF_SINKS=4 OPENROAD='$(OPENROAD)' bash $(SCRIPTS)/eco_functional.sh && \
  EXTRACT_ODB=7_1_patch.odb EXTRACT_SPEF=7_1_patch.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
  ECO_MODE=func SDC_FILE=$(SDC_FLOW) ECO_INPUT=7_1_patch ECO_OUTPUT=7_2_func OPENROAD='$(OPENROAD)' ECO_PASS_SCRIPT=eco_functional_pass.tcl bash $(SCRIPTS)/eco_functional.sh && \
  EXTRACT_ODB=7_2_func.odb EXTRACT_SPEF=7_2_func.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
  ECO_MODE=hold SDC_FILE=$(SDC_FLOW) ECO_INPUT=7_2_func ECO_OUTPUT=7_3_hold OPENROAD='$(OPENROAD)' ECO_PASS_SCRIPT=eco_functional_pass.tcl bash $(SCRIPTS)/eco_functional.sh && \
  EXTRACT_ODB=7_3_hold.odb EXTRACT_SPEF=7_3_hold.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
  ECO_MODE=shift SDC_FILE=$(SDC_FLOW_SHIFT) ECO_INPUT=7_3_hold ECO_OUTPUT=6_final OPENROAD='$(OPENROAD)' ECO_PASS_SCRIPT=eco_functional_pass.tcl bash $(SCRIPTS)/eco_functional.sh && \
  EXTRACT_ODB=6_final.odb EXTRACT_SPEF=6_final.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
  ECO_MODE=func SDC_FILE=$(SDC_FUNC) ECO_OUTPUT=6_final $(OPENROAD) $(SCRIPTS)/eco_check.tcl && \
  ECO_MODE=shift SDC_FILE=$(SDC_FLOW_SHIFT) ECO_OUTPUT=6_final $(OPENROAD) $(SCRIPTS)/eco_check.tcl

# The ECO's own thread count, whatever THREADS the base flow ran at, so that its database repeats
SATURATION_THREADS = 8

saturation-eco: saturation-plan libs_fast
	@RESULTS_DIR=$(SATURATION_RESULTS) $(STAGE) saturation_eco \
	  "$(addprefix $(SATURATION_RESULTS)/,6_final.odb 6_final.def 6_final.spef 6_final.v reports/scan_chains.txt)" \
	  "$(BACKEND) eco/saturation/eco.mk $(SCRIPTS)/eco_functional.tcl $(SCRIPTS)/spef_without.py $(SCRIPTS)/eco_functional_pass.tcl $(SCRIPTS)/eco_frozen.tcl $(SCRIPTS)/eco_functional.sh $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco_route.tcl \
	   $(SCRIPTS)/eco_retry.tcl $(SCRIPTS)/eco_check.tcl $(SATURATION_PLAN) $(SATURATION_START) $(RESULTS_DIR)/6_final.spef \
	   $(RESULTS_DIR)/reports/scan_chains.txt" \
	  "ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_SHIFT_HOLD_MARGIN_PS=$(ECO_SHIFT_HOLD_MARGIN_PS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_NEIGHBOUR_UM=$(ECO_NEIGHBOUR_UM) THREADS=$(SATURATION_THREADS)" \
	  -- env RESULTS_DIR=$(SATURATION_RESULTS) THREADS=$(SATURATION_THREADS) bash -c "$(SATURATION_STEPS)"

# Layout stream and hand-off views of the ECO database
SATURATION_VIEWS_DIR = $(BUILD_DIR)/views_saturation

.PHONY: saturation-gds saturation-views
saturation-gds: saturation-eco
	@RESULTS_DIR=$(SATURATION_RESULTS) $(STAGE) saturation_gds "$(SATURATION_RESULTS)/6_final.gds $(SATURATION_RESULTS)/reports/route.png" \
	  "flow/backend.mk $(SCRIPTS)/gds.py $(SCRIPTS)/route_picture.py $(GDS_FILES) $(KLAYOUT_TECH) $(SATURATION_RESULTS)/6_final.def" "" -- \
	  bash -c "klayout -zz -r $(SCRIPTS)/gds.py -rd def_file=$(SATURATION_RESULTS)/6_final.def -rd gds_file=$(SATURATION_RESULTS)/6_final.gds && \
	    klayout -zz -r $(SCRIPTS)/route_picture.py -rd gds_file=$(SATURATION_RESULTS)/6_final.gds \
	      -rd png_file=$(SATURATION_RESULTS)/reports/route.png -rd width_px=1600"

# One session a corner, as for the base flow's views
SATURATION_VIEWS_INPUTS = $(BACKEND) flow/constraints/bwf_ports.sdc $(SCRIPTS)/views.tcl flow/checks/report_session.tcl \
  $(RCX_RULES) $(SATURATION_RESULTS)/6_final.odb

saturation-views: saturation-eco
	@RESULTS_DIR=$(SATURATION_RESULTS) $(STAGE) saturation_views_slow \
	  "$(addprefix $(SATURATION_VIEWS_DIR)/,bwf_slow.lib bwf_slow.sdc bwf.lef bwf.v bwf.spef bwf_pins.txt)" \
	  "$(SATURATION_VIEWS_INPUTS)" "SDC_FILE=$(SDC_FUNC) CORNER=slow VIEWS_DIR=$(SATURATION_VIEWS_DIR)" -- \
	  env RESULTS_DIR=$(SATURATION_RESULTS) SDC_FILE=$(SDC_FUNC) CORNER=slow VIEWS_DIR=$(SATURATION_VIEWS_DIR) \
	    VIEWS_ODB=$(SATURATION_RESULTS)/6_final.odb $(OPENROAD) $(SCRIPTS)/views.tcl
	@RESULTS_DIR=$(SATURATION_RESULTS) $(STAGE) saturation_views_fast \
	  "$(addprefix $(SATURATION_VIEWS_DIR)/,bwf_fast.lib bwf_fast.sdc)" \
	  "$(SATURATION_VIEWS_INPUTS)" "SDC_FILE=$(SDC_FUNC) CORNER=fast VIEWS_DIR=$(SATURATION_VIEWS_DIR)" -- \
	  env RESULTS_DIR=$(SATURATION_RESULTS) SDC_FILE=$(SDC_FUNC) CORNER=fast VIEWS_DIR=$(SATURATION_VIEWS_DIR) \
	    VIEWS_ODB=$(SATURATION_RESULTS)/6_final.odb $(OPENROAD) $(SCRIPTS)/views.tcl

# The project's own checks on the ECO database
SATURATION_CHECKS = RESULTS_DIR=$(SATURATION_RESULTS) VIEWS_DIR=$(SATURATION_VIEWS_DIR) \
  BUILD_DIR=$(BUILD_DIR) REPORT_ODB=$(SATURATION_RESULTS)/6_final.odb

.PHONY: saturation-four-state
saturation-four-state:
	@failed=0; \
	for start in $(FOUR_STATE_STARTS); do \
	  for source in rtl $(abspath $(SATURATION_RESULTS)/1_synth.v) $(abspath $(SATURATION_RESULTS)/6_final.odb); do \
	    FOUR_STATE_OUT=$(abspath $(BUILD_DIR))/checks/four_state_saturation/start_$$start \
	      bash $(SATURATION_DIR)/tests/four_state/run.sh $$source +reset_start=$$start || failed=$$((failed + 1)); done; done; \
	echo "four_state: $$failed of 9 runs failed"; \
	test $$failed -eq 0
