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
MEMORY_CLOCK_RADIUS = 100
# Once the tree is timed, each memory's copy moves to the tap that brings its worst input hold slack
# at FF to MEMORY_HOLD_TARGET_PS, as far as its input setup slack at SS keeps MEMORY_SETUP_FLOOR_PS
# and the hold of its read paths keeps MEMORY_READ_HOLD_FLOOR_PS. A setup pass then restores the
# flow's margin on the memories' inputs. With a floor of 65 ps and no such pass, the banks' enable
# paths held their clocks late and the tree stage inserted 1,033 hold buffers (signoff-10).
MEMORY_HOLD_TARGET_PS = 10
MEMORY_SETUP_FLOOR_PS = 0
MEMORY_READ_HOLD_FLOOR_PS = 20

# Clocks delayed at their port to the reference clock's mean insertion at SS
CLOCK_DELAY_PORTS = apb_clk
CLOCK_DELAY_REFERENCE = core_clk
CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L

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
# The chain is three buffers, whose early and late delays stay close. A chain of four inverting
# stages with a NAND2 (tied inputs) shortened the clock's high time at the pins at SS from 509 to
# 494 ps, but the spread between its late and early delay at SS grew from the buffers' 14.8 ps to
# 24.2 ps, and the TX window at SS went from +1.6 to -7.4 ps on the routed database of the run of 7c63ca3. Of 2,400 chains
# of one inverter, one NAND2 or NOR2 with tied inputs, two more inverters and an output buffer, timed on
# that database at SS and FF, none met the window at SS (best -1.4 ps), so the duty cycle is left as
# the tree makes it (see the integration notes).
FORWARD_BUFFER = tx.forward*.buffer_cell
FORWARD_GROUPS = tx_fclk0:tx0_* tx_fclk1:tx1_*
FORWARD_CHAIN = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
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
# Functional setup is repaired on the extraction to 15 ps, so that what the ECO's own changes move
# (8.7 ps in a clean run of 36764a7) leaves the sign-off run at least 10 ps on every core_clk path.
ECO_SETUP_MARGIN_PS = 15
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
