# =============================================================================
# top.mk : make targets of ffe_top
# =============================================================================

FFE_TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FFE_TOP_FLOW    := $(FFE_TOP_ROOT)/flow/ffe_top
FFE_TOP_WORK    := $(FFE_TOP_ROOT)/build/ffe_top
FFE_TOP_RESULTS := $(FFE_TOP_WORK)/results/asap7/ffe_top/base
FFE_TILE_VIEWS  ?= $(FFE_TOP_ROOT)/build/ffe_tile/views
NUM_CORES       ?= 4
FLOW_HOME       ?= /opt/orfs/flow

# DFFHQx4 has no scan twin, so synthesis must not map to it. The platform
# sets its own list, which only the command line overrides.
FFE_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Filler cells only, in each flavour, since the filler placer matches the
# implant of the neighbours. The platform appends decap cells unless the list
# is set here, and decap cells placed after routing can come too close to
# wires.
FFE_TOP_FILL := $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

FFE_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(FFE_TOP_FLOW)/config.mk \
               WORK_HOME=$(FFE_TOP_WORK) \
               FFE_TILE_VIEWS=$(FFE_TILE_VIEWS) \
               NUM_CORES=$(NUM_CORES) \
               DONT_USE_CELLS='$(FFE_TOP_DONT_USE)' \
               FILL_CELLS='$(FFE_TOP_FILL)'

.PHONY: top-signoff top-views top-synth top-floorplan top-floorplan-check top-place top-cts top-route top-final top-power-sources top-clean

# =============================================================================
# Tile views
# =============================================================================

top-views:
	@for view in ffe_tile.lef ffe_tile_slow.lib ffe_tile_fast.lib; do \
	  test -f $(FFE_TILE_VIEWS)/$$view || \
	    { echo "top-views: $(FFE_TILE_VIEWS)/$$view is missing"; exit 1; }; \
	done

# =============================================================================
# Stages
# =============================================================================

# Netlist for the early sign-off: $(FFE_TOP_RESULTS)/1_2_yosys.v
top-synth: top-views
	$(FFE_TOP_ORFS) synth

# Floorplan, pins, tiles and SRAMs, taps and grid: 2_floorplan.odb
top-floorplan: top-views
	$(FFE_TOP_ORFS) floorplan

# Global placement, the top's own chains and a timing report: 3_3_place_gp.odb
top-place: top-views
	$(FFE_TOP_ORFS) 3_3_place_gp

# Clock tree, port budgets and repair: 4_cts.odb
top-cts: top-views
	$(FFE_TOP_ORFS) cts

# Global and detailed routing with fill: 5_route.odb
top-route: top-views
	$(FFE_TOP_ORFS) route

# Final database, parasitics, report and GDS: 6_final.odb, 6_final.gds
top-final: top-views
	$(FFE_TOP_ORFS) finish

# =============================================================================
# Sign-off
# =============================================================================

# The tile's own run (make tile-signoff) must be there first: the top's
# levels check reads its report.
top-signoff: top-final
	signoff run signoff/ffe_top.toml -j $(NUM_CORES) --out $(FFE_TOP_WORK)/signoff

# =============================================================================
# Floorplan check
# =============================================================================

# The check reads a placed tile with its settings beside the top's
# floorplan, whose outline, tile rows, orientations and channels it judges.
FFE_TOP_TILE_PLACED := $(FFE_TOP_ROOT)/build/ffe_tile/results/asap7/ffe_tile/base/3_3_place_gp.odb

top-floorplan-check: top-floorplan
	cd $(FFE_TOP_ROOT) && openroad -python -exit tests/check_floorplan.py \
	  --odb $(FFE_TOP_TILE_PLACED) --config flow/ffe_tile/config.mk \
	  --top-odb $(FFE_TOP_RESULTS)/2_floorplan.odb

# =============================================================================
# Bump sites for the drop analysis
# =============================================================================

top-power-sources: top-floorplan
	FFE_TOP_DB=$(FFE_TOP_RESULTS)/2_floorplan.odb \
	FFE_TOP_SOURCES=$(FFE_TOP_WORK)/power_sources.toml \
	openroad -exit -no_init -threads $(NUM_CORES) $(FFE_TOP_FLOW)/bumps.tcl

top-clean:
	rm -rf $(FFE_TOP_WORK)/results $(FFE_TOP_WORK)/logs $(FFE_TOP_WORK)/reports $(FFE_TOP_WORK)/objects
