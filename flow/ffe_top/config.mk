# =============================================================================
# config.mk : ORFS settings of ffe_top
# =============================================================================

FFE_TOP_DIR  := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
FFE_ROOT     := $(abspath $(FFE_TOP_DIR)/../..)

export PLATFORM    = asap7
export DESIGN_NAME = ffe_top

# =============================================================================
# Views of the hardened tile and the capture SRAM
# =============================================================================

FFE_TILE_VIEWS ?= $(FFE_ROOT)/views/ffe_tile_frozen
FFE_TILE_GDS   ?= $(FFE_ROOT)/build/ffe_tile/results/asap7/ffe_tile/base/6_final.gds
export FFE_TILE_VIEWS
FFE_TILE_LEF   ?= $(FFE_TILE_VIEWS)/ffe_tile.lef
FFE_TILE_SLOW  ?= $(FFE_TILE_VIEWS)/ffe_tile_slow.lib
FFE_TILE_FAST  ?= $(FFE_TILE_VIEWS)/ffe_tile_fast.lib

FFE_SRAM_LEF   = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
FFE_SRAM_LIB   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(FFE_TILE_LEF) $(FFE_SRAM_LEF)
export ADDITIONAL_LIBS = $(FFE_TILE_SLOW) $(FFE_SRAM_LIB)

# =============================================================================
# Corners
# =============================================================================

# Synthesis and the single-corner steps use SS, the timed steps SS and FF.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(FFE_TILE_SLOW) $(FFE_SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(FFE_TILE_FAST) $(FFE_SRAM_LIB)
export ASAP7_USE_VT    = LVT RVT SLVT

# =============================================================================
# Synthesis
# =============================================================================

# The tile's RTL stays out: it is a black box here, read from its Liberty.
FFE_RTL = $(wildcard $(FFE_ROOT)/rtl/ffe_*.sv)
export VERILOG_FILES = $(FFE_ROOT)/rtl/ffe_pkg.sv \
                       $(filter-out %/ffe_pkg.sv %/ffe_tile.sv %/ffe_tile_%.sv,$(FFE_RTL))

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 889
export POST_SYNTH_TCL          = $(FFE_TOP_DIR)/synth.tcl

# ORFS drops SDC_FILE after synthesis, so the steps that read the SDC again
# once the clock tree is built take it as FFE_TOP_SDC. FLOW_SCAN_FREE leaves
# scan_en free in the flow.
export SDC_FILE       = $(FFE_TOP_DIR)/ffe_top_func.sdc
export FFE_TOP_SDC    = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# =============================================================================
# Floorplan
# =============================================================================

# Outline from the tile abstract: width, height, west and north strips (um)
FFE_OUTLINE := $(shell python3 $(FFE_TOP_DIR)/outline.py $(FFE_TILE_LEF))

export FFE_DIE_WIDTH    = $(word 1,$(FFE_OUTLINE))
export FFE_DIE_HEIGHT   = $(word 2,$(FFE_OUTLINE))
export FFE_WEST_STRIP   = $(word 3,$(FFE_OUTLINE))
export FFE_NORTH_STRIP  = $(word 4,$(FFE_OUTLINE))
export FFE_SOUTH_STRIP  = 6
export FFE_CHANNEL      = 10
export FFE_CORE_MARGIN  = 1.08

# Channel between the pin edges of an SRAM pair (um)
export FFE_SRAM_CHANNEL = 12

# West edge and width of the control logic's area in the north strip (um).
# The rest of the strip beside the SRAM row is blocked.
FFE_CONTROL_WEST ?= 1.08
FFE_CONTROL_AREA ?= 60
export FFE_CONTROL_WEST
export FFE_CONTROL_AREA

FFE_CORE_RIGHT := $(shell python3 -c "print(round($(FFE_DIE_WIDTH) - $(FFE_CORE_MARGIN), 3))")
FFE_CORE_TOP   := $(shell python3 -c "print(round($(FFE_DIE_HEIGHT) - $(FFE_CORE_MARGIN), 3))")

export DIE_AREA  = 0 0 $(FFE_DIE_WIDTH) $(FFE_DIE_HEIGHT)
export CORE_AREA = $(FFE_CORE_MARGIN) $(FFE_CORE_MARGIN) $(FFE_CORE_RIGHT) $(FFE_CORE_TOP)

# Every flop but the synchronizers' first stages becomes a scan flop.
export POST_FLOORPLAN_TCL = $(FFE_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_ENABLE_PORT   = scan_en
export SCAN_EXCLUDE       = *first_stage*

# The top's own flops form chains 16 to 23, stitched by location after
# global placement in bands of equal length.
export SCAN_CHAINS        = 8
export SCAN_FIRST_CHAIN   = 16
export SCAN_STRIP_UM      = 8.64
export SCAN_PORT_BUFFER   = BUFx2_ASAP7_75t_L

export FOOTPRINT_TCL       = $(FFE_TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FFE_TOP_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export PDN_TCL               = $(FFE_TOP_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(FFE_TOP_DIR)/layer_rc.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# =============================================================================
# Placement
# =============================================================================

# The strips are large for their logic, and a denser target keeps each unit
# together: 0.75 met timing at global placement where 0.60 missed by 28 ps.
export PLACE_DENSITY         = 0.75

# The placer's congestion estimate counts the nets that cross the tiles on
# M6 and M7 as if they competed for the strips' cells. Spreading cells
# cannot relieve that, and with it on the placement did not converge.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FFE_TOP_DIR)/place.tcl

# =============================================================================
# Clock tree
# =============================================================================

# The SDC is read again once the tree is built, so that port budgets count
# from the registers' mean arrival, and repair runs after it.
export PRE_CTS_TCL            = $(FFE_TOP_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FFE_TOP_DIR)/cts.tcl

# The hooks build the trunk from the pin to the tile and SRAM pins and to
# taps among the top's registers (clock_trunk.tcl), and hand the builder the
# nets below the taps and the clock gates (-clk_nets). With its own
# clustering and taps of 60 um, 46 register clock pins read more than 60 ps
# of slew at TT. Clusters of 12 sinks within 25 um and taps of 40 um left
# none (run record Top clock trunk).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -distance_between_buffers 60 \
                  -sink_clustering_size 12 -sink_clustering_max_diameter 25

# Trunk buffer, the longest wire between two trunk buffers and the widest
# register tap (um). Against 60 um, buffers 90 um apart took 55 buffers out
# of the trunk and clocked its farthest tap 8 ps earlier at SS.
export FFE_TRUNK_BUFFER  = BUFx12_ASAP7_75t_L
export FFE_TRUNK_SPACING = 90
export FFE_TAP_SPAN      = 40

# A head of the trunk whose registers are clocked more than this ahead of
# the latest head at SS gets a delay buffer, and so does clk_cfg against
# clk_core's mean. A BUFx4 adds about 25 ps, so about half of that keeps
# each within 13 ps of its target (ps).
export FFE_BRANCH_TOLERANCE_PS = 12

# The SRAMs are clocked this much ahead of the registers, since their
# inputs need 50 ps of hold at every corner (ps)
export FFE_SRAM_LEAD_PS = 50

# Hold at the top reads a few ps better from the tiles' views than in flat
# timing, so hold repair keeps a small margin.
export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 10

# The test-mode mux selects a clock ahead of the ports' reference pin, where
# the stock metrics' report_checks -from can fail to end. The hooks write
# their own reports instead.
export SKIP_REPORT_METRICS = 1

# =============================================================================
# Routing
# =============================================================================

# Clock nets on M5 to M7, as the tree was estimated
export PRE_GLOBAL_ROUTE_TCL = $(FFE_TOP_DIR)/global_route.tcl

# The filler list is set on make's command line in top.mk, since the
# platform appends decap cells to it otherwise.
export ADDITIONAL_GDS = $(FFE_TILE_GDS)

# =============================================================================
# Final report
# =============================================================================

# The drop is judged at sign-off from the bump sites, not over every strap.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(FFE_TOP_DIR)/final.tcl
