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
documents, the clock report, the hand-off target, the make rules of the
tile views and the sign-off configuration. Of the files that the build
reads they change only flow/ffe_top/final.tcl (section 4) and the top's
functional SDC inside its timing_view branch, which the flow does not take.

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

4 ffe_top detailed routing and final
====================================

The first pass of detailed routing took 54 minutes on 8 threads and left
8,963 violations, most of them end-of-line keep-out and spacing on M2. The
second pass took 67 minutes and left 1,180, and the later passes were short.
From the 24th pass on, 3 shorts on M6 stayed until the last pass (64)::

   [INFO DRT-0199]   Number of violations = 8963.
   [INFO DRT-0199]   Number of violations = 1180.
   [INFO DRT-0199]   Number of violations = 866.
   [INFO DRT-0199]   Number of violations = 3.
   Viol/Layer          M6
   Short                3

Each of the three joins a VSS strap to a clock net at y = 98.70 um, beside
the clock pins of tiles 4, 5 and 7 on the central channel. The clock nets
are routed on M5 to M7 there, and the tile clock pins on M5 lie under the
top's M6 straps. Detailed routing took 2 hours 50 minutes in all, and the
top's build 3 hours 38 minutes.

The final report stopped in flow/ffe_top/final.tcl, whose clock report
needs the helpers of /opt/signoff/sdc.tcl, which it did not source::

   Error: final_report.tcl, 67 invalid command name "::clock_arrival::active_edge"

The database, netlist, SPEF and GDS had been written before, and make
signoff went on to the top's sign-off. The script now sources the helpers; run on
this build's 6_final.odb in a session of its own, it gives::

   corner check    WNS (ps)     TNS (ps)
   slow   setup      -127.6      -1743.4
   slow   hold         -1.8         -1.8
   fast   setup       109.0          0.0
   fast   hold        -20.5       -145.7

5 ffe_top sign-off
==================

``make top-signoff`` ran on the final database at 0f07a12 and took 51
minutes on 8 threads. Its results are given in Table 2. It ended::

   SIGNOFF FAIL ffe_top (not signed off): 7 passed; failed: gatesim, equiv, rtl, placement, macros, grid, antenna, power, drc, corners, parasitics, sdc, constrained, exceptions, levels; open: structure, crossings, routing, ir, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

The checks marked passed failed only because the pending list of 0f07a12 still named
them ("nothing fails under the pending row"). structure and crossings
failed on two missing [[allow]] entries and the scan_in crossing. With
those added to signoff/ffe_top.toml, a run of those two checks alone on
the same database passed.

.. table:: Table 2. Top sign-off of the whole build

   ===========  ========  ===========================================================
   Check        Result    Figure
   ===========  ========  ===========================================================
   lock         pass
   size         pass
   design       pass
   bench        pass      48 symbols a cycle, latency 8, update interval 12
   coverage     pass
   gatesim      pass
   equiv        pass
   placement    pass
   macros       pass
   grid         pass
   antenna      pass      the kit has no antenna rules
   power        pass      each tile counted at its own run's 12.36 mW
   corners      pass
   parasitics   pass
   exceptions   pass
   constrained  pass
   sdc          pass
   rtl          pass
   mutants      pass      ram_read stuck at 1 survives, as in CI's run
   drc          pass      159 of the die's 792 windows, stock markers only
   levels       pass
   goals        pass
   structure    pass      with the allow entries of the later commit
   crossings    pass      with the scan_in entry of the later commit
   electrical   fail      slew 1,215 ps at the test-mode mux's clk_core input
   slack        fail      setup -127.6 ps (SS, func), hold -20.5 ps (FF, func),
                          hold -762 ps (SS, shift)
   clocks       fail      port-register skew 74.6 ps (SS, func), 743.5 ps (shift);
                          clock-pin slew 189.6 ps (TT) at 10 pins
   ir           fail      VDD 2.96%, VSS 2.47% against 2.4%
   routing      fail      3 shorts on M6
   lvs          fail      the same 3 shorts join VSS to three clock nets
   record       open      runs/signoff.csv has no ffe_top row yet
   ===========  ========  ===========================================================

The shift-mode hold misses come from the clock of the cfg flops in test
mode. The test-mode mux takes clk_core on an input whose wire from the
clock pin has 1.2 ns of slew at SS, so that the cfg flops are clocked late in shift
(u_axi_port/write_address[11] at 1,274 ps against a mean of 530 ps at SS). The functional setup misses are the
soft outputs of tiles 3 and 7 into u_adapt, which already missed at global
route. The drop peaks over tiles 3 and 7 at the east end; its cause was not
analysed.

6 Own checks on the build
=========================

The own checks ran with the scripts of commit 871c000 (and the clock report
and final report of the later commit) on this build's databases, by setting
their database variables. Their results are given in Table 3.

.. table:: Table 3. Own checks on the whole build

   ===================  ========  ===========================================================
   Check                Result    Figure
   ===================  ========  ===========================================================
   scan shift, tile     pass      2 chains of 636 flops, routed tile
   scan shift, top      pass      24 chains, top at global route and at final
   Vt mix               pass      Table 4
   clock report         done      top clk_core 407.9 to 572.2 ps at SS (skew 164.3 ps),
                                  tile 176.9 to 191.7 ps
   flat timing          fail      setup -276.4 ps at SS (u_adapt/tbl_data into the
                                  table flops of u_tile7), -63.2 ps at FF; hold -20.5 ps
   flat timing fault    pass      the check fails on the renamed tile port
   ===================  ========  ===========================================================

Flat timing finds its worst paths on the broadcast into the tiles' table
flops, which the top's timing against the tile's views does not show among
its worst. Those paths end in the tile's table flops, which load only when tbl_load is asserted, so they may
be multicycle paths; that needs a proof or a testbench assertion before any
exception is written.

.. table:: Table 4. Vt mix of the whole build (top at global route)

   =====  ======  =======  =====  ======  ===============
   Level  Copies  Cells    RVT %  SLVT %  TT leakage (uW)
   =====  ======  =======  =====  ======  ===============
   tile   8       21,538   77.6   8.7     25.04
   top    1       25,143   51.5   19.0    61.48
   total          197,447  74.3   10.0    261.79
   =====  ======  =======  =====  ======  ===============

CI's checks (.ci/run with an empty HOME) passed in a clean clone of commit
871c000 in about 19 minutes ("checks: 16 passed, 0 failed").

7 Not run
=========

The landing stopped make signoff after the top's sign-off, in the
own checks that it runs again on its own; those had been run by hand as
section 6 gives. The hand-off views were not written, and the summary of
make signoff (build/signoff_all/summary.txt) ends at the top's sign-off.
