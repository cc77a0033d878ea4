# Flow settings by stage, read by make and by the flow's scripts

# every stage
THREADS = 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# synthesis
LANES_PER_REQ ?= 4
SYNTH_EFFORT = medium
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# floorplan
CORE_UTILIZATION = 53
# the starting utilization may lie this many points from CORE_UTILIZATION
UTILIZATION_TOLERANCE = 1.0
DIE_SIDE ?=
DIE_STEP = 2.7
CORE_MARGIN = 1.08
NOTCH_WIDTH = 0.5
NOTCH_HEIGHT = 0.4
MACRO_HALO = 1.0
MACRO_Y_GRID = 2.16
CORRIDOR_WIDTH = 20
BANK_ROW_Y = 54
BANK_CHANNEL = 18.5
REGFILE_X = 106 147
REGFILE_Y = 10.8
REGFILE_CHANNEL = 16
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25
SIGNAL_LAYERS = M2-M7
NOTCH_PIN_SETBACK = 0.1
BUMP_PITCH = 50
BUMP_PAD = 20

# placement
PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
SCAN_TIE_FANOUT = 32
PLACE_DENSITY = 0.62
PLACE_TIMING_DRIVEN = 1
SCAN_CHAINS = 48
SCAN_GROUPS = 3
SCAN_STRIP = 5.4

# clock tree and repair in every mode
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_R
CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
CTS_MAX_SKEW = 50
CTS_MAX_SLEW = 60
CTS_CLUSTER_SIZE = 24
CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
SETUP_MARGIN = 5
HOLD_MARGIN = 5
HOLD_CELLS = */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R

# routing
CLOCK_LAYERS = M2-M7
ROUTE_ADJUSTMENT = 0.25
FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# last repair on the routed database
ECO_ROUNDS = 3
ECO_SETUP_MARGIN = 5
# The placer's extraction, which the repair uses, put the write clock of
# regfile 1 4.4 ps earlier than the sign-off extraction did (R14), and its
# hold slack of 3.7 ps became a miss. So hold is repaired to 6 ps.
ECO_HOLD_MARGIN = 6
# clock branches more than these ps after or before the median register
# move up the tree or get a delay buffer of about CLOCK_ALIGN_DELAY ps, and
# the clk_fab flops may trail their group by CLOCK_ALIGN_FAB ps
CLOCK_ALIGN_LATE = 30
CLOCK_ALIGN_EARLY = 30
CLOCK_ALIGN_DELAY = 20
CLOCK_ALIGN_FAB = 10
