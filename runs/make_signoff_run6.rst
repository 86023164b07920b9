=====================================================================
Sixth whole run: release 1.0, make signoff from an empty build at d8c6274
=====================================================================

1 What ran
==========

A fresh clone of commit d8c6274 was given an empty build folder: build/ a
link to a new folder outside the checkout, holding only the
Python environment of requirements.txt (build/venv, made with
``python3 -m venv`` and ``pip install -r requirements.txt``). In it,
``make signoff NUM_CORES=12`` ran with ``env -i``, an empty HOME
(PATH with the venv first, FLOW_HOME, TMPDIR, TERM and PYTHON_EXE only)
and SIGNOFF_ARGS=--release, from 00:34 (UTC) on 2026-12-22 to 07:16.

``signoff run --release`` judges every check and then the record: each
main figure must lie within 2% of runs/signoff.csv (a slack within 2% of
the period), and nothing may be open. The command refuses --record together
with --release ("CI and releases compare figures with the record"), so the
run could not write runs/signoff.csv; its figures are compared with the
rows that the fifth run recorded at 28df782 (section 6). A first start of
the same command with SIGNOFF_ARGS=--record was stopped after four minutes,
in synthesis, and the build folder was emptied again (but for build/venv)
before the run above began, so that the release bar is judged inside the
run rather than in sign-off runs of its own after it.

Nothing inside the run was done or touched by hand. Its summary
(build/signoff_all/summary.txt) is
runs/excerpts/make_signoff_run6_summary.txt, as written, and the command
and verdict lines of its four sign-off runs are in
runs/excerpts/make_signoff_run6_ffe_tile.txt, _ffe_tile_eco.txt,
_ffe_top.txt and _ffe_top_eco.txt.

2 The builds
============

The stages up to the top's clock tree ran in about 0.65 of the fourth run's
times (runs/make_signoff_run3.rst, section 4), on the same kind of machine
(15 cores, 48 GiB). The flow's own log of each stage ends with the sha1 of
its database; the tile's equals the fourth run's at every stage from
synthesis to fill, and the top's up to the clock tree.

.. table:: Table 1. Build steps of the sixth run

   =================  ========  =====================================================
   Step               Time      Result
   =================  ========  =====================================================
   tile_final         2,133 s   tile to GDS; detailed route 20.4 min; every stage's
                                database sha1 equal to the fourth run's
   tile_views         494 s     the frozen tile's views, SS, TT and FF in sessions
                                of their own
   top_route          11,591 s  top to detailed route on views/ffe_tile_frozen;
                                global route with its repair 66.5 min (73 in the
                                fourth run; repair_design 2,729 buffers, as then),
                                detailed route 113.3 min (144), violations 8,478,
                                1,184, 790, 13, 4, 4, 0 as in the fourth run
   top_final          180 s     fill, GDS merge with the tile's GDS, final report
   top_fix            7,577 s   the top's timing ECO (section 4)
   =================  ========  =====================================================

From the top's global route on, the database files' sha1 differ from the
fourth run's, while every line of the stage logs is equal (times aside).
Both routed tops, 6_final.odb of the fourth and of this run, were written
as DEF by OpenROAD (write_def) and are equal byte for byte (86,919,739
bytes); so are the timing-ECO tops (fix/6_final.odb) of the fifth run and
this one (86,776,624 bytes). What differs in the .odb files was not traced.

3 The tile
==========

The tile's branch ran beside the top's build, its sign-offs on 3 threads.

- make tile-signoff (1,271 s): **SIGNOFF PASS ffe_tile, 28 passed**
  (not applicable: frozen, macros, antenna, rebuilt, levels, faults), with
  record 18 of 18 and goals 1 of 1.
- make tile-eco (1,302 s): the recovery ECO on the frozen tile.
- make tile-eco-signoff (1,450 s): **SIGNOFF PASS ffe_tile_eco, 30
  passed** (not applicable: macros, antenna, levels, faults), rebuilt 4 of
  4 against views/ffe_tile, frozen 16 of 16, record 18 of 18.

4 The top
=========

make top-fix (12 threads, 7,577 s; 8,271 s in the fifth run) gave every
count of the third and fifth runs:

- before: setup +10.7 ps, hold -16.4 ps, 81 slew misses;
- 6 slew misses left after repair_design, 45 drivers upsized;
- 43 endpoints under the hold margin in the other analyses, 49 buffers,
  none left; after repair (estimated) setup +10.7 ps, hold +5.0 ps;
- detailed routing 2,741, 792, 755, 11, 1, 1 and 0 violations; 102 new and
  45 resized cells, 284 nets routed again.

Then the three branches of the run:

- make top-signoff (6 threads, 3,492 s): **SIGNOFF PASS ffe_top, 31
  passed** (not applicable: frozen, antenna, faults), with rebuilt 5 of 5
  (the committed frozen tile views against the tile built in the run),
  macros 11 of 11, levels 1 of 1, goals 4 of 4 and record 19 of 19: setup
  +6.0 ps at SS, hold +4.9 ps at FF, 145.79 mW, cell area 3,983.47 um2,
  wire length 769,405 um, as recorded by the fifth run.
- make top-eco (6 threads, 1,313 s), the top's leakage recovery ECO on the
  recovered tile's views.
- make handoff (203 s): the hand-off views of both recovered levels, in the
  run itself (in the fifth run this step failed on the carried build's file
  times and was run by hand).
- make top-eco-signoff (6 threads, 3,236 s): **SIGNOFF PASS ffe_top_eco,
  32 passed** (not applicable: antenna, faults), with rebuilt 4 of 4 (the committed
  views/ffe_top, written from the fifth run, against the views that this
  run's make handoff built), frozen 24 of 24, macros 11 of 11 and record
  19 of 19: setup +7.0 ps at SS, hold +9.5 ps at FF, 143.21 mW.
- make top-eco-report (532 s) and make vt-mix on the recovered levels
  (37 s).

5 Own checks
============

Every own check passed and each planted fault failed as it must (the
step passes). The output of each, times and paths aside, is equal line for
line to the fifth run's (diff of the two runs' logs in
build/signoff_all): hier_compare (frozen and recovered), xcheck, scan_top,
vt_mix (frozen and recovered), eco_report, flat_timing, clock_report,
tile_floorplan, hier_compare_fault and flat_timing on the recovered levels. So the fifth run's figures
stand for this run too (runs/make_signoff_run5.rst, sections 5 and 6):

- flat timing of the frozen levels: setup +6.0 ps at SS, hold +5.3 ps at
  FF in func and +4.9 ps in shift; of the recovered levels: setup +2.6 ps
  at SS, hold +9.5 ps (func) and +6.8 ps (shift) at FF;
- views against flat timing within 4.0 ps (frozen) and 4.9 ps (recovered);
- Vt mix: SLVT 6.8% in total at the freeze, RVT 93.6% after the recovery,
  TT leakage of the standard cells 208.47 to 51.66 uW;
- clk_core registers of the top at 460.1 to 545.7 ps at SS.

The routed pictures that pictures-routed wrote differ from the committed
ones only in the PNG files' bytes, not in any pixel (ImageMagick's compare
-metric AE gives 0 for both), so they were not committed again.

6 Figures against the record
============================

runs/signoff.csv holds 16 figures of each tile configuration and 17 of
each top configuration, recorded by the fifth run at 28df782. Each was
compared with the same figure of this run's report.json
(build/ffe_tile/signoff, build/ffe_tile/eco_signoff, build/ffe_top/signoff
and build/ffe_top/eco_signoff), allowing for the file's rounding (a
relative difference of 1e-5): none differs, in any of the four
configurations. The release bar's own record check, which allows
2%, passed on all four (18 of 18 on the tile's, 19 of 19 on the top's).

7 What stays open
=================

- Release 1.0 stands at d8c6274. The commits after it change only the
  run records, their excerpts and the documentation.
- The figures of runs/signoff.csv remain the fifth run's: a release run
  cannot record. They equal this run's (section 6).
- A whole run took 6.7 hours on this machine. On the slower machine of the
  fourth and fifth runs it is estimated at about seven and a half hours,
  more than a working session there.
- The .odb files of the top from global route on differ in their sha1 from
  the fourth run's, though their logs and DEF are equal (section 2).
- The top's margins stay thin (runs/make_signoff_run5.rst, Table 2), and
  the other open items of the README and doc/handoff.rst section 12 stand.
