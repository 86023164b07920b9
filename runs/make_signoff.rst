=======================================
First whole build from a clean checkout
=======================================

1 Run
=====

The run was made in a fresh clone of commit 0f07a12, with an empty build
folder, on 8 threads. The tile was built first with ``make tile-views
tile-signoff`` (commit 43b0026, whose tile sources equal those of 0f07a12),
and ``make signoff`` then took both levels on from there: it found the tile's
stages built, wrote the tile's views again, ran the tile's sign-off beside the
top's build and took the top from synthesis to GDS. Later commits change
documents, the clock report, the hand-off target and the make rules of the
tile views, and none of the files that the build reads.

2 ffe_tile
==========

The tile took about 50 minutes from synthesis to GDS, 34 of them in detailed
routing. Its sign-off, run twice (at 43b0026 and, inside ``make signoff``, at
0f07a12 with the testbench's new scan_in pattern), passed both times::

   SIGNOFF PASS ffe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every figure equals that of the tile's first signed-off run (2dda937, run
record Tile routing, views and first sign-off run): setup +24.3 ps at SS,
hold +7.6 ps at FF, static drop 0.588%, 21,538 cells, 53.3% utilization,
0 DRC violations. The build therefore repeats exactly.

3 ffe_top through global routing
================================

The top's stages through global routing took about 45 minutes. The clock
tree gave the arrivals of Table 1 (flow/ffe_top/clock_report.tcl, before
repair). The chains were ordered again by leaf clock net (1,727 links
between leaves before, 333 after), the capture staging gate took two delay
buffers (its registers at 454.9 ps, then 480.6 ps after the first, against
514.4 ps for the ungated registers at SS), and clk_cfg ten (521.4 ps against
513.8 ps).

.. table:: Table 1. Clock arrival after the tree (ps)

   ========  ===========  ======  =====  =====  =====  =====
   Clock     Group        Corner  Sinks  Min    Mean   Max
   ========  ===========  ======  =====  =====  =====  =====
   clk_core  west strip   SS      1,225  473.9  516.9  555.2
   clk_core  north strip  SS      1,220  430.4  511.0  550.2
   clk_core  east strip   SS      179    495.1  527.6  553.6
   clk_core  channels     SS      172    463.6  497.7  569.7
   clk_core  tile pins    SS      8      468.2  500.3  516.1
   clk_core  SRAM pins    SS      6      535.5  539.9  542.6
   clk_cfg   north strip  SS      96     517.3  521.4  525.6
   ========  ===========  ======  =====  =====  =====  =====

The skew of clk_core was 139.3 ps at SS and 121.3 ps at FF, against 217.9
and 166.5 ps in the first top run (run record Top scan chains, clock tree
and first route). Repair after the tree met setup at +10.2 ps and closed
hold with 3,500 buffers::

   final |       0 |    3500 |            0 |    +0.5% |   5.001 |   0.000 | u_adapt/slot_soft[6]$_DFF_P_/SI

Global routing ended without overflow (767,199 um, M2 32.2% the fullest
layer). With its parasitics, setup repair ended at -93.9 ps (16 endpoints,
-510.2 ps in total) at u_adapt/slot_soft[0], the soft outputs from the far
tiles, and hold repair closed hold again with 717 more buffers::

   final |      23 |     967 |      231 |      4 |    32 |    +0.1% |  -93.914 |   -23954.2 |     -510.2 |     16 | u_adapt/slot_soft\[0\]$_DFF_P_/D
   final |       0 |     717 |            0 |    +0.1% |   5.010 |   0.000 | u_capture/stage[153]$_DFF_P_/D

Before that repair the worst endpoint read -254.7 ps at u_tile3/tbl_data[88],
the broadcast to the farthest tile of the north row, which is routed about
250 um from the west strip.

4 ffe_top detailed routing
==========================

The first pass of detailed routing took 54 minutes on 8 threads and left
8,963 violations, most of them end-of-line keep-out and spacing on M2, which
the later iterations repair::

   [INFO DRT-0199]   Number of violations = 8963.

The second pass took 20 minutes less than the first and left 1,180::

   [INFO DRT-0199]   Number of violations = 1180.

5 Own checks on the build
=========================

The scan shift, run with the scripts of commit 871c000 on the routed tile
and the globally routed top of this build (make scan-top with CHECK_TILE_ODB
and CHECK_TOP_ODB set to them), passes on all 24 chains, so the chains that
were ordered again after the tree and carry hold buffers still shift::

   24 chains, 1272 edges at 100 MHz
   SCAN PASS

The Vt mix on the same databases (make vt-mix) passes, as Table 2 shows.

.. table:: Table 2. Vt mix of the whole build (top at global route)

   =====  ======  =======  =====  ======  ===============
   Level  Copies  Cells    RVT %  SLVT %  TT leakage (uW)
   =====  ======  =======  =====  ======  ===============
   tile   8       21,538   77.6   8.7     25.04
   top    1       25,143   51.5   19.0    61.48
   total          197,447  74.3   10.0    261.79
   =====  ======  =======  =====  ======  ===============

CI's checks (.ci/run with an empty HOME) passed in a clean clone of commit
871c000 in about 19 minutes ("checks: 16 passed, 0 failed").

6 Not run
=========

Flat timing on the final netlists, the clock report of the top, the top's
sign-off and the hand-off views need the top's final database, which the
build had not written at the landing. The summary of make signoff
(build/signoff_all/summary.txt) therefore holds only the tile's steps.
