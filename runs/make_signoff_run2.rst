========================================
Second whole build from a clean checkout
========================================

1 Run
=====

``make signoff NUM_CORES=12`` ran in a fresh clone of commit 61cc1c9 with an
empty build folder (a link to its own folder outside the checkout), started
with ``env -i`` and an empty HOME, with SIGNOFF_ARGS=--record. Its steps
are those of flow/scripts/make_signoff.sh at 61cc1c9: the tile to GDS and
its views; the tile's sign-off, its leakage recovery ECO and the ECO's
sign-off beside the top's build; the top to GDS and its timing ECO; the
top's sign-off beside the top's recovery ECO; then the hand-off, the ECO's
sign-off, the leakage report and the own checks.

While it ran, three later commits were pulled into the clone, each before
the step that reads it, after a trial of the recovery ECO on the run-4
databases had found their faults (runs/leakage_recovery.rst, section 1):

- c264f8e, before the tile's recovery ECO: the ECO keeps the tile's port
  paths (flow/scripts/vt_swap.tcl, and ECO_KEEP_PORT_PATHS in the Makefile).
  It also changed make_signoff.sh, but the running script kept its own copy.
- 8163f55, before the top's recovery ECO: make top-eco takes the frozen
  top's constraints from 6_1_fill.sdc.
- 5cddb5b, before the leakage report: the top's leakage leaves out the SRAMs.

None of them changes a file that the steps before it read. The commits
after 5cddb5b (the tile's abstract, the top's early arcs, the shift hold in
the timing ECO) change build inputs and were not pulled; the next whole run
takes them from the start.

2 ffe_tile
==========

.. table:: Table 1. Tile steps (12 threads; the branch beside the top on 3)

   ===================  =======  ==================================================
   Step                 Time     Result
   ===================  =======  ==================================================
   tile_final           1,373 s  GDS; detailed routing 12.6 minutes
   tile_views           481 s    views of the frozen tile
   tile_signoff         1,103 s  SIGNOFF PASS ffe_tile, 27 passed
   tile_eco             949 s    2,869 cells swapped, views of the recovered tile
   tile_eco_signoff     893 s    SIGNOFF PASS ffe_tile_eco, 28 passed
   ===================  =======  ==================================================

The frozen tile's figures equal the recorded row ffe_tile of runs/signoff.csv
(setup +39.7 ps at SS, hold +10.3 ps at FF, 12.14 mW, 21,596 cells at
synthesis): the tile repeats exactly, here on 12 threads. The recovered
tile signed off with setup +20.0 ps at SS, hold +10.3 ps at FF and
11.89 mW; its models equal byte for byte those of the trial on the run-4
tile, whose build this run repeats.

3 ffe_top
=========

The top took 8,659 s from synthesis to GDS on 12 threads: global placement
3.1 minutes, the clock tree 4.4 minutes, global routing with its repair
62.5 minutes and detailed routing 66.8 minutes.

.. table:: Table 2. ffe_top, this run against run 4 (runs/top_run4.rst)

   ==================================  ========================  ========================
   Figure                              This run                  Run 4
   ==================================  ========================  ========================
   clk_core skew after the tree, SS    29.7, 35.7 ps             38.1, 34.8 ps
   and FF
   hold buffers at the tree            1,718                     1,855
   slew repair at global route         2,729 buffers on 1,655    2,223 buffers on 1,622
                                       nets, 1,797 s             nets, 1,257 s
   hold buffers at global route        1,739                     435
   clk_core skew routed, SS and FF     84.9, 62.6 ps             58.1, 36.7 ps
   flow's final timing (own            setup +10.7 ps SS, hold   setup -12.0 ps SS, hold
   extraction)                         -16.4 ps FF               +1.1 ps FF
   slew misses before the timing ECO   81                        26
   timing ECO                          53 new, 45 resized, 196   28 new, 10 resized
                                       nets routed again, 3,401
                                       s
   ==================================  ========================  ========================

The tree came out tighter than run 4's, but the routed tree spread further,
and global route added four times the hold buffers. This run's tile views
carry the 200 ps input slew limit from the start, while run 4 was built on
the 100 ps views, so its repairs differ.

4 ffe_top sign-off
==================

``make top-signoff`` (6 threads, beside the recovery ECO) gave setup
+6.4 ps at SS and hold +7.1 ps at SS and +5.3 ps at FF in func, and setup
+2,357.6 ps with hold +7.4 ps at SS in shift. Hold in shift at FF missed
on three scan links from u_capture into u_axi_port::

   u_axi_port/s_axi_rdata[28]$_SDFFE_PN0P_/SI   -2.6 ps
   u_axi_port/write_strobes_full$_DFFE_PP_/SI   -2.3 ps
   u_axi_port/s_axi_rdata[12]$_SDFFE_PN0P_/SI   -0.7 ps

In shift the configuration registers run on clk_core through the test-mode
mux; in func they run on clk_cfg. The timing ECO repairs with the functional
constraints, so it never saw these checks; run 4 had met shift hold at FF by
+2.9 ps at worst (flat timing after its ECO). Commit 7366364 makes the
timing ECO list the shift mode's endpoints under the hold margin at FF and
SS and delay them. On this run's fixed top the FF list named the three
misses and seven more endpoints under 5 ps, and a session without routing
put one buffer before each. The whole ECO of 7366364 was then started on
this run's base in a folder of its own (6 threads): its repair put 46
buffers before 41 listed endpoints and kept setup at +10.7 ps (estimated),
and its detailed routing had 2,752 violations after the first iteration
(the run's own ECO: 2,673) when the landing stopped it.

5 Steps after the top's sign-off
================================

- make handoff (140 s) wrote the views with the scripts of the clone. The
  committed views (views/) were written apart from the run, from its
  recovered databases with the scripts of 4f0bb10 (commit 87d826f).
- make top-eco-signoff was stopped by hand after 7 s, since the trial on
  run 4 had shown that it fails the macros check on the tile's implants,
  which this run's abstract still holds. Its cores went to a test of the
  timing ECO's shift hold repair (section 4).
- make top-eco-report (134 s) gave Table 2 of runs/leakage_recovery.rst:
  RVT 93.6% of all cells after the recovery, and the standard cells' TT
  leakage 209.5 uW before and 51.7 uW after, in total.
- The own checks xcheck, scan-tile, scan-top, vt-mix (frozen and recovered)
  and their planted faults passed.
- make clock-report (flow/scripts/clock_skew.tcl, on the frozen databases
  with their flow extraction) and its planted fault passed. Clock arrival
  in ps, min, mean and max:

  ==========  ===================  =====  ===================  ===================
  Level       Sinks                Count  SS                   FF
  ==========  ===================  =====  ===================  ===================
  ffe_tile    clk_core registers   1,273  163.5, 174.5, 185.7  96.2, 106.3, 117.6
  ffe_top     clk_core registers   2,803  460.1, 503.9, 545.7  289.2, 313.4, 352.7
  ffe_top     clk_core tile pins   8      483.9, 491.7, 499.5  299.4, 305.3, 311.1
  ffe_top     clk_core SRAM pins   6      433.6, 435.2, 436.3  267.3, 268.9, 270.0
  ffe_top     clk_cfg registers    96     490.0, 492.5, 495.5  303.9, 306.1, 309.2
  ==========  ===================  =====  ===================  ===================

- make flat-timing failed on hold, and its planted fault failed as it must.
  Setup passed in both modes at both corners (+6.4 ps at SS in func).
  Flat timing of the recovered levels' netlists passed (752 s): setup
  +1.5 ps at SS and hold +18.2 ps at SS and +5.4 ps at FF in func, setup
  +400.1 ps and hold +2.8 ps at FF in shift. The swaps slowed the short
  paths that missed; setup at SS kept only 1.5 ps, against +7.2 ps in the
  ECO's own session on the tile's views.

.. table:: Table 3. Flat timing of the frozen levels, worst hold (ps)

   =====  ======  =====  =====================================================
   Mode   Corner  Hold   Endpoint
   =====  ======  =====  =====================================================
   func   SS      -4.4   u_feeder/r1_data[98]/SI, from scan_in[19]
   func   FF      -2.6   the same
   shift  SS      -4.2   the same
   shift  FF      -2.6   u_axi_port/s_axi_rdata[28]/SI, as sign-off found it
   =====  ======  =====  =====================================================

The path from scan_in[19] meets hold in the top's sign-off, by +7.2 ps at
SS in func. Its input budget is counted from the clock arrival at a
reference register that the SDC's at_mean_arrival chooses near the mean
arrival of all registers. In sign-off, which reads the tiles as macros,
the budget starts at 470.4 ps (u_csr/thresholds[12]/CLK); in flat timing,
where the tiles' flops are registers too, it starts at 458.9 ps, 11.5 ps
earlier, while the capturing flop's clock arrives at 544.8 ps in both.
Flat timing thus moves every clk_core port budget, and this run is the
first in which that crossed zero. It stays a listed miss. Commit 0c814d6
makes the timing ECO list the top's endpoints under the hold margin in
flat timing too, in both modes at both corners, and delay them, so that
the top meets hold in both analyses. On this run's frozen base the four
lists named 79 endpoints, each found by name in the database; no ECO with
them has run.

6 End of the run and what stays open
====================================

- The run reached its end in 5 hours 6 minutes. Its summary
  (runs/excerpts/make_signoff_run2_summary.txt) lists three failures: the
  top's sign-off (section 4), the recovered top's sign-off, stopped by hand
  (section 5), and flat timing (section 5). The tile's and the top's
  floorplan checks, the tile's planted floorplan fault and the routed
  pictures passed; the pictures were not committed, since the README's
  picture is of the signed-off run 4.
- The frozen top does not sign off in this run (section 4), so issue 8's
  condition of a clean-checkout SIGNOFF PASS at both levels is not met.
- The top's recovery ECO ran with the abstract that still held the tile's
  threshold implants. The trial on run 4 showed that its sign-off then
  fails the macros check (runs/leakage_recovery.rst); commit a793854 takes
  the implants out of the abstract, for the next whole run.
