# ============================================================================
# Makefile : builds, checks and views of both levels
# ============================================================================

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# extend it. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

OPENROAD    = openroad -exit -no_init -threads $(NUM_CORES)
NLDM        = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_RC = $(FLOW_HOME)/platforms/asap7/setRC.tcl

# Kit Liberty of one corner (SS or FF) in the three flavours, the files that
# the platform reads
kit_libs = $(foreach flavour,LVT RVT SLVT, \
             $(NLDM)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
             $(NLDM)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
             $(NLDM)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz)

.PHONY: ci
ci: tile-ci

# ============================================================================
# ffe_tile
# ============================================================================

TILE_CONFIG  = flow/ffe_tile/config.mk
TILE_WORK    = build/ffe_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/ffe_tile/base
TILE_REPORTS = $(TILE_WORK)/reports/asap7/ffe_tile/base
TILE_PLACED  = $(TILE_RESULTS)/3_3_place_gp.odb
TILE_VIEWS   = $(TILE_WORK)/views
TILE_ORFS    = $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK)

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-floorplan-test tile-views tile-early tile-ci tile-clean

# ---------------------------------------------------------------- stages
# Netlist: $(TILE_RESULTS)/1_2_yosys.v
tile-synth:
	$(TILE_ORFS) synth

# Pins, scan flops, taps and grid: 2_floorplan.odb
tile-floorplan:
	$(TILE_ORFS) floorplan

# Global placement, chains and placed timing report: 3_3_place_gp.odb
tile-place:
	$(TILE_ORFS) $(TILE_PLACED)

# ---------------------------------------------------------------- checks
# Constraints, macros and supplies, with the functional SDC as sign-off reads
# it and as the flow reads it (scan_en free), then the floorplan targets. The
# shift mode is left to sign-off's early run: OpenSTA passes no clock through
# a clock gate whose SE is held at 1, so the table flops read as unconstrained
# there.
TILE_CHECK = CHECK_ODB=$(TILE_PLACED) CHECK_SDC=flow/ffe_tile/ffe_tile_func.sdc \
             CHECK_LIBS="$(call kit_libs,SS)" CHECK_RC=$(PLATFORM_RC)

tile-check: tile-place
	$(TILE_CHECK) $(OPENROAD) flow/scripts/check_placed.tcl
	$(TILE_CHECK) FLOW_SCAN_FREE=1 $(OPENROAD) flow/scripts/check_placed.tcl
	openroad -python -exit tests/check_floorplan.py --odb $(TILE_PLACED) --config $(TILE_CONFIG)

# The floorplan check must fail on each bad input in tests/cases.
tile-floorplan-test: tile-place
	! openroad -python -exit tests/check_floorplan.py --odb $(TILE_PLACED) \
	    --config tests/cases/ffe_tile_bad_settings.mk
	BAD_INPUT=$(TILE_PLACED) BAD_OUTPUT=$(TILE_WORK)/bad_placement.odb \
	  $(OPENROAD) tests/cases/ffe_tile_bad_placement.tcl
	! openroad -python -exit tests/check_floorplan.py --odb $(TILE_WORK)/bad_placement.odb \
	    --config $(TILE_CONFIG)

# Sign-off's early run on the placed tile
tile-early: tile-place
	signoff run signoff/ffe_tile.toml --early $(TILE_PLACED)

tile-ci: tile-check tile-early

# ---------------------------------------------------------------- views
# Each corner is written in a session of its own, so that the fast view
# keeps its own clock-to-output.
tile-views: tile-place
	mkdir -p $(TILE_VIEWS)
	VIEW_ODB=$(TILE_PLACED) VIEW_SDC=flow/ffe_tile/ffe_tile_func.sdc VIEW_RC=$(PLATFORM_RC) \
	VIEW_LIBS="$(call kit_libs,SS)" VIEW_LIB_OUT=$(TILE_VIEWS)/ffe_tile_slow.lib \
	VIEW_LEF_OUT=$(TILE_VIEWS)/ffe_tile.lef VIEW_OBSTRUCT="M1 M2 M3 M4 M5" \
	  $(OPENROAD) flow/scripts/write_views.tcl
	VIEW_ODB=$(TILE_PLACED) VIEW_SDC=flow/ffe_tile/ffe_tile_func.sdc VIEW_RC=$(PLATFORM_RC) \
	VIEW_LIBS="$(call kit_libs,FF)" VIEW_LIB_OUT=$(TILE_VIEWS)/ffe_tile_fast.lib \
	  $(OPENROAD) flow/scripts/write_views.tcl

tile-clean:
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects $(TILE_VIEWS)

# ============================================================================
# ffe_top
# ============================================================================

-include flow/ffe_top/top.mk
