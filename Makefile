# ============================================================================
# Makefile : builds, checks and views of both levels
# ============================================================================

NUM_CORES ?= 4

# A recipe that fails leaves no target behind that make would take as built.
.DELETE_ON_ERROR:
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
TILE_ORFS    = $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) FILL_CELLS="$(TILE_FILL)"

# Filler cells only, in each flavour, since the filler placer matches the
# implant of the neighbours. The platform appends decap cells unless the list
# is set here, and their M1 shapes can come too close to wires when they are
# placed after routing.
TILE_FILL = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-check tile-floorplan-test tile-views tile-early tile-ci tile-signoff tile-clean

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

# Clock tree, port budgets and repair: 4_cts.odb
tile-cts:
	$(TILE_ORFS) cts

# Global and detailed routing with fill: 5_route.odb
tile-route:
	$(TILE_ORFS) route

# Final database, report and GDS: 6_final.odb, 6_final.gds
tile-final:
	$(TILE_ORFS) finish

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
# keeps its own clock-to-output. The SPEF is the final report's extraction.
TILE_FINAL = $(TILE_RESULTS)/6_final.odb
TILE_VIEW  = VIEW_ODB=$(TILE_FINAL) VIEW_SPEF=$(TILE_RESULTS)/6_final.spef \
             VIEW_SDC=flow/ffe_tile/ffe_tile_func.sdc VIEW_REPORT=$(TILE_VIEWS)/insertion_delay.txt

# The views are written again only when the final database or the view
# script and SDC are newer, since a new abstract starts the top over.
tile-views: tile-final
	$(MAKE) --no-print-directory $(TILE_VIEWS)/insertion_delay.txt

# Input slews of each view's check tables, the clock slew at which the checks
# are taken, and the slew limit of its data inputs, which the top repairs to
# (ps). The limit is the tables' last slew: the checks are measured up to it,
# and views.tcl stops if the tile's own nets then miss their limits (the
# routed tile of 0523b05 had none at SS with 250 ps at every input). The
# 100 ps of the single-value checks is no longer needed.
VIEW_INPUT_SLEWS = 5 20 45 80 100 150 200
VIEW_SLEWS_SS = VIEW_INPUT_SLEWS="$(VIEW_INPUT_SLEWS)" VIEW_CLOCK_SLEW=25 VIEW_INPUT_MAX_SLEW=200
VIEW_SLEWS_FF = VIEW_INPUT_SLEWS="$(VIEW_INPUT_SLEWS)" VIEW_CLOCK_SLEW=15 VIEW_INPUT_MAX_SLEW=200
VIEW_SLEWS_TT = VIEW_INPUT_SLEWS="$(VIEW_INPUT_SLEWS)" VIEW_CLOCK_SLEW=20 VIEW_INPUT_MAX_SLEW=200

# Abstract and the three timing views: $(1) the database's settings, $(2)
# the folder
define tile_views
	$(1) $(VIEW_SLEWS_SS) VIEW_LIBS="$(call kit_libs,SS)" VIEW_LIB_OUT=$(2)/ffe_tile_slow.lib \
	VIEW_LEF_OUT=$(2)/ffe_tile.lef VIEW_OBSTRUCT="M1 M2 M3 M4 M5" \
	  $(OPENROAD) flow/ffe_tile/views.tcl
	$(1) $(VIEW_SLEWS_FF) VIEW_LIBS="$(call kit_libs,FF)" VIEW_LIB_OUT=$(2)/ffe_tile_fast.lib \
	  $(OPENROAD) flow/ffe_tile/views.tcl
	$(1) $(VIEW_SLEWS_TT) VIEW_LIBS="$(call kit_libs,TT)" VIEW_LIB_OUT=$(2)/ffe_tile_typical.lib \
	  $(OPENROAD) flow/ffe_tile/views.tcl
endef

$(TILE_VIEWS)/insertion_delay.txt: $(TILE_FINAL) flow/ffe_tile/views.tcl flow/ffe_tile/ffe_tile_func.sdc
	mkdir -p $(TILE_VIEWS)
	rm -f $(TILE_VIEWS)/insertion_delay.txt
	$(call tile_views,$(TILE_VIEW),$(TILE_VIEWS))

# The top is built on the frozen tile's views committed in
# views/ffe_tile_frozen, so that its build need not wait for the tile's;
# the top's sign-off checks that they equal the views just built ([[rebuilt]]
# in signoff/ffe_top.toml). After a change to the tile, make frozen-views
# copies the new views there, to be committed.
FROZEN_VIEW_FILES = ffe_tile.lef ffe_tile_slow.lib ffe_tile_fast.lib ffe_tile_typical.lib insertion_delay.txt

.PHONY: frozen-views
frozen-views: tile-views
	mkdir -p views/ffe_tile_frozen
	for file in $(FROZEN_VIEW_FILES); do cp $(TILE_VIEWS)/$$file views/ffe_tile_frozen/ || exit 1; done

# ---------------------------------------------------------------- sign-off
# SIGNOFF_ARGS passes more options to every sign-off run of make, such as
# --record or --release.
SIGNOFF_ARGS ?=

tile-signoff: tile-final
	signoff run signoff/ffe_tile.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(TILE_WORK)/signoff

tile-clean:
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects $(TILE_VIEWS)

# ---------------------------------------------------------------- leakage recovery
# The ECO moves cells of the frozen database to a higher threshold in place
# (flow/scripts/vt_swap.tcl). Its database becomes 6_1_fill.odb of the flow
# variant eco, whose final report extracts the parasitics again and whose
# GDS step streams the layout: 6_final.odb, .v, .spef and .gds in
# $(TILE_ECO). Swap lists and session logs go to $(TILE_ECO_WORK), the
# views of the recovered tile to $(TILE_ECO_VIEWS).
TILE_ECO       = $(TILE_WORK)/results/asap7/ffe_tile/eco
TILE_ECO_WORK  = $(TILE_WORK)/eco
TILE_ECO_VIEWS = $(TILE_WORK)/eco_views
TILE_ECO_FINAL = $(TILE_ECO)/6_final.odb
TILE_ECO_VIEW  = VIEW_ODB=$(TILE_ECO_FINAL) VIEW_SPEF=$(TILE_ECO)/6_final.spef \
                 VIEW_SDC=flow/ffe_tile/ffe_tile_func.sdc VIEW_REPORT=$(TILE_ECO_VIEWS)/insertion_delay.txt

# The ECO keeps the flow's own slack margins.
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' $(2))

# The top is timed on the tile's views, so the tile keeps its port paths
# (scan_en is held constant in every mode of both levels).
TILE_SWAP = ECO_ODB=$(TILE_FINAL) ECO_SPEF=$(TILE_RESULTS)/6_final.spef ECO_KEEP_PORT_PATHS=scan_en \
            ECO_SETUP_MARGIN=$(call flow_setting,SETUP_SLACK_MARGIN,$(TILE_CONFIG)) \
            ECO_HOLD_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN,$(TILE_CONFIG)) \
            ECO_LIBS_SLOW="$(call kit_libs,SS)" ECO_LIBS_FAST="$(call kit_libs,FF)"

# One session of the ECO: $(1) its name, $(2) its settings
define tile_swap
	$(TILE_SWAP) ECO_LABEL=$(1) ECO_REFUSED_OUT=$(TILE_ECO_WORK)/refused_$(1).tsv $(2) \
	  $(OPENROAD) flow/scripts/vt_swap.tcl > $(TILE_ECO_WORK)/$(1).log 2>&1 \
	  || { tail -n 20 $(TILE_ECO_WORK)/$(1).log; exit 1; }
	grep '^vt_swap' $(TILE_ECO_WORK)/$(1).log
endef

.PHONY: tile-eco tile-eco-signoff tile-eco-report

tile-eco: $(TILE_ECO_VIEWS)/insertion_delay.txt

# The swaps are chosen in one session with the flow's SDC, in which scan_en
# is free, and both corners, as the flow repairs. Each mode and corner is
# then timed alone, as sign-off times it, and takes back any swap that
# breaks a check there. The ECO runs again only when the frozen database,
# a script or an SDC is newer.
$(TILE_ECO_VIEWS)/insertion_delay.txt: $(TILE_FINAL) $(TILE_RESULTS)/6_final.spef flow/scripts/vt_swap.tcl \
                                       flow/ffe_tile/views.tcl flow/ffe_tile/ffe_tile_func.sdc \
                                       flow/ffe_tile/ffe_tile_shift.sdc
	rm -rf $(TILE_ECO_WORK) $(TILE_ECO_VIEWS) $(foreach folder,results logs reports objects,$(TILE_WORK)/$(folder)/asap7/ffe_tile/eco)
	mkdir -p $(TILE_ECO) $(TILE_ECO_WORK) $(TILE_ECO_VIEWS)
	$(call tile_swap,flow,FLOW_SCAN_FREE=1 ECO_SDC=flow/ffe_tile/ffe_tile_func.sdc ECO_CORNERS="slow fast" \
	  ECO_SELECT=1 ECO_LEAKAGE_LIBS="$(call kit_libs,TT)" ECO_SWAPS_OUT=$(TILE_ECO_WORK)/swaps_flow.tsv)
	$(call tile_swap,func_slow,ECO_SDC=flow/ffe_tile/ffe_tile_func.sdc ECO_CORNERS=slow ECO_SELECT=0 \
	  ECO_SWAPS_IN=$(TILE_ECO_WORK)/swaps_flow.tsv ECO_SWAPS_OUT=$(TILE_ECO_WORK)/swaps_func_slow.tsv)
	$(call tile_swap,func_fast,ECO_SDC=flow/ffe_tile/ffe_tile_func.sdc ECO_CORNERS=fast ECO_SELECT=0 \
	  ECO_SWAPS_IN=$(TILE_ECO_WORK)/swaps_func_slow.tsv ECO_SWAPS_OUT=$(TILE_ECO_WORK)/swaps_func_fast.tsv)
	$(call tile_swap,shift_slow,ECO_SDC=flow/ffe_tile/ffe_tile_shift.sdc ECO_CORNERS=slow ECO_SELECT=0 \
	  ECO_SWAPS_IN=$(TILE_ECO_WORK)/swaps_func_fast.tsv ECO_SWAPS_OUT=$(TILE_ECO_WORK)/swaps_shift_slow.tsv)
	$(call tile_swap,shift_fast,ECO_SDC=flow/ffe_tile/ffe_tile_shift.sdc ECO_CORNERS=fast ECO_SELECT=0 \
	  ECO_SWAPS_IN=$(TILE_ECO_WORK)/swaps_shift_slow.tsv ECO_SWAPS_OUT=$(TILE_ECO_WORK)/swaps.tsv \
	  ECO_ODB_OUT=$(TILE_ECO)/6_1_fill.odb)
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_ECO)/6_1_fill.sdc
	$(TILE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(call tile_views,$(TILE_ECO_VIEW),$(TILE_ECO_VIEWS))

tile-eco-signoff: $(TILE_ECO_FINAL)
	signoff run signoff/ffe_tile_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) -D tile_work=$(TILE_WORK) --out $(TILE_WORK)/eco_signoff

# Vt mix, TT leakage and worst slack of the tile before and after the ECO,
# with its swaps: $(TILE_WORK)/eco_report/vt_leakage.txt. make top-eco-report
# adds the top and the total.
tile-eco-report: $(TILE_ECO_FINAL)
	python3 flow/scripts/vt_leakage.py --tile-frozen $(TILE_RESULTS) --tile-eco $(TILE_ECO) \
	  --tile-lists $(TILE_ECO_WORK) --jobs $(NUM_CORES) --work $(TILE_WORK)/eco_report

# ============================================================================
# ffe_top
# ============================================================================

-include flow/ffe_top/top.mk

# ============================================================================
# Own checks, CI and pictures
# ============================================================================

-include tests/checks.mk
-include flow/handoff.mk

# Views of the placed tile, in their own folder, so that the top can be
# synthesized and floorplanned without routing the tile (CI does this).
# Their timing rests on estimated wires and an ideal clock.
TILE_PLACED_VIEWS = $(TILE_WORK)/placed_views

.PHONY: tile-placed-views test pictures pictures-routed signoff

tile-placed-views: tile-place
	mkdir -p $(TILE_PLACED_VIEWS)
	VIEW_ODB=$(TILE_PLACED) VIEW_SDC=flow/ffe_tile/ffe_tile_func.sdc VIEW_RC=$(PLATFORM_RC) \
	VIEW_LIBS="$(call kit_libs,SS)" VIEW_LIB_OUT=$(TILE_PLACED_VIEWS)/ffe_tile_slow.lib \
	VIEW_LEF_OUT=$(TILE_PLACED_VIEWS)/ffe_tile.lef VIEW_OBSTRUCT="M1 M2 M3 M4 M5" \
	  $(OPENROAD) flow/scripts/write_views.tcl
	VIEW_ODB=$(TILE_PLACED) VIEW_SDC=flow/ffe_tile/ffe_tile_func.sdc VIEW_RC=$(PLATFORM_RC) \
	VIEW_LIBS="$(call kit_libs,FF)" VIEW_LIB_OUT=$(TILE_PLACED_VIEWS)/ffe_tile_fast.lib \
	  $(OPENROAD) flow/scripts/write_views.tcl
	VIEW_ODB=$(TILE_PLACED) VIEW_SDC=flow/ffe_tile/ffe_tile_func.sdc VIEW_RC=$(PLATFORM_RC) \
	VIEW_LIBS="$(call kit_libs,TT)" VIEW_LIB_OUT=$(TILE_PLACED_VIEWS)/ffe_tile_typical.lib \
	  $(OPENROAD) flow/scripts/write_views.tcl

# The checks that CI runs (.ci/run)
test:
	NUM_CORES=$(NUM_CORES) bash tests/run_checks.sh

# Small layout pictures of the newest database of each level
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init flow/scripts/save_picture.tcl

pictures:
	mkdir -p doc/images build/pictures
	PICTURE_ODB=$(TILE_PLACED) PICTURE_PNG=build/pictures/ffe_tile_placed.png $(PICTURE)
	convert build/pictures/ffe_tile_placed.png -resize 300x300 -colors 48 doc/images/ffe_tile_placed.png
	PICTURE_ODB=$(FFE_TOP_RESULTS)/3_3_place_gp.odb PICTURE_PNG=build/pictures/ffe_top_placed.png $(PICTURE)
	convert build/pictures/ffe_top_placed.png -resize 560x560 -colors 48 doc/images/ffe_top_placed.png

# Layout pictures of the routed levels, 1,600 pixels wide, in few colours
pictures-routed:
	mkdir -p doc/images build/pictures
	PICTURE_RESOLUTION=0.04 PICTURE_ODB=$(TILE_FINAL) PICTURE_PNG=build/pictures/ffe_tile_routed.png $(PICTURE)
	convert build/pictures/ffe_tile_routed.png -resize 1600x -colors 8 -define png:compression-level=9 doc/images/ffe_tile_routed.png
	PICTURE_HIDE="M7 V7 M8 V8 M9 V9" PICTURE_RESOLUTION=0.2 PICTURE_ODB=$(FFE_TOP_FIX)/6_final.odb PICTURE_PNG=build/pictures/ffe_top_routed.png $(PICTURE)
	convert build/pictures/ffe_top_routed.png -resize 1600x -colors 8 -define png:compression-level=9 doc/images/ffe_top_routed.png

# ============================================================================
# Whole run
# ============================================================================

# Both levels from their sources to GDS, sign-off of each, and the project's
# own checks on the final databases (flow/scripts/make_signoff.sh). The
# summary is build/signoff_all/summary.txt.
signoff:
	NUM_CORES=$(NUM_CORES) bash flow/scripts/make_signoff.sh
