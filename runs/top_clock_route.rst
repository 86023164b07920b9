============================
Top clock through routing
============================

1 The released tree through routing
===================================

The top of release 1.0 was built again from its own sources (commit
9d124c0, the flow of d8c6274) in a build folder of its own, at 12 threads:
synthesis to global route in one make run, then detailed route and the final
report. Global route gave the release's counts (2,729 slew buffers, 1,739
hold buffers), and the final report the release's 84.9 ps of register skew
at SS. Its timing ECO was stopped before the end, so the figures after the
ECO in Table 1 are those of the fifth and sixth runs, which the release's
clock report printed (runs/make_signoff_run6.rst, section 5).

Table 1 gives make clock-stages on the stages of that build, each with the
parasitics that the stage has: placement estimates with the clock wires at
M5's RC after the tree, global-route estimates after global route, the
flow's extraction after detailed route. Register figures are the top's
clk_core registers (2,803), tile pins carry the tile's insertion delay of the
frozen views (148.2 ps at SS, 97.5 ps at FF).

.. table:: Table 1. Release 1.0 top by stage (ps)

   ================  ======  ===========  ========  =====  ===============  =====
   Stage             Corner  Registers    Mean      Skew   Tile pins        SRAM
                             min to max                                     lead
   ================  ======  ===========  ========  =====  ===============  =====
   tree              SS      482.9-512.6  496.4     29.7   486.6 to 487.2   50.0
                     FF      286.3-321.9  306.0     35.7   300.9 to 301.5   33.2
   global route      SS      475.7-544.8  501.4     69.0   492.0 to 498.2   50.0
                     FF      290.6-349.6  308.7     59.1   303.8 to 309.4   33.2
   detailed route    SS      459.8-544.7  504.9     84.9   483.8 to 499.3   69.5
                     FF      289.4-352.0  314.1     62.6   299.4 to 311.0   45.1
   timing ECO        SS      460.1-545.7  504.0     85.7   483.9 to 499.5   68.8
   (sixth run)       FF      289.2-352.7  313.4     63.5   299.4 to 311.1   44.5
   ================  ======  ===========  ========  =====  ===============  =====

2 Cause
=======

The trunk's 133 heads (taps, clock gates with one tree, and the buffers at
the tile and SRAM pins) are balanced by flow/ffe_top/cts.tcl on wires
estimated from placement with M5's RC and no coupling. Each head was
measured again on the routed database of Table 1 (the head's mean register
arrival at SS, the heads' median moved by 6.8 ps at global route and 5.8 ps
after detailed route). The heads that moved most are these:

- The gated branches of the west strip (the broadcast gate, the sample-sum
  gate and the master entry gates of the adaptation unit, and the staging
  gate's tap there) read 26 to 34 ps later after detailed routing than after
  the tree, but only 3 to 12 ps later with global-route parasitics. The west
  strip holds R1, R2, the adaptation unit and the broadcast register beside
  289 sample pins, and its clock nets are routed among its densest signal
  wires.
- The capture staging gate's taps in the north-west read 18 to 25 ps
  earlier after detailed routing.
- Two staging taps, one in the west strip and one in the channel between
  tile columns 2 and 3, read 38 and 21 ps later already at global route.

None of these is a repair buffer on a clock net or a change of the timing
ECO: the ECO left the skew within 0.8 ps of the routed database's. The
routed skew comes from balancing on an estimate that neither global route
nor extraction confirms, and it grows at each step that brings the wires
closer to their final shape.

3 Changes
=========

Both heads' balances of the tree step are repeated on the wires that the
heads have by then (specification, section 6.3):

- flow/ffe_top/route_balance.tcl, in a session of its own after the tree,
  routes globally, measures the heads with global-route parasitics and makes
  up to four rounds against the heads' median at SS: an early head gets a
  BUFx4, a late one loses the highest delay buffer of the balance above it
  that serves only late heads. Its database replaces 4_cts.odb. The same
  rounds run inside the flow's global route step stopped that step's repair
  with EST-0104 (inconsistent parasitics state), in both orders that were
  tried.
- flow/ffe_top/clock_eco.tcl, after the final report, makes the same rounds
  on the extracted routed database (make top-clock, flow variant clock), and
  routes and extracts only the nets that it changed. The timing ECO reads its
  result.
- Hold repair after the tree and at global route may use the kit's delay cell
  HB4xp67 (cts.tcl, global_route.tcl). 1,209 of the tree step's 1,718 hold
  buffers in release 1.0 were strings of about four BUFx2 on the sample
  inputs.
- Hold repair at global route keeps 10 ps in hand instead of 20 ps.

4 Runs
======

Every run below started from the placement of the build of section 1, with
the flow of the working tree at each stage named.

.. table:: Table 2. Runs at global route

   ====  =======================================  =========  ==========  ========  ======  ========
   Run   Change                                   Hold bufs  Hold bufs   Skew SS   Setup   Overflow
                                                  tree       global      at GR     at GR
                                                             route       (ps)      (ps)
   ====  =======================================  =========  ==========  ========  ======  ========
   1.0   release 1.0                              1,718      1,739       69.0      +7.8    0
   E2    route balance, margin 10 ps              1,718      719         63.7      +1.8    0
   E3    delay cells after the tree               729        -           -         -       -
   E4    route balance, delay cells, margin       729        213         53.2      +10.0   0
         10 ps
   ====  =======================================  =========  ==========  ========  ======  ========

E1, the route balance with the release's 20 ps margin, was stopped during
its hold repair. In its balance session the skew over registers and tile
pins fell from 69.0 to 42.1 ps on release 1.0's tree, and in E4's from 53.7
to 39.0 ps, each measured on that session's own global routes. The flow's
global route then routes the whole design again with about 2,700 slew
buffers added, and the heads move once more: at E4's global route they
spread from 471.9 to 523.6 ps at SS. The latest are again gated branches of
the west strip and the earliest taps of the staging gate, so the balance at
global route alone does not hold.

5 Tile ports of release 1.0
===========================

make tile-ports ran on release 1.0's routed top of section 1 (before its
timing ECO, flow extraction, the frozen tile views). Table 3 gives each
group's worst figure over the eight tiles, counted from the tile clock pin's
arrival plus the views' insertion delay. Inputs give the latest arrival at
SS against 550 ps and the earliest at FF against 20 ps; outputs give the
latest arrival that the top allows at the pin at SS against 339 ps and the
earliest at FF against 0 ps. The two-cycle groups are judged against two
cycles.

.. table:: Table 3. Tile pin groups on release 1.0's routed top (ps)

   ==========  ======  ===============  ========  ===============  ========
   Group       Pins    SS figure        Misses    FF figure        Misses
   ==========  ======  ===============  ========  ===============  ========
   smp_data    672     660.9 (tile 3)   5         19.3 (tile 6)    1
   smp_valid   8       534.9            0         40.9             0
   tbl_data    2,016   810.6, 2 cycles  0         38.3             0
   tbl_load    8       627.7 (tile 3)   1         25.9             0
   slot_sel    24      639.7 (tile 3)   5         47.4             0
   soft_load   8       636.4 (tile 7)   2         41.3             0
   thr_data    336     665.1 (tile 7)   77        26.5             0
   rst_core_n  8       485.0            0         114.3            0
   scan_in     16      false path       -         24.6             0
   dec_data    96      578.0            0         21.4 (tile 6)    35
   dec_valid   8       565.7            0         22.1 (tile 7)    3
   soft_data   112     1,142.8          0         -65.1            0
   soft_dec    16      1,143.7          0         -76.8            0
   scan_out    16      224.4 (tile 6)   13        -49.6            0
   ==========  ======  ===============  ========  ===============  ========

Four tile clock pins (tiles 2, 3, 6 and 7) lay more than 12 ps from the
top's register mean at SS. The far single-cycle inputs come from the west
strip (the feeder's window, the csr's thresholds and the adaptation unit's
select and load) and cross up to 300 um to tiles 3 and 7. The top's repair
times them against the tile's views, whose input checks need only the
tile's own short input paths, so it sees no miss. scan_out is timed in this
mode against half a period at the top's scan_out ports. dec_data and
dec_valid need the tile's outputs held 21 to 22 ps at FF because R8 is
clocked later than the tiles' flops. Closing these needs the top's flow to
time the tile pins against the budgets themselves, for example with views
for the flow's repair whose input checks and output arcs are set from the
550 ps, 20 ps and 0 ps budgets and the insertion delay, while sign-off keeps
the tile's real views. That was not tried. Run E4 at global route still
misses the same six groups at SS (thr_data 698.7 ps into tile 3).

6 Run E4 after detailed routing
===============================

E4 was routed by the flow (detailed route 49.4 minutes at 12 threads, seven
iterations from 8,776 to 0 violations) and its final report extracted. The
flow's report read setup +4.1 ps at SS and hold -11.8 ps at SS and -7.5 ps
at FF (TNS -148.6 ps), before any ECO. Table 4 gives make clock-stages on its
stages. The route balance and global-route rows use that session's and the
flow's global routes, the last row the flow's extraction.

.. table:: Table 4. Run E4 by stage (ps)

   ================  ======  ===========  ========  =====  ===============  =====
   Stage             Corner  Registers    Mean      Skew   Tile pins        SRAM
                             min to max                                     lead
   ================  ======  ===========  ========  =====  ===============  =====
   tree              SS      482.9-512.6  496.4     29.7   486.6 to 487.2   50.0
                     FF      286.3-321.9  306.0     35.7   300.9 to 301.5   33.2
   route balance     SS      485.2-524.2  504.4     39.0   490.8 to 497.3   52.9
                     FF      289.3-332.7  311.3     43.4   302.0 to 308.5   35.7
   global route      SS      471.1-524.3  504.0     53.2   490.4 to 498.4   52.6
                     FF      289.0-331.6  311.0     42.7   302.2 to 309.7   35.5
   detailed route    SS      460.3-535.9  504.7     75.6   484.1 to 504.2   66.0
                     FF      285.2-339.5  314.0     54.4   298.7 to 314.3   42.7
   ================  ======  ===========  ========  =====  ===============  =====

Against release 1.0 (Table 1) the skew after detailed routing fell from 84.9
to 75.6 ps at SS and from 62.6 to 54.4 ps at FF, and the mean stayed within
0.2 ps. The same heads as in release 1.0 moved: after detailed routing the
sample-sum gate's taps and the master entry gates of the west strip read
529 to 535 ps at SS, and five staging taps 461 to 472 ps.

The clock ECO (make top-clock) measured 27 heads more than 12 ps early and
37 more than 12 ps late against the heads' median of 494.8 ps at SS, and
added 27 delay buffers and took out 18. Its detailed route of the changed
nets took about as long as a whole iteration of the flow's router over the
design (35 minutes to its third iteration) and stopped there with DRT-1231
at u_capture/later[252]/D, beside a new buffer. The retry could not find
the pin, because the log gives the name with the database's escapes and the
lookup removed them (fixed in eco_route.tcl, shared with the timing ECO). The
clock ECO was started again with one round at commit 6e0382f. It stopped at
the same pin after 35 minutes, and this time its retry found the pin,
destroyed that net's wires and started the router again
("clock_eco: DRT-1231 at u_capture/later[252]$_SDFF_PN0_/D; their nets'
wires destroyed, routing again"). The landing stopped it there, so its
result, the timing ECO and the sign-off of E4 were not reached.

7 Trials on E4 without routing
==============================

Two changes to the ECOs were tried on E4's routed database (its flow's
6_final.odb and 6_final.spef, before any ECO), each in a session that stops
before any cell is placed or routed (ECO_DRY_RUN=1) and writes nothing. They
give the ECOs' own estimates, not routed figures.

Clock ECO by whole buffers (commit 0212524). Measured on E4's extraction,
the registers below any one head lie within a few ps of each other (the
widest, clock_gated_3_tap_1_0 with 132 registers, 481.6 to 494.5 ps at SS),
while the heads spread from 460.9 to 534.8 ps. clock_eco.tcl now gives each
head the whole number of BUFx4 (25 ps each at SS, config.mk) that brings it
nearest a target, as a chain at the highest knob whose heads all want one,
and takes out as many balance buffers above a late head as it needs where
all heads below them are late. The target is chosen within 8 ps of release
1.0's insertion delay (504.0 ps at SS) where the heads' predicted arrivals
spread least. On E4 it chose 500.5 ps and predicted the heads from 488.2 to
512.2 ps (24.0 ps), with 38 early and 21 late heads, 38 buffers added and 7
taken out. The prediction counts every balance buffer above a late head as
removable, whether or not it is shared with heads that are not late.

Timing ECO against the tile's budgets (commit 0212524). budget_view.py
writes the tile's slow and fast views for the top's repair with every
input's setup or hold and every output's clock-to-output time no easier
than the tile's port budgets (550 and 20 ps in, 339 and 0 ps out, counted
from the tile's insertion delay of its views, with the SDC's 27 and 8 ps of
uncertainty given back); the scan pins keep the view's figures. With them,
and with margins of 16 ps (setup) and 13 ps (hold) and a design-wide max
transition of 288 ps, the ECO's repair on E4 read:

.. table:: Table 5. Timing ECO on E4's routed top, trial without routing

   ===============================================  ==============  ==============
   Figure                                           Before repair   After repair
   ===============================================  ==============  ==============
   setup WNS on the budget views                    -197.5 ps       +16.5 ps
   hold WNS on the budget views                     -29.6 ps        +13.0 ps
   slew misses against 288 ps                       30              3
   worst tile pin group on the budgets              thr_data        tbl_data
                                                    -112.6 ps [#]_  +13.0 ps
   cells resized (246 larger, 335 other Vt)         \-              581
   new cells (slew and hold buffers)                \-              330
   ===============================================  ==============  ==============

.. [#] after a first trial whose budgets also held scan_out, where the
   repair spent its passes on the scan_out ports (-145.3 ps) and left
   thr_data at -112.6 ps; before any repair E4's worst budget path was
   -197.5 ps.

Three faults of the ECO showed in these trials and were mended before any
routed run: hold repair with -setup_margin 0 took the worst setup path from
+16.3 to +8.4 ps (it now keeps the setup margin); repair_timing left
u_feeder/r1_data[98]/SI at +3.0 ps against 13 (RSZ-0064), and two delay
buffers before it gave only 4.3 ps, since the first took a 16 fF load off
the path (the session's endpoints under the margin now get delay buffers in
up to three passes); and the buffer names of a second insertion pass would
have repeated the first's.

8 Seventh whole run, to the timing ECO
======================================

The seventh whole run was started as the record build of release 1.1: a
fresh clone of 7b61a90 with an empty build folder (build_r1 outside the
checkout, holding only build/venv), ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` with ``env -i`` and an empty HOME, from 20:23 (UTC)
on 2026-12-22. Commit 0212524 (section 7) was merged into the clone at
20:38, while the top's global route ran; it changes only the clock ECO's and
the timing ECO's scripts and their make rules, which no step before
top_clock reads.

- The tile's branch: tile_final 1,195 s, tile_views 366 s, tile_signoff
  758 s (SIGNOFF PASS ffe_tile, 26 passed), tile_eco 797 s,
  tile_eco_signoff 775 s (SIGNOFF PASS ffe_tile_eco, 28 passed). Their
  --record left runs/signoff.csv unchanged: every tile figure equals release
  1.0's.
- top_route 5,140 s (release 1.0 on this kind of machine: 5,078 s), with
  729 hold buffers after the tree and 213 at global route, no overflow;
  top_final 115 s. The routed top gave E4's final report to the digit
  (setup +4.1 ps, hold -11.8 ps at SS and -7.5 ps at FF, TNS -148.6 ps),
  and the clock ECO made E4's trial decisions exactly (target 500.5 ps, 38
  buffers added, 7 taken out), so this run's routed top is E4's.
- top_clock failed after 4,760 s. Its detailed route hit DRT-1231 at
  u_capture/later[252]/D in its third iteration (about 35 minutes in), as
  both of E4's attempts had; the retry destroyed that net's wires and routed
  again from the start (iterations of 16, 16 and 5 minutes, 1,387, 1,292
  and 1,288 violations) and ended with 644 violations, which clock_eco.tcl
  refuses (CLOCK ECO FAIL). The step top_fix then started the clock ECO
  again, since its database was missing, and the run was stopped there
  (23:16). The failed attempt's DRC report was removed by that restart,
  so the violations' kinds and places are not known.

The timing ECO was then run by hand in the same build on the routed top
without the clock ECO (make top-fix NUM_CORES=12 with FFE_TOP_CLOCK set to
the base variant's results), so that the ECO's changes of section 7 are
seen on a routed database. This is not a build of any commit's flow, since
the commit's flow reads the clock ECO's database: its figures are measured
results, not a record.

Table 6 gives make tile-ports on this run's routed top before any ECO
(base/6_final with its extraction), the same database as E4's.

.. table:: Table 6. Tile ports of the seventh run before its timing ECO (ps)

   ==========  ======  ==========  ======  ==========  ======  ==========================
   Group       SS      SS budget   FF      FF budget   Misses  Worst pin (SS; FF)
               figure              figure
   ==========  ======  ==========  ======  ==========  ======  ==========================
   smp_data    609.2   550         14.6    20          10; 6   u_tile3/smp_data[5];
                                                               u_tile6/smp_data[16]
   tbl_load    634.9   550         24.4    20          2; 0    u_tile3/tbl_load
   slot_sel    741.2   550         44.4    20          7; 0    u_tile3/slot_sel[0]
   soft_load   635.1   550         37.9    20          2; 0    u_tile7/soft_load
   thr_data    684.9   550         34.2    20          88; 0   u_tile7/thr_data[16]
   scan_in     \-      550         18.4    20          -; 1    u_tile0/scan_in[1]
   dec_data    541.3   339         20.6    0           0; 29   u_tile3/dec_data[0]
   dec_valid   528.4   339         12.4    0           0; 2    u_tile3/dec_valid
   scan_out    218.1   339         -50.5   0           13; 0   u_tile6/scan_out[1]
   ==========  ======  ==========  ======  ==========  ======  ==========================

An input's figure is its latest (SS) or earliest (FF) arrival after the
tile's reference, an output's its required time; the groups that meet at
both corners (smp_valid, tbl_data, rst_core_n, soft_data, soft_dec) are
left out. Four tile clock pins (tiles 2, 3, 6 and 7) lie more than 12 ps
from the registers' mean. Against release 1.0's routed top (section 5)
slot_sel is 101.5 ps later and thr_data 19.8 ps later, smp_data 51.7 ps
earlier.

The timing ECO on that top (runs/excerpts/run7_timing_eco.txt) ran its
hold lists with the 13 ps margin (213 endpoints of the top under it in
flat timing and the shift mode), wrote the budget views, and repaired:
setup WNS on the budget views from -197.5 to -13.7 ps estimated (RSZ-0062,
not all repaired; at 3 threads on E4 the same repair had ended at +16.5
ps), hold WNS from -29.6 to +13.0 ps, 30 slew misses against 288 ps to 3;
839 cells resized (417 larger, 422 to another Vt), 415 hold buffers from
repair_timing, 313 from the lists and 1 in a second pass. Its detailed
route went from 6,988 to 902 violations in two iterations and then
stopped with DRT-1231 at u_capture/later[252]/D, the pin of the clock ECO's
failures, in its third. The retry destroyed that net's wires and routed
again: 7,830, 1,744, 1,655, 863, then 843 and 842 violations for the rest
of its 64 iterations, which ended at 01:00 with 842 (TIMING ECO FAIL). The
violations are 662 metal spacing, 77 cut spacing, 54 shorts and 49
end-of-line, 723 of them on M1 and M2, 562 naming VDD or VSS, and 504
lie in the west strip (x below 60 um). So no routed top of release 1.1's flow
exists after its ECOs, and no sign-off of it was run.

Stage times of this run (12 threads, beside the tile's branch, the CI
check and the trials above): synthesis to placement 4 minutes, tree 3 min,
route balance 4 min, global route 26.3 min, detailed route 48.2 min,
top_route 5,140 s in all (release 1.0 on this kind of machine: 5,078 s);
the clock ECO 79 min until it failed; the timing ECO 103 min until it
failed (hold lists 9 min, then its session with the repair and two detailed
routes, about 40 and 47 min). Release 1.0's timing ECO, whose detailed route went from 2,741
violations to 0, took 2,760 s in all.

Table 7 gives the hold cells by stage.

.. table:: Table 7. Hold cells of the top by repair stage

   ===================  ===========  ==================================
   Stage                Release 1.0  Seventh run (flow of f3d8e5b)
   ===================  ===========  ==================================
   after the tree       1,718        729 (HB4xp67 allowed)
   global route         1,739        213 (10 ps margin)
   timing ECO           49           729 (13 ps margin; not routed)
   total                3,506        1,671
   ===================  ===========  ==================================

The TT power of the routed top before any ECO (make top-power, OpenSTA's
default activity, both databases before their timing ECO): clock network
8.720 mW against release 1.0's 8.742 mW, combinational cells 43.693 against
47.130 mW, registers 9.048 against 8.982 mW, total with the SRAMs 80.485
against 83.877 mW. Sign-off's power_mw of release 1.1 does not exist.

9 Open after the seventh run's first ECOs
=========================================

- Neither ECO of release 1.1's flow has routed on this top. Every ECO
  detailed route on it (the clock ECO three times, the timing ECO once)
  stopped with DRT-1231 at u_capture/later[252]/D in its third iteration,
  while its violations were falling (743 to 648, 6,988 to 902). Each retry,
  which destroys that net's wires and routes the whole design again, ended
  with violations (644 and 842, the timing ECO's mostly M1 and M2 spacing
  to VDD and VSS in the west strip); the timing ECO's count stood at 842
  or 843 for its last 60 iterations (the clock ECO's log was not kept). So
  the flow of f3d8e5b stops at top_fix, and release 1.0 (d8c6274) is the
  last flow that completes. Not tried yet: finding why that pin loses its
  access (the same pin with different edits suggests the ECO's own pin
  access, not a new neighbour), its net's wires destroyed before the first
  attempt rather than after it, padding around new cells, a smaller ECO
  (release 1.0's, with 102 new and 45 resized cells, routed from 2,741 to 0
  violations; this one changed about 1,580 cells), and keeping each failed
  attempt's DRC report. The flop u_capture/later[252] stands at (12.8,
  219.0) um in the west strip, its right edge 0.02 um from an M7 VSS strap
  whose via stack to M8 (14.2 to 14.5 um by 218.1 to 220.1 um) lies beside
  it, under the M9 straps (a database query of the routed top, not a cause
  shown).
- A detailed route of the seventh run's routed top with no edit at all
  (remove_fillers, an empty incremental global route, then detailed_route
  as the ECOs call it, 12 threads, three iterations) read 637 violations
  after each of its first two iterations and stopped with the same DRT-1231
  at u_capture/later[252]/D in its third. So the error and the first
  violations come from routing this database again, not from any ECO's
  edits.
- The clock ECO's own cost: its detailed route takes 16 minutes an
  iteration over the whole design for its first two iterations.
- A balance that needs no routing after detailed routing: the heads'
  shift from global route to detailed route repeats from run to run (E4
  and this run gave the same routed top), so the route balance could aim
  each head at the target less its measured shift, from a table that a
  script writes from a routed run. Not tried.
- A round of the balance takes out only delay buffers whose heads are all
  late, so a late head whose only delay buffers are shared with heads that
  are not late stays late; the clock ECO's prediction (section 7) counts
  every balance buffer above a late head and is optimistic there.
- Every ECO costs a detailed route whose first iterations cover the whole
  design, however few cells changed.
- Balancing at global route did not hold through the flow's own global route
  (39.0 ps in the balance session, 53.2 ps after the flow's route).
- The tile port contract (sections 5 and 8).
- The route balance, the tree step's balance and clock_eco.tcl repeat some
  of each other's lines (duplicates: the early-head climb in cts.tcl and
  clock_heads.tcl); cts.tcl was kept as E4 ran it.

10 ECOs routed from the guides
==============================

Sign-off's notes on ECOs ('signoff help closing', ASAP7 at 20,000 cells and
more) give the way out of section 9's DRT-1231: destroy the wires of the
nets that the error names and route again, or destroy every wire and keep
the guides. The first had failed twice here (644 and 842 violations), so
commit 3658b3b takes the second: before the ECO's detailed route,
flow/scripts/eco_route.tcl destroys the wires of every signal net and the
router starts from the guides that the routed database keeps (303,163) and
that global_route -end_incremental gives the changed nets. The same
detailed_route call as before then routes the whole design, as the flow's
own detailed route does after global route. ECO_ROUTE_FROM=wires keeps the
old behaviour.

Both ECOs were run in the seventh run's build (its clone taken to 3658b3b,
``make top-fix NUM_CORES=12 FFE_TOP_CLOCK_ECO=1``, ``env -i``, empty HOME),
from its routed top of section 8:

- top_clock, 02:48 to 03:44 (UTC, 2026-12-23), 56 min: the clock ECO made
  section 8's decisions (target 500.5 ps, 38 delay buffers added, 7 taken
  out), destroyed the wires of 26,953 nets, and routed clean: 9,047, 1,025,
  726, 12, 1, 1 and 0 violations, 53.0 minutes at 12 threads (peak 26.8
  GB). Heads after the round, on its extraction: 487.1 to 523.2 ps at SS
  (36.1 ps) against the predicted 488.2 to 512.2 ps. The latest head,
  clock_gated_0_tap_2_1 (523.8 ps before, 523.2 after), has only the
  balance buffers clock_branch_delay_47 and clock_branch_delay_2 on its
  path (a sign-off path report), ahead of the clock gate u_broadcast_gate
  that feeds the other gated heads too, and the round left it late.
- top_fix, 03:44 to 04:49, 64 min: hold lists 10 min (180 endpoints under
  13 ps in the shift mode at FF, 163 and 183 in flat timing), then the
  timing ECO: setup on the budget views from -168.2 to +12.9 ps estimated,
  hold from -23.5 to +13.0 ps, 30 slew misses to 3; 499 cells resized (219
  larger, 280 to another Vt), 12 slew buffers, 942 hold buffers (33 from
  repair_timing, the rest before the listed endpoints); the wires of 25,961
  nets destroyed, then 8,953, 999, 696, 13, 1, 1 and 0 violations in 50.2
  minutes (peak 27.5 GB). The ECO's own count: 954 new and 101 resized
  cells.

So both ECOs of release 1.1's flow route on this top, at about the time of
the flow's own detailed route each. Commit 5b3de94 puts the clock ECO back
in the flow (FFE_TOP_CLOCK_ECO ?= 1).

Table 8 gives make clock-stages on that build, each stage with its own
parasitics (the tree with placement estimates and the clock wires at M5's
RC, the two global-route stages with global routes, the rest with the
flow's extraction), one tool for every row (OpenSTA in openroad, SS and FF
views).

.. table:: Table 8. clk_core through the stages of one build, seventh run's top with both ECOs (ps)

   ==============  ======  ========  =========  ========  =====  ============  =====
   Stage           Corner  Reg. min  Reg. mean  Reg. max  Skew   Tile pins     SRAM
   ==============  ======  ========  =========  ========  =====  ============  =====
   tree            SS      482.9     496.4      512.6     29.7   486.6-487.2   446.4
   route balance   SS      485.2     504.4      524.2     39.0   490.8-497.3   451.5
   global route    SS      471.1     504.0      524.3     53.2   490.4-498.4   451.4
   detailed route  SS      460.3     504.7      535.9     75.6   484.1-504.2   438.7
   clock ECO       SS      484.2     502.4      524.9     40.7   502.4-511.6   446.7
   timing ECO      SS      484.6     502.7      531.7     47.1   504.0-512.0   448.2
   tree            FF      286.3     306.0      321.9     35.7   300.9-301.5   272.8
   route balance   FF      289.3     311.3      332.7     43.4   302.0-308.5   275.6
   global route    FF      289.0     311.0      331.6     42.7   302.2-309.7   275.5
   detailed route  FF      285.2     314.0      339.5     54.4   298.7-314.3   271.3
   clock ECO       FF      285.3     312.7      330.3     45.0   312.7-315.2   275.9
   timing ECO      FF      285.2     313.1      333.9     48.7   312.9-315.4   277.0
   ==============  ======  ========  =========  ========  =====  ============  =====

The clock ECO took the routed skew at SS from 75.6 to 40.7 ps. The timing
ECO, which routes the clock nets again from their guides, moved it to 47.1
ps: its latest register (531.7 ps) hangs below clock_gated_0_tap_2_1. The
insertion delay to the register mean stays within 2 ps of release 1.0's
504.0 ps at SS and 313.4 ps at FF, so the clock interface is unchanged. The
SRAM clock pins lead the register mean by 54.5 ps at SS and 36.1 ps at FF
after the timing ECO (designed: 50 ps at SS).

Sign-off of that top (``make top-signoff NUM_CORES=10 FFE_TOP_CLOCK_ECO=1``,
a plain run without --record, runs/excerpts/run7_eco_guides.txt): SIGNOFF
FAIL ffe_top, 28 passed, failed electrical and record.

- electrical: u_tile5/smp_data[32] 212.2 ps of slew at SS in both modes,
  against the tile pin's 200 ps (169.3 ps at TT). The timing ECO had
  repaired against the pin's own 200 ps on estimated wires.
- record: cell area 3,675.8 um2 against release 1.0's recorded 3,983.5
  um2 (allowed 79.7); the record of a new top, which a --record run would
  write, and the only record item that moved out of its allowance.
- slack (passed): setup +16.3 ps (output setup, u_tile7/scan_out[0] to
  the port scan_out[14]; register setup +19.8 ps), hold +5.2 ps at FF in
  both modes, u_adapt/u_master/group_gen[1].entry_gen[2].value[8] to
  u_adapt/tbl_data[112]/D. That path read +13.2 ps on the clock ECO's top
  before the timing ECO (hold_endpoints.tcl at a 40 ps margin): routed again,
  its capture clock below clock_gated_0_tap_2_1 arrives 5.8 ps later at FF.
- clocks (passed): TT clock slew 30.2 ps (release 1.0: 56.96 ps), port
  register skew at SS 15.0 ps of 44.45 ps (release 1.0: 38.5 ps).
- power 145.1 mW (release 1.0: 145.79 mW), wire length 770,220 um
  (769,405 um).

make tile-ports on that top: every single-cycle input group within its
budget at both corners (the smallest slacks at SS: thr_data +0.4 ps,
slot_sel +4.4 ps, smp_data +22.8 ps, tbl_load +23.7 ps; at FF: scan_in
+7.5 ps, smp_data +15.5 ps), every output within its hold budget, all
eight tile clock pins within 12 ps of the register mean. The one miss is
scan_out at SS, a required time of 193.7 ps against its 339 ps (13 pins,
tile 6 the worst), as before the ECO (218.1 ps); the budget views leave the
scan pins as they are (section 7).

make top-power at TT with OpenSTA's default activity: clock network 8.720
mW on the routed top, 8.774 mW after the clock ECO and 8.775 mW after the
timing ECO (release 1.0 before its ECO: 8.742 mW); combinational cells
44.316 mW (47.130), registers 8.970 mW (8.982), total with the SRAMs
81.085 mW (83.877). The clock ECO's 38 delay buffers add 0.054 mW.

Hold cells by stage (Table 7's stages): 729 after the tree, 213 at global
route, 942 in the timing ECO, 1,884 in all against release 1.0's 3,506
(53.7%; the target is half).

Two changes followed from that sign-off (commit 3ad532a):

- budget_view.py lowers each pin's max_transition by a tenth in the budget
  views (180 ps for the tile's 200 ps), as the ECO's design-wide 288 ps
  does for the cells' 320 ps.
- The timing ECO's route kept the clock nets' wires (signal type CLOCK,
  1,125 nets), so that the clock ECO's extracted tree, on which the ECO
  judged hold, would stand. It did not route: after its first iteration
  the router read 56,322 violations and stopped with DRT-0206
  (checkConnectivity) on clock nets whose pins it had not reached
  (clock_branch_delay_286_net and others), so commit 8f49e06 takes that
  part out again. The timing ECO routes the clock nets from their guides.

The timing ECO was then run again on the same clock-ECO top with commit
8f49e06's flow (the budget views' slew limits lowered by a tenth; the clock
nets routed from their guides), in a copy of the build, 06:03 to 07:19, 76
min (its detailed route 58.4 min: 8,938, 1,065, 664, 8 and 0 violations).
Its estimate: setup +10.0 ps on the budget views (RSZ-0062), hold +13.0 ps,
42 slew misses to 2 with 26 slew buffers; 496 cells resized (217 larger,
279 to another Vt), 942 hold buffers again. Its plain sign-off (``make
top-signoff NUM_CORES=12``, runs/excerpts/run7_eco_guides.txt, second part):

- SIGNOFF FAIL ffe_top, 29 passed; failed: record alone (cell area 3,676.3
  um2 against release 1.0's recorded 3,983.5 um2). Every other check of
  the configuration passed, electrical among them (the worst tile pin
  u_tile6/smp_data[17] at 185.3 ps of 200 ps at SS).
- Setup +16.5 ps (output setup, u_tile7/scan_out[0] to the port
  scan_out[14]; register setup +19.9 ps), hold +5.5 ps at FF in the shift
  mode (u_adapt/tbl_data[240] to u_axi_port/s_axi_rdata[0]/SI) and +8.9 ps
  in the functional mode (u_capture/ram_enable[2] to the SRAM's ce_in).
  That SI pin read +14.2 ps on the clock-ECO top before the ECO
  (hold_endpoints.tcl at a 40 ps margin), just above the 13 ps margin, so
  no list named it; like tbl_data[112]/D in the first ECO (+13.2 to +5.2
  ps), it lost 8.7 ps by sign-off.
- TT clock slew 33.5 ps, port register skew at SS 16.0 ps; power 145.09
  mW; wire length 769,740 um.
- make clock-report: clk_core registers 484.6 to 527.9 ps at SS (43.3 ps,
  mean 502.7 ps), 285.2 to 330.8 ps at FF (45.6 ps, mean 312.9 ps); SRAM
  pins 448.3 ps at SS (54.4 ps ahead of the mean) and 277.0 ps at FF.
- make tile-ports: slot_sel (551.8 ps, 1 pin) and thr_data (553.8 ps, 2
  pins) miss 550 ps at SS by 1.8 and 3.8 ps, and scan_out its 339 ps as
  before (193.3 ps); every group meets at FF, and the tile clock pins lie
  within 12 ps of the register mean. The ECO had reached only +10.0 ps of
  its 16 ps setup margin on the budget views.

So the same clock-ECO top, routed again, gives the register skew within
about 4 ps (47.1 and 43.3 ps at SS) and the worst hold within 0.3 ps, on
another endpoint; the routing from the guides moves each result by a few ps
either way.

11 Open
=======

- Release 1.1 is not made: the top of section 10 fails only its record
  check, which a --record run writes, but its hold (+5.5 ps at FF) is short
  of the 10 ps target, and no record or release run of release 1.1 exists.
- Hold after the timing ECO: endpoints just above the 13 ps margin before
  the ECO lost 8 to 9 ps by sign-off (tbl_data[112]/D +13.2 to +5.2 ps,
  whose capture clock, routed again from its guides, moved 5.8 ps;
  s_axi_rdata[0]/SI +14.2 to +5.5 ps, not traced). The other analyses'
  endpoints (shift mode, flat timing) also get their delay buffers at a
  fixed 8 ps each and are not timed again in the ECO's session. A hold
  margin of 20 ps costs too many cells: a trial without routing
  (ECO_DRY_RUN=1, the hold lists and the ECO at 20 ps, on the clock-ECO
  top, flow of 8f49e06) listed 1,007 shift-mode endpoints at FF, inserted
  207 hold buffers by repair_timing and 1,298 before the listed endpoints,
  and added 3,236 cells in all (968 at 13 ps). Not tried: timing the
  lists' endpoints again after
  insertion in a session of their mode, and a second ECO on the routed
  ECO's own extraction (a route from the guides again costs about 55
  minutes; one from that database's wires was not tried).
- The clock spread after the timing ECO, 43.3 to 47.1 ps at SS (target 40
  ps): the latest registers hang below clock_gated_0_tap_2_1, which the
  clock ECO's balance buffers cannot make earlier; the clock ECO's own
  result, 40.7 ps, moves again when the timing ECO routes the clock nets.
  Not tried: a lighter load or a larger buffer at that tap, a second round
  of the clock ECO.
- Hold buffers: 1,884 against release 1.0's 3,506 (53.7%; target half).
- The clock network's TT power: 8.775 mW after both ECOs against release
  1.0's 8.742 mW before its ECO (target: no rise).
- Tile ports: scan_out at SS (193.3 ps against 339 ps), which the budget
  views leave to the tile's own figures; slot_sel and thr_data within 4 ps
  of their budget, either side, from one routing to the next.
- Run time: the clock ECO takes 56 minutes and the timing ECO 64 to 76 on
  this machine, against release 1.0's timing ECO of 46 minutes.

