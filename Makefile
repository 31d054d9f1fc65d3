# Kalymnos-BWF implementation

include flow/settings.mk

export DESIGN COLUMNS THREADS PLATFORM_DIR RESULTS_DIR
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS LVT_LIBS SLVT_LIBS SEQ_LIB
export RTL_FILES ABC_EXE ABC_DELAY_PS DONT_USE_CELLS FLOP_CELLS ASYNC_FLOP_CELL ASYNC_FLOP_SOURCE
export TIE_HI TIE_LO BUFFER_CELL SDC_FUNC
export UTILIZATION ASPECT CORE_MARGIN_X CORE_MARGIN_Y MACRO_CHANNEL MACRO_GAP EAST_STRIP
export MACRO_HALO_X MACRO_HALO_Y TAP_CELL TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
export M7_BAND_PITCH_TRACKS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER
export FLOW_HOME PLACE_DENSITY SCAN_CHAINS SCAN_DOMAINS SCAN_CELL_MAP SYNC_FIRST_STAGE SETUP_MARGIN_PS

STAGE = flow/scripts/stage.sh
OPENROAD = openroad -no_init -no_splash -exit
YOSYS = yosys -c
SCRIPTS = flow/scripts
VIEWS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(MACRO_LIBS) $(LVT_LIBS) $(SLVT_LIBS)
COMMON = flow/settings.mk $(SCRIPTS)/load.tcl $(VIEWS) $(SDC_FUNC)

.PHONY: all libs synth floorplan pdn global_place place flow-ci clean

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
	  "SDC_FUNC=$(SDC_FUNC)" -- $(OPENROAD) $(SCRIPTS)/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn "$(RESULTS_DIR)/3_pdn.odb" \
	  "$(COMMON) $(SCRIPTS)/pdn.tcl $(RESULTS_DIR)/2_floorplan.odb" \
	  "SDC_FUNC=$(SDC_FUNC)" -- $(OPENROAD) $(SCRIPTS)/pdn.tcl

global_place: pdn
	@$(STAGE) global_place "$(RESULTS_DIR)/4_1_global_place.odb" \
	  "$(COMMON) $(SCRIPTS)/global_place.tcl $(SCRIPTS)/scan.tcl $(RESULTS_DIR)/3_pdn.odb" \
	  "SDC_FUNC=$(SDC_FUNC)" -- $(OPENROAD) $(SCRIPTS)/global_place.tcl

place: global_place
	@$(STAGE) place "$(RESULTS_DIR)/4_place.odb" \
	  "$(COMMON) $(SCRIPTS)/place.tcl $(SCRIPTS)/picture.py $(RESULTS_DIR)/4_1_global_place.odb" \
	  "SDC_FUNC=$(SDC_FUNC)" -- $(OPENROAD) $(SCRIPTS)/place.tcl

# Continuous integration stops after global placement
flow-ci: global_place

clean:
	rm -rf $(RESULTS_DIR)

include flow/ci.mk
