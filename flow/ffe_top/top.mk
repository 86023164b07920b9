# =============================================================================
# top.mk : make targets of ffe_top
# =============================================================================

FFE_TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FFE_TOP_FLOW    := $(FFE_TOP_ROOT)/flow/ffe_top
FFE_TOP_WORK    := $(FFE_TOP_ROOT)/build/ffe_top
FFE_TOP_RESULTS := $(FFE_TOP_WORK)/results/asap7/ffe_top/base
# The top is built on the frozen tile's committed views, so that it need not
# wait for the tile's build; the top's sign-off compares them with the views
# of the tile just built ([[rebuilt]] in signoff/ffe_top.toml).
FFE_TILE_VIEWS  ?= $(FFE_TOP_ROOT)/views/ffe_tile_frozen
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

.PHONY: top-signoff top-views top-synth top-floorplan top-floorplan-check top-place top-cts top-grt top-route top-final top-power-sources top-clean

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

# Clock tree, port budgets and repair, then the branch balance on
# global-route parasitics: 4_cts.odb
top-cts: top-views
	$(FFE_TOP_ORFS) cts
	$(MAKE) --no-print-directory $(FFE_TOP_RESULTS)/4_2_balance.odb

# Global routing and its repair alone, where a run is judged before
# detailed routing: 5_1_grt.odb
top-grt: top-cts
	$(FFE_TOP_ORFS) $(FFE_TOP_RESULTS)/5_1_grt.odb

# Global and detailed routing with fill: 5_route.odb
top-route: top-cts
	$(FFE_TOP_ORFS) route

# Final database, parasitics, report and GDS: 6_final.odb, 6_final.gds
top-final: top-cts
	$(FFE_TOP_ORFS) finish

# =============================================================================
# Branch balance on global-route parasitics
# =============================================================================

# flow/ffe_top/route_balance.tcl routes the clock tree's database once and
# balances the trunk's heads on the routes. Its result replaces 4_cts.odb,
# from which the flow's global route starts.
FFE_TOP_OUTLINE := $(shell python3 $(FFE_TOP_FLOW)/outline.py $(FFE_TILE_VIEWS)/ffe_tile.lef)
FFE_TOP_LOGS    := $(FFE_TOP_WORK)/logs/asap7/ffe_top/base
FFE_TOP_REPORTS := $(FFE_TOP_WORK)/reports/asap7/ffe_top/base

$(FFE_TOP_RESULTS)/4_2_balance.odb: $(FFE_TOP_RESULTS)/4_1_cts.odb $(FFE_TOP_FLOW)/route_balance.tcl \
                                    $(FFE_TOP_FLOW)/clock_heads.tcl $(FFE_TOP_FLOW)/global_route.tcl
	cd $(FFE_TOP_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  MIN_ROUTING_LAYER=$(call ffe_top_setting,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call ffe_top_setting,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call ffe_top_setting,MIN_ROUTING_LAYER) \
	  FFE_TILE_VIEWS=$(FFE_TILE_VIEWS) \
	  FFE_SRAM_LEAD_PS=$(call ffe_top_setting,FFE_SRAM_LEAD_PS) \
	  FFE_BRANCH_TOLERANCE_PS=$(call ffe_top_setting,FFE_BRANCH_TOLERANCE_PS) \
	  FFE_WEST_STRIP=$(word 3,$(FFE_TOP_OUTLINE)) FFE_NORTH_STRIP=$(word 4,$(FFE_TOP_OUTLINE)) \
	  BALANCE_ODB=$(FFE_TOP_RESULTS)/4_1_cts.odb BALANCE_SDC=$(FFE_TOP_RESULTS)/4_cts.sdc \
	  BALANCE_LIBS_SLOW="$(call kit_libs,SS) $(FFE_TILE_VIEWS)/ffe_tile_slow.lib $(FFE_TOP_SRAM_LIB)" \
	  BALANCE_LIBS_FAST="$(call kit_libs,FF) $(FFE_TILE_VIEWS)/ffe_tile_fast.lib $(FFE_TOP_SRAM_LIB)" \
	  BALANCE_RC="$(FLOW_HOME)/platforms/asap7/setRC.tcl $(FFE_TOP_FLOW)/layer_rc.tcl" \
	  BALANCE_ROUTE_SETUP="$(FLOW_HOME)/platforms/asap7/fastroute.tcl $(FFE_TOP_FLOW)/global_route.tcl" \
	  BALANCE_REPORTS=$(FFE_TOP_REPORTS) BALANCE_ODB_OUT=$@.partial \
	  openroad -exit -no_init -threads $(NUM_CORES) $(FFE_TOP_FLOW)/route_balance.tcl > $(FFE_TOP_LOGS)/4_2_balance.log 2>&1 \
	  || { tail -n 20 $(FFE_TOP_LOGS)/4_2_balance.log; exit 1; }
	grep '^route_balance' $(FFE_TOP_LOGS)/4_2_balance.log
	mv $@.partial $@
	cp $@ $(FFE_TOP_RESULTS)/4_cts.odb

# =============================================================================
# Clock balance on the routed top
# =============================================================================

# Detailed routing and extraction move the trunk's heads from where global
# route balanced them. flow/ffe_top/clock_eco.tcl measures them on the
# extracted parasitics and adds or takes out delay buffers of the balance,
# and the flow variant clock extracts the result again. The timing ECO works
# on that database where FFE_TOP_CLOCK_ECO = 1 (below).
FFE_TOP_CLOCK        := $(FFE_TOP_WORK)/results/asap7/ffe_top/clock
FFE_TOP_CLOCK_WORK   := $(FFE_TOP_WORK)/clock
FFE_TOP_CLOCK_ROUNDS ?= 1

# The timing ECO reads the clock ECO's database. FFE_TOP_CLOCK_ECO = 0
# leaves the clock ECO out and the timing ECO reads the routed top itself, as
# the flow of f3d8e5b to 3658b3b did while the clock ECO's detailed route did
# not complete (run record Top clock through routing, sections 8 and 10).
FFE_TOP_CLOCK_ECO ?= 1
FFE_TOP_ECO_IN = $(if $(filter 1,$(FFE_TOP_CLOCK_ECO)),$(FFE_TOP_CLOCK),$(FFE_TOP_RESULTS))

# Each head takes whole delay buffers of about 25 ps at SS (a BUFx4, see
# FFE_BRANCH_TOLERANCE_PS in config.mk), and the heads are balanced to a
# target within 8 ps of the block's insertion delay of release 1.0, 504.0 ps
# at SS (hand-off notes, section 2.2), so that the clock interface stays.
FFE_TOP_CLOCK_BUFFER_PS ?= 25
FFE_TOP_INSERTION_PS    ?= 504.0
FFE_TOP_CLOCK_WINDOW_PS ?= 8

# Where the ECOs' detailed route starts (flow/scripts/eco_route.tcl): guides
# (every signal wire destroyed first) or wires (the routed wires kept)
FFE_TOP_ECO_ROUTE_FROM ?= guides

FFE_TOP_CLOCK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                     DESIGN_CONFIG=$(FFE_TOP_FLOW)/config.mk \
                     WORK_HOME=$(FFE_TOP_WORK) \
                     FLOW_VARIANT=clock \
                     FFE_TILE_VIEWS=$(FFE_TILE_VIEWS) \
                     NUM_CORES=$(NUM_CORES) \
                     DONT_USE_CELLS='$(FFE_TOP_DONT_USE)' \
                     FILL_CELLS='$(FFE_TOP_FILL)'

.PHONY: top-clock
top-clock: $(FFE_TOP_CLOCK)/6_final.spef

$(FFE_TOP_CLOCK)/6_final.spef: $(FFE_TOP_RESULTS)/6_final.odb $(FFE_TOP_RESULTS)/6_final.spef \
                               $(FFE_TILE_VIEWS)/ffe_tile_slow.lib $(FFE_TILE_VIEWS)/ffe_tile_fast.lib \
                               $(FFE_TOP_FLOW)/clock_eco.tcl $(FFE_TOP_FLOW)/clock_heads.tcl \
                               $(FFE_TOP_ROOT)/flow/scripts/eco_route.tcl \
                               $(FFE_TOP_FLOW)/ffe_top_func.sdc
	rm -rf $(FFE_TOP_CLOCK_WORK) $(foreach folder,results logs reports objects,$(FFE_TOP_WORK)/$(folder)/asap7/ffe_top/clock)
	mkdir -p $(FFE_TOP_CLOCK) $(FFE_TOP_CLOCK_WORK)
	cd $(FFE_TOP_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_SCAN_FREE=1 \
	  MIN_ROUTING_LAYER=$(call ffe_top_setting,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call ffe_top_setting,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call ffe_top_setting,MIN_ROUTING_LAYER) \
	  FFE_TILE_VIEWS=$(FFE_TILE_VIEWS) \
	  FFE_SRAM_LEAD_PS=$(call ffe_top_setting,FFE_SRAM_LEAD_PS) \
	  ECO_BUFFER_PS=$(FFE_TOP_CLOCK_BUFFER_PS) ECO_TARGET_PS=$(FFE_TOP_INSERTION_PS) \
	  ECO_TARGET_WINDOW_PS=$(FFE_TOP_CLOCK_WINDOW_PS) \
	  ECO_ODB=$(FFE_TOP_RESULTS)/6_final.odb ECO_SPEF=$(FFE_TOP_RESULTS)/6_final.spef \
	  ECO_ROUTE_FROM=$(FFE_TOP_ECO_ROUTE_FROM) \
	  ECO_LIBS_SLOW="$(call kit_libs,SS) $(FFE_TILE_VIEWS)/ffe_tile_slow.lib $(FFE_TOP_SRAM_LIB)" \
	  ECO_LIBS_FAST="$(call kit_libs,FF) $(FFE_TILE_VIEWS)/ffe_tile_fast.lib $(FFE_TOP_SRAM_LIB)" \
	  ECO_SDC=$(FFE_TOP_FLOW)/ffe_top_func.sdc \
	  ECO_RC="$(FLOW_HOME)/platforms/asap7/setRC.tcl $(FFE_TOP_FLOW)/layer_rc.tcl" \
	  ECO_ROUTE_SETUP="$(FLOW_HOME)/platforms/asap7/fastroute.tcl $(FFE_TOP_FLOW)/global_route.tcl" \
	  ECO_FILL="$(FFE_TOP_FILL)" ECO_REPORT=$(FFE_TOP_CLOCK_WORK)/heads.rpt ECO_ROUNDS=$(FFE_TOP_CLOCK_ROUNDS) \
	  ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_SPEF_OUT=$(FFE_TOP_CLOCK_WORK)/round.spef \
	  ECO_ODB_OUT=$(FFE_TOP_CLOCK)/6_1_fill.odb ECO_DRC_OUT=$(FFE_TOP_CLOCK_WORK)/route_drc.rpt \
	  ECO_LOG=$(FFE_TOP_CLOCK_WORK)/clock_eco.log \
	  openroad -exit -no_init -threads $(NUM_CORES) $(FFE_TOP_FLOW)/clock_eco.tcl > $(FFE_TOP_CLOCK_WORK)/clock_eco.log 2>&1 \
	  || { tail -n 20 $(FFE_TOP_CLOCK_WORK)/clock_eco.log; exit 1; }
	grep '^clock_eco' $(FFE_TOP_CLOCK_WORK)/clock_eco.log
	cp $(FFE_TOP_RESULTS)/6_final.sdc $(FFE_TOP_CLOCK)/6_1_fill.sdc
	$(FFE_TOP_CLOCK_ORFS) do-6_report

# =============================================================================
# Timing ECO on the routed top
# =============================================================================

# The last slew, setup and hold misses are repaired on the routed database
# (flow/scripts/timing_eco.tcl), with the tile's final views: the flow
# repaired with the views of its own run, whose fast view took its output
# arcs from the late analysis. Cells already placed stay in place, new and
# resized cells are legalized and their nets routed again, and the flow
# variant fix extracts and streams the result: 6_final.odb, .v, .spef and
# .gds in $(FFE_TOP_FIX). scan_en is free, so shift paths are repaired too,
# but at the functional clocks. In shift the configuration registers run on
# clk_core, so their scan links get a hold check that the functional mode
# does not make (the clean-checkout run of 61cc1c9 missed it by 2.6 ps at
# FF): the shift mode's endpoints under the hold margin are listed at FF
# and SS first, and the ECO puts delay buffers before them. The same is
# done for the top's endpoints under the margin in flat timing, in both
# modes at both corners, whose port budgets count from another reference.
FFE_TOP_FIX      := $(FFE_TOP_WORK)/results/asap7/ffe_top/fix
FFE_TOP_FIX_WORK := $(FFE_TOP_WORK)/fix

# Margins of the ECO. Release 1.1 asks for 10 ps of setup and hold at
# sign-off and a tenth of the data slew limit (320 ps at SS) in hand. The
# ECO's estimate read setup 4.7 ps better than sign-off in release 1.0
# (+10.7 against +6.0 ps) and hold alike (+5.0 against +4.9 ps), so setup
# keeps 16 ps and hold 13 ps; hold lists of the other analyses take the same
# margin.
FFE_TOP_ECO_SETUP_MARGIN ?= 16
FFE_TOP_ECO_HOLD_MARGIN  ?= 13
FFE_TOP_ECO_MAX_SLEW_PS  ?= 288

# The ECO repairs against the tile's port budgets (flow/scripts/budget_view.py):
# views whose checks and clock-to-output times are no easier than the
# budgets of make tile-ports, with the clock period and uncertainties of the
# functional SDC. Sign-off reads the tile's views themselves.
FFE_TOP_PERIOD_PS      := $(shell sed -n 's/^set core_period *\([0-9.]*\).*/\1/p' $(FFE_TOP_FLOW)/ffe_top_func.sdc)
FFE_TOP_SETUP_UNCERTAINTY_PS := $(shell sed -n 's/^set_clock_uncertainty -setup *\([0-9.]*\).*/\1/p' $(FFE_TOP_FLOW)/ffe_top_func.sdc)
FFE_TOP_HOLD_UNCERTAINTY_PS  := $(shell sed -n 's/^set_clock_uncertainty -hold *\([0-9.]*\).*/\1/p' $(FFE_TOP_FLOW)/ffe_top_func.sdc)

# The budget view of one corner: $(1) slow or fast, $(2) its uncertainty,
# $(3) the tile's views, $(4) the folder for the copy
define ffe_top_budget_view
	python3 $(FFE_TOP_ROOT)/flow/scripts/budget_view.py $(3)/ffe_tile_$(1).lib \
	  $(4)/ffe_tile_$(1)_budget.lib $(1) "$(FFE_TOP_PERIOD_PS)" \
	  "$$(awk '$$1 == "ffe_tile_$(1)" {print $$2}' $(3)/insertion_delay.txt)" "$(2)"
endef

FFE_TOP_FIX_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(FFE_TOP_FLOW)/config.mk \
                   WORK_HOME=$(FFE_TOP_WORK) \
                   FLOW_VARIANT=fix \
                   FFE_TILE_VIEWS=$(FFE_TILE_VIEWS) \
                   NUM_CORES=$(NUM_CORES) \
                   DONT_USE_CELLS='$(FFE_TOP_DONT_USE)' \
                   FILL_CELLS='$(FFE_TOP_FILL)'

.PHONY: top-fix
top-fix: $(FFE_TOP_FIX)/6_final.gds

# Hold of the shift mode, one corner a session (flow/scripts/hold_endpoints.tcl):
# $(1) the corner, $(2) its kit Liberty
define ffe_top_shift_hold
	cd $(FFE_TOP_ROOT) && HOLD_ODB=$(FFE_TOP_ECO_IN)/6_final.odb HOLD_SPEF=$(FFE_TOP_ECO_IN)/6_final.spef \
	  HOLD_SDC=$(FFE_TOP_FLOW)/ffe_top_shift.sdc HOLD_MARGIN=$(FFE_TOP_ECO_HOLD_MARGIN) \
	  HOLD_LIBS="$(2) $(FFE_TILE_VIEWS)/ffe_tile_$(1).lib $(FFE_TOP_SRAM_LIB)" \
	  HOLD_OUT=$(FFE_TOP_FIX_WORK)/shift_hold_$(1).tsv \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/hold_endpoints.tcl > $(FFE_TOP_FIX_WORK)/shift_hold_$(1).log 2>&1 \
	  || { tail -n 20 $(FFE_TOP_FIX_WORK)/shift_hold_$(1).log; exit 1; }
	grep '^hold_endpoints' $(FFE_TOP_FIX_WORK)/shift_hold_$(1).log
endef

# Hold in flat timing, with the tile's final netlist linked in, for one
# mode and corner (flow/scripts/hold_endpoints.tcl in sta): $(1) the mode,
# $(2) the corner, $(3) its kit Liberty
FFE_TOP_TILE_FINAL := $(FFE_TOP_ROOT)/build/ffe_tile/results/asap7/ffe_tile/base

define ffe_top_flat_hold
	cd $(FFE_TOP_ROOT) && FLAT_CORNER=$(2) FLAT_LIBS="$(3) $(FFE_TOP_SRAM_LIB)" FLAT_PROPAGATED=1 \
	  FLAT_TOP_NETLIST=$(FFE_TOP_ECO_IN)/6_final.v FLAT_TOP_SPEF=$(FFE_TOP_ECO_IN)/6_final.spef \
	  FLAT_TILE_NETLIST=$(FFE_TOP_TILE_FINAL)/6_final.v FLAT_TILE_SPEF=$(FFE_TOP_TILE_FINAL)/6_final.spef \
	  FLAT_SDC=$(FFE_TOP_FLOW)/ffe_top_$(1).sdc FLAT_REPORT=$(FFE_TOP_FIX_WORK)/flat_hold_$(1)_$(2).rpt \
	  HOLD_MARGIN=$(FFE_TOP_ECO_HOLD_MARGIN) HOLD_OUT=$(FFE_TOP_FIX_WORK)/flat_hold_$(1)_$(2).tsv \
	  timeout 1800 sta -no_init -exit flow/scripts/hold_endpoints.tcl > $(FFE_TOP_FIX_WORK)/flat_hold_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(FFE_TOP_FIX_WORK)/flat_hold_$(1)_$(2).log; exit 1; }
	grep '^hold_endpoints: [0-9]' $(FFE_TOP_FIX_WORK)/flat_hold_$(1)_$(2).log
endef

FFE_TOP_FLAT_HOLD_LISTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(FFE_TOP_FIX_WORK)/flat_hold_$(mode)_$(corner).tsv))

$(FFE_TOP_FIX)/6_final.gds: $(FFE_TOP_ECO_IN)/6_final.spef \
                            $(FFE_TILE_VIEWS)/ffe_tile_slow.lib $(FFE_TILE_VIEWS)/ffe_tile_fast.lib \
                            $(FFE_TOP_ROOT)/flow/scripts/timing_eco.tcl $(FFE_TOP_ROOT)/flow/scripts/eco_route.tcl \
                            $(FFE_TOP_ROOT)/flow/scripts/budget_view.py $(FFE_TILE_VIEWS)/insertion_delay.txt \
                            $(FFE_TOP_FLOW)/ffe_top_func.sdc \
                            $(FFE_TOP_ROOT)/flow/scripts/hold_endpoints.tcl $(FFE_TOP_FLOW)/ffe_top_shift.sdc \
                            $(FFE_TOP_ROOT)/flow/scripts/flat_load.tcl \
                            $(FFE_TOP_TILE_FINAL)/6_final.v $(FFE_TOP_TILE_FINAL)/6_final.spef
	rm -rf $(FFE_TOP_FIX_WORK) $(foreach folder,results logs reports objects,$(FFE_TOP_WORK)/$(folder)/asap7/ffe_top/fix)
	mkdir -p $(FFE_TOP_FIX) $(FFE_TOP_FIX_WORK)
	$(call ffe_top_shift_hold,fast,$(call kit_libs,FF))
	$(call ffe_top_shift_hold,slow,$(call kit_libs,SS))
	$(call ffe_top_flat_hold,func,slow,$(call kit_libs,SS))
	$(call ffe_top_flat_hold,func,fast,$(call kit_libs,FF))
	$(call ffe_top_flat_hold,shift,slow,$(call kit_libs,SS))
	$(call ffe_top_flat_hold,shift,fast,$(call kit_libs,FF))
	$(call ffe_top_budget_view,slow,$(FFE_TOP_SETUP_UNCERTAINTY_PS),$(FFE_TILE_VIEWS),$(FFE_TOP_FIX_WORK))
	$(call ffe_top_budget_view,fast,$(FFE_TOP_HOLD_UNCERTAINTY_PS),$(FFE_TILE_VIEWS),$(FFE_TOP_FIX_WORK))
	cd $(FFE_TOP_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_SCAN_FREE=1 \
	  MIN_ROUTING_LAYER=$(call ffe_top_setting,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call ffe_top_setting,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call ffe_top_setting,MIN_ROUTING_LAYER) \
	  ECO_ODB=$(FFE_TOP_ECO_IN)/6_final.odb ECO_SPEF=$(FFE_TOP_ECO_IN)/6_final.spef \
	  ECO_ROUTE_FROM=$(FFE_TOP_ECO_ROUTE_FROM) \
	  ECO_LIBS_SLOW="$(call kit_libs,SS) $(FFE_TOP_FIX_WORK)/ffe_tile_slow_budget.lib $(FFE_TOP_SRAM_LIB)" \
	  ECO_LIBS_FAST="$(call kit_libs,FF) $(FFE_TOP_FIX_WORK)/ffe_tile_fast_budget.lib $(FFE_TOP_SRAM_LIB)" \
	  ECO_SDC=$(FFE_TOP_FLOW)/ffe_top_func.sdc \
	  ECO_RC="$(FLOW_HOME)/platforms/asap7/setRC.tcl $(FFE_TOP_FLOW)/layer_rc.tcl" \
	  ECO_ROUTE_SETUP="$(FLOW_HOME)/platforms/asap7/fastroute.tcl $(FFE_TOP_FLOW)/global_route.tcl" \
	  ECO_SETUP_MARGIN=$(FFE_TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(FFE_TOP_ECO_HOLD_MARGIN) \
	  ECO_MAX_SLEW_PS=$(FFE_TOP_ECO_MAX_SLEW_PS) \
	  ECO_FILL="$(FFE_TOP_FILL)" ECO_DONT_USE="$(FFE_TOP_DONT_USE)" \
	  ECO_HOLD_LISTS="$(FFE_TOP_FIX_WORK)/shift_hold_fast.tsv $(FFE_TOP_FIX_WORK)/shift_hold_slow.tsv $(FFE_TOP_FLAT_HOLD_LISTS)" \
	  ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_HOLD_BUFFER_PS=8 \
	  ECO_ODB_OUT=$(FFE_TOP_FIX)/6_1_fill.odb ECO_LIST_OUT=$(FFE_TOP_FIX_WORK)/cells.tsv \
	  ECO_DRC_OUT=$(FFE_TOP_FIX_WORK)/route_drc.rpt ECO_LOG=$(FFE_TOP_FIX_WORK)/timing_eco.log \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/timing_eco.tcl > $(FFE_TOP_FIX_WORK)/timing_eco.log 2>&1 \
	  || { tail -n 20 $(FFE_TOP_FIX_WORK)/timing_eco.log; exit 1; }
	grep '^timing_eco' $(FFE_TOP_FIX_WORK)/timing_eco.log
	cp $(FFE_TOP_RESULTS)/6_final.sdc $(FFE_TOP_FIX)/6_1_fill.sdc
	$(FFE_TOP_FIX_ORFS) do-6_report do-gds

# =============================================================================
# Sign-off
# =============================================================================

# The tile's own run (make tile-signoff) must be there first: the top's
# levels check reads its report.
top-signoff: top-fix
	signoff run signoff/ffe_top.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(FFE_TOP_WORK)/signoff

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

# =============================================================================
# Leakage recovery
# =============================================================================

# The ECO moves the top's own cells to a higher threshold in place, on the
# frozen database (the hold ECO's result) and with the recovered tile's views (make tile-eco). Its
# database becomes 6_1_fill.odb of the flow variant eco, whose final report
# extracts the parasitics again and whose GDS step streams the layout with
# the recovered tile: 6_final.odb, .v, .spef and .gds in $(FFE_TOP_ECO).
# Swap lists and session logs go to $(FFE_TOP_ECO_WORK).
FFE_TOP_ECO        := $(FFE_TOP_WORK)/results/asap7/ffe_top/eco
FFE_TOP_ECO_WORK   := $(FFE_TOP_WORK)/eco
FFE_TILE_ECO_VIEWS ?= $(FFE_TOP_ROOT)/build/ffe_tile/eco_views
FFE_TILE_ECO_GDS   ?= $(FFE_TOP_ROOT)/build/ffe_tile/results/asap7/ffe_tile/eco/6_final.gds
FFE_TOP_SRAM_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

FFE_TOP_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(FFE_TOP_FLOW)/config.mk \
                   WORK_HOME=$(FFE_TOP_WORK) \
                   FLOW_VARIANT=eco \
                   FFE_TILE_VIEWS=$(FFE_TILE_ECO_VIEWS) \
                   FFE_TILE_GDS=$(FFE_TILE_ECO_GDS) \
                   NUM_CORES=$(NUM_CORES) \
                   DONT_USE_CELLS='$(FFE_TOP_DONT_USE)' \
                   FILL_CELLS='$(FFE_TOP_FILL)'

# The ECO keeps the flow's own slack margins.
ffe_top_setting = $(shell sed -n 's/^export $(1) *= *//p' $(FFE_TOP_FLOW)/config.mk)

# Each endpoint keeps its frozen slack or this margin, whichever is lower,
# so that the recovered top keeps the 10 ps of release 1.1 where the frozen
# top has them (ps).
FFE_TOP_SWAP_MARGIN_PS ?= 12

FFE_TOP_SWAP = ECO_ODB=$(FFE_TOP_FIX)/6_final.odb ECO_SPEF=$(FFE_TOP_FIX)/6_final.spef \
               ECO_SETUP_MARGIN=$(FFE_TOP_SWAP_MARGIN_PS) \
               ECO_HOLD_MARGIN=$(FFE_TOP_SWAP_MARGIN_PS) \
               ECO_LIBS_SLOW="$(call kit_libs,SS) $(FFE_TILE_ECO_VIEWS)/ffe_tile_slow.lib $(FFE_TOP_SRAM_LIB)" \
               ECO_LIBS_FAST="$(call kit_libs,FF) $(FFE_TILE_ECO_VIEWS)/ffe_tile_fast.lib $(FFE_TOP_SRAM_LIB)"

# The functional sessions read the tile's port budgets (budget_view.py), as
# the timing ECO did, so that a swap does not give back what it gained at
# the tile's pins; the shift sessions read the views themselves.
FFE_TOP_SWAP_BUDGET = ECO_LIBS_SLOW="$(call kit_libs,SS) $(FFE_TOP_ECO_WORK)/ffe_tile_slow_budget.lib $(FFE_TOP_SRAM_LIB)" \
                      ECO_LIBS_FAST="$(call kit_libs,FF) $(FFE_TOP_ECO_WORK)/ffe_tile_fast_budget.lib $(FFE_TOP_SRAM_LIB)"

# One session of the ECO: $(1) its name, $(2) its settings
define ffe_top_swap
	cd $(FFE_TOP_ROOT) && $(FFE_TOP_SWAP) ECO_LABEL=$(1) ECO_REFUSED_OUT=$(FFE_TOP_ECO_WORK)/refused_$(1).tsv $(2) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/vt_swap.tcl > $(FFE_TOP_ECO_WORK)/$(1).log 2>&1 \
	  || { tail -n 20 $(FFE_TOP_ECO_WORK)/$(1).log; exit 1; }
	grep '^vt_swap' $(FFE_TOP_ECO_WORK)/$(1).log
endef

.PHONY: top-eco top-eco-signoff top-eco-report

top-eco: $(FFE_TOP_ECO)/6_final.gds

# Clock dividers and the test-mode mux make corners mix their clock latency
# when several are loaded, so every session of the top holds one corner. The
# swaps are chosen at SS with the flow's SDC, in which scan_en is free, and
# each mode and corner then takes back any swap that breaks a check there.
$(FFE_TOP_ECO)/6_final.gds: $(FFE_TOP_FIX)/6_final.odb $(FFE_TOP_FIX)/6_final.spef \
                            $(FFE_TILE_ECO_VIEWS)/insertion_delay.txt $(FFE_TILE_ECO_GDS) \
                            $(FFE_TOP_ROOT)/flow/scripts/vt_swap.tcl $(FFE_TOP_ROOT)/flow/scripts/budget_view.py \
                            $(FFE_TOP_FLOW)/ffe_top_func.sdc $(FFE_TOP_FLOW)/ffe_top_shift.sdc
	rm -rf $(FFE_TOP_ECO_WORK) $(foreach folder,results logs reports objects,$(FFE_TOP_WORK)/$(folder)/asap7/ffe_top/eco)
	mkdir -p $(FFE_TOP_ECO) $(FFE_TOP_ECO_WORK)
	$(call ffe_top_budget_view,slow,$(FFE_TOP_SETUP_UNCERTAINTY_PS),$(FFE_TILE_ECO_VIEWS),$(FFE_TOP_ECO_WORK))
	$(call ffe_top_budget_view,fast,$(FFE_TOP_HOLD_UNCERTAINTY_PS),$(FFE_TILE_ECO_VIEWS),$(FFE_TOP_ECO_WORK))
	$(call ffe_top_swap,flow,FLOW_SCAN_FREE=1 ECO_SDC=flow/ffe_top/ffe_top_func.sdc ECO_CORNERS=slow \
	  ECO_SELECT=1 ECO_LEAKAGE_LIBS="$(call kit_libs,TT)" ECO_SWAPS_OUT=$(FFE_TOP_ECO_WORK)/swaps_flow.tsv \
	  $(FFE_TOP_SWAP_BUDGET))
	$(call ffe_top_swap,func_slow,ECO_SDC=flow/ffe_top/ffe_top_func.sdc ECO_CORNERS=slow ECO_SELECT=0 \
	  ECO_SWAPS_IN=$(FFE_TOP_ECO_WORK)/swaps_flow.tsv ECO_SWAPS_OUT=$(FFE_TOP_ECO_WORK)/swaps_func_slow.tsv \
	  $(FFE_TOP_SWAP_BUDGET))
	$(call ffe_top_swap,func_fast,ECO_SDC=flow/ffe_top/ffe_top_func.sdc ECO_CORNERS=fast ECO_SELECT=0 \
	  ECO_SWAPS_IN=$(FFE_TOP_ECO_WORK)/swaps_func_slow.tsv ECO_SWAPS_OUT=$(FFE_TOP_ECO_WORK)/swaps_func_fast.tsv \
	  $(FFE_TOP_SWAP_BUDGET))
	$(call ffe_top_swap,shift_slow,ECO_SDC=flow/ffe_top/ffe_top_shift.sdc ECO_CORNERS=slow ECO_SELECT=0 \
	  ECO_SWAPS_IN=$(FFE_TOP_ECO_WORK)/swaps_func_fast.tsv ECO_SWAPS_OUT=$(FFE_TOP_ECO_WORK)/swaps_shift_slow.tsv)
	$(call ffe_top_swap,shift_fast,ECO_SDC=flow/ffe_top/ffe_top_shift.sdc ECO_CORNERS=fast ECO_SELECT=0 \
	  ECO_SWAPS_IN=$(FFE_TOP_ECO_WORK)/swaps_shift_slow.tsv ECO_SWAPS_OUT=$(FFE_TOP_ECO_WORK)/swaps.tsv \
	  ECO_ODB_OUT=$(FFE_TOP_ECO)/6_1_fill.odb)
	cp $(FFE_TOP_FIX)/6_1_fill.sdc $(FFE_TOP_ECO)/6_1_fill.sdc
	$(FFE_TOP_ECO_ORFS) do-6_report do-gds

# The recovered tile's own run is the one that make tile-eco-signoff writes.
top-eco-signoff: $(FFE_TOP_ECO)/6_final.odb
	signoff run signoff/ffe_top_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(FFE_TOP_WORK)/eco_signoff

# Vt mix, TT leakage and worst slack of both levels and in total, before the
# ECO (the frozen top is the timing ECO's result) and after it, with the
# swaps: $(FFE_TOP_WORK)/eco_report/vt_leakage.txt
top-eco-report: $(FFE_TOP_ECO)/6_final.odb
	cd $(FFE_TOP_ROOT) && python3 flow/scripts/vt_leakage.py \
	  --tile-frozen $(TILE_RESULTS) --tile-eco $(TILE_ECO) --tile-lists $(TILE_ECO_WORK) \
	  --top-frozen $(FFE_TOP_FIX) --top-eco $(FFE_TOP_ECO) --top-lists $(FFE_TOP_ECO_WORK) \
	  --tile-views $(FFE_TILE_VIEWS) --tile-eco-views $(FFE_TILE_ECO_VIEWS) \
	  --jobs $(NUM_CORES) --work $(FFE_TOP_WORK)/eco_report

# Power of the frozen and the recovered top at TT by OpenSTA's groups
# (flow/scripts/power_groups.tcl): the clock network apart from the other
# standard cells and the macros, at one default activity for every database,
# so that releases compare. Sign-off's power_mw stays the figure of record.
# FFE_TOP_POWER_ODBS names the variants (fix, eco; base gives the routed top
# before its ECOs); $(FFE_TOP_WORK)/power_<variant>.txt.
FFE_TOP_POWER_ODBS ?= fix eco

.PHONY: top-power
top-power:
	$(foreach variant,$(FFE_TOP_POWER_ODBS), \
	  cd $(FFE_TOP_ROOT) && POWER_ODB=$(FFE_TOP_WORK)/results/asap7/ffe_top/$(variant)/6_final.odb \
	  POWER_SPEF=$(FFE_TOP_WORK)/results/asap7/ffe_top/$(variant)/6_final.spef \
	  POWER_SDC=$(FFE_TOP_FLOW)/ffe_top_func.sdc \
	  POWER_LIBS="$(call kit_libs,TT) $(if $(filter eco,$(variant)),$(FFE_TILE_ECO_VIEWS),$(FFE_TILE_VIEWS))/ffe_tile_typical.lib $(FFE_TOP_SRAM_LIB)" \
	  POWER_OUT=$(FFE_TOP_WORK)/power_$(variant).txt \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/power_groups.tcl > $(FFE_TOP_WORK)/power_$(variant).log 2>&1 \
	  || { tail -n 20 $(FFE_TOP_WORK)/power_$(variant).log; exit 1; } ; \
	  cat $(FFE_TOP_WORK)/power_$(variant).txt ;)
