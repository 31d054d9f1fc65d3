# Flow settings for bwf after placement

# Fast corner Liberty, copied out of the kit and unpacked
FAST_LIB_GROUPS = AO_%_FF_nldm_211120 INVBUF_%_FF_nldm_220122 OA_%_FF_nldm_211120 \
                  SIMPLE_%_FF_nldm_211120 SEQ_%_FF_nldm_220123
FAST_LVT_LIBS = $(patsubst %,$(LIB_DIR)/asap7sc7p5t_%.lib,$(subst %,LVT,$(FAST_LIB_GROUPS)))
FAST_SLVT_LIBS = $(patsubst %,$(LIB_DIR)/asap7sc7p5t_%.lib,$(subst %,SLVT,$(FAST_LIB_GROUPS)))

# Clock tree
CLOCK_WIRE_LAYER = M5
CLOCK_BUFFERS = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
CLOCK_CLUSTER_SIZE = 30
CLOCK_CLUSTER_DIAMETER = 80
CLOCK_DELAY_BUFFER_DERATE = 1.0
CLOCK_PIN_BUFFER = BUFx24_ASAP7_75t_SL
CLOCK_PIN_BUFFER_PORTS = core_clk
CLOCK_TREE_OPTIONS =
CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
CLOCK_GATE_SINKS = 300
MACRO_CLOCK_PIN = clk
# Each memory is clocked from a copy of the tree buffer nearest the root among those at most
# MEMORY_CLOCK_LEVELS above its nearest leaf and within MEMORY_CLOCK_RADIUS um of its clock pin.
# Hung on the nearest leaf, the memories were clocked 17.6 ps after their launching registers on
# average at FF, and 4,546 of 5,251 hold buffers of the tree stage served their inputs (signoff-02),
# while their inputs had at least 120 ps of setup slack at SS and their outputs 149 ps of hold
# slack at FF (signoff-03).
MEMORY_CLOCK_LEVELS = 2
MEMORY_CLOCK_RADIUS = 60

# Clock leaves over this slew at SS on the placement estimate are split into groups of at most
# this span (um), to keep the clock pins under the limit at TT once routed
CLOCK_LEAF_SLEW_PS = 45
CLOCK_LEAF_SPAN = 40
MAX_CLOCK_ROUTING_LAYER = M7

# Forwarded clocks
# The chain after each forwarding buffer is matched to the lane register's clock to output plus its
# inverter, so the clock reaches the pin about 11 ps after the lanes at both corners. Its output
# buffer is one size below the lanes' to move the clock about 4 ps later at SS, where the window
# left by uncertainty and derates is narrowest.
# The chain also balances the clock's duty cycle. The tree's buffers fall more slowly than they
# rise, so that with a chain of three BUFx2 the clock was high 510 ps of 941 at the pin at SS and
# 481 ps at FF (signoff-03), and the DAC, which samples on the falling edge, lost that much of its
# hold side. Four inverting stages, one a NAND2 with its inputs tied, rise in the time of the three
# buffers (0.4 ps earlier at SS, 1.8 ps at FF) and fall 15.8 ps earlier at SS and 5.4 ps at FF,
# by the Liberty of both corners with 3 fF on each stage and 12 fF at the port.
FORWARD_BUFFER = tx.forward*.buffer_cell
FORWARD_GROUPS = tx_fclk0:tx0_* tx_fclk1:tx1_*
FORWARD_CHAIN = INVx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L INVx6_ASAP7_75t_L INVx3_ASAP7_75t_L
LANE_OUTPUT_BUFFER = BUFx6f_ASAP7_75t_SL
LANE_INVERTER = INVx2_ASAP7_75t_SL
FORWARD_OUTPUT_BUFFER = BUFx4f_ASAP7_75t_SL

# Timing repair after the tree
# Shift is repaired only once, before routing, so it keeps a little more margin.
HOLD_MARGIN_PS = 5
SHIFT_HOLD_MARGIN_PS = 10

# ECO margins on the routed parasitics
# A net that the ECO reroutes comes out up to 6 ps faster than its global route estimate, so the hold
# margin is twice the tree stage's. Slew is repaired 10% inside its limit for the same reason.
ECO_HOLD_MARGIN_PS = 10
ECO_SHIFT_HOLD_MARGIN_PS = 10
ECO_SLEW_MARGIN = 10

# Routing and fill
ROUTING_ADJUSTMENT = 0.25
FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Layout stream
GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyp
