# ============================================================================
# config.mk : ORFS settings of the equalizer tile
# ============================================================================
# Paths are relative to the project root, from which the Makefile runs ORFS.

export DESIGN_NAME     = ffe_tile
export DESIGN_NICKNAME = ffe_tile
export PLATFORM        = asap7

TILE_FLOW = flow/ffe_tile

# ---------------------------------------------------------------- synthesis
export VERILOG_FILES = rtl/ffe_pkg.sv \
                       rtl/ffe_clock_gate.sv \
                       $(sort $(wildcard rtl/ffe_tile*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(TILE_FLOW)/ffe_tile_func.sdc

# The first flavour gives the flops, clock buffers, ties and fillers. LVT
# keeps the registers and the tree fast, and the leakage recovery later moves
# cells with slack to RVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# The stock adder map gave slow adder trees on ASAP7.
export ADDER_MAP_FILE =

# ---------------------------------------------------------------- corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ---------------------------------------------------------------- floorplan
# Sized from the synthesis at TAPS = 9, which gave 21,191 cells and 2,474 um2.
# A run to the clock tree at TAPS = 12 grew by 8% from synthesis to hold
# repair, which puts this tile at about 2,750 um2. At 54% that needs a core of
# about 5,100 um2. A first outline of 5,106 um2 read 49.8% at global
# placement, so the core is 62.208 x 80.46 um in a die of 64.368 x 82.62 um,
# against the first outline of 66 x 86 um that the plan drew from 3,060 um2.
# The top stays at 1.4:1 within 2% with its strips and channels. Both die
# sides sit on the top's placement grid (0.432 and 0.54 um).
export DIE_AREA          = 0 0 64.368 82.62
export CORE_AREA         = 1.08 1.08 63.288 81.54
export FOOTPRINT_TCL     = $(TILE_FLOW)/pins.tcl
export MAX_ROUTING_LAYER = M5

# Straps shared by the pin and grid scripts. The twelve pairs are centred
# in the core, so that each rail has a strap within 1.3 um of both core
# edges. At an offset of half the pitch the VDD rails ran 5.3 um east of
# their last strap, and the output buffers there had the tile's worst drop.
export TILE_STRAP_WIDTH   = 0.12
export TILE_STRAP_SPACING = 0.072
export TILE_STRAP_PITCH   = 5.4
export TILE_STRAP_OFFSET  = 1.308
export PDN_TCL            = $(TILE_FLOW)/pdn.tcl

# ---------------------------------------------------------------- scan
# Read by the SDC: the flow leaves scan_en free.
export FLOW_SCAN_FREE = 1

export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export SCAN_ENABLE_PORT   = scan_en
export SCAN_CHAINS        = 2
export SCAN_STRIP_UM      = 4.32
export SCAN_PORT_BUFFER   = BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------- placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW)/global_place.tcl

# ---------------------------------------------------------------- clock tree and repair
# Port budgets follow the tree, so repair runs in the hook after the SDC has
# been read again.
export PRE_CTS_TCL            = $(TILE_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW)/cts.tcl
export TILE_SDC               = $(SDC_FILE)

# Hold inside a tile reads a few ps worse in flat timing than alone, and
# with the 20 ps input budget sign-off read one input register 10.4 ps worse
# than the flow's repair did (-0.4 ps at FF). The setup margin only reaches
# the table gate's enable, whose clock is early.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 20

