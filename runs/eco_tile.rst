=============================
Tile leakage recovery ECO
=============================

The recovery ECO (make tile-eco, flow/scripts/vt_swap.tcl) ran on a frozen
tile built from an older RTL, whose figures are those of tile_route.rst:
21,538 cells, setup +24.3 ps at SS and hold +7.6 ps at FF. That RTL has no
port soft_load, which the present RTL has, so this run measures the scripts
and the method, and the run that counts follows on the tile of the present
RTL. The scripts were uncommitted changes on commit c82922a. Each run worked
on a copy of the frozen build (make tile-eco TILE_WORK=FOLDER NUM_CORES=4).

The ECO changes cell masters only, as doc/spec.rst section 11 describes. Its
first session loads the flow's SDC, in which scan_en is free, at SS and FF
together, as the flow repairs. It measures each cell's delay change with
every candidate in RVT at once, ranks the 4,702 candidates by TT leakage saved
per ps, and tries them in that order. A swap stands when every path through
the cell keeps the 20 ps setup margin and its hold slack stays at the 10 ps
hold margin or at its frozen value. Four more sessions then time the func and
shift modes with sign-off's SDC, one corner each, and take back the swaps on
any endpoint that falls below its margin or its frozen slack. The 117 cells
that drive a clock were kept as they were: 85 tree buffers, 31 inverters and
the table clock gate. The swapped database became 6_1_fill.odb of the flow
variant eco, and the flow's final report extracted it again and streamed the
GDS::

   results/asap7/ffe_tile/eco/6_final.odb, 6_final.v, 6_final.spef, 6_final.gds

Results
=======

The first make tile-eco stopped at its views, because the view script had
meanwhile gained the input slews VIEW_INPUT_SLEW and VIEW_CLOCK_SLEW. The
target now passes the same slews as make tile-views, and a second run in a
new folder went through in 13.5 minutes with the same 4,330 swaps. Its greedy
pass took 422 s. Once the timing was found again in full, three rounds took
back 83 swaps whose paths had lost a little slack to later swaps::

   vt_swap: flow: greedy pass over 4702 cells in 422 s
   vt_swap: flow: round 1 took back 46 swaps
   vt_swap: flow: round 2 took back 36 swaps
   vt_swap: flow: round 3 took back 1 swaps
   vt_swap: flow: 4330 cells swapped (SL to R 1820, L to R 2500, SL to L 10)

The four sessions of sign-off's modes took back no swap. The report of make
tile-eco-report (flow/scripts/vt_leakage.py, which writes
build/ffe_tile/eco_report/vt_leakage.txt) gave these lines::

   level  state     cells    RVT    LVT   SLVT      TT uW   func S   func H  shift S  shift H
   tile   frozen    21538   77.6   13.7    8.7     25.039     24.3      7.6   4710.7      7.6
   tile   eco       21538   97.7    2.1    0.2      3.684     20.1      9.6   4685.0      9.6

   tile: 4330 cells swapped, 489 left as they were
     swapped  L to R                                     2500
     swapped  SL to L                                      10
     swapped  SL to R                                    1820
     left     clock network, kept                         117
     left     hold, refused (flow)                          1
     left     hold, taken back (flow)                      72
     left     setup, refused (flow)                       288
     left     setup, taken back (flow)                     11

The figures before and after the ECO are given in Table 1. Slack is the worst
of one mode and one corner in its own session, with the SPEF of each
database. Power and static drop come from sign-off's power and ir checks
run from the RTL of commit 2dda937, which has no soft_load and against which
the recovered netlist passed the rtl check.

.. table:: Table 1. Tile before and after the ECO

   ==============================  ===============  ===============
   Figure                          Frozen           After ECO
   ==============================  ===============  ===============
   RVT, LVT, SLVT (% of cells)     77.6, 13.7, 8.7  97.7, 2.1, 0.2
   TT leakage, standard cells      25.04 uW         3.68 uW
   Setup, func, SS                 +24.3 ps         +20.1 ps
   Hold, func, FF                  +7.6 ps          +9.6 ps
   Setup, shift, SS                +4,710.7 ps      +4,685.0 ps
   Hold, shift, FF                 +7.6 ps          +9.6 ps
   Mean clock arrival, SS and FF   156.4, 101.0 ps  156.3, 100.9 ps
   Power, workload at TT           12.36 mW         11.99 mW
   Static drop (limit 0.6%)        0.588%           0.579%
   ==============================  ===============  ===============

The TT leakage fell by 85%, and RVT rose well past its floor of 35%. The ECO
stopped where timing stopped it. 288 cells were refused because their paths
would have fallen under the 20 ps setup margin at SS. 72 swaps were taken
back on hold, 70 of them registers on the clock leaves of two scan links
whose hold at FF stood at or under the 10 ps margin, 9.56 ps into
lane_gen[5].u_lane.r4_vectors[106] and 10.00 ps into
lane_gen[2].u_lane.r4_vectors[133]. A register swapped to RVT loads its leaf
a little more, which makes its neighbours' capturing clock late, and those
links could not lose even 0.01 ps. Both keep their frozen hold exactly. The worst hold rose because the
swaps made short paths slower. The mean clock arrivals were written by the
present view script for both databases. The abstract of the recovered tile
differs from the frozen one only in the threshold implant shapes (LVTN, RVTN,
SLVTN and their P twins), and its pins are the same.

The check sessions were seen to fail once on a bad input. The 288 cells that
the greedy pass had refused were added to the final list as RVT, and the func
session at SS alone was run on it. It took back 1,596 swaps in two rounds and
left setup at +21.0 ps::

   vt_swap: func_slow: round 1 took back 1578 swaps
   vt_swap: func_slow: round 2 took back 18 swaps
   vt_swap: swapped func_slow: slow setup 21.0 ps, hold 29.1 ps

Sign-off
========

The recovered tile of the first run, whose swaps equal the second's, was
signed off in a folder of its own (`signoff run signoff/ffe_tile_eco.toml -j 4
-D tile_work=FOLDER --out FOLDER/eco_signoff`, 10 minutes)::

   PASS  frozen       16 of 16 items passed, 96 s
   PASS  slack        30 of 30 items passed, 161 s
   PASS  drc          3 of 3 items passed, 589 s
   SIGNOFF FAIL ffe_tile_eco (not signed off): 23 passed; failed: gatesim, rtl,
   power, ir, sdc, record; not applicable: macros, antenna, rebuilt, levels,
   faults

The frozen check found no change in ports, logic, placement, clock tree, pins,
pin order, outline or the wires and vias of M1 to M5, with 4,330 cells resized
and none moved or added. Slack, electrical, clocks, equivalence, LVS, routing
and DRC passed, with 20.1 ps of setup and 9.6 ps of hold. Five failures come
from the RTL, not from the ECO. gatesim, rtl, power, ir and sdc stop on the
port soft_load, which the present RTL and SDC have and this older tile lacks.
Run from the RTL of commit 2dda937 (`--only power,ir,gatesim,rtl,sdc`), all
five passed. record fails because runs/signoff.csv has no row for
ffe_tile_eco, which is written with --record once the run passes.

On the tile of this closure work
================================

make tile-eco ran again on the tile built with the settings of commit
47f81a1, which had signed off (sign-off row ffe_tile in runs/signoff.csv),
and make tile-eco-signoff with --record on its result gave SIGNOFF PASS at
commit feec972 (row ffe_tile_eco). Its first run failed sdc, because
signoff/ffe_tile_eco.toml had kept the tile's old input budget of 0 to
550 ps after ffe_tile.toml moved to 20 to 550 ps. Both recovery
configurations are now written from the main ones by signoff/eco_configs.py,
which CI checks. Table 4 gives make tile-eco-report.

.. table:: Table 4. Tile before and after the ECO, closure build

   ======  =====  =====  =====  =====  =========  =======  ======  =======  =======
   State   Cells  RVT %  LVT %  SLVT   TT uW      func S   func H  shift S  shift H
   ======  =====  =====  =====  =====  =========  =======  ======  =======  =======
   frozen  21383  80.6   14.0   5.4    18.306     +39.7    +10.3   +4703.4  +12.7
   ECO     21383  97.8   2.0    0.2    3.601      +20.0    +11.8   +4683.4  +15.0
   ======  =====  =====  =====  =====  =========  =======  ======  =======  =======

The ECO swapped 3,696 cells (2,584 LVT to RVT, 1,097 SLVT to RVT, 15 SLVT
to LVT) and left 447: 117 in the clock network, 290 refused and 17 taken
back for setup, and 6 refused and 17 taken back for hold. It stops where the
setup margin of 20 ps would be broken at SS, which is where the worst
functional path now stands. The tile's views for the top were written from
the frozen tile; the recovered tile's views (build/ffe_tile/eco_views) were
written before the fast view took its output arcs from the early analysis.

Not run or unchecked
====================

- The top's ECO (make top-eco, top-eco-signoff and top-eco-report), since no
  routed top was built in this run. Its figures and the totals are missing,
  and so is vt-mix with --recovered, which needs both levels.
- OpenSTA passes no clock through a clock gate whose scan enable is held at
  1, so the shift sessions do not time the table registers. Their shift
  paths were timed in the first session, where scan_en is free.
- A session takes back every swap on an offending path, or on the loads and
  clock leaf of its cells when the path has none. The 83 swaps taken back had
  lost at most 0.9 ps, and the bad list above lost 1,596 swaps for 288, so the
  ECO gives back more leakage than it must when many paths offend at once.
