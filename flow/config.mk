# Design
DESIGN      ?= thornback
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
SYNTH_PARAMS ?=
MACROS       = fakeregfile_128x64 fakeram7_64x256 fakeram_256x64
BUILD_DIR   ?= build/$(DESIGN)

# Kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
# LVT maps the logic, flops and clock buffers, and SLVT is offered to setup repair alone.
# RVT is read only for the board driver that the SDC names.
VT_PRIMARY   = L
VT_BLACKBOX  = R
VT_LIST      = L SL R
THREADS      = 4

# Synthesis
CLOCK_PERIOD_PS = 943
SYNTH_DONT_USE  = DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*
ABC_DRIVER      = BUFx2_ASAP7_75t_L
ABC_LOAD_FF     = 5

# Constraints
SDC_FUNC  = constraints/thornback_func.sdc
SDC_SHIFT = constraints/thornback_shift.sdc

# Floorplan
CORE_UTIL      = 54
# Outline fixed at RTL freeze (README, RTL freeze): cells, taps and macros measured 19,331 um2
# in run full_head, and the die is 1.5 times as tall as wide.
FREEZE_AREA    = 19331
DIE_ASPECT     = 1.5
CORE_MARGIN    = 2.16
MACRO_HALO     = 1.5
COEF_CHANNEL   = 27
ROW_MIN_WIDTH  = 14
TAP_DISTANCE   = 25
TAP_CELL       = TAPCELL_ASAP7_75t_R
PIN_LAYER_HOR  = M4
PIN_LAYER_VER  = M5

# Scan
SCAN_CHAINS      = 8
SCAN_HCLK_CHAIN  = 7
SCAN_SYNC_FIRST  = u_sync_[a-z0-9_]*[.]first_reg$$

# Placement
PLACE_DENSITY      = 0.62
PLACE_PAD          = 1
PLACE_MAX_UTIL     = 70
PORT_BUFFER        = BUFx4_ASAP7_75t_L
SETUP_MARGIN       = 0
REPAIR_TNS         = 20
MIN_ROUTING_LAYER  = M2
MAX_ROUTING_LAYER  = M7

# Floorplan check
# Placed utilization, before the clock tree and hold buffers bring it up to the target
CHECK_UTIL_MIN = 44
CHECK_UTIL_MAX = 58
