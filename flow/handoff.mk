# ============================================================================
# handoff.mk : integration views of both routed levels
# ============================================================================

# The views are those of the leakage recovery ECO's databases of both
# levels (make tile-eco top-eco), which are the released design.
HANDOFF              = build/handoff
HANDOFF_TOP_RESULTS  = $(FFE_TOP_ECO)
HANDOFF_TILE_RESULTS = $(TILE_ECO)
HANDOFF_TILE_VIEWS   = $(TILE_ECO_VIEWS)
HANDOFF_SRAM_LIB    = $(NLDM)/fakeram_256x64.lib
HANDOFF_CORNERS     = slow typical fast
HANDOFF_SHIFT_LIBS  = ffe_top_shift_slow.lib ffe_top_shift_fast.lib

.PHONY: handoff handoff-tile handoff-top

# The levels share the README, so they are written one after the other.
handoff: handoff-tile .WAIT handoff-top

# ---------------------------------------------------------------- steps
# Every input is checked before anything is written. The targets depend on
# no build stage, because a stage target runs its flow step again. A level is
# written into a folder of its own and takes its place only when complete.
define handoff_require
	@for file in $(1); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty ($(2))"; exit 1; }; \
	done
endef

define handoff_start
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/$(1).partial
	mkdir -p $(HANDOFF)/$(1).partial
	test ! -f $(HANDOFF)/README.txt || sed -i '/^$(1) /d' $(HANDOFF)/README.txt
endef

# The README keeps one line per level with the commit that it was written
# from, marked when tracked files held uncommitted changes.
define handoff_finish
	mv $(HANDOFF)/$(1).partial $(HANDOFF)/$(1)
	{ echo "Hand-off views of Souris-FFE, one folder per routed level, written by make handoff."; \
	  echo "The SDC files source /opt/signoff/sdc.tcl, the port budget procedures of the sign-off kit"; \
	  echo "(at_mean_arrival), which must be installed where the constraints are read."; \
	  echo "The Liberty models carry no derate and no clock uncertainty."; \
	  echo; \
	  echo "level     commit                      files"; \
	  { grep '^ffe_' $(HANDOFF)/README.txt 2>/dev/null || true; \
	    printf '%-9s %-27s %s\n' $(1) \
	      "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" \
	      "$$(cd $(HANDOFF)/$(1) && echo *)"; } | sort; \
	} > $(HANDOFF)/README.new
	mv $(HANDOFF)/README.new $(HANDOFF)/README.txt
endef

# ============================================================================
# ffe_tile
# ============================================================================

HANDOFF_TILE_INPUTS = $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_TILE_RESULTS)/6_final.v \
                      $(HANDOFF_TILE_RESULTS)/6_final.spef
HANDOFF_TILE_VIEW_FILES = $(HANDOFF_TILE_VIEWS)/ffe_tile.lef \
                          $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/ffe_tile_$(corner).lib)
HANDOFF_TILE_SDC = flow/ffe_tile/ffe_tile_func.sdc flow/ffe_tile/ffe_tile_shift.sdc

handoff-tile:
	$(call handoff_require,$(HANDOFF_TILE_INPUTS),make tile-eco writes it)
	$(call handoff_require,$(HANDOFF_TILE_VIEW_FILES),make tile-eco writes it)
	$(call handoff_require,$(HANDOFF_TILE_SDC),it belongs to the checkout)
	@for view in $(HANDOFF_TILE_VIEW_FILES); do \
	  test $$view -nt $(HANDOFF_TILE_RESULTS)/6_final.odb || \
	    { echo "handoff: $$view is older than the tile's 6_final.odb (make tile-eco)"; exit 1; }; \
	done
	$(call handoff_start,ffe_tile)
	cp $(HANDOFF_TILE_RESULTS)/6_final.gds   $(HANDOFF)/ffe_tile.partial/ffe_tile.gds
	cp $(HANDOFF_TILE_RESULTS)/6_final.v     $(HANDOFF)/ffe_tile.partial/ffe_tile.v
	cp $(HANDOFF_TILE_RESULTS)/6_final.spef  $(HANDOFF)/ffe_tile.partial/ffe_tile.spef
	cp $(HANDOFF_TILE_VIEW_FILES) $(HANDOFF_TILE_SDC) $(HANDOFF)/ffe_tile.partial/
	$(call handoff_finish,ffe_tile)

# ============================================================================
# ffe_top
# ============================================================================

HANDOFF_TOP_FINAL  = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_INPUTS = $(HANDOFF_TOP_FINAL) $(HANDOFF_TOP_RESULTS)/6_final.gds \
                     $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TOP_RESULTS)/6_final.spef
HANDOFF_TOP_SDC    = flow/ffe_top/ffe_top_func.sdc flow/ffe_top/ffe_top_shift.sdc
HANDOFF_TOP_MACROS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/ffe_tile_$(corner).lib) \
                     $(HANDOFF_SRAM_LIB)

# Each corner is modelled in a session of its own, so that the fast model
# keeps its own clock-to-output. The shift models are written at SS and FF
# only, the corners of the setup and hold targets.
HANDOFF_TOP_VIEW = HANDOFF_ODB=$(HANDOFF_TOP_FINAL) HANDOFF_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
                   HANDOFF_SDC=flow/ffe_top/ffe_top_func.sdc
HANDOFF_TOP_SHIFT_VIEW = HANDOFF_ODB=$(HANDOFF_TOP_FINAL) HANDOFF_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
                         HANDOFF_SDC=flow/ffe_top/ffe_top_shift.sdc

handoff-top:
	$(call handoff_require,$(HANDOFF_TOP_INPUTS),make top-eco writes it)
	$(call handoff_require,$(HANDOFF_TOP_MACROS),make tile-eco or the platform holds it)
	$(call handoff_require,$(HANDOFF_TOP_SDC),it belongs to the checkout)
	$(call handoff_start,ffe_top)
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds   $(HANDOFF)/ffe_top.partial/ffe_top.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v     $(HANDOFF)/ffe_top.partial/ffe_top.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef  $(HANDOFF)/ffe_top.partial/ffe_top.spef
	cp $(HANDOFF_TOP_SDC) $(HANDOFF)/ffe_top.partial/
	HANDOFF_ODB=$(HANDOFF_TOP_FINAL) HANDOFF_LEF_OUT=$(HANDOFF)/ffe_top.partial/ffe_top.lef \
	  $(OPENROAD) flow/scripts/write_handoff.tcl
	$(HANDOFF_TOP_VIEW) HANDOFF_LIB_OUT=$(HANDOFF)/ffe_top.partial/ffe_top_slow.lib \
	HANDOFF_LIBS="$(call kit_libs,SS) $(HANDOFF_TILE_VIEWS)/ffe_tile_slow.lib $(HANDOFF_SRAM_LIB)" \
	  $(OPENROAD) flow/scripts/write_handoff.tcl
	$(HANDOFF_TOP_VIEW) HANDOFF_LIB_OUT=$(HANDOFF)/ffe_top.partial/ffe_top_typical.lib \
	HANDOFF_LIBS="$(call kit_libs,TT) $(HANDOFF_TILE_VIEWS)/ffe_tile_typical.lib $(HANDOFF_SRAM_LIB)" \
	  $(OPENROAD) flow/scripts/write_handoff.tcl
	$(HANDOFF_TOP_VIEW) HANDOFF_LIB_OUT=$(HANDOFF)/ffe_top.partial/ffe_top_fast.lib \
	HANDOFF_LIBS="$(call kit_libs,FF) $(HANDOFF_TILE_VIEWS)/ffe_tile_fast.lib $(HANDOFF_SRAM_LIB)" \
	  $(OPENROAD) flow/scripts/write_handoff.tcl
	$(HANDOFF_TOP_SHIFT_VIEW) HANDOFF_LIB_OUT=$(HANDOFF)/ffe_top.partial/ffe_top_shift_slow.lib \
	HANDOFF_LIBS="$(call kit_libs,SS) $(HANDOFF_TILE_VIEWS)/ffe_tile_slow.lib $(HANDOFF_SRAM_LIB)" \
	  $(OPENROAD) flow/scripts/write_handoff.tcl
	$(HANDOFF_TOP_SHIFT_VIEW) HANDOFF_LIB_OUT=$(HANDOFF)/ffe_top.partial/ffe_top_shift_fast.lib \
	HANDOFF_LIBS="$(call kit_libs,FF) $(HANDOFF_TILE_VIEWS)/ffe_tile_fast.lib $(HANDOFF_SRAM_LIB)" \
	  $(OPENROAD) flow/scripts/write_handoff.tcl
	$(call handoff_require,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ffe_top.partial/ffe_top_$(corner).lib) \
	  $(addprefix $(HANDOFF)/ffe_top.partial/,$(HANDOFF_SHIFT_LIBS)) \
	  $(HANDOFF)/ffe_top.partial/ffe_top.lef,write_handoff.tcl writes it)
	$(call handoff_finish,ffe_top)

# ============================================================================
# Committed views
# ============================================================================

# The LEF abstracts and Liberty models of both levels are committed in
# views/, so that a user has them without a build. make handoff-views copies
# them there from make handoff's folders; sign-off's rebuilt check
# ([[rebuilt]] in signoff/ffe_tile_eco.toml and signoff/ffe_top_eco.toml)
# then compares them with each new build.
HANDOFF_VIEW_LEVELS = ffe_tile ffe_top

.PHONY: handoff-views
handoff-views:
	@for level in $(HANDOFF_VIEW_LEVELS); do \
	  for file in $(HANDOFF)/$$level/$$level.lef \
	              $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$$level/$${level}_$(corner).lib); do \
	    test -s $$file || { echo "handoff-views: $$file is missing (make handoff)"; exit 1; }; \
	  done; \
	done
	@for file in $(addprefix $(HANDOFF)/ffe_top/,$(HANDOFF_SHIFT_LIBS)); do \
	  test -s $$file || { echo "handoff-views: $$file is missing (make handoff)"; exit 1; }; \
	done
	@for level in $(HANDOFF_VIEW_LEVELS); do \
	  mkdir -p views/$$level; \
	  cp $(HANDOFF)/$$level/$$level.lef $(HANDOFF)/$$level/$${level}_*.lib views/$$level/; \
	done
	grep '^ffe_' $(HANDOFF)/README.txt
