====================================================================
Fifth whole run: the fourth run's build carried to sign-off at 28df782
====================================================================

1 What ran
==========

The fourth clean-checkout run (runs/make_signoff_run3.rst, sections 2 to 4)
built both levels to GDS from commit 370d799 and was stopped by the landing
during the top's timing ECO. Its build folder was still on the machine at
the start of this session. On this machine a whole run from an empty build
takes about seven and a half hours (runs/make_signoff_run3.rst, section 5),
longer than a session's six hours of work, so the fourth run's build was
carried on instead of starting again:

- The build folder was copied, and a fresh clone of commit 28df782 was
  pointed at the copy (build/ a link to it, at the same path as the fourth
  run's clone).
- Between 370d799 and 28df782 the inputs of the built stages do not change
  in content. The commits between them change make_signoff.sh, the top's
  sign-off configuration (signoff/ffe_top.toml, signoff/eco_configs.py),
  the documentation, and the folder from which the top reads the tile's
  views (FFE_TILE_VIEWS in flow/ffe_top/config.mk and top.mk):
  views/ffe_tile_frozen, whose five files were compared byte for byte
  (cmp) with the fourth run's build/ffe_tile/views and are equal. The
  Makefile gains only the frozen-views target. RTL, constraints, other
  flow settings and hook scripts are unchanged
  (``git diff --stat 370d799 28df782``).
- A clone's files are newer than a build made before it, so every file of
  the copied build was given the same time after the clone (touch), and
  make then kept the built stages, as it would have in the fourth run's own
  clone.
- The top's timing ECO folder (the flow variant fix), which the fourth run
  had left half written, is emptied by its own make rule before it runs.
- ``make signoff NUM_CORES=12`` then ran in the clone with ``env -i``, an
  empty HOME and SIGNOFF_ARGS=--record, from 19:14 (UTC) on 2026-12-21.

make kept the tile's and the top's stages up to GDS (the tile's and the
top's GDS were merged again, in 14 and 40 s; ``cmp -l`` against the
fourth run's finds 876 and 1,284 differing bytes, and the first 30 of the
top's lie in groups of six at the library's and structures' date fields;
the rest were not inspected). The steps from the top's timing ECO
on ran at 28df782. The run is therefore not one uninterrupted
``make signoff`` from an empty build: the stages to GDS come from the
fourth run of 370d799, the rest from this run of 28df782.

2 The tile
==========

The tile's branch ran on 3 threads beside the top's timing ECO. make kept
the tile's build, views and recovery ECO; its two sign-off runs ran again.

.. table:: Table 1. Tile steps of the fifth run

   ===================  =======  ==================================================
   Step                 Time     Result
   ===================  =======  ==================================================
   tile_final           14 s     kept (GDS merged again)
   tile_views           15 s     kept
   tile_signoff         1,721 s  SIGNOFF PASS ffe_tile, 27 passed: setup +39.7 ps
                                 at SS, hold +10.3 ps at FF, 12.145 mW, drop
                                 0.381%; the --record left runs/signoff.csv
                                 unchanged
   tile_eco             0 s      kept (2,869 cells swapped in the fourth run)
   tile_eco_signoff     1,708 s  SIGNOFF PASS ffe_tile_eco, 29 passed, rebuilt
                                 4 of 4 against views/ffe_tile: setup +20.0 ps,
                                 hold +10.25 ps, 11.892 mW; record unchanged
   ===================  =======  ==================================================

3 The top's timing ECO
======================

make top-fix (12 threads) took 8,271 s, against 4,247 s in the third run on
the faster machine; its first two detailed-routing iterations took about
50 and 40 minutes. Every count equals the third run's:

- Hold lists at the margin of 5 ps: shift mode 41 endpoints at FF and none
  at SS; flat timing 34 at FF and 1 at SS in func (worst -3.2 ps at SS),
  43 at FF and 1 at SS in shift (-2.9 ps).
- 81 slew misses before; repair_design put 18 buffers on 72 nets and 45
  drivers were upsized, leaving 6.
- Hold repair in the functional analysis: 35 buffers for 33 endpoints; 49
  buffers before the 43 endpoints of the other lists, none left.
- Estimated after repair: setup +10.7 ps, hold +5.0 ps.
- Detailed routing: 2,741, 792, 755, 11, 1, 1 and 0 violations; 102 new
  and 45 resized cells, 284 nets routed again.
- The flow's final report of the variant fix (6_slack.rpt): setup +6.0 ps
  and hold +18.0 ps at SS, setup +149.5 ps and hold +5.3 ps at FF.

4 The top's sign-off
====================

``make top-signoff`` (6 threads, SIGNOFF_ARGS=--record) beside the
recovery branch and the own checks gave **SIGNOFF PASS ffe_top, 30
passed** (not applicable: frozen, antenna, faults, record), the first
sign-off of the top built by ``make signoff`` from a clean checkout. Its
--record wrote the ffe_top rows of runs/signoff.csv: cell area 3,983.47
um2 (run 4's record: 4,115.26), setup +6.0 ps, hold +4.9 ps, 145.79 mW,
wire length 769,405 um. rebuilt passed 5 of 5: the committed frozen tile
views equal those of the tile built in the run. drc alone took 3,181 s.

.. table:: Table 2. ffe_top sign-off, fifth run: each figure against its limit

   ==============================  ==============  ==========================================
   Item                            Figure          Limit, and where
   ==============================  ==============  ==========================================
   setup, func, SS                 +6.0 ps         0; u_adapt/u_precompute sum[12] to
                                                   u_master entry gate (group 2, entry 5)
   hold, func, FF                  +5.3 ps         0; u_output/dec_data[89] to
                                                   u_capture/stage[377]
   hold, func, SS                  +18.0 ps        0
   hold, shift, FF                 +4.9 ps         0; u_csr/read_data[13] to
                                                   u_axi_port/s_axi_rdata[13]
   setup, shift, SS                +2,357.8 ps     0; scan_en to the slot gate's SE
   output hold, func, FF           +38.5 ps        0; dec_valid
   port skew, clk_core, SS         38.5 ps         44.45 ps (u_capture/stage[127])
   port skew, clk_core, shift SS   44.1 ps         500 ps
   clock slew, TT                  56.96 ps        60 ps (u_capture/stage[250])
   data slew, SS                   319.8 ps        320 ps (place13687/A)
   static drop, VDD and VSS        1.345%, 1.422%  2.4% (over tiles 3 and 6)
   DRC, LVS, routing               pass            0 errors
   ==============================  ==============  ==========================================

The margins are thin: setup keeps 6.0 ps, hold 4.9 ps, the SS data slew
0.2 ps, the TT clock slew 3.0 ps and the port skew 5.9 ps. The mutants
check passed with survivor 93 (u_capture.ram_read stuck at 1), the known
equivalent mutant of runs/mutants.rst.

5 The recovery branch, the hand-off and the recovered top's sign-off
====================================================================

- make top-eco (6 threads, 1,081 s): 13,491 cells swapped (SL to R 3,830,
  L to R 9,477, SL to L 184), 1,265 clock network cells kept, as in the
  second and third runs. Its own sessions on the recovered tile's views
  read setup +7.0 ps at SS and hold +9.5 ps at FF in func, and hold
  +12.0 ps at FF in shift.
- make handoff **failed** in the run, after 0 s: "build/ffe_tile/eco_views/
  ffe_tile.lef is older than the tile's 6_final.odb". The rule asks that
  the recovered tile's views be newer than its database, and the one time
  given to every file of the carried build (section 1) broke that order;
  in the fourth run's build the views were 6 to 13 minutes newer. Its
  failure is this run's, not the design's.
- The run's top-eco-signoff then started without hand-off views; it was
  stopped by hand after 536 s, so the run's summary lists it as failed
  with no verdict.
- By hand, in the clone and with the same environment: the recovered
  tile's views were touched, then ``make handoff NUM_CORES=6`` and
  ``make handoff-views`` ran (both exit 0). make handoff-views changed
  the committed views/ffe_top files (LEF and Liberty at SS, TT and FF),
  which were still the second run's; they are committed with this record.
  The tile's views (views/ffe_tile) did not change.
- ``make top-eco-signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` then gave
  **SIGNOFF PASS ffe_top_eco, 31 passed** (not applicable: antenna, faults,
  record), in 52 minutes. rebuilt passed 4 of 4 against the new
  views/ffe_top; frozen kept ports, logic, placement, clock tree, pins, pin
  order, outline and every layer M1 to M9 with 0 changes; macros passed
  with the tile's abstract. Its --record wrote the ffe_top_eco rows of
  runs/signoff.csv: setup +7.0 ps at SS, hold +9.5 ps at FF (func) and
  +12.0 ps (shift), 143.21 mW, drop 1.317% (VDD) and 1.393% (VSS); 13,491
  cells resized, none added, removed or moved, no net routed again.
- make top-eco-report (459 s) and make vt-mix on both states:

.. table:: Table 3. Vt mix and TT leakage of the standard cells (make vt-mix), fifth run

   ========  =========  =======  =====  ======  ==================
   Level     State      Cells    RVT %  SLVT %  TT leakage (uW)
   ========  =========  =======  =====  ======  ==================
   tile      frozen     21,383   80.6   5.4     18.31
   tile      recovered  21,383   94.0   0.2     4.86
   top       frozen     28,834   45.2   15.3    62.02
   top       recovered  28,834   91.4   1.4     12.80
   total     frozen     199,898  75.5   6.8     208.47
   total     recovered  199,898  93.6   0.4     51.66
   ========  =========  =======  =====  ======  ==================

The top's leakage leaves out its tiles and SRAMs; the total counts each
tile once a copy.

6 Own checks
============

Every own check of the run passed, each planted fault failed as it must
(the step passes), as the run's summary shows
(runs/excerpts/make_signoff_run5_summary.txt):

- make hier-compare on the frozen levels: the worst 100 setup and hold
  paths through the tile pins, views against flat, largest difference
  4.0 ps (shift, FF, setup), bound 10 ps; on the recovered levels 4.9 ps
  (shift, FF, setup). Its planted fault failed.
- make flat-timing on the frozen levels passed at SS and FF in both modes:
  setup +6.0 ps at SS and hold +5.3 ps at FF in func, hold +4.9 ps at FF
  in shift. The scan_in[19] path that failed the second run now meets
  hold. On the recovered levels: setup +2.6 ps at SS, hold +9.5 ps at FF
  in func, hold +6.8 ps at FF in shift.
- xcheck, scan-tile, scan-top, vt-mix (both states), clock-report, the
  tile's and top's floorplan checks and pictures-routed passed.
- make clock-report: clk_core registers of the top at 460.1 to 545.7 ps
  at SS (85.7 ps) and 289.2 to 352.7 ps at FF, the tile's at 163.5 to
  185.7 ps at SS, the eight tile clock pins within 15.6 ps at SS.
- make excerpts was run by hand after the run, in the clone: the top's
  excerpts changed (setup 6.0 ps at SS in func), the tile's did not.

Flat timing of the recovered levels keeps only 2.6 ps of setup at SS,
against 7.0 ps in the recovered top's sign-off on the recovered tile's
views. The 4.4 ps between them lies within the 4.9 ps that hier-compare
measured between the recovered views and flat timing; which paths make it
was not traced. It passes, but by little.

7 Release bars on the top
=========================

Each top configuration was run with ``--release`` in the clone, after its
record had been written, on 6 cores and into a folder of its own:

- ``signoff run signoff/ffe_top.toml -j 6 --release --out
  build/ffe_top/release_signoff`` (from 22:26 to 23:20, beside the
  recovered top's sign-off): **SIGNOFF PASS ffe_top, 31 passed**, record
  19 of 19 figures within the recorded ones
  (runs/excerpts/release_ffe_top.txt).
- ``signoff run signoff/ffe_top_eco.toml -j 6 --release --out
  build/ffe_top/release_eco_signoff`` (from 22:55 to 23:53): **SIGNOFF PASS
  ffe_top_eco, 32 passed**, record 19 of 19
  (runs/excerpts/release_ffe_top_eco.txt).

The tile's configurations passed --release in the fourth run
(runs/make_signoff_run3.rst, section 3), on the tile that this run kept and
signed off again with its records unchanged.

8 What stays open
=================

- The run is not one uninterrupted ``make signoff`` from an empty build
  (section 1), and its summary lists two failures that came from carrying
  the build (section 5): issue 9's release asks for such a run, with a
  clean summary. views/ffe_top is now committed from this run, so the next whole
  run's recovered top should pass its rebuilt check; no run has shown it.
- On this machine a whole run from an empty build is estimated at about
  seven and a half hours (the top's global route 73 minutes, detailed route
  144 minutes, timing ECO 138 minutes, then about an hour of sign-off),
  longer than a session's six hours of work.
- The top's margins are thin (Table 2), and flat timing of the recovered
  levels keeps 2.6 ps of setup at SS.
