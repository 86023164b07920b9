===========================================
Top scan chains, clock tree and first route
===========================================

1 Starting point
================

The runs below were made on commit f925e24 with the flow changes that this
record describes, which were not committed at the time. The top was placed
again on the routed tile views (build/ffe_tile/views,
written from the tile's 6_final.odb, insertion delay 150.6 ps at SS and
99.1 ps at FF). The tile outline is unchanged at 64.368 x 82.62 um, so the
top keeps its 323.568 x 231.12 um die. Every run below used those views.
The shared stitching script took a first chain port (SCAN_FIRST_CHAIN), and
the top's own 2,890 scan flops were stitched after global placement into
chains 16 to 23 of 361 or 362 flops.

Global placement read -506.5 ps of setup slack at SS, against +15.6 ps on
the placed views. The worst endpoints were the chain ends (scan_out[16] to
scan_out[19]) and two sample windows of the adaptation unit, whose drivers
also feed a chain link that crosses a band from the west strip to the east
strip (75.8 fF, 895 ps of slew before any buffering). The soft outputs from
the tiles (slot_soft) read about -70 ps, most likely because the routed
tile's arcs carry its clock insertion while the top's clocks were still
ideal. Both
kinds were left to the tree and to repair.

2 Clock tree
============

The tree is the tree builder's, with three additions in the hooks
(flow/ffe_top/clock_tree.tcl and cts.tcl): the test-mode mux is moved to the
south strip beside the clock pins, the six SRAM clock pins are taken off
clk_core before the tree and given a buffer each afterwards, and a string of
buffers after the mux delays clk_cfg to clk_core's mean arrival. The tiles'
Liberty carries min and max clock tree paths (140.5 to 177.7 ps at SS), and
the builder balanced its macro tree against them with 72 delay buffers.

Four runs of the clock tree step were made. The first hung each SRAM three
buffer levels above the leaf of its nearest ungated flop. That buffer stood
far from the SRAMs, and the shared wire clocked them at 1,087 ps against
about 580 ps for the flops (SS), so the SRAM read paths into u_csr missed by
495 ps. The second hung them one level above the leaf, directly on a branch,
and four SRAM pins on that branch still left them at 784 ps. The third and
fourth give each SRAM its own BUFx4 beside its clock pin, fed two levels
above the leaf, which brought them to 577 ps. The clk_cfg tree alone
arrived at 288 ps, 300 ps ahead of clk_core's registers, and 12 BUFx4 at
its root brought it to 575.8 ps against 578.3 ps.

The clock report of the last run (reports/4_clock_tree.rpt, before repair)
is given in Table 1. Tile pins include the tile's insertion delay.

.. table:: Table 1. Clock arrival after the tree (ps)

   ========  ===========  ======  =====  =====  =====  =====
   Clock     Group        Corner  Sinks  Min    Mean   Max
   ========  ===========  ======  =====  =====  =====  =====
   clk_core  west strip   SS      1,196  546.6  585.4  615.8
   clk_core  north strip  SS      1,251  425.0  576.9  642.9
   clk_core  east strip   SS      184    543.0  575.0  605.4
   clk_core  channels     SS      165    477.1  540.4  614.4
   clk_core  tile pins    SS      8      528.7  568.1  594.4
   clk_core  SRAM pins    SS      6      572.8  576.6  579.6
   clk_cfg   north strip  SS      96     574.4  575.8  578.2
   clk_core  all          FF      -      272.7  -      439.2
   ========  ===========  ======  =====  =====  =====  =====

The skew of clk_core is 217.9 ps at SS and 166.5 ps at FF. The early end
is the capture staging behind u_capture/u_stage_gate (384 flops from 276 to
405 ps at FF, mean 349 ps, against 372 ps for the west strip). The builder's
-balance_levels did not change it. Because the chains are stitched by
location, many scan links join flops of different branches, so hold repair
found 1,899 to 2,337 failing endpoints, most of them at SI pins. With the
stock buffer cap the third run stopped at 5,855 hold buffers (RSZ-0060).
The fourth run raised the cap to 40% and lowered the hold margin from 15
to 5 ps, and repair closed hold with 7,599 buffers. Setup after the tree
ended at -77.0 ps (TNS -155.4 ps, 5 endpoints), at the tile 7 scan inputs,
whose scan_in ports keep half a clk_core period in functional mode.

3 Route
=======

Global routing needed extra iterations and ended without overflow
(reports/congestion.rpt) after 8 min 56 s, with 787,869 um of wire on
28,971 nets. The usage is given in Table 2.

.. table:: Table 2. Global route usage

   =====  =========  =======  =====  ========
   Layer  Resource   Demand   Usage  Overflow
   =====  =========  =======  =====  ========
   M2     840,062    275,427  32.8%  0
   M3     1,027,459  330,857  32.2%  0
   M4     784,065    216,813  27.7%  0
   M5     804,184    172,455  21.4%  0
   M6     917,376    193,332  21.1%  0
   M7     1,231,900  66,214   5.4%   0
   =====  =========  =======  =====  ========

With global-route parasitics, setup read 780 failing endpoints. Repair
resized 2,159 cells, added 622 buffers and ended at -197.0 ps (13
endpoints, -579.2 ps), still at the tile 7 scan inputs. Hold, which the
tree step had closed on placement estimates, then read 1,436 failing
endpoints at -133.5 ps, with -66.1 ns in total, functional D pins among
them (u_adapt/u_precompute/slot_window[70], behind the slot gate). Hold
repair added about 330 buffers in 110 iterations and 2 minutes, with the
total still at -62.4 ns. The run was stopped there, because it could not
reach detailed routing and sign-off in the time left, and would likely have
met the buffer cap again. The tool's lines::

   final | 152 | 2159 | 622 | 1 | 36 | +0.2% | -196.990 | -25941.5 | -579.2 | 13 | u_tile7/scan_in[0]
   [INFO RSZ-0046] Found 1436 endpoints with hold violations.
   110 | 0 | 329 | 0 | +0.0% | -130.341 | -62440.152 | u_capture/later[75]$_SDFF_PN0_/SI

4 Figures
=========

The runs of the top after placement are compared in Table 3. Setup is at
SS and hold at FF, each with the parasitics of its stage.

.. table:: Table 3. Top runs on the routed tile views

   ===  ========================================  ============  ==========  ===============
   Run  Change                                    Stage         Setup (ps)  Hold
   ===  ========================================  ============  ==========  ===============
   1    SRAMs 3 levels up on a branch             clock tree    -494.8      not reached
   2    SRAMs 1 level up, clk_cfg delay string    clock tree    -260.1      not reached
   3    own buffer per SRAM, 2 levels up          clock tree    -77.0       stopped (cap)
   4    buffer cap 40%, hold margin 5 ps          clock tree    -77.0       +5.0 ps
   4    same                                      global route  -197.0      -133.5 ps
   ===  ========================================  ============  ==========  ===============

Run 3 stopped at 5,855 hold buffers and run 4 closed hold after the tree
with 7,599.

Sign-off's early run on run 4's 4_cts.odb (routed tile views) passed
placement, sdc, constrained and exceptions. The Vt mix of run 4 after the tree (make vt-mix on 4_cts.odb with the
routed tile) passed: the top held 28,148 cells (58.0% RVT, 15.5% SLVT) and
all levels 200,452 cells (74.9% RVT, 9.6% SLVT). Flat timing was not run,
since the top has no final netlist or SPEF yet.

5 Scan
======

The shift simulation of all 24 chains passes on the placed database that
runs 1 to 4 share, once the chain tracer counts a tile only at its scan_in pins. The tracer
in tests/scan/trace_chains.py counts any tile input that a flop reaches
through buffers or inverters as a chain step, so a window register that
feeds a tile's sample pins (u_feeder/window[321]) and the adaptation
broadcast "fork" there, and make scan-top fails on chains 16 to 23 with
2,890 flops in no chain. With that one rule changed in a scratch copy::

   13066 scan flops, 13066 in chains, 2 plain flops
   pass 24 chains traced from scan_in to scan_out
   24 chains, 1272 edges at 100 MHz
   SCAN PASS

make scan-tile passes on the tile's database, and on a fresh stitch of the
tile's 3_2_place_iop.odb with the changed script (chains 0 and 1, 636 flops
each, 1,272 lines of order as before).

6 Open points
=============

Hold is the main problem of this top, and its cause is the skew of the
gated branches: the capture staging behind u_capture/u_stage_gate spreads
over 129 ps at FF by itself, and at global route the slot gate's registers
also fail on functional paths. Delaying whole branches at the gate inputs,
as is done for clk_cfg, does not remove a spread inside one branch. Two
trees built in a scratch session on the same placement, without repair,
showed that the tree builder's settings move it little: clusters of 10
sinks within 30 um gave 139.2 ps of skew at FF and 196.5 ps at SS, and no
clustering gave 168.7 ps and 229.2 ps, against 166.5 ps and 217.9 ps. The
next step is therefore a tree whose gated nets are split by region, or an
own trunk to the tile pins with the gated nets listed to the tree builder. Stitching
the chains after the tree by clock arrival would take most scan links out
of the hold repair. The scan_in ports keep half of clk_core's period in
functional mode and miss at tile 7, which is 400 um from the scan pins.
scan_in is read only when scan_en is 1, so the functional SDC can take the
ports out with a written reason while the shift SDC keeps timing them.

7 Second round: chains by leaf, gate delays, clock layers
=========================================================

Runs 5 and 6 repeat the clock tree step of run 4 on the same placement
(3_place.odb of runs 1 to 4, routed tile views), with the hook scripts that
commit 0f07a12 then took up, to judge them before the whole build (run
record First whole build from a clean checkout). Both used the stock tree
settings, and run 5 an earlier form of the gate step, as described below.

Run 5 added three steps to flow/ffe_top/cts.tcl after the tree. The chains
16 to 23 are ordered again by leaf clock net (flow/scripts/scan_restitch.tcl),
which cut the scan links that join two leaves from 1,753 to 335. Each clock
gate whose registers were clocked more than 15 ps ahead of clk_core's mean
got BUFx4 delay buffers in front of its clock pin, one a round: the capture
staging gate took three (514.2 to about 588 ps at SS), five other gates one
each. Global routing was given the clock nets on M5 to M7 (PRE_GLOBAL_ROUTE_TCL),
the layer whose RC the tree is estimated with. The tool's lines::

   scan_restitch: 8 chains, links between clock leaves 1753 before and 335 after
   cts: round 0, u_capture/u_stage_gate/u_icg at 514.2 ps against 578.3 ps, buffer clock_gate_delay_0
   [INFO RSZ-0046] Found 1037 endpoints with hold violations.
       final |       1 |     540 |            0 |    +0.6% | -80.042 | -777.736 | u_csr/local_data[11]$_SDFFCE_PN0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup after the tree was +10.1 ps (the repair margin), and hold repair took
540 buffers, against 7,599 in run 4, leaving -80.0 ps on a few endpoints.
The skew of clk_core fell from 217.9 to 153.7 ps at SS and from 166.5 to
134.3 ps at FF. Global routing ended without overflow in 7 min 3 s
(768,629 um). With global-route parasitics setup read -39.1 ps after repair
(4 endpoints, -127.1 ps), against -197.0 ps in run 4, and hold 916 endpoints
at -100.8 ps, against 1,436 at -133.5 ps. The hold repair at global route
was stopped after 380 iterations at -4.8 ns in total, to free the cores.

In run 5 the gates were measured against the mean of all registers, which
rose with each round (578.3 to 594.5 ps), so that clk_cfg, balanced before
the gates, ended 19 ps ahead. Run 6 measures the gates against the ungated
registers and balances clk_cfg last (600.0 ps against 595.3 ps). Its hold
repair took 1,241 buffers and left -71.2 ps (TNS -4.19 ns) at
u_capture/valid_read_data[14], a functional path from the valid record.

The worst hold paths of run 6 show the cause that remains. The register
tree's level-3 buffer clkbuf_3_3_0_clk_core_regs at (92, 188) drove 18
BUFx24 leaf buffers spread over 45 x 40 um of the north strip, and a leaf
behind it reached its flops 154 ps after its own input at FF, so that those
flops were clocked about 100 ps after their neighbours on other branches.
Left to choose, the tree builder used BUFx24 at every level. Trees built in
scratch sessions on the same placement, before any repair, compare as in
Table 4 (skew over all clk_core registers and tile pins, mean arrival of the
west strip). The stock three are -sink_clustering_enable, -repair_clock_nets
and -balance_levels.

.. table:: Table 4. Tree builder settings on one placement

   ======================================================  ============  ============  ============
   Settings added to the stock three                       Skew SS (ps)  Skew FF (ps)  West strip
                                                                                       SS (ps)
   ======================================================  ============  ============  ============
   none (runs 4 to 6)                                      217.9         166.5         585.4
   -buf_list BUFx12                                        228.8         149.9         613.6
   -buf_list BUFx8 BUFx12, clusters of 16 within 25 um     244.8         155.9         623.6
   -buf_list BUFx12 BUFx16f, a buffer every 60 um          198.3         144.9         520.4
   ======================================================  ============  ============  ============

The last row is the setting of commit 0f07a12 and of the whole build.
