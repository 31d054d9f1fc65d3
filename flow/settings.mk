# Flow settings for bwf

DESIGN ?= bwf
COLUMNS ?= 4
THREADS ?= 8

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build
RESULTS_DIR ?= $(BUILD_DIR)/$(DESIGN)
LIB_DIR ?= $(BUILD_DIR)/lib

# Kit views
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Slow corner Liberty, copied out of the kit and unpacked
LIB_GROUPS = AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 \
             SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123
LVT_LIBS = $(patsubst %,$(LIB_DIR)/asap7sc7p5t_%.lib,$(subst %,LVT,$(LIB_GROUPS)))
SLVT_LIBS = $(patsubst %,$(LIB_DIR)/asap7sc7p5t_%.lib,$(subst %,SLVT,$(LIB_GROUPS)))
SEQ_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Synthesis
RTL_FILES = $(sort $(wildcard rtl/*.v))
ABC_DELAY_PS = 650
ABC_EXE = flow/scripts/abc.sh
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFHQNx3*
FLOP_CELLS = DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L
ASYNC_FLOP_CELL = DFFASRHQNx1_ASAP7_75t_L
ASYNC_FLOP_SOURCE = bwf_reset_sync.v
TIE_HI = TIEHIx1_ASAP7_75t_L H
TIE_LO = TIELOx1_ASAP7_75t_L L
BUFFER_CELL = BUFx2_ASAP7_75t_L A Y

# Constraints
# The flow reads the functional constraints with the test controls free, the shift stage the shift
# constraints, and the views and reports the functional constraints as sign-off reads them.
SDC_FUNC = flow/constraints/bwf_func.sdc
SDC_SHIFT = flow/constraints/bwf_shift.sdc
SDC_FLOW = flow/constraints/bwf_flow.sdc
SDC_FLOW_SHIFT = flow/constraints/bwf_flow_shift.sdc
SDC_FILES = $(SDC_FLOW) $(SDC_FLOW_SHIFT) $(SDC_FUNC) $(SDC_SHIFT) flow/constraints/bwf_ports.sdc
SDC_FILE ?= $(SDC_FLOW)
TEST_ENABLE_PINS = */SE

# Floorplan
UTILIZATION = 0.53
ASPECT = 2.0

# Frozen outline, sized from the frozen netlist at 53% utilization
CORE_HEIGHT = 140.40
DIE_WIDTH = 289.44
DIE_HEIGHT = 144.72
DIE_AREA_MAX = 41888
CORE_MARGIN_Y = 2.16
CORE_MARGIN_X = 4.32
MACRO_CHANNEL = 12.0
MACRO_GAP = 1.0
EAST_STRIP = 21.0
MACRO_HALO_X = 1.08
MACRO_HALO_Y = 0.54
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL = M5
M7_BAND_PITCH_TRACKS = 192

# Routing layers, signals and clocks
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_ROUTING_LAYER = M4

# Placement
PLACE_DENSITY = 0.62
SCAN_CHAINS = 16
SCAN_DOMAINS = core_clk apb_clk rx_clk
SCAN_CELL_MAP = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L
SYNC_FIRST_STAGE = *.meta*
# Setup margin of repair at placement, after the tree and at global route (ps)
# Every endpoint but the TX lanes, whose window binds them both ways, is repaired to this much setup
# slack. With no margin, a clean run of 36764a7 missed by 0.2 ps at SS: from global route to the
# routed extraction the worst core_clk path lost 11.1 ps in signoff-06 (-6.3 to -17.4 ps), the
# ECO's placement estimate moved 8.7 ps from what the routed extraction read, and two runs of one
# flow started the ECO 12 ps apart. 25 ps covers the first two together and leaves the sign-off
# run at least 10 ps on the third.
SETUP_MARGIN_PS = 25
