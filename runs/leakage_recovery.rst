===================================================
Leakage recovery ECO of both levels, Vt and leakage
===================================================

The leakage recovery ECO (make tile-eco and make top-eco, with
flow/scripts/vt_swap.tcl) swaps LVT and SLVT cells of a frozen, routed
level to a higher threshold flavour of the same function and footprint, as
doc/spec.rst section 11 describes. runs/eco_tile.rst records its first runs,
on the tile alone. This record gives the first runs on both levels and the
report of make top-eco-report (flow/scripts/vt_leakage.py and
vt_leakage.tcl), which writes build/ffe_top/eco_report/vt_leakage.txt.

The method, in short:

- The first session loads the flow's constraints (scan_en free) and ranks
  the candidates by TT leakage saved per ps of delay added. A swap stands
  when every path through the cell keeps the flow's setup margin (20 ps in
  the tile, 10 ps at the top) and its hold slack stays at the hold margin or
  at its frozen value, whichever is lower. Cells that drive a clock keep
  their flavour.
- Four more sessions time func and shift with sign-off's constraints, one
  corner each, and take back any swap near an endpoint that falls below its
  margin or its frozen slack, or near a pin that breaks a slew or
  capacitance limit that it met before.
- No cell moves and no wire changes. The swapped database becomes
  6_1_fill.odb of the flow variant eco, whose report and GDS steps extract
  and stream it: 6_final.odb, .v, .spef and .gds beside the frozen ones.

1 Trial on the run-4 databases
==============================

The ECO ran on the signed-off databases of the working build: the tile of
commit 0523b05 and run 4 of the top after its timing ECO (runs/top_run4.rst),
with the scripts of commit 5cddb5b, on 3 threads. Each step below was run by
hand (make tile-eco, top-eco, handoff, top-eco-report).

1.1 What the first runs found
-----------------------------

The tile's ECO as it stood (runs/eco_tile.rst) swapped 3,696 cells and kept
every tile check. The top's first session then stopped::

   vt_swap: flow: no swap near 2 misses, first setup -12.4 ps at scan_out[13]

With the recovered tile's views, the frozen top itself read setup -12.3 ps
at SS in func, where sign-off of the same top on the frozen tile's views
gave +17.3 ps. The worst endpoints were scan_out[13] (-12.3 ps),
u_tile7/thr_data[2] (+2.5 ps) and u_tile7/tbl_load (+6.6 ps). The tile's
ECO had slowed its paths from the chain ends and into thr_data and tbl_load
within the tile's own port budgets, which the top does not leave: the top is
closed on the tile's views, so any slack that the tile's ECO takes from a
port path is taken from the top. Two changes followed (commit c264f8e):

- The tile's ECO keeps the cells of its port paths: the fan-out of every
  data input up to and including the capturing registers, and the fan-in of
  every output back to the launching registers (ECO_KEEP_PORT_PATHS, with
  scan_en aside, since every mode holds it). On this tile that is 1,530
  cells, 839 of them candidates. Its views then keep the frozen arcs and
  checks.
- A port path that misses with no swap on it looks at the leaves of the
  port budgets' reference registers. The SDC's at_mean_arrival takes each
  budget against a register's clock pin, whose arrival a swapped neighbour
  on its leaf moves. Each path also looks at its launching register's leaf,
  as it did at its capturing register's.

make top-eco then stopped after its five sessions, since the fix variant has
no 6_final.sdc; it now copies the timing ECO's 6_1_fill.sdc (commit
8163f55). The first leakage report gave the top 839.4 uW, because
report_power's total counts each capture SRAM's model leakage of 128.9 uW;
the report now leaves out the Macro group (commit 5cddb5b).

1.2 Results
-----------

Table 1 gives make top-eco-report on the trial. Slack is the worst of one
mode and one corner in its own session, with the flow's extraction of each
database and, at the top, the tile views of the same state. Leakage is that
of the standard cells at TT from OpenSTA's report_power. The total counts
the top's cells and eight copies of the tile, without taps, fill, tiles or
SRAMs.

.. table:: Table 1. Trial on the run-4 databases (make top-eco-report)

   =====  ======  =======  =====  =====  =====  =======  =======  ======  =======  =======
   Level  State   Cells    RVT %  LVT %  SLVT   TT uW    func S   func H  shift S  shift H
   =====  ======  =======  =====  =====  =====  =======  =======  ======  =======  =======
   tile   frozen  21,383   80.6   14.0   5.4    18.306   +39.7    +10.3   +4703.4  +12.7
   tile   ECO     21,383   94.0   5.8    0.2    4.857    +20.0    +10.2   +4703.5  +12.6
   top    frozen  29,243   43.6   41.2   15.1   65.981   +17.3    +5.5    +2691.8  +5.5
   top    ECO     29,243   91.4   7.1    1.5    13.692   +10.0    +9.9    +2105.2  +9.7
   total  frozen  200,307  75.2   18.0   6.8    212.428  -        -       -        -
   total  ECO     200,307  93.6   6.0    0.4    52.550   -        -       -        -
   =====  ======  =======  =====  =====  =====  =======  =======  ======  =======  =======

The tile swapped 2,869 cells (1,765 LVT to RVT, 1,089 SLVT to RVT, 15 SLVT
to LVT) and left 1,274: 117 in the clock network, 839 on port paths, 221
refused and 20 taken back for setup, 3 refused and 74 taken back for hold.
The top swapped 14,133 (10,154 LVT to RVT, 3,811 SLVT to RVT, 168 SLVT to
LVT) and left 2,349: 1,211 in the clock network, 1,028 refused and 60 taken
back for setup, and 50 taken back for slew or capacitance. Both stop where
setup reaches the flow's margin at SS (+20.0 ps in the tile, +10.0 ps at the
top). The standard cells' TT leakage fell by 75%, from 212.4 to 52.6 uW, and
RVT rose to 93.6% of cells, against the floor of 35%.

Against the first tile ECO (runs/eco_tile.rst, Table 4: 3,696 swapped,
3.60 uW), keeping the port paths costs the tile 1.26 uW, or 10.1 uW over
eight tiles.

1.3 Sign-off of the trial
-------------------------

make tile-eco-signoff on the trial's recovered tile gave SIGNOFF PASS
ffe_tile_eco (29 passed). make top-eco-signoff on the trial's recovered top
(3 threads, about 65 minutes) gave::

   SIGNOFF FAIL ffe_top_eco (not signed off): 29 passed; failed: macros, record

- macros: the tile's abstract in the top's layout differed from the
  recovered tile's abstract in its obstructions on LVTN, LVTP, RVTN, RVTP,
  SLVTN and SLVTP. The top's database keeps the frozen tile's abstract, and
  the abstract carried every cell's threshold implant. Commit a793854 leaves
  the implants out of the abstract, which then no longer depends on the Vt
  mix.
- record: runs/signoff.csv had no row for ffe_top_eco, which --record
  writes.

Every other check passed, among them frozen (ports, logic, placement, clock
tree, pins, pin order, outline and the wires and vias of M1 to M9
unchanged), slack (setup +10.0 ps, hold +9.7 ps), electrical, DRC, LVS and
the drop.

2 On the clean-checkout run
===========================

The second whole build (runs/make_signoff_run2.rst) ran the ECO on its own
frozen levels: the tile, which repeats the trial's tile exactly, and its
own top. The tile swapped the same 2,869 cells as the trial, and its
recovered views equal the trial's byte for byte. SIGNOFF PASS ffe_tile_eco
(28 passed: setup +20.0 ps at SS, hold +10.3 ps at FF, 11.89 mW).

The top's ECO swapped 13,491 cells (9,475 LVT to RVT, 3,834 SLVT to RVT,
182 SLVT to LVT) in 880 s on 6 threads. Its sessions, with the flow's
extraction::

   vt_swap: frozen func_slow: slow setup 6.4 ps, hold 7.1 ps
   vt_swap: swapped func_slow: slow setup 7.2 ps, hold 29.6 ps
   vt_swap: frozen func_fast: fast setup 158.3 ps, hold 5.3 ps
   vt_swap: swapped func_fast: fast setup 150.7 ps, hold 9.4 ps
   vt_swap: frozen shift_slow: slow setup 2357.6 ps, hold 7.4 ps
   vt_swap: swapped shift_slow: slow setup 1698.7 ps, hold 29.9 ps
   vt_swap: frozen shift_fast: fast setup 3434.6 ps, hold -2.6 ps
   vt_swap: swapped shift_fast: fast setup 3277.7 ps, hold 2.8 ps

make top-eco-report on this run gave Table 2.

.. table:: Table 2. Clean-checkout run of 61cc1c9 (make top-eco-report)

   =====  ======  =======  =====  =====  =====  =======  =======  ======  =======  =======
   Level  State   Cells    RVT %  LVT %  SLVT   TT uW    func S   func H  shift S  shift H
   =====  ======  =======  =====  =====  =====  =======  =======  ======  =======  =======
   tile   frozen  21,383   80.6   14.0   5.4    18.306   +39.7    +10.3   +4703.4  +12.7
   tile   ECO     21,383   94.0   5.8    0.2    4.857    +20.0    +10.2   +4703.5  +12.6
   top    frozen  28,785   45.1   39.5   15.3   63.037   +6.4     +5.3    +2357.6  -2.6
   top    ECO     28,785   91.4   7.2    1.4    12.837   +7.2     +9.4    +1698.4  +2.8
   total  frozen  199,849  75.5   17.7   6.8    209.484  -        -       -        -
   total  ECO     199,849  93.6   6.0    0.4    51.695   -        -       -        -
   =====  ======  =======  =====  =====  =====  =======  =======  ======  =======  =======

The frozen top of this run misses hold in shift at FF by 2.6 ps
(runs/make_signoff_run2.rst, section 4). The ECO holds each endpoint to its
frozen slack or the margin, whichever is lower, so it kept that miss and
made it no worse; swaps on those paths slowed them to +2.8 ps. Neither the
frozen top nor its recovery signs off in this run, and the recovery's
sign-off was not run.

3 Open
======

- No recovered top has signed off. The next whole build carries the
  implant-free abstract (a793854), the timing ECO's shift hold repair
  (7366364) and the top's early output arcs (4f0bb10).
- The tile's port paths keep their LVT and SLVT cells, 839 candidates on the
  run-4 tile, which cost 1.26 uW a tile against the first ECO.
- A session takes back every swap on an offending path, or on the loads
  and clock leaves near it, so it gives back more leakage than it must when
  many paths offend at once (runs/eco_tile.rst).
- OpenSTA passes no clock through a clock gate whose scan enable is held at
  1, so the shift sessions do not time the tile's table registers; their
  shift paths are timed in the first session, where scan_en is free
  (runs/eco_tile.rst).
