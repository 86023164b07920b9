# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================
# Included by the root Makefile after its tile section, whose kit_libs it
# uses. Each *-fault target plants one fault in a scratch copy under
# build/checks and passes only when its check fails on it for that fault.

CHECK_WORK     = build/checks
CHECK_MODELS   = $(CHECK_WORK)/models
KIT_VERILOG    = $(FLOW_HOME)/platforms/asap7/verilog
KIT_NLDM       = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FAKERAM_MODEL  = $(CHECK_MODELS)/fakeram_256x64.v
CELL_MODELS    = $(CHECK_MODELS)/asap7_cells.v
CHECK_OPENROAD = timeout 900 openroad -exit -no_init -threads 2

# Databases under check. Placed ones until the levels are routed.
CHECK_TILE_ODB ?= build/ffe_tile/results/asap7/ffe_tile/base/3_3_place_gp.odb
CHECK_TOP_ODB  ?= build/ffe_top/results/asap7/ffe_top/base/3_3_place_gp.odb
CHECK_ORDER    ?= build/ffe_tile/reports/asap7/ffe_tile/base/scan_chains.txt

export FAKERAM_MODEL CELL_MODELS

.PHONY: checks checks-faults xcheck xcheck-fault scan-tile scan-top scan-fault \
        vt-mix vt-mix-fault flat-timing-inputs flat-timing flat-timing-fault \
        clock-report clock-report-fault clock-stages clock-stages-fault tile-ports tile-ports-fault \
        hier-compare-inputs hier-compare hier-compare-fault reset-values reset-values-fault

checks: xcheck reset-values scan-tile scan-top vt-mix flat-timing

checks-faults: xcheck-fault reset-values-fault scan-fault vt-mix-fault flat-timing-fault

# ============================================================================
# Simulation models
# ============================================================================

# The kit's fakeram model ORs each write into the old word, and Icarus cannot
# read its specify block. The copy writes the new word and has no timing.
$(FAKERAM_MODEL): $(KIT_VERILOG)/fakeram_256x64.v
	mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' -e '/^\s*specify/,/^\s*endspecify/d' $< > $@.new
	grep -q 'mem\[addr_in\] <= (wd_in);' $@.new
	! grep -q specify $@.new
	mv $@.new $@

$(CELL_MODELS): tests/scan/cell_models.py
	mkdir -p $(@D)
	python3 tests/scan/cell_models.py --kit $(KIT_VERILOG)/stdcell --out $@

# A copy of rtl/ in folder $(1) in which the sed script $(3) changes exactly
# one line of $(2)
define plant_rtl_fault
rm -rf $(1)
mkdir -p $(1)
cp -r rtl $(1)/rtl
sed -i $(3) $(1)/rtl/$(2)
test $$(diff rtl/$(2) $(1)/rtl/$(2) | grep -c '^<') -eq 1
endef

# ============================================================================
# Four-state reset check
# ============================================================================

xcheck: $(FAKERAM_MODEL)
	bash tests/xcheck/run_xcheck.sh rtl $(CHECK_WORK)/xcheck

# Fault: the control port reset no longer clears BVALID.
XCHECK_FAULT = $(CHECK_WORK)/xcheck_fault

xcheck-fault: $(FAKERAM_MODEL)
	$(call plant_rtl_fault,$(XCHECK_FAULT),ffe_axi_port.sv,'/^\s*s_axi_bvalid <= 1.b0;$$/d')
	! bash tests/xcheck/run_xcheck.sh $(XCHECK_FAULT)/rtl $(XCHECK_FAULT) > $(XCHECK_FAULT)/run.log 2>&1
	grep 'UNKNOWN after edge .*: s_axi_bvalid$$' $(XCHECK_FAULT)/xcheck.log | head -n 3
	@echo "xcheck-fault: the check failed on the planted fault"

# ============================================================================
# Register values after each reset
# ============================================================================

reset-values: $(FAKERAM_MODEL)
	bash tests/reset_values/run_reset_values.sh rtl $(CHECK_WORK)/reset_values

# Fault: the core reset sets the REFk registers to all ones.
RESET_FAULT = $(CHECK_WORK)/reset_values_fault

reset-values-fault: $(FAKERAM_MODEL)
	$(call plant_rtl_fault,$(RESET_FAULT),ffe_csr.sv,"s/references <= '0;/references <= '1;/")
	! bash tests/reset_values/run_reset_values.sh $(RESET_FAULT)/rtl $(RESET_FAULT) > $(RESET_FAULT)/run.log 2>&1
	grep '^WRONG after power-up: REF0 ' $(RESET_FAULT)/run.log
	grep '^WRONG after core reset: REF3 ' $(RESET_FAULT)/run.log
	@echo "reset-values-fault: the check failed on the planted fault"

# ============================================================================
# Scan shift
# ============================================================================

scan-tile: $(CELL_MODELS)
	SCAN_TILE_ODB=$(CHECK_TILE_ODB) SCAN_ORDER=$(CHECK_ORDER) bash tests/scan/run_scan.sh tile

scan-top: $(CELL_MODELS) $(FAKERAM_MODEL)
	SCAN_TILE_ODB=$(CHECK_TILE_ODB) SCAN_TOP_ODB=$(CHECK_TOP_ODB) bash tests/scan/run_scan.sh top

# Fault: the table clock gate of the tile ignores scan_en
# (tests/cases/ffe_tile_bad_scan_gate.tcl).
SCAN_FAULT = $(CHECK_WORK)/scan_fault

scan-fault: $(CELL_MODELS)
	rm -rf $(SCAN_FAULT)
	mkdir -p $(SCAN_FAULT)
	BAD_INPUT=$(CHECK_TILE_ODB) BAD_OUTPUT=$(SCAN_FAULT)/bad_scan_gate.odb \
	  $(CHECK_OPENROAD) tests/cases/ffe_tile_bad_scan_gate.tcl > $(SCAN_FAULT)/plant.log 2>&1
	! SCAN_TILE_ODB=$(SCAN_FAULT)/bad_scan_gate.odb SCAN_ORDER=$(CHECK_ORDER) SCAN_WORK=$(SCAN_FAULT)/scan \
	  bash tests/scan/run_scan.sh tile > $(SCAN_FAULT)/run.log 2>&1
	grep -q '^pass .* chains traced' $(SCAN_FAULT)/run.log
	grep 'bits wrong' $(SCAN_FAULT)/scan/scan.log
	@echo "scan-fault: the shift failed on the planted fault"

# ============================================================================
# Vt mix and TT leakage
# ============================================================================

# Add VT_ARGS=--recovered once the leakage recovery has run.
vt-mix:
	python3 flow/scripts/vt_mix.py --tile-odb $(CHECK_TILE_ODB) --top-odb $(CHECK_TOP_ODB) \
	  --work $(CHECK_WORK)/vt_mix $(VT_ARGS)

# Fault: a third of the tile's cells moved to SLVT (tests/cases/ffe_tile_bad_vt.tcl).
VT_FAULT = $(CHECK_WORK)/vt_fault

vt-mix-fault:
	rm -rf $(VT_FAULT)
	mkdir -p $(VT_FAULT)
	BAD_INPUT=$(CHECK_TILE_ODB) BAD_OUTPUT=$(VT_FAULT)/bad_vt.odb \
	  $(CHECK_OPENROAD) tests/cases/ffe_tile_bad_vt.tcl > $(VT_FAULT)/plant.log 2>&1
	! python3 flow/scripts/vt_mix.py --tile-odb $(VT_FAULT)/bad_vt.odb --top-odb $(CHECK_TOP_ODB) \
	  --work $(VT_FAULT) > $(VT_FAULT)/run.log 2>&1
	grep '^FAIL tile: SLVT' $(VT_FAULT)/run.log
	@echo "vt-mix-fault: the check failed on the planted fault"

# ============================================================================
# Flat timing
# ============================================================================

# Until both levels are routed, each placed database is written out as a
# netlist with parasitics estimated from placement, and the clocks stay
# ideal. With FLAT_STAGE=final the final netlists and SPEF are read instead,
# and the clocks are propagated.
FLAT_STAGE ?= placed
FLAT_WORK   = $(CHECK_WORK)/flat
FLAT_SDC   ?= flow/ffe_top/ffe_top_func.sdc
FLAT_SRAM   = $(KIT_NLDM)/fakeram_256x64.lib

FLAT_RUN = FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
           FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
           FLAT_PROPAGATED=$(FLAT_PROPAGATED)

ifeq ($(FLAT_STAGE),placed)
FLAT_TILE_NETLIST = $(FLAT_WORK)/ffe_tile.v
FLAT_TOP_NETLIST  = $(FLAT_WORK)/ffe_top.v
FLAT_TILE_SPEF    = $(FLAT_WORK)/ffe_tile.spef
FLAT_TOP_SPEF     = $(FLAT_WORK)/ffe_top.spef
FLAT_PROPAGATED   = 0
FLAT_INPUT        = NETLIST_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
                    $(CHECK_OPENROAD) tests/scan/write_netlist.tcl

$(FLAT_TILE_NETLIST): $(CHECK_TILE_ODB) tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ NETLIST_SPEF=$(FLAT_TILE_SPEF) NETLIST_LIBS="$(call kit_libs,SS)" \
	  $(FLAT_INPUT) > $(FLAT_WORK)/tile_inputs.log 2>&1 || { rm -f $@; exit 1; }

$(FLAT_TOP_NETLIST): $(CHECK_TOP_ODB) tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ NETLIST_SPEF=$(FLAT_TOP_SPEF) NETLIST_LIBS="$(call kit_libs,SS) $(FLAT_SRAM)" \
	  $(FLAT_INPUT) > $(FLAT_WORK)/top_inputs.log 2>&1 || { rm -f $@; exit 1; }

flat-timing-inputs: $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST)
else
FLAT_TILE_NETLIST ?= build/ffe_tile/results/asap7/ffe_tile/base/6_final.v
FLAT_TOP_NETLIST  ?= build/ffe_top/results/asap7/ffe_top/fix/6_final.v
FLAT_TILE_SPEF    ?= build/ffe_tile/results/asap7/ffe_tile/base/6_final.spef
FLAT_TOP_SPEF     ?= build/ffe_top/results/asap7/ffe_top/fix/6_final.spef
FLAT_PROPAGATED   = 1

flat-timing-inputs:
endif

# Setup is judged at SS, hold at SS and FF, in both modes. Every mode and
# corner runs before the verdict.
FLAT_SHIFT_SDC ?= flow/ffe_top/ffe_top_shift.sdc

flat-timing: flat-timing-inputs
	@mkdir -p $(FLAT_WORK); status=0; \
	for mode in func shift; do \
	  sdc=$(FLAT_SDC); \
	  [ $$mode = shift ] && sdc=$(FLAT_SHIFT_SDC); \
	  for corner in slow fast; do \
	    libs="$(call kit_libs,SS) $(FLAT_SRAM)"; \
	    [ $$corner = fast ] && libs="$(call kit_libs,FF) $(FLAT_SRAM)"; \
	    $(FLAT_RUN) FLAT_SDC=$$sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_REPORT=$(FLAT_WORK)/$$mode.$$corner.rpt \
	      timeout 900 sta -no_init -exit flow/scripts/flat_timing.tcl > $(FLAT_WORK)/$$mode.$$corner.log 2>&1 \
	      || status=1; \
	    grep -E '^(flat timing|FLAT )' $(FLAT_WORK)/$$mode.$$corner.log \
	      || { echo "flat timing $$mode $$corner: no result, see $(FLAT_WORK)/$$mode.$$corner.log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Fault: the tile netlist loses its port tbl_load, as a tile rebuilt apart
# from the top would.
FLAT_FAULT = $(CHECK_WORK)/flat_fault

flat-timing-fault: flat-timing-inputs
	rm -rf $(FLAT_FAULT)
	mkdir -p $(FLAT_FAULT)
	sed 's/\btbl_load\b/tbl_load_renamed/g' $(FLAT_TILE_NETLIST) > $(FLAT_FAULT)/ffe_tile.v
	grep -q 'input tbl_load_renamed;' $(FLAT_FAULT)/ffe_tile.v
	! $(FLAT_RUN) FLAT_TILE_NETLIST=$(FLAT_FAULT)/ffe_tile.v FLAT_SDC=$(FLAT_SDC) FLAT_CORNER=slow \
	  FLAT_LIBS="$(call kit_libs,SS) $(FLAT_SRAM)" FLAT_REPORT=$(FLAT_FAULT)/slow.rpt \
	  timeout 900 sta -no_init -exit flow/scripts/flat_timing.tcl > $(FLAT_FAULT)/slow.log 2>&1
	grep '^flat timing: .* tile connections do not match the tile netlist' $(FLAT_FAULT)/slow.log
	@echo "flat-timing-fault: the check failed on the planted fault"

# ============================================================================
# Clock report
# ============================================================================

# Both levels at both corners on the routed databases. CLOCK_LEVELS=tile
# runs one level. CLOCK_TOP_SPEF=placement estimates the wires of a top that
# is not routed yet, whose figures are then no routed ones.
CLOCK_WORK       = $(CHECK_WORK)/clocks
CLOCK_LEVELS    ?= tile top
CLOCK_TILE_ODB  ?= build/ffe_tile/results/asap7/ffe_tile/base/6_final.odb
CLOCK_TILE_SPEF ?= build/ffe_tile/results/asap7/ffe_tile/base/6_final.spef
CLOCK_TOP_ODB   ?= build/ffe_top/results/asap7/ffe_top/fix/6_final.odb
CLOCK_TOP_SPEF  ?= build/ffe_top/results/asap7/ffe_top/fix/6_final.spef
CLOCK_VIEWS     ?= build/ffe_tile/views
CLOCK_SRAM       = $(KIT_NLDM)/fakeram_256x64.lib

CLOCK_TILE = SKEW_ODB=$(CLOCK_TILE_ODB) SKEW_SPEF=$(CLOCK_TILE_SPEF) SKEW_SDC=flow/ffe_tile/ffe_tile_func.sdc
CLOCK_TOP  = SKEW_ODB=$(CLOCK_TOP_ODB) SKEW_SPEF=$(CLOCK_TOP_SPEF) SKEW_SDC=flow/ffe_top/ffe_top_func.sdc \
             SKEW_TILE_INSERTION=$(CLOCK_VIEWS)/insertion_delay.txt

# Every level and corner runs before the verdict.
clock-report:
	@mkdir -p $(CLOCK_WORK); \
	status=0; \
	for level in $(CLOCK_LEVELS); do \
	  for corner in slow fast; do \
	    kit="$(call kit_libs,SS)"; \
	    [ $$corner = fast ] && kit="$(call kit_libs,FF)"; \
	    case $$level in \
	      tile) inputs="$(CLOCK_TILE)"; libs="$$kit";; \
	      top)  inputs="$(CLOCK_TOP)"; libs="$$kit $(CLOCK_VIEWS)/ffe_tile_$$corner.lib $(CLOCK_SRAM)";; \
	      *)    echo "clock report: no level $$level"; exit 1;; \
	    esac; \
	    name=$(CLOCK_WORK)/$${level}_$$corner; \
	    rm -f $$name.rpt; \
	    env $$inputs SKEW_LIBS="$$libs" SKEW_CORNER=$$corner SKEW_REPORT=$$name.rpt \
	      $(CHECK_OPENROAD) flow/scripts/clock_skew.tcl > $$name.log 2>&1 || status=1; \
	    echo "clock report $$level $$corner"; \
	    if grep -qE '^(CLOCK REPORT DONE|FAIL)' $$name.rpt 2>/dev/null; then sed -n '/^clock /,$$p' $$name.rpt; \
	    else grep -E '^(FAIL|Error)' $$name.log || echo "FAIL: no verdict, see $$name.log"; status=1; fi; \
	  done; \
	done; \
	exit $$status

# Fault: one scan flop of the routed tile loses its clock
# (tests/cases/ffe_tile_bad_clock.tcl).
CLOCK_FAULT = $(CHECK_WORK)/clock_fault

clock-report-fault:
	rm -rf $(CLOCK_FAULT)
	mkdir -p $(CLOCK_FAULT)
	BAD_INPUT=$(CLOCK_TILE_ODB) BAD_OUTPUT=$(CLOCK_FAULT)/bad_clock.odb \
	  $(CHECK_OPENROAD) tests/cases/ffe_tile_bad_clock.tcl > $(CLOCK_FAULT)/plant.log 2>&1
	sed -n 's/^bad clock: CLK of \(.*\) disconnected$$/\1\/CLK/p' $(CLOCK_FAULT)/plant.log > $(CLOCK_FAULT)/pin.txt
	test -s $(CLOCK_FAULT)/pin.txt
	! env $(CLOCK_TILE) SKEW_ODB=$(CLOCK_FAULT)/bad_clock.odb SKEW_LIBS="$(call kit_libs,SS)" SKEW_CORNER=slow \
	  SKEW_REPORT=$(CLOCK_FAULT)/slow.rpt $(CHECK_OPENROAD) flow/scripts/clock_skew.tcl > $(CLOCK_FAULT)/run.log 2>&1
	grep -xF "FAIL: 1 clock pin has no clock arrival, first $$(cat $(CLOCK_FAULT)/pin.txt)" $(CLOCK_FAULT)/run.log
	@echo "clock-report-fault: the report failed on the planted fault"

# ----------------------------------------------------------------------------
# Top clock by stage
# ----------------------------------------------------------------------------

# The top's clock at each stage of one build, each with the parasitics that
# the stage has: the tree with placement estimates (clock wires at M5), its
# balance on global routes and the flow's global route with their routes,
# and detailed route, the clock ECO and the timing ECO with their
# extractions. CLOCK_STAGES picks stages, and a missing database fails its
# stage.
CLOCK_STAGE_WORK = $(CHECK_WORK)/clock_stages
CLOCK_TOP_BUILD ?= build/ffe_top/results/asap7/ffe_top
CLOCK_STAGES    ?= tree route_balance global_route detailed_route \
                   $(if $(filter 1,$(FFE_TOP_CLOCK_ECO)),clock_eco) timing_eco

clock_stage_tree           = SKEW_ODB=$(CLOCK_TOP_BUILD)/base/4_1_cts.odb SKEW_SPEF=placement
clock_stage_route_balance  = SKEW_ODB=$(CLOCK_TOP_BUILD)/base/4_2_balance.odb SKEW_SPEF=global_route
clock_stage_global_route   = SKEW_ODB=$(CLOCK_TOP_BUILD)/base/5_1_grt.odb SKEW_SPEF=global_route
clock_stage_detailed_route = SKEW_ODB=$(CLOCK_TOP_BUILD)/base/6_final.odb SKEW_SPEF=$(CLOCK_TOP_BUILD)/base/6_final.spef
clock_stage_clock_eco      = SKEW_ODB=$(CLOCK_TOP_BUILD)/clock/6_final.odb SKEW_SPEF=$(CLOCK_TOP_BUILD)/clock/6_final.spef
clock_stage_timing_eco     = SKEW_ODB=$(CLOCK_TOP_BUILD)/fix/6_final.odb SKEW_SPEF=$(CLOCK_TOP_BUILD)/fix/6_final.spef

.PHONY: clock-stages
clock-stages:
	@mkdir -p $(CLOCK_STAGE_WORK); \
	status=0; \
	printf '%-15s %-6s %8s %8s %8s %8s %15s %8s\n' stage corner "reg min" "reg mean" "reg max" "skew" "tile pins" "SRAM" \
	  > $(CLOCK_STAGE_WORK)/summary.txt; \
	for stage in $(CLOCK_STAGES); do \
	  case $$stage in \
	    tree) inputs="$(clock_stage_tree)";; \
	    route_balance) inputs="$(clock_stage_route_balance)";; \
	    global_route) inputs="$(clock_stage_global_route)";; \
	    detailed_route) inputs="$(clock_stage_detailed_route)";; \
	    clock_eco) inputs="$(clock_stage_clock_eco)";; \
	    timing_eco) inputs="$(clock_stage_timing_eco)";; \
	    *) echo "clock stages: no stage $$stage"; exit 1;; \
	  esac; \
	  for corner in slow fast; do \
	    kit="$(call kit_libs,SS)"; \
	    [ $$corner = fast ] && kit="$(call kit_libs,FF)"; \
	    name=$(CLOCK_STAGE_WORK)/$${stage}_$$corner; \
	    rm -f $$name.rpt; \
	    env $$inputs SKEW_SDC=flow/ffe_top/ffe_top_func.sdc SKEW_TILE_INSERTION=$(CLOCK_VIEWS)/insertion_delay.txt \
	      SKEW_LIBS="$$kit $(CLOCK_VIEWS)/ffe_tile_$$corner.lib $(CLOCK_SRAM)" SKEW_CORNER=$$corner SKEW_REPORT=$$name.rpt \
	      $(CHECK_OPENROAD) flow/scripts/clock_skew.tcl > $$name.log 2>&1 || status=1; \
	    if grep -qx 'CLOCK REPORT DONE' $$name.rpt 2>/dev/null; then \
	      awk -v stage=$$stage -v corner=$$corner ' \
	        $$1 == "clk_core" && $$2 == "registers" { min = $$4; mean = $$5; max = $$6; skew = $$7 } \
	        $$1 == "clk_core" && $$2 == "tile" { tiles = $$5 " to " $$7 } \
	        $$1 == "clk_core" && $$2 == "SRAM" { sram = $$6 } \
	        END { if (mean == "" || tiles == "" || sram == "") { printf "FAIL: %s %s report lacks a row\n", stage, corner; exit 1 } \
	              printf "%-15s %-6s %8.1f %8.1f %8.1f %8.1f %15s %8.1f\n", stage, corner, min, mean, max, skew, tiles, sram }' \
	        $$name.rpt >> $(CLOCK_STAGE_WORK)/summary.txt || status=1; \
	    else \
	      echo "FAIL: $$stage $$corner gave no clock report, see $$name.log" | tee -a $(CLOCK_STAGE_WORK)/summary.txt; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	cat $(CLOCK_STAGE_WORK)/summary.txt; \
	exit $$status

# Fault: a stage whose database is missing must fail, not give a row.
clock-stages-fault:
	rm -rf $(CHECK_WORK)/clock_stages_fault
	mkdir -p $(CHECK_WORK)/clock_stages_fault/empty
	! $(MAKE) --no-print-directory clock-stages CLOCK_STAGES=tree \
	  CLOCK_TOP_BUILD=$(CHECK_WORK)/clock_stages_fault/empty CLOCK_STAGE_WORK=$(CHECK_WORK)/clock_stages_fault \
	  > $(CHECK_WORK)/clock_stages_fault/run.log 2>&1
	grep -q '^FAIL: tree slow gave no clock report' $(CHECK_WORK)/clock_stages_fault/summary.txt
	@echo "clock-stages-fault: the report failed on the planted fault"

# ============================================================================
# Tile ports
# ============================================================================

# Arrivals at the tile inputs and requirements at the tile outputs, counted
# from each tile's clock pin plus its insertion delay, against the tile's
# port budgets: setup at SS, hold at FF. TILE_PORTS_SPEF=placement or
# global_route estimates the wires of a top that is not routed yet, whose
# figures are then no routed ones. The top is built on the frozen views.
TILE_PORTS_WORK       = $(CHECK_WORK)/tile_ports
TILE_PORTS_ODB       ?= build/ffe_top/results/asap7/ffe_top/fix/6_final.odb
TILE_PORTS_SPEF      ?= build/ffe_top/results/asap7/ffe_top/fix/6_final.spef
TILE_PORTS_VIEWS     ?= views/ffe_tile_frozen
TILE_PORTS_TOLERANCE ?= $(call ffe_top_setting,FFE_BRANCH_TOLERANCE_PS)
TILE_PORTS_SRAM       = $(KIT_NLDM)/fakeram_256x64.lib

TILE_PORTS_RUN = PORTS_ODB=$(TILE_PORTS_ODB) PORTS_SPEF=$(TILE_PORTS_SPEF) PORTS_SDC=flow/ffe_top/ffe_top_func.sdc \
                 PORTS_TILE_INSERTION=$(TILE_PORTS_VIEWS)/insertion_delay.txt PORTS_TOLERANCE_PS=$(TILE_PORTS_TOLERANCE)
TILE_PORTS_SLOW = PORTS_CORNER=slow PORTS_LIBS="$(call kit_libs,SS) $(TILE_PORTS_VIEWS)/ffe_tile_slow.lib $(TILE_PORTS_SRAM)"

# Both corners run before the verdict. A miss is reported and does not fail
# the target, because sign-off is the release bar. TILE_PORTS_REQUIRE_MET=1
# makes it fail.
tile-ports:
	@mkdir -p $(TILE_PORTS_WORK); \
	status=0; \
	for corner in slow fast; do \
	  kit="$(call kit_libs,SS)"; \
	  [ $$corner = fast ] && kit="$(call kit_libs,FF)"; \
	  name=$(TILE_PORTS_WORK)/$$corner; \
	  rm -f $$name.rpt; \
	  env $(TILE_PORTS_RUN) PORTS_REQUIRE_MET=$(TILE_PORTS_REQUIRE_MET) PORTS_CORNER=$$corner \
	    PORTS_LIBS="$$kit $(TILE_PORTS_VIEWS)/ffe_tile_$$corner.lib $(TILE_PORTS_SRAM)" PORTS_REPORT=$$name.rpt \
	    $(CHECK_OPENROAD) flow/scripts/tile_ports.tcl > $$name.log 2>&1 || status=1; \
	  echo "tile ports $$corner"; \
	  if grep -q '^TILE PORTS' $$name.rpt 2>/dev/null; then sed -n '/^group  *dir /,/^$$/p' $$name.rpt; grep '^TILE PORTS' $$name.rpt; \
	  else grep -E '^(FAIL|Error)' $$name.log || echo "FAIL: no verdict, see $$name.log"; status=1; fi; \
	done; \
	exit $$status

# Fault: a chain of hold buffers makes one slot_sel bit of u_tile3 late
# (tests/cases/ffe_top_late_port.tcl). Both copies take their wires from
# placement, because the chain is not routed, and the pin must meet on the
# copy without the fault.
TILE_PORTS_FAULT = $(CHECK_WORK)/tile_ports_fault
TILE_PORTS_PIN  ?= u_tile3/slot_sel[0]

tile-ports-fault:
	rm -rf $(TILE_PORTS_FAULT)
	mkdir -p $(TILE_PORTS_FAULT)
	BAD_INPUT=$(TILE_PORTS_ODB) BAD_OUTPUT=$(TILE_PORTS_FAULT)/late_port.odb BAD_PIN='$(TILE_PORTS_PIN)' \
	  $(CHECK_OPENROAD) tests/cases/ffe_top_late_port.tcl > $(TILE_PORTS_FAULT)/plant.log 2>&1
	grep -xF 'late port: 4 HB4xp67 buffers in front of $(TILE_PORTS_PIN)' $(TILE_PORTS_FAULT)/plant.log
	env $(TILE_PORTS_RUN) $(TILE_PORTS_SLOW) PORTS_SPEF=placement PORTS_REPORT=$(TILE_PORTS_FAULT)/good.rpt \
	  $(CHECK_OPENROAD) flow/scripts/tile_ports.tcl > $(TILE_PORTS_FAULT)/good.log 2>&1
	grep -q '^TILE PORTS' $(TILE_PORTS_FAULT)/good.rpt
	! grep -F 'miss  $(TILE_PORTS_PIN) ' $(TILE_PORTS_FAULT)/good.rpt
	! env $(TILE_PORTS_RUN) $(TILE_PORTS_SLOW) PORTS_ODB=$(TILE_PORTS_FAULT)/late_port.odb PORTS_SPEF=placement \
	  PORTS_REQUIRE_MET=1 PORTS_REPORT=$(TILE_PORTS_FAULT)/bad.rpt \
	  $(CHECK_OPENROAD) flow/scripts/tile_ports.tcl > $(TILE_PORTS_FAULT)/bad.log 2>&1
	grep -F 'miss  $(TILE_PORTS_PIN) ' $(TILE_PORTS_FAULT)/bad.rpt
	grep '^TILE PORTS MISSED' $(TILE_PORTS_FAULT)/bad.rpt
	@echo "tile-ports-fault: the check failed on the planted fault"

# ============================================================================
# Tile views against flat timing
# ============================================================================

# The worst 100 setup and 100 hold paths through the tile pins, as the top
# times them on the tile's views, are timed again flat, each mode at each
# corner. Before the top is routed its wires are estimated from placement,
# and both sides read the same estimate. HIER_TOP_ODB names that database.
HIER_WORK      = $(CHECK_WORK)/hier
HIER_STAGE    ?= final
HIER_TOP_ODB  ?= build/ffe_top/results/asap7/ffe_top/base/4_cts.odb
HIER_VIEWS    ?= build/ffe_tile/views
HIER_TILE     ?= build/ffe_tile/results/asap7/ffe_tile/base
HIER_TILE_RUN  = FLAT_TILE_NETLIST=$(HIER_TILE)/6_final.v FLAT_TILE_SPEF=$(HIER_TILE)/6_final.spef

ifeq ($(HIER_STAGE),final)
HIER_TOP_NETLIST = build/ffe_top/results/asap7/ffe_top/fix/6_final.v
HIER_TOP_SPEF    = build/ffe_top/results/asap7/ffe_top/fix/6_final.spef

hier-compare-inputs:
else
HIER_TOP_NETLIST = $(HIER_WORK)/ffe_top.v
HIER_TOP_SPEF    = $(HIER_WORK)/ffe_top.spef

hier-compare-inputs:
	mkdir -p $(HIER_WORK)
	NETLIST_ODB=$(HIER_TOP_ODB) NETLIST_OUT=$(HIER_TOP_NETLIST) NETLIST_SPEF=$(HIER_TOP_SPEF) \
	NETLIST_LIBS="$(call kit_libs,SS) $(FLAT_SRAM) $(HIER_VIEWS)/ffe_tile_slow.lib" \
	NETLIST_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  $(CHECK_OPENROAD) tests/scan/write_netlist.tcl > $(HIER_WORK)/inputs.log 2>&1
endif

hier-compare: hier-compare-inputs
	@mkdir -p $(HIER_WORK); status=0; \
	for mode in func shift; do \
	  sdc=$(FLAT_SDC); \
	  [ $$mode = shift ] && sdc=$(FLAT_SHIFT_SDC); \
	  for corner in slow fast; do \
	    kit="$(call kit_libs,SS)"; \
	    [ $$corner = fast ] && kit="$(call kit_libs,FF)"; \
	    name=$(HIER_WORK)/$$mode.$$corner; \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$kit $(FLAT_SRAM) $(HIER_VIEWS)/ffe_tile_$$corner.lib" \
	    VIEW_TOP_NETLIST=$(HIER_TOP_NETLIST) VIEW_TOP_SPEF=$(HIER_TOP_SPEF) VIEW_SDC=$$sdc \
	    VIEW_PATHS=$$name.paths \
	      timeout 900 sta -no_init -exit flow/scripts/view_paths.tcl > $$name.view.log 2>&1 || status=1; \
	    $(HIER_TILE_RUN) FLAT_TOP_NETLIST=$(HIER_TOP_NETLIST) FLAT_TOP_SPEF=$(HIER_TOP_SPEF) \
	    FLAT_PROPAGATED=1 FLAT_SDC=$$sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$kit $(FLAT_SRAM)" \
	    FLAT_REPORT=$$name.flat VIEW_PATHS=$$name.paths COMPARE_REPORT=$$name.rpt \
	      timeout 1800 sta -no_init -exit flow/scripts/hier_compare.tcl > $$name.log 2>&1 || status=1; \
	    grep -E '^(view paths|VIEW FAIL)' $$name.view.log; \
	    grep -E '^(hier compare|COMPARE )' $$name.log \
	      || { echo "hier compare $$mode $$corner: no result, see $$name.log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Fault: the fast corner is timed on the tile's slow view, as a view written
# with the wrong corner's libraries would be.
HIER_FAULT = $(CHECK_WORK)/hier_fault

hier-compare-fault: hier-compare-inputs
	rm -rf $(HIER_FAULT)
	mkdir -p $(HIER_FAULT)
	VIEW_CORNER=fast VIEW_LIBS="$(call kit_libs,FF) $(FLAT_SRAM) $(HIER_VIEWS)/ffe_tile_slow.lib" \
	VIEW_TOP_NETLIST=$(HIER_TOP_NETLIST) VIEW_TOP_SPEF=$(HIER_TOP_SPEF) VIEW_SDC=$(FLAT_SDC) \
	VIEW_PATHS=$(HIER_FAULT)/fast.paths VIEW_COUNT=20 \
	  timeout 900 sta -no_init -exit flow/scripts/view_paths.tcl > $(HIER_FAULT)/view.log 2>&1
	! $(HIER_TILE_RUN) FLAT_TOP_NETLIST=$(HIER_TOP_NETLIST) FLAT_TOP_SPEF=$(HIER_TOP_SPEF) \
	  FLAT_PROPAGATED=1 FLAT_SDC=$(FLAT_SDC) FLAT_CORNER=fast FLAT_LIBS="$(call kit_libs,FF) $(FLAT_SRAM)" \
	  FLAT_REPORT=$(HIER_FAULT)/fast.flat VIEW_PATHS=$(HIER_FAULT)/fast.paths COMPARE_REPORT=$(HIER_FAULT)/fast.rpt \
	  timeout 1800 sta -no_init -exit flow/scripts/hier_compare.tcl > $(HIER_FAULT)/run.log 2>&1
	grep '^hier compare: a difference is over' $(HIER_FAULT)/run.log
	@echo "hier-compare-fault: the comparison failed on the planted fault"

# ============================================================================
# Report excerpts of the routed levels
# ============================================================================

# The ten worst setup and hold endpoints of each level, mode and corner, from
# the final netlists and parasitics, written to runs/excerpts for the records
# (generated by flow/scripts/path_excerpts.tcl). The top reads the tile's
# views, as sign-off does.
EXCERPT_DIR   ?= runs/excerpts
EXCERPT_TILE  ?= build/ffe_tile/results/asap7/ffe_tile/base
EXCERPT_TOP   ?= build/ffe_top/results/asap7/ffe_top/fix
EXCERPT_VIEWS ?= build/ffe_tile/views

.PHONY: excerpts
excerpts:
	mkdir -p $(EXCERPT_DIR)
	@mkdir -p $(CHECK_WORK); status=0; \
	for level in tile top; do \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      kit="$(call kit_libs,SS)"; [ $$corner = fast ] && kit="$(call kit_libs,FF)"; \
	      label=SS; [ $$corner = fast ] && label=FF; \
	      if [ $$level = tile ]; then \
	        libs="$$kit"; results=$(EXCERPT_TILE); \
	      else \
	        libs="$$kit $(FLAT_SRAM) $(EXCERPT_VIEWS)/ffe_tile_$$corner.lib"; results=$(EXCERPT_TOP); \
	      fi; \
	      EXCERPT_DESIGN=ffe_$$level EXCERPT_LIBS="$$libs" \
	      EXCERPT_NETLIST=$$results/6_final.v EXCERPT_SPEF=$$results/6_final.spef \
	      EXCERPT_SDC=flow/ffe_$$level/ffe_$${level}_$$mode.sdc \
	      EXCERPT_LABEL="ffe_$$level $$mode $$label" EXCERPT_OUT=$(EXCERPT_DIR)/ffe_$${level}_$${mode}_$$label.txt \
	        timeout 900 sta -no_init -exit flow/scripts/path_excerpts.tcl > $(CHECK_WORK)/excerpt.log 2>&1 \
	        && grep '^path excerpts' $(CHECK_WORK)/excerpt.log \
	        || { tail -3 $(CHECK_WORK)/excerpt.log; status=1; }; \
	    done; \
	  done; \
	done; \
	exit $$status
