===================================================
Third and fourth whole builds from a clean checkout
===================================================

1 The third run, cut off
========================

``make signoff NUM_CORES=12`` was started in a fresh clone of commit
3e142b7, with an empty build folder, ``env -i``, an empty HOME and
SIGNOFF_ARGS=--record. Commit 370d799 (the top's abstract keeps routing and
cut layers only) was pulled into the clone before the tile's views were
written. The machine was shut down while the frozen top's sign-off ran, and
the build folder and its logs were lost with it. The figures below were
copied from the logs into the session's notes while the run went on; no
file of the run is left to show them.

- ffe_tile: to GDS in 1,754 s, views in 588 s, SIGNOFF PASS ffe_tile
  (27 passed; setup +39.7 ps at SS, hold +10.3 ps at FF, 12.145 mW, equal
  to the recorded row). Recovery ECO 1,114 s, SIGNOFF PASS ffe_tile_eco
  (29 passed, rebuilt 4 of 4; setup +20.0 ps, hold +10.25 ps, 11.892 mW).
- ffe_top: to GDS in 8,432 s (global routing 66.2 minutes with 1,739 hold
  buffers, detailed routing 60.0 minutes). Its 6_final.def and netlist were
  byte for byte those of the second run: the top repeats exactly at
  12 threads.
- Timing ECO (make top-fix, 4,247 s), the first whole-run use of commits
  7366364 and 0c814d6. The hold lists held 41 endpoints in shift at FF and
  none at SS, 34 in flat func at FF and 1 at SS (u_feeder/r1_data[98]/SI,
  -3.18 ps), 43 in flat shift at FF and 1 at SS (the same, -2.87 ps).
  Repair put 35 hold buffers in the functional analysis and 49 before the
  43 endpoints of the other analyses, with none left under the margin.
  Detailed routing went 2,741, 792, 755, 11, 1, 1, 0 violations: 102 new
  and 45 resized cells, 284 nets routed again.
- Top recovery ECO: 13,491 cells swapped, as in the second run.

The fourth run (sections 2 on) repeats it from commit 370d799.

2 The fourth run
================

``make signoff NUM_CORES=12`` in a fresh clone of commit 370d799, with an
empty build folder (a link to its own folder outside the checkout),
``env -i``, an empty HOME and SIGNOFF_ARGS=--record, started at the
session's first minutes on a new machine of the same kind. Nothing was
pulled into the clone. This machine is slower than the one of the second run: the tile
took 3,215 s to GDS against 1,373 s there, partly because a CI dry run
shared its cores for the first 25 minutes. The flow's results do not
depend on that: the tile's figures equal the record (Table 1).

.. table:: Table 1. Tile steps of the fourth run (12 threads; the branch beside the top on 3)

   ===================  =======  ==================================================
   Step                 Time     Result
   ===================  =======  ==================================================
   tile_final           3,215 s  GDS
   tile_views           678 s    views of the frozen tile
   tile_signoff         1,678 s  SIGNOFF PASS ffe_tile, 27 passed: setup +39.7 ps
                                 at SS, hold +10.3 ps at FF, 12.145 mW; the
                                 --record left runs/signoff.csv unchanged
   tile_eco             1,411 s  2,869 cells swapped (SL to R 1,089, L to R
                                 1,765, SL to L 15), 1,530 port-path cells kept
   tile_eco_signoff     1,645 s  SIGNOFF PASS ffe_tile_eco, 29 passed, rebuilt
                                 4 of 4 against views/ffe_tile: setup +20.0 ps,
                                 hold +10.25 ps, 11.892 mW; record unchanged
   ===================  =======  ==================================================

3 Release bars on the tile
==========================

With both tile levels built, ``signoff run --release`` ran on each tile
configuration in the clone, on 3 cores beside the top's global routing,
each into a folder of its own:

- ``signoff run signoff/ffe_tile.toml -j 3 --release --out
  build/ffe_tile/release_signoff``: SIGNOFF PASS ffe_tile, 28 passed (the
  27 of the run and record, 18 of 18 figures within the recorded ones).
- ``signoff run signoff/ffe_tile_eco.toml -j 3 --release -D
  tile_work=build/ffe_tile --out build/ffe_tile/release_eco_signoff``:
  SIGNOFF PASS ffe_tile_eco, 30 passed.

Their verdict lines are in runs/excerpts/release_ffe_tile.txt and
release_ffe_tile_eco.txt. A release run cannot record
(``--release --record`` stops with "CI and releases compare figures with
the record; write it in a run of your own"), so a level is first recorded
by its own run and then released.

4 The top in the fourth run
===========================

The top ran on 12 threads beside the tile's branch. Its stages up to the
clock tree took about 19 minutes (placement 7.3 minutes, the clock tree
7.6), and global routing with its repair 4,375 s (73 minutes), with 2,729
buffers on 1,655 nets for slew and 1,739 hold buffers: the same counts as
in the second and third runs, whose builds this one repeats. Detailed
routing's first iteration took 44.6 minutes and ended with 8,478
violations; further iterations took them to 1,184, 790, 13, 4, 4 and 0
violations: 2 hours 24 minutes of detailed routing in all, against 60
minutes in the third run. top_final passed after 14,538 s. The flow's
final report (Table 2) gives the same setup, hold and clock spread as the
second run's record (runs/make_signoff_run2.rst, Table 2), as the repeated
repair counts above lead one to expect.

.. table:: Table 2. Flow's final report of the top, fourth run

   ======  ======  ==========  ==================================
   Corner  Check   WNS (ps)    clk_core arrival, min to max (ps)
   ======  ======  ==========  ==================================
   SS      setup   +10.7       459.8 to 544.7 (84.9 spread)
   SS      hold    +0.5
   FF      setup   +149.5      289.4 to 352.0 (62.6 spread)
   FF      hold    -16.4
   ======  ======  ==========  ==================================

The timing ECO (make top-fix) had started when this landing stopped the
run.

The fourth run therefore gives no sign-off of the top.

5 Why the run did not fit, and what changed
===========================================

A session ends at eight hours, and its work is to land within six. The
whole run took 5 hours 6 minutes on the machine of the second run. This
machine ran the same steps about twice as slowly: the tile's build and
views took 65 minutes against 31, global routing of the top 73 against
62.5 minutes, and detailed routing of the top 144 minutes against 60 in the
third run. At that speed the run of 370d799, whose steps run one after
another (the tile's build and views, the top's build, its timing ECO, its
sign-off, the hand-off, then the recovered top's sign-off), is estimated
at about nine hours, scaling the steps that this run did not reach from
the second and third runs.

Commit b7dd75c shortens the critical path without changing any build
result:

- The top is built on the frozen tile's views committed in
  views/ffe_tile_frozen (make frozen-views), beside the tile's own build.
  Its final stage, which streams the tile's GDS into its own, waits for the
  tile's build. The top's sign-off compares the committed views with the
  views of the tile just built ([[rebuilt]] in signoff/ffe_top.toml); on
  the fourth run's tile, ``signoff run signoff/ffe_top.toml --only
  rebuilt`` passed 5 of 5 (LEF, three Liberty views and the insertion
  delay).
- After the top's timing ECO, three branches run side by side: the frozen
  top's sign-off; the top's recovery ECO, the hand-off and the recovered
  top's sign-off with the checks that read the recovered levels; and the
  own checks on the frozen levels.

The tile's build and views (65 minutes here) and one top sign-off run
(35 minutes in the second run, about twice that here) leave the critical
path. The control flow was tried with a stub in place of make (order,
waits, and the exit status when a step fails); no whole run of it has been
made. The estimate is about four and a half hours on the machine of the
second and third runs and about seven and a half on this one: the top's
build, its timing ECO and its sign-off remain in line, and detailed
routing alone took 2 hours 24 minutes here.
