================
Top clock trunk
================

1 Structure
===========

The top's clock tree is built as a trunk by flow/ffe_top/clock_trunk.tcl
before the tree builder runs, and the builder works only below the trunk's
taps. clk_core drives a root buffer beside its pin in the south strip. The
trunk runs north in the channel between tile columns 1 and 2 to the centre
of the central channel, with a BUFx12 at most every 90 um. From the centre
it branches as follows:

- The tile branch feeds two points halfway between the clock pins of the
  two western and of the two eastern tile columns, and from each a buffer
  in the central channel between the two clock pins of a column. Every tile
  pin is thus at the same depth and about the same wire length from the
  centre.
- The SRAM branch feeds a point in the middle of the SRAM row and from there
  a buffer beside each SRAM's clock pin.
- Each strip (west, east, north) has an entry point on the trunk's axes. Its
  registers are split into taps that span at most 40 um, each driven by a
  trunk buffer placed among them, and the tree builder builds the tree below
  each tap. The registers in the channels and the south strip have their
  entry at the centre.
- The clock gates hang on trunk buffers of their own, on paths from the
  centre, without a builder's tree between, so that their registers are not
  clocked a gate and a whole tree later than the free ones.
- A gate whose registers span more than a tap is split like the clock
  itself: a buffer beside the gate and a trunk path to a tap for each group
  of its registers. This applies to the capture staging (34 taps), the sum
  and slot gates of the adaptation unit, the broadcast gate and the capture
  record gate. A path that would cross a tile runs through the central
  channel instead.

Both clock inputs of the test-mode mux get a buffer of their own beside the
mux, clk_core's straight from its pin. The cfg tree starts at a buffer beside
the mux and runs on trunk buffers up the channel and west along the north
strip to the control area, where the builder builds its tree. test_mode,
which the flow leaves without a port buffer because it is under case
analysis, gets repeaters from its pin on the north edge down to the mux.

After the tree, flow/ffe_top/cts.tcl balances the heads of the trunk (the
taps, the gates with one tree and the buffers at the tile and SRAM pins)
against the latest head at SS. A tile pin counts with the tile's insertion
delay from its views (150.6 ps at SS, 99.1 ps at FF), and an SRAM pin with a
lead of 50 ps, so that the SRAMs are clocked ahead of the registers. Each
round, every head more than 12 ps early gets a BUFx4, placed as high up the
trunk as all the heads below that point are early. The later steps of the
hook stay as they were: the chains are ordered again by leaf clock net,
delay buffers after the mux bring clk_cfg's mean to clk_core's, the SDC is
read again and repair runs. The step that hung each SRAM two buffer levels
above the leaf of its nearest flop is replaced by the SRAM branch, and the
delay step for early clock gates by the balance of all heads.

2 Runs
======

All runs below were made on one placement, the 3_place.odb of a build of
commit c82922a (the last commit at the time) with the committed scripts and
the tile views of the same build. The tree step of that build with the
committed scripts is the run "before". Every other run is the ORFS clock tree
step (make do-cts) of a copy of that placement, with the changed hooks of
the working tree, the committed functional SDC (FFE_TOP_SDC) and 4 threads.
Figures with placement parasitics use M5's RC for the clock wires, as the
flow does.

The runs that decided something are listed in Table 1. The target is the
latest head's mean arrival at SS, and skew is taken over the top's registers
and the tile flops (flow/ffe_top/clock_report.tcl).

.. table:: Table 1. Clock tree runs on one placement

   ======  ============================================  ======  ===========  =====
   Run     Change                                        Target  Skew SS/FF   Hold
                                                         (ps)    (ps)         bufs
   ======  ============================================  ======  ===========  =====
   before  committed scripts                             -       139.3/121.3  3,500
   T1      trunk, gates on taps at the strip entries     673.4   139.3/143.1  3,518
   T2      gates on their own paths, gated taps          478.7   50.0/34.0    2,834
   T3      SRAM branch, target taken afresh each round   -       76.7/61.1    2,508
   T4      target fixed after the first round            479.8   49.8/33.6    1,713
   T5      taps of 40 um down to one register, builder   517.3   35.6/22.8    1,847
           clusters of 12 within 25 um
   T6      one field entry, trunk buffers 90 um apart    487.2   29.9/32.2    1,611
   T7      cfg tree on trunk buffers from the mux        487.5   29.9/32.2    1,497
   T7a     as T7, trunk buffers 60 um apart              495.4   28.5/23.1    1,510
   T8      test_mode repeaters, clk_cfg to 12 ps         487.5   29.9/32.2    1,491
   T9      gated taps through the central channel        478.1   28.1/29.1    1,536
   ======  ============================================  ======  ===========  =====

The tree builder moves the driver of each net that it is given, when it is
not fixed, to the centre of that net's sinks. In T1 the clock gates moved
after their taps had been built, the staging gate by 188 um from the control
area to the middle of the die. The trunk now moves each gate to that centre
first. The same move explains the shift-mode misses of the committed tree:
the mux's AO21 was moved back to the control area, 230 um from the clock
pins, while its AND2 stayed in the south strip behind 25 delay buffers of the
builder's macro tree. In T6 the AO21 was moved the same way, the builder's
wire repair put five buffers on the nets into it, and the cfg flops were
clocked 77 to 85 ps after clk_core's mean in shift mode. A buffer after the
mux was moved as well (a run between T6 and T7, 24 to 31 ps late), so T7
builds the path to the control area itself.

In T1 the capture staging gate fed from a tap like the registers clocked its
registers at 673 ps, 258 ps after the latest free tap, because the builder's
one tree below the gate spans the whole die. Fed from the centre but still
with that one tree (a run between T1 and T2), it spread its registers over
139 ps at SS, the whole skew of that run. Split into taps and fed from the
centre, the staging registers lie within the tolerance of the other heads.

In T2 the SRAMs still hung two levels above a flop's leaf. They were clocked
at 542 ps against 484 ps for the registers, and hold repair took 2,834
buffers. With the SRAM branch and a fixed target (T4) they led by 45 ps at SS
and the repair took 1,713. In T3 the target was taken afresh each round, and
every head that a buffer took past it raised the target again: it climbed
from 480 to 670 ps and took 572 delay buffers. The target is now fixed after
the first round.

T4 left 46 clock pins above 60 ps of slew at TT (placement parasitics), the
worst 99 ps behind the slot gate, on leaf nets that spanned up to 130 um.
Taps that split down to single registers and the builder's clusters of 12
within 25 um (T5) left none. In T5 every field tap started at the centre,
and the centre buffer drove some 35 inputs. One shared field entry and trunk
buffers 90 um apart took the target from 517 to 487 ps (T6). Against 60 um,
the spacing of 90 um alone saved 55 trunk buffers and 8 ps (T7a). At global
route T7a read 95.2 ps of skew at SS against 69.1 ps for T7, and missed
setup by 16.9 ps at four sample registers.

The pin that the first whole build's sign-off named at the mux with 1,215 ps
of slew (u_clk_rst/u_cfg_mux/_4_/A2) is the inverted test_mode input, not
the clock input. With global-route parasitics it read 1,183 ps before, and
the test_mode inputs of the inverter and the AND2 871 ps. Since T8 no mux pin
reads more than 21 ps at SS. T8 also lets clk_cfg's string stop at the same
12 ps as the heads, against 10 ps before.

With global-route parasitics the heads of T8 read up to 83 ps later than
with placement parasitics. The latest were staging taps whose paths from the
gate crossed tiles, so that their buffers were put in the channels beside
them. T9 runs those paths through the central channel. It is the state of
the scripts.

The tool's lines of T9::

   clock_trunk: 230 buffers, 8 tile pins, 52 register taps, 26 gates, 114 nets for the tree builder
   cts: 349 delay buffers in front of 136 heads, target 478.1 ps at SS
   scan_restitch: 8 chains, links between clock leaves 1933 before and 517 after
   cts: 5 delay buffers on clk_cfg, mean arrival 476.3 ps against 478.7 ps
       final |       1 |     114 |       33 |      2 |     4 |    +0.0% |    5.658 |   -26571.9 |        0.0 |      1 | scan_out[14]
       final |       0 |    1536 |            0 |    +0.2% |   5.038 |   0.000 | u_axi_port/s_axi_rdata[11]$_SDFFE_PN0P_/SI

After balancing, the heads' means lie between 466.3 and 489.6 ps at SS and,
the SRAMs aside, between 275.5 and 305.9 ps at FF
(reports/4_clock_heads.rpt).

3 Figures
=========

The tree step of the committed scripts (before) and of T9 (after) compare as
in Table 2. The arrivals were measured in a session of their own on each
4_cts.odb, with placement parasitics, by the helpers of /opt/signoff/sdc.tcl
(mean_clock_arrival and the arrival at each register's active edge).
Registers on port paths are those that a port's timing arcs reach, with
scan_en held at 0 in the functional mode, as sign-off holds it. These are
estimates, not sign-off's figures.

.. table:: Table 2. Tree step, before and after, placement parasitics

   =======================================  ======  =============  =============
   Figure                                   Corner  Before         After
   =======================================  ======  =============  =============
   mean arrival of the top's registers      SS      513.9 ps       480.3 ps
                                            FF      324.7 ps       295.0 ps
   skew, registers and tile flops           SS      139.3 ps       28.1 ps
                                            FF      121.3 ps       29.1 ps
   tile pins with insertion delay, mean     SS      500.3 ps       486.6 ps
   SRAM pins, mean                          SS      539.9 ps       427.2 ps
                                            FF      341.2 ps       261.6 ps
   clk_cfg registers, mean                  SS      524.0 ps       477.9 ps
   port registers from the mean, func       SS      -50.0/+40.3    -9.6/+13.8
                                            FF      -48.7/+50.6    -17.0/+9.9
   cfg port registers from clk_cfg's mean   SS      -4.0/+4.2      -3.9/+3.9
   port registers from the mean, shift      SS      -110.1/+786.0  -13.2/+18.1
                                            FF      -72.3/+496.2   -17.4/+16.5
   cfg registers from the mean, shift       SS      +777.8/+786.0  +10.3/+18.1
   worst clock pin slew                     TT      175.4 ps       30.2 ps
   clock pins above 60 ps                   TT      18             0
   trunk, builder and delay buffers                 400            1,080
   setup after repair                       SS      +10.2 ps       +5.7 ps
   hold buffers of the repair                       3,500          1,536
   =======================================  ======  =============  =============

The sign-off limits for registers on port paths are 44.45 ps in the
functional mode and 500 ps in shift. In shift mode every register is on a
port path, since scan_en is free there.

The global routing step (make do-grt, 2 or 4 threads) was run on both
databases. Both ended without overflow. Table 3 gives its repair and the
arrivals with global-route parasitics, measured as above on each
5_1_grt.odb.

.. table:: Table 3. Global route, before and after

   =======================================  ======  =============  =============
   Figure                                   Corner  Before         After
   =======================================  ======  =============  =============
   wire length                                      767,199 um     779,093 um
   setup after repair                       SS      -93.9 ps (16)  -63.2 ps (5)
   hold buffers of the repair                       717            353
   hold buffers, tree and global route              4,217          1,889
   skew, registers and tile flops           SS      146.8 ps       58.7 ps
                                            FF      125.1 ps       44.9 ps
   tile pins with insertion delay, mean     SS      528.0 ps       496.4 ps
   mean arrival of the top's registers      SS      545.7 ps       494.2 ps
   port registers from the mean, func       SS      -70.1/+38.6    -21.7/+25.2
                                            FF      -66.1/+37.4    -19.0/+21.1
   worst clock pin slew                     TT      384.1 ps       34.1 ps
   =======================================  ======  =============  =============

Before, the setup misses after global routing were the soft outputs of the far
tiles into A1, as in the first whole build (run record First whole build from
a clean checkout), which now read -22.8 ps at worst. After, the worst misses
are scan_out[13] to scan_out[15], the chain outputs of the two south-east
tiles, whose paths run from the tiles' east edges to the north pins. In a
session that reads the committed SDC afresh they read -60.6, -36.7 and
-9.9 ps, against -10.8 ps at scan_out[13] before. Those paths start in the
tiles, and the tiles are no longer clocked ahead of the top's registers:
with global-route parasitics the tile flops met the top's mean within 3 ps
(T9), where before they led it by 18 ps.

The shift simulation of all 24 chains passed on T7's and on T9's 4_cts.odb
with the final tile of the same build (make scan-top)::

   13066 scan flops, 13066 in chains, 2 plain flops
   pass 24 chains traced from scan_in to scan_out
   SCAN PASS

The clock report of the checks (make clock-report with CLOCK_TOP_SPEF set
to placement) read 277.4 ps of skew at SS and 270.2 ps at FF before, and
91.9 ps and 109.3 ps after (T9). flow/scripts/clock_skew.tcl estimates clock
wires with the platform's RC of 51 ohm per um rather than M5's, which is
why its figures differ from those above.

4 Open points
=============

With global-route parasitics the heads spread further than the tree was
balanced for. Most read up to 20 ps later than with placement parasitics,
and the west register taps 32 ps later, because the two trunk segments
along the central channel take about 40% more wire once routed (19.6
against 13.8 fF in T7). Skew rises to 58.7 ps at SS. The port registers stay
within -21.7 and +25.2 ps of the mean, but that margin depends on the
route: T8, whose staging paths still crossed tiles, read +64.6 ps at the
registers of the scan ports. Balancing the heads again with global-route
parasitics before the repair of that step, or a routing rule that keeps the
trunk nets off the crowded layers, would close that gap. Neither was tried.

The port budgets of the flow's SDC count from the register that
at_mean_arrival chose when the SDC was read after the tree. ORFS writes that
register into 4_cts.sdc, and the repair at global routing keeps it although
its arrival has moved with the new parasitics, so the flow's port slack at
that step differs from that of a session that reads the SDC again.

The trunk, the builder's trees and the delay buffers come to 1,080 cells,
against 400 before. The 354 BUFx4 of the balance and the clk_cfg string
switch at every clock edge. Most of them delay register taps to the latest
heads, the staging gate's far taps and the gated taps of the west strip.
Splitting the staging gate in the RTL by SRAM pair would shorten its
branches and lower the target.

The SRAM lead is set at SS, so it is 53 ps at SS but 33 ps at FF, below the
50 ps of hold that the SRAM inputs need. Some hold buffers at the SRAM
inputs remain.

Not run: detailed routing, the final report, sign-off and flat timing on a
routed database with these hooks. The runs used the RTL of commit c82922a,
without the soft_load port that the adaptation unit and the tiles are
gaining. The three shorts on M6 beside the tile clock pins in the first
whole build were not checked against the new tile branch. Hold in shift mode
is not timed by the flow, so only the arrivals of Table 2 speak for it.
