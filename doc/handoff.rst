=========================
Souris-FFE hand-off notes
=========================

1 Design
========

Souris-FFE is handed to chip integration as two hard macros. ffe_tile is the
equalizer tile, which computes six of the 48 output slots of a beat. ffe_top
holds eight placed instances of it (u_tile0 to u_tile7) together with the
feeder, the output register, the adaptation unit, six fakeram_256x64 capture
SRAMs, the AXI4-Lite control port and the clock and reset logic. The chip
places one ffe_top for each receive lane, with the ADC interface abutting on
the west edge and the FEC decoder on the east edge. ffe_tile is delivered as
well, because the top's layout and timing models are built on it.

A beat of 48 samples captured at clk_core edge k leaves as 48 decisions after
edge k+7, so the receiver captures them at edge k+8 (Souris-FFE interface and
register map, section 5.1). The testbench's sustained workload measured 48
symbols per cycle, a latency of 8 cycles and an applied update every 12
cycles (runs/signoff.csv, row ffe_tile, commit 0523b05).

The two macros are described in Table 1.

.. table:: Table 1. Macros

   ========  ================  ==========  =============  =============  ====================================
   Level     Die (um)          Die (um2)   Signal layers  Supply layers  State
   ========  ================  ==========  =============  =============  ====================================
   ffe_tile  64.368 x 82.62    5,318.1     M1 to M5       M5             signed off (runs/signoff.csv, row
                                                                         ffe_tile, commit 0523b05), and
                                                                         after its leakage recovery ECO (row
                                                                         ffe_tile_eco, commit feec972)
   ffe_top   323.568 x 231.12  74,783.0    M2 to M7       M6 to M9       signed off (runs/signoff.csv, row
                                                                         ffe_top, commit 28df782, fifth
                                                                         whole run after its timing ECO),
                                                                         and after its leakage recovery
                                                                         ECO (row ffe_top_eco)
   ========  ================  ==========  =============  =============  ====================================

Both levels are signed off, frozen and after their leakage recovery ECO,
in the fifth whole run at commit 28df782 (runs/make_signoff_run5.rst).
Sections 3, 5 and 9 still give some of the top's figures of run 3 (the
routed top of commit 5b9364c before its ECO) and of the recovery trial on
run 4, where the fifth run has not been recorded in the same detail; the
fifth run's sign-off figures are in Tables 8, 13 and 14 and in its record.
Section 12 lists every item that is still open. Release 1.0 is commit
d8c6274: its release run, the sixth whole run (runs/make_signoff_run6.rst),
was one ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--release`` from an empty
build on a clean checkout, and gave SIGNOFF PASS with ``--release`` on all
four configurations, with a clean summary and the fifth run's recorded
figures.

Both outlines were fixed at RTL freeze and do not grow (Souris-FFE
specification, Table 23). The tiles stand in two rows of four with 10 um
channels. Tiles 0 to 3 form the north row, placed R0, and tiles 4 to 7 the
south row, placed MX, so that every tile clock pin faces the central channel.

2 Pins and budgets
==================

2.1 Top pins
------------

The top's pins are placed by flow/ffe_top/pins.tcl. Table 2 lists them by
edge.

.. table:: Table 2. Top pins by edge

   =====  ====  =====  ==============================  ==============================================
   Edge   Pins  Layer  Ports                           Placement
   =====  ====  =====  ==============================  ==============================================
   west   289   M4     smp_data[287:0], smp_valid      spread over the height of the tile field,
                                                       smp_data[0] northmost, smp_valid in the middle
   east   97    M4     dec_data[95:0], dec_valid       as on the west edge, dec_data[0] northmost
   north  165   M5     s_axi_* (114), s_axi_aresetn,   over the control area at the west end of the
                       test_mode, scan_en,             north strip, in the order of the ports column
                       scan_in[23:0], scan_out[23:0]   from west to east
   south  3     M5     clk_cfg, clk_core, rst_core_n   within 3 um, below the channel between tile
                                                       columns 1 and 2
   =====  ====  =====  ==============================  ==============================================

Samples 0 to 23 (smp_data[143:0]) feed the north row of tiles, and samples
24 to 47 the south row. The decisions are ordered in the same way.

2.2 Top port budgets
--------------------

Table 3 gives the external delay with which each port group is constrained
in flow/ffe_top/ffe_top_func.sdc and ffe_top_shift.sdc. Sign-off holds the
SDC to the same budgets (signoff/ffe_top.limits.toml). Every budget counts
from the mean clock arrival at the top's registers, not from the clock pin.
The SDC takes the register nearest that mean as the reference
(at_mean_arrival in the sign-off kit's sdc.tcl). The external delays
therefore hold when the chip clocks the neighbouring flops of the ADC
interface and the FEC decoder at the block's mean register arrival
(section 3.3).

.. table:: Table 3. Top port budgets (ps)

   =================================  =====  ========  =============  ==============  =========
   Ports                              Mode   Clock     Input max/min  Output max/min  Time left
   =================================  =====  ========  =============  ==============  =========
   smp_data, smp_valid                func   clk_core  400 / 0                        462
   dec_data, dec_valid                func   clk_core                 355 / 0         507
   s_axi_*, s_axi_aresetn included    func   clk_cfg   890 / 0        890 / 0         861
   rst_core_n, scan_en, test_mode,    func   clk_core  444.5 / 0
   scan_in
   scan_out                           func   clk_core                 444.5 / 0
   every data port                    shift  clk_core  5,000 / 0      5,000 / 0
   =================================  =====  ========  =============  ==============  =========

The time left is the period less the external delay and the 27 ps setup
uncertainty. In both modes every data input is driven by a BUFx2 and every
output drives 4 fF, and both clock pins are driven by a BUFx4.

2.3 Tile pins
-------------

The tile's pins are placed by flow/ffe_tile/pins.tcl on the edges of Table 4.
The west pins run from south to north in the order given, at three M4
tracks (0.144 um), centred on the edge. The east pins are centred at 21
tracks (about 1 um).

.. table:: Table 4. Tile pins by edge

   =====  ====  =====  ==============================================================
   Edge   Pins  Layer  Ports, from south to north
   =====  ====  =====  ==============================================================
   west   388   M4     scan_in[0], scan_en, rst_core_n, smp_valid, smp_data[83:0],
                       tbl_load, tbl_data[251:0], slot_sel[2:0], soft_load,
                       thr_data[41:0], scan_in[1]
   east   31    M4     scan_out[0], dec_valid, dec_data[11:0], soft_dec[1:0],
                       soft_data[13:0], scan_out[1]
   south  1     M5     clk_core, in a gap between two supply strap pairs near the
                       middle of the edge
   =====  ====  =====  ==============================================================

Within each bus the bits run from bit 0 in the south. The tile's supply pins
are its M5 straps. The abstract obstructs M1 to M5 over the whole core, so
the top routes over a tile on M6 and M7 only.

2.4 Tile port budgets
---------------------

The tile's budgets are given in Table 5. They count from the mean clock
arrival at the tile's own flops. The top's clock tree reaches each tile clock
pin earlier than its own registers by the tile's insertion delay, so that the
mean arrival at the tile flops equals that at the top's registers
(Souris-FFE specification, section 6.3).

.. table:: Table 5. Tile port budgets (ps)

   =============================================  =====  =============  ==============
   Ports                                          Mode   Input max/min  Output max/min
   =============================================  =====  =============  ==============
   smp_data, smp_valid, tbl_data, tbl_load,       func   550 / 20
   slot_sel, soft_load, thr_data, rst_core_n,
   scan_in
   dec_data, dec_valid, soft_data, soft_dec,      func                  550 / 0
   scan_out
   every data input                               shift  5,000 / 20
   every output                                   shift                 5,000 / 0
   =============================================  =====  =============  ==============

In func, 339 ps of the 889 ps period remain inside the tile, or 312 ps after
the setup uncertainty. scan_en is held at 0 in the tile's functional mode
and at 1 in its shift mode. Every data input carries a slew limit of 200 ps
in the tile's timing models, which the top's repair works to and sign-off
checks.

3 Clocks
========

3.1 Clock pins
--------------

Both clocks enter ffe_top on the south edge, as Table 6 shows. clk_cfg is
clk_core divided by two in the chip's clock generator, and each of its rising
edges must coincide with a rising edge of clk_core. The block holds no
divider, and the constraints time the paths between the two clocks as
synchronous.

.. table:: Table 6. Clocks

   ========  ================  ==================  ==================================
   Clock     Period in func    Period in shift     Drives
   ========  ================  ==================  ==================================
   clk_core  889 ps            10 ns               datapath, adaptation, capture,
                                                   tiles, and the cfg flops in shift
   clk_cfg   1,778 ps, rising  not used            AXI4-Lite control port (the cfg
             with clk_core                         flops), through the test-mode mux
   ========  ================  ==================  ==================================

Setup is timed at SS (0.63 V, 100 C) with 27 ps of uncertainty, and hold at
SS and FF with 8 ps. Cell and wire delays are derated by 5% both ways. The
capture SRAM has a typical view only, so its delays are derated by 10% both
ways.

3.2 Tile clock
--------------

Table 7 gives the clock figures of the signed-off tile, the frozen tile of
release 1.0 (commit d8c6274). The register arrivals come from make
clock-report on the tile rebuilt from the release 1.0 sources, whose
databases were not compared again with the release run's. The second run
printed the same figures (runs/make_signoff_run2.rst, section 5), and the
fifth run the same range at SS (runs/make_signoff_run5.rst, section 6),
which the sixth run's clock report repeated line for line
(runs/make_signoff_run6.rst, section 5). The insertion delay is that of the
frozen tile's committed views (views/ffe_tile_frozen/insertion_delay.txt).

.. table:: Table 7. Clock figures of the signed-off tile (ps)

   =========================================  =====  =====  =====  ====================================
   Figure                                     SS     TT     FF     Source
   =========================================  =====  =====  =====  ====================================
   register arrivals (1,273 flops), min       163.5         96.2   make clock-report, tile rebuilt
                                                                   from the release 1.0 sources
   register arrivals, mean                    174.5         106.3  as above
   register arrivals, max                     185.7         117.6  as above
   skew over the registers (max less min)     22.2          21.4   as above
   insertion delay of the views               148.2  116.0  97.5   views/ffe_tile_frozen
   =========================================  =====  =====  =====  ====================================

A register arrival in make clock-report (flow/scripts/clock_skew.tcl) is
the mean of the early and late clock arrival at a flop's active edge, on
the routed database with its flow extraction and the functional constraints,
that is with a BUFx4 driving clk_core and the 5% derates. Clock gates are
left out. The views' insertion delay is the mean of the same arrivals as
flow/ffe_tile/views.tcl measures them before it writes each timing model,
with the clock propagated from an ideal edge at the pin (no driving cell,
source latency 0, a clock slew of 25, 20 and 15 ps at SS, TT and FF) and
without derates. The top adds it at each tile clock pin (section 3.3),
where the top's own tree drives the pin. In an OpenSTA session on the same
database, removing the derates moved the clock report's mean to 174.2 ps at
SS and 106.2 ps at FF, and the views' settings gave the committed 148.2 and
97.5 ps. Nearly all of the difference between the two figures therefore
comes from the BUFx4 and the clock slew at the pin.

The recovered tile's clock was not measured. Its ECO keeps the flavour of
every cell that drives a clock (flow/scripts/vt_swap.tcl), and on the build
of commit c82922a it moved the mean arrival by 0.1 ps (runs/eco_tile.rst,
Table 1).

3.3 Top clock
-------------

The top's clock tree is a trunk from the south pin to the eight tile clock
pins and to taps among the top's registers (flow/ffe_top/clock_trunk.tcl),
with the tiles' insertion delay counted. Table 8 gives the figures of the
fifth whole run (runs/make_signoff_run5.rst): make clock-report on the
frozen top with its flow extraction, and sign-off's clocks check.

.. table:: Table 8. Top clock figures of the fifth run (ps)

   ============================================  ==============  ==============  ===================================
   Figure                                        SS              FF              Record
   ============================================  ==============  ==============  ===================================
   clk_core registers (2,803), arrival min,      460.1, 504.0,   289.2, 313.4,   make clock-report, fifth run
   mean, max                                     545.7           352.7
   skew over them                                85.7            63.5            as above
   skew after the tree, before routing           29.7            35.7            second run (make_signoff_run2.rst,
                                                                                 Table 2)
   the eight tile clock pins with the tile's     483.9 to 499.5  299.4 to 311.1  make clock-report, fifth run
   insertion delay, min to max
   the six SRAM clock pins, min to max           433.6 to 436.3  267.3 to 270.0  as above
   clk_cfg registers (96), min, mean, max        490.1, 492.6,   303.9, 306.2,   as above
                                                 495.6           309.2
   port registers from the mean, func            within 38.5     within 21.3     sign-off clocks check, fifth run
                                                 (limit 44.45)   (limit 44.45)
   port registers from the mean, shift           within 44.1     within 39.2     as above
                                                 (limit 500)     (limit 500)
   ============================================  ==============  ==============  ===================================

The top's insertion delay to its mean register arrival, as make
clock-report gives it (the mean of early and late arrival at the active
edge, clock gates left out), is 504.0 ps at SS and 313.4 ps at FF; the chip balances its own tree against
the block's port budgets with it. The worst clock pin slew is 56.96 ps at
TT, against a limit of 60 ps (sign-off, fifth run). The routed tree spreads
further than the tree did before routing (85.7 against 29.7 ps at SS), and
the port registers keep 5.9 ps of the skew limit at SS.

4 Modes
=======

The block has two modes, which are entered by the static pins of Table 9.
The capture cycle of a scan test is a third state of the pins within the
shift constraints.

.. table:: Table 9. Modes

   =======  =========  =======  ========  ===================  ====================  ==================
   Mode     test_mode  scan_en  clk_core  cfg flops            Reset pins            Constraints
   =======  =========  =======  ========  ===================  ====================  ==================
   func     0          0        889 ps    clk_cfg, 1,778 ps    in use                ffe_top_func.sdc
   shift    1          1        10 ns     clk_core through     held inactive (high)  ffe_top_shift.sdc
                                          the test-mode mux
   capture  1          0        10 ns     clk_core through     held inactive (high)  ffe_top_shift.sdc,
                                          the test-mode mux                          scan_en free
   =======  =========  =======  ========  ===================  ====================  ==================

rst_core_n must stay low for at least 4 clk_core cycles and s_axi_aresetn
for at least 2 clk_cfg cycles (Souris-FFE interface and register map,
section 7). The outcome of each reset alone is defined in the same section.
test_mode and scan_en are constants in each mode's constraints, so no timing
check covers a change of either pin while the clocks run. The shift
constraints leave scan_en free, so they time both the shift paths through
the SI pins and the capture paths through the D pins at 10 ns. Capture is
therefore timed at the test period only.

5 Scan chains
=============

The design is fully scanned with the ASAP7 SDFH flop. The 24 chains are
listed in Table 10. Chain c runs from scan_in[c] to scan_out[c].

.. table:: Table 10. Scan chains

   ==========  ============  ===============  =====================================
   Chains      Through       Flops per chain  Record
   ==========  ============  ===============  =====================================
   2t, 2t+1    tile t        636              Souris-FFE specification, Table 20
   16 to 23    top           361 or 362       runs/top_route.rst, section 1
   ==========  ============  ===============  =====================================

The chains hold 13,066 scan flops in all, and 2 flops are left out: the
first stages of the two reset synchronizers, whose inputs are the
asynchronous pins (runs/top_clock.rst, section 3, scan shift of tree T9).
Within a tile, chain 0 starts at the south end of the west edge and chain 1
at its north end, in the tile's own frame. The top's chains are stitched by
location after global placement and ordered again by leaf clock net after
the tree (flow/scripts/scan_restitch.tcl), so the chain order must be read
from the final netlist.

The SDFH flop has an inverted output only, so a chain inverts at each flop,
and patterns must account for the polarity at each chain output. In shift
the clock gates are open, because scan_en drives their SE pins, and the cfg
flops run on clk_core. Loading the longest chain takes 636 cycles, or
6.4 us at 100 MHz. The six capture SRAMs are not scanned. The logic between
the capture staging and the SRAM inputs is observed by no scan flop, and the
SRAM outputs are not controlled in capture, so those paths are covered by
the functional tests only.

The shift simulation of every chain (make scan-tile and make scan-top)
passed on the whole build of commit 0f07a12, with the tile routed and the
top at global route and at final (runs/make_signoff.rst, Table 3). It is not
recorded on run 3 or on the signed-off tile.

6 Timing exceptions
===================

The top's functional constraints hold the four exceptions of Table 11. The
shift constraints of both levels hold none, and the tile's functional
constraints hold only the flow's exception at the end of this section.
Each multicycle path has a setup multiplier of 2 and a hold multiplier of 1,
so hold is checked at the launch edge as on a single-cycle path.

.. table:: Table 11. Timing exceptions in ffe_top_func.sdc

   ===============  ==================================  =======================================
   Exception        Paths                               Condition
   ===============  ==================================  =======================================
   false path,      from scan_in through the tiles'     the pin reaches only the SI pin of its
   setup only       scan_in pins                        chain's first flop, which is selected
                                                        only while scan_en is 1
   multicycle 2     soft return, through the tiles'     R7 loads only at E+4, and A1 takes its
                    soft_data and soft_dec pins         value only at E+6
   multicycle 2     table broadcast, through the        the tiles load two edges after a send,
                    tiles' tbl_data pins                and no send follows another directly
   multicycle 2     A1 select copy, from                the copy loads only at E+1, and A1
                    u_adapt/capture_select* to the D    takes data only at E+6
                    pins of slot_soft and slot_dec
   ===============  ==================================  =======================================

The evidence for each exception is given in Table 12. The checkers of
tests/multicycle_checks.sv are bound into the RTL and count into the
testbench's errors. tests/multicycle_fault.sh runs them on all ten testbench
runs in CI, and then plants one fault for each check in a copy of the RTL
and requires that check's message and BENCH FAIL.

.. table:: Table 12. Evidence for the exceptions

   ===============  ================================================  ===================================
   Exception        Proof or assertion                                Seen to fail
   ===============  ================================================  ===================================
   scan_in          the testbench drives a new pseudo-random pattern  none planted
                    on scan_in at every edge in func and compares
                    every output with the model, on the RTL and the
                    final netlists (tb/ffe_tb.sv, task apply)
   soft return      ffe_soft_return_check: no tile's soft_data or     multicycle_fault.sh soft_return
                    soft_dec changed at the edge before an A1         (A1 captures at E+5)
                    capture
   broadcast        ffe_broadcast_check, bound into every tile:       multicycle_fault.sh broadcast
                    tbl_data did not change at the edge before a      (tbl_load one edge after the send)
                    table load outside reset
   A1 select copy   ffe_soft_return_check: the select copy did not    multicycle_fault.sh capture_select
                    change at the edge before an A1 capture           (inverted select at E+5)
   ===============  ================================================  ===================================

The scan_in false path runs through the tile pins rather than ending at them,
so that flat timing, which reads those pins as a module's, drops the same
paths. Sign-off's crossing check lists the same paths with their reason
(signoff/ffe_top.toml). The conditions are derived in the Souris-FFE
specification, sections 3.2 and 8.3. The checkers run on the RTL only, not
on the netlists.

On run 3, OpenSTA with the final netlist and parasitics and the tile's views
reads +922.4 ps of setup on the soft return, +734.3 ps on the broadcast and
+645.1 ps on the select copy at SS in func (runs/top_closure.rst, section 3).

Both levels' functional constraints also hold a false path on the setup of
scan_en, which applies only when FLOW_SCAN_FREE is set. The flow sets it, so
that scan_en is buffered and the shift paths get their hold repair. Sign-off
and the hand-off read the constraints without it, with scan_en held at 0.

7 Timing results
================

Table 13 gives the worst slack of each level, mode and corner that the
records hold. Slack is sign-off's, one mode and one corner a run, with its
own extraction.

.. table:: Table 13. Worst slack (ps)

   =======================  ========  ==========  ==========  =========================================
   Level                    Check     func        shift       Record
   =======================  ========  ==========  ==========  =========================================
   ffe_tile                 setup SS  +39.7       +4,701.3    runs/signoff.csv, row ffe_tile; fifth
                                                              run (runs/make_signoff_run5.rst)
   ffe_tile                 hold FF   +10.3       +10.3       as above
   ffe_tile after recovery  setup SS  +20.0       +4,701.3    runs/signoff.csv, row ffe_tile_eco;
                                                              fifth run
   ffe_tile after recovery  hold FF   +10.25      +10.25      as above
   ffe_top                  setup SS  +6.0        +2,357.8    runs/signoff.csv, row ffe_top; fifth
                                                              run, commit 28df782
   ffe_top                  hold FF   +5.3        +4.9        as above
   ffe_top                  hold SS   +18.0       +18.0       as above
   ffe_top after recovery   setup SS  +7.0        +1,698.7    runs/signoff.csv, row ffe_top_eco;
                                                              fifth run
   ffe_top after recovery   hold FF   +9.5        +12.0       as above
   ffe_top after recovery   hold SS   +48.4       +48.4       as above
   =======================  ========  ==========  ==========  =========================================

The top's figures are timed on the tile's views. Flat timing of the fifth
run, with both levels flat, reads setup +6.0 ps and hold +18.0 ps at SS and
hold +5.3 ps at FF in func, and hold +4.9 ps at FF in shift; on the
recovered levels setup +2.6 ps at SS and hold +9.5 ps at FF in func, hold
+6.8 ps at FF in shift (runs/make_signoff_run5.rst, section 6). Paths
through the capture SRAMs rest on the SRAM's typical view with a 10%
derate, so their figures are estimates.

8 Power and static drop
=======================

The static drop limit of 3% of the supply is shared between the levels,
since their drops add. A tile may drop 0.6% from its M5 supply pins to its
cells, and the top 2.4% from the bumps to the tile supply pins. Table 14
gives the power and drop of each level.

.. table:: Table 14. Power and static drop

   ======================  ============  ============  ============  =====  =========================================
   Level                   Power         Drop, VDD     Drop, VSS     Limit  Record
   ======================  ============  ============  ============  =====  =========================================
   ffe_tile                12.14 mW      0.353%        0.381%        0.6%   runs/signoff.csv, row ffe_tile (power),
                                                                            and the drop of the same sign-off run
                                                                            as the README quotes it (VSS also in
                                                                            the Souris-FFE design review record)
   ffe_tile after          11.89 mW      0.353%        0.379%        0.6%   runs/signoff.csv, row ffe_tile_eco;
   recovery                                                                 fifth run (runs/make_signoff_run5.rst)
   ffe_top                 145.8 mW      1.345%        1.422%        2.4%   runs/signoff.csv, row ffe_top; fifth
                                                                            run, commit 28df782
   ffe_top after           143.2 mW      1.317%        1.393%        2.4%   runs/signoff.csv, row ffe_top_eco;
   recovery                                                                 fifth run
   ======================  ============  ============  ============  =====  =========================================

The tile's power is that of sign-off's power check, with the testbench
workload's activity at TT (runs/eco_tile.rst, Table 1, gives the method).
The top's power is sign-off's, with the same workload, and counts each
tile at its own run's power and each fakeram_256x64 at 2.0 mW
(signoff/ffe_top.limits.toml). The drops of the two levels add to 1.698% on
VDD and 1.803% on VSS, against 3%.

The top is fed on M9 at bump sites on a 40 um pitch for each rail, and the
drop analysis takes its sources from the strap points under each 16 um pad
(signoff/ffe_top.toml, [power], written by make top-power-sources). The drop
figures hold for that feed. Neither level's check sees the drop along a
tile's M5 supply pins between the top's M6 crossings. Its estimate is about
1.1 mV (runs/power_grid.rst, section 6).

9 Vt mix and leakage
====================

Synthesis and repair use RVT, LVT and SLVT cells. Each level must keep SLVT
at or below 25% of its cells when frozen, and reach at least 35% RVT after
the leakage recovery ECO, which swaps cells to a higher threshold in place
(Souris-FFE specification, section 11). Table 15 gives the mix and the TT
leakage of the standard cells from make vt-mix and make top-eco-report in
the fifth whole run (runs/make_signoff_run5.rst, section 5).

.. table:: Table 15. Vt mix and TT leakage, fifth run

   ========  ==============  =======  =====  =====  =====  ==========  ===================
   Level     State           Cells    RVT    LVT    SLVT   TT leakage  Setup SS, hold FF
                                                                       (func)
   ========  ==============  =======  =====  =====  =====  ==========  ===================
   ffe_tile  frozen          21,383   80.6%  14.0%  5.4%   18.31 uW    +39.7, +10.3 ps
   ffe_tile  after recovery  21,383   94.0%  5.8%   0.2%   4.86 uW     +20.0, +10.2 ps
   ffe_top   frozen          28,834   45.2%  39.5%  15.3%  62.02 uW    +6.0, +5.3 ps
   ffe_top   after recovery  28,834   91.4%  7.2%   1.4%   12.80 uW    +7.0, +9.5 ps
   total     frozen          199,898  75.5%  17.7%  6.8%   208.47 uW   -
   total     after recovery  199,898  93.6%  6.0%   0.4%   51.66 uW    -
   ========  ==============  =======  =====  =====  =====  ==========  ===================

The total counts the top's cells and eight copies of the tile, without
taps, fill, tiles or SRAMs; each SRAM's model adds 128.9 uW of leakage,
which the table leaves out. Slack is the worst of one mode and one corner in
its own session with the flow's extraction.

The tile's ECO keeps the cells of its port paths (1,530 cells, 839 of them
candidates), so that its views keep the arcs and checks on which the top
was closed; it swapped 2,869 cells and stopped where its 20 ps setup margin
binds at SS. The top's ECO swapped 13,491 cells in the fifth run (3,830
SLVT to RVT, 9,477 LVT to RVT, 184 SLVT to LVT) and kept 1,265 clock
network cells; 910 swaps were refused and 104 taken back on setup, slew or
capacitance. Neither moves a cell or changes a wire. Both recovered levels
sign off: their [frozen] checks found ports, logic, placement, clock tree,
pins, pin order, outline and the wires of every routing layer unchanged.

10 Views
========

make handoff writes the views of both routed levels into build/handoff, one
folder for each level, and a README.txt that names the commit of each. The
views are those of the released design: both levels after the leakage
recovery ECO (section 9). make handoff-views copies the LEF and Liberty
views into views/ of the repository, where they are committed, and the
ECO's sign-off configurations compare them with each new build
([[rebuilt]]). Table 16 lists the files and how each is made.

.. table:: Table 16. Hand-off views

   ==============================  ============================  ===================================================
   File                            Made by                       Method
   ==============================  ============================  ===================================================
   ffe_tile.gds, .v, .spef         make tile-eco                 the recovered tile's database, netlist and
                                                                 extraction (flow variant eco), copied by make
                                                                 handoff-tile
   ffe_tile.lef                    make tile-eco                 flow/ffe_tile/views.tcl, M1 to M5 obstructed over
                                                                 the core, pins on the die edge
   ffe_tile_slow.lib,              make tile-eco                 flow/ffe_tile/views.tcl, write_timing_model, one
   _typical.lib, _fast.lib                                       corner a session
   ffe_tile_func.sdc,              the checkout                  flow/ffe_tile
   ffe_tile_shift.sdc
   ffe_top.gds, .v, .spef          make top-eco                  the recovered top's database, netlist and
                                                                 extraction (flow variant eco), copied by make
                                                                 handoff-top
   ffe_top.lef                     make handoff-top              flow/scripts/write_handoff.tcl, every used routing
                                                                 and cut layer obstructed over the block
   ffe_top_slow.lib,               make handoff-top              flow/scripts/write_handoff.tcl, write_timing_model
   _typical.lib, _fast.lib                                       with ffe_top_func.sdc on the recovered tile's views
                                                                 and the SRAM's Liberty, one corner a session
   ffe_top_shift_slow.lib,         make handoff-top              flow/scripts/write_handoff.tcl as above, with
   _shift_fast.lib                                               ffe_top_shift.sdc, at SS and FF
   ffe_top_func.sdc,               the checkout                  flow/ffe_top
   ffe_top_shift.sdc
   ==============================  ============================  ===================================================

Every timing model is written in an OpenROAD session of its own, with the
libraries of that corner alone. With several corners loaded, the fast
model would take the slow clock-to-output delays and hide hold misses at the
level above. The models carry no derate and no clock uncertainty, since the
level above applies its own. The constraints are read with timing_view set,
which leaves out the port drivers that write_timing_model would count into
every arc, and the clock is propagated from an ideal edge at the pin.

The tile's models are edited after they are written (flow/ffe_tile/views.tcl):

- Each data input gets max_transition 200 ps, the tables' last slew, and
  views.tcl stops if the tile's own nets miss their limits with every input
  at it. Its setup and hold checks are tables over the input transition,
  measured at 5, 20, 45, 80, 100, 150 and 200 ps, with the clock pin at 25,
  20 and 15 ps at SS, TT and FF. They are measured from the clock edge at
  the pin.
- Each input check takes the slack that the 5% derates cost that input
  inside the tile, because no tool derates a check arc.
- Each output has two clock-to-output arcs in every model: the late arc that
  write_timing_model writes, and an early arc whose delay tables are moved
  down by the difference between the late and the early clock-to-output of
  that output and transition. The two are told apart by the mode clock_arc
  (values late and early), so that OpenSTA takes the late arc for setup and
  the early arc for hold.
- The output load of the SDC is left out, since the arcs are tables over the
  load.

Each set of tile views also writes insertion_delay.txt, the mean clock
arrival at the tile's flops for each corner. make tile-eco writes the
recovered tile's views the same way into build/ffe_tile/eco_views. The
tile's ECO keeps every cell on its port paths, so the recovered views keep
the frozen tile's arcs and checks, on which the top was closed (section 9).

The top's models are written in both modes: the functional models from
ffe_top_func.sdc at SS, TT and FF, and the shift models from
ffe_top_shift.sdc at SS and FF, the corners of the setup and hold targets,
as the libraries ffe_top_shift_slow and ffe_top_shift_fast. Both hold the
cell ffe_top, so each model must be read in a session or scene of its own.
In the shift models clk_core clocks every arc and clk_cfg and test_mode have
none, since test_mode holds the test-mode mux on clk_core. scan_in, scan_en
and the data and AXI inputs have setup and hold checks against clk_core, and
scan_out and the data and AXI outputs a late and an early clock-to-output
arc. scan_en is free in the shift constraints, so its checks cover the
shift and the capture paths of the top's own flops and clock gates. In both
modes each timed output has a late and an early arc, as the tile's outputs
have (flow/scripts/liberty_arcs.tcl, shared by both levels), and the SDC's
output load is left out of the arcs. views/ffe_top holds the shift models
only once a whole run has written them (section 12).

Both abstracts keep obstructions on routing and cut layers only
(flow/scripts/abstract_layers.tcl, shared by views.tcl and
write_handoff.tcl). The cells' threshold implants are left out: the level
above has no use for them, and they would differ between the frozen and the
recovered level, while the layout above keeps the abstract it was made
with. Until commit 3e142b7 the top's abstract still carried the six implant
layers over the whole block.

The SDC files of both levels source /opt/signoff/sdc.tcl, the sign-off kit's
port budget procedures (at_mean_arrival), which must be installed where the
constraints are read.

The tile's views were compared with flat timing on the routed top of run 3
(make hier-compare, runs/hier_compare.rst, section 6). The worst 100 setup
and hold paths through the tile pins agree within 4.8 ps at SS and FF in
both modes, against a bound of 10 ps.

11 Rebuilding
=============

One command rebuilds both levels from a clean checkout, signs them off and
writes the views:

::

   make signoff NUM_CORES=12

It needs the installed tools that the README lists: Yosys with read_slang,
Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts in
$FLOW_HOME (platform asap7), KLayout and the sign-off command. Every step
runs whatever the one before it gave, and build/signoff_all/summary.txt
lists each step with its result and each sign-off verdict. The steps of
flow/scripts/make_signoff.sh are given in Table 17.

.. table:: Table 17. Steps of make signoff

   ====  ==============================================  ================================================
   Step  Targets                                         Result
   ====  ==============================================  ================================================
   1     make tile-final, tile-views, then               tile from synthesis to GDS and its views;
         tile-signoff, tile-eco, tile-eco-signoff on a   sign-off of the frozen tile, its recovery ECO
         quarter of the cores (beside steps 2 and 3)     with views, and the ECO's sign-off
   2     make top-route, then top-final once the tile's  top from synthesis to GDS on the frozen tile's
         GDS is written                                  committed views (views/ffe_tile_frozen), with
                                                         the branch balance on global routes after the
                                                         tree
   3     make top-clock, then top-fix                    the branch balance of the extracted routed top
         (FFE_TOP_CLOCK_ECO=0 leaves top-clock out)      (flow variant clock), then the timing ECO on it
                                                         (flow variant fix); both route from the guides
   4     make top-signoff (half the cores)               sign-off of the frozen top (variant fix); it
                                                         also compares the committed tile views with
                                                         those of step 1
   5     make top-eco, handoff, then top-eco-signoff     the top's recovery ECO on the recovered tile's
         beside top-eco-report, vt-mix (recovered),      views (variant eco), the hand-off views, the
         hier-compare and flat-timing of the recovered   recovered top's sign-off, the Vt mix and TT
         levels (the other half, beside step 4)          leakage before and after, and the recovered
                                                         levels against flat timing
   6     make hier-compare, xcheck, scan-tile,           the project's own checks on the frozen
         scan-top, vt-mix, flat-timing, clock-report,    databases, each but the top's floorplan check
         clock-stages, tile-ports, tile-check,           and the clock by stage also on its planted
         top-floorplan-check, hier-compare-fault,        fault, beside steps 4 and 5; layout pictures
         pictures-routed                                 of both routed levels
   ====  ==============================================  ================================================

SIGNOFF_ARGS passes options to every sign-off run, for example
``make signoff SIGNOFF_ARGS=--record``.

The stages of each level can also be run alone (make tile-synth to
tile-final and top-synth to top-final, with top-grt stopping the top at
global route). In the clean-checkout run of 61cc1c9 on 12 threads
(runs/make_signoff_run2.rst) the tile took 23 minutes to GDS and repeated
its recorded build exactly; the top took 2 hours 24 minutes to GDS (global
route with its repair 62.5 minutes, detailed routing 66.8 minutes), and its
timing ECO 57 minutes. The flow repeats exactly only at a fixed thread
count, so the release is built with NUM_CORES=12. Release 1.0 was built so
in the sixth run (runs/make_signoff_run6.rst), from an empty build, in
6.7 hours: the tile's databases equal the fourth run's at every stage, and
the routed top equals the fourth and fifth runs' (as DEF).

12 Known limits and open items
==============================

signoff/pending lists no item. The open items are listed below.

- A whole run takes 6.7 hours on the machine of the sixth run (the top's
  global route 66 minutes, detailed route 113 minutes and timing ECO 126
  minutes lie in line) and about seven and a half on the slower machine
  of the fourth and fifth runs, more than a working session there.
- The top's margins at sign-off are thin (fifth run): setup 6.0 ps, hold
  4.9 ps, data slew at SS 319.8 of 320 ps, clock slew at TT 56.96 of 60 ps,
  clk_core port skew 38.5 of 44.45 ps. Flat timing of the recovered levels
  keeps 2.6 ps of setup at SS.
- The routed clock tree spreads further than the tree: 85.7 ps over the
  top's clk_core registers at SS in the fifth run, against 29.7 ps after
  the tree (second run, whose build the later runs repeat), where global
  route then added 1,739 hold buffers.
- The top delivers single-cycle tile inputs up to 617.4 ps after the tiles'
  mean clock arrival, while the tile's constraints allow 550 ps (Souris-FFE
  specification, Table 18, top of commit a9ebd75). A tile change that uses
  its own 312 ps would pass the tile's sign-off and fail at the top
  (Souris-FFE design review record, row R5). The tile's recovery ECO keeps
  its port paths for this reason.
- The ECO's shift sessions do not time the tile's table registers, because
  OpenSTA passes no clock through a clock gate whose scan enable is held at
  1 (runs/eco_tile.rst).
- The shift models of the top are written by make handoff, but views/ffe_top
  holds only the functional ones until a whole run writes and commits the
  shift models from the recovered top. They were written once from a top
  after the clock tree (wires estimated from placement), not from a routed
  one.
- The top's shift models check scan_en only at the top's own flops and
  clock gates, because the tile's models are written with scan_en held at 0.
  Neither level's sign-off times scan_en into the tile's flops.
- The capture SRAM has a typical view only, so every figure on an SRAM path
  is an estimate.
- The multicycle checkers run on the RTL only, and the scan_in false path has
  no planted fault.
- Three mutant survivors are taken as equivalent from a reading of the RTL,
  without a formal proof, and the rule that the tile's table flops clear at
  every reset edge is seen only through the top's ports (runs/mutants.rst).
- The capture SRAMs are not scanned, and the paths around them are covered by
  the functional tests only (section 5).
