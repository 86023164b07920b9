=============================================
Power grids of both levels and the M6 shorts
=============================================

The whole build of commit 0f07a12 (run record First whole build from a clean
checkout) left the static drop at 0.588% in the tile against its share of
0.6%, and at 2.96% on VDD and 2.47% on VSS at the top against 2.4%. Its top
also had three M6 shorts between VSS straps and clock nets at y = 98.70 um.
This record finds the cause of each and changes both grid scripts. The goal
is a tenth of each share spare, so at most 0.54% in the tile and 2.16% at
the top on each rail.

1 Runs
======

The tile's figures come from ``signoff run ... --only ir`` (power and ir) on
routed tiles, with a copy of signoff/ffe_tile.toml whose [files] name the
run's database. The top was not routed with the new grid. Its figures are
own estimates from analyze_power_grid, set up as ``signoff help layout``
describes the ir check: the kit's resistances, the bump sites of
signoff/ffe_top.toml as sources, each tile at its own run's power and each
SRAM at 2.0 mW. Note that the estimate must not read Liberty. With Liberty
read, analyze_power_grid gave forty times the drop on the same database and
powers. The runs are listed in Table 1.

.. table:: Table 1. Runs of this record

   ===  =============================================================  ========
   Run  Database and grid                                              Figures
   ===  =============================================================  ========
   T1   tile of commit c82922a, routed, strap offset 2.7 um             sign-off
   T2   T1's database and power, grid rebuilt at offset 1.308 um        estimate
   T3   tile of commit 92e224d, routed, strap offset 1.308 um           sign-off
   P1   top of commit c82922a at the clock tree, former grid            estimate
   P2   P1's database, grid rebuilt with the new pdn.tcl                estimate
   P3   tiles and SRAMs alone on the top floorplan                      estimate
   ===  =============================================================  ========

T3 took 63 minutes from synthesis to GDS on 3 threads, and detailed routing
ended without violations::

   [INFO DRT-0199]   Number of violations = 7661.
   [INFO DRT-0199]   Number of violations = 1378.
   [INFO DRT-0199]   Number of violations = 1259.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

Its final report gives 54% utilization and a worst setup slack of +30.3 ps,
and its power at sign-off is 12.16 mW (T1: 12.36 mW). P1 and P2 take the
power of the top's own cells from OpenSTA's default activity at TT (32.6 mW),
since the top had no routed netlist to run the workload on. Where the whole
build's sign-off gave 2.96% and 2.47%, P1 gives 2.95% and 2.47%, and P3
with the former grid gives 2.94% and 2.46%.

2 Drop in the tile
==================

Sign-off feeds the tile over the whole length of its M5 supply pins, so the
drop in the tile lies between those pins and the cells. Run T1 repeats the
figure of the whole build::

   drop/VDD 0.58814 % (at most 0.6), 4.12 mV at output409 (62.937, 46.17)
   drop/VSS 0.39729 % (at most 0.6), 2.78 mV at clkbuf_leaf_17_clk_core_regs (49.572, 66.96)

With an offset of half the pitch, the eleventh pair of straps ends at x =
58.03 um, and the twelfth has room for its VSS strap alone. The VDD rails
east of 58.03 um are fed from one end over 5.3 um, and the output buffers of
the east pins there draw the tile's worst drop. Setting one part of the path
ideal at a time on T1's database gives the shares of Table 2.

.. table:: Table 2. Worst drop of T1 with one part ideal (mV)

   ==============================  =====  =====
   Ideal part                      VDD    VSS
   ==============================  =====  =====
   none                            4.12   2.78
   M1 and M2 rails                 0.55   0.42
   M1 to M2 vias                   1.67   1.29
   via stacks from M2 to M5        3.40   1.79
   ==============================  =====  =====

The rails carry most of the drop, so a strap must stand near every rail end.
The twelve pairs are now centred in the core (TILE_STRAP_OFFSET = 1.308 um),
and each rail has a strap within 1.3 um of both core edges. Width, spacing
and pitch stay as they were, so the tile keeps its M5 and M3 tracks and gains
one VDD strap. T2 gives 1.86 mV on VDD and 2.74 mV on VSS (0.391%) on T1's
placement and power. A pitch of 4.32 um, or straps 0.216 um wide, gave 1.4
to 2.1 mV there, at a quarter to a half more M5 tracks under the straps.

T3 has its worst drop at clock buffers in the interior::

   drop/VDD 0.35714 % (at most 0.6), 2.5 mV at clkbuf_2_2_0_clk_core_regs (31.86, 62.91)
   drop/VSS 0.38014 % (at most 0.6), 2.66 mV at clkbuf_2_1_0_clk_core_regs (48.6, 25.38)

The new strap positions move the tile's clk_core pin from x = 33.552 um to
32.160 um, still in the gap between two pairs near the middle of the south
edge (flow/ffe_tile/pins.tcl).

3 Drop at the top
=================

The solver draws a macro's current at one node tied to the middle of each of
its pin shapes, as its netlist (write_pg_spice) shows for u_tile3::

   R338924 ITermNode_M1_282204_139950 Node_M5_255204_139950 R=1.000000e-03
   R579196 Node_M5_255204_136593 Node_M5_255204_139950 R=1.295243e+01
   R579197 Node_M5_255204_136593 Node_M6_255204_136593 R=7.375000e-01

Each tile's 17.7 mA therefore runs from the middle of its eleven M5 VDD pins
to the nearest VDD M6 strap, which crossed them 3.36 um below the middle (13
ohms of M5). The nearest VSS strap crossed 2.04 um above it. With the tile's
M5 pins ideal, the VDD drop of P3 falls from 20.6 mV to 2.6 mV, and the
other parts of the path count for little each, as Table 3 shows. All eight
tiles read within 1.5 mV of each other, so the bump sites near the east edge
add little. With every M9 strap held at its voltage instead of the bump
sites, P3's VDD drop falls by 1.2 mV.

.. table:: Table 3. Worst VDD drop of P3 with one part ideal (mV)

   ===========================  ===========  =====================
   Ideal part                   former grid  M6 pairs, M7 0.288 um
   ===========================  ===========  =====================
   none                         20.6         11.6
   tile M5 pins                 2.6          3.2
   V5 (M6 to tile M5)           20.0         10.8
   M6                           17.3         7.0
   V6                           20.2         11.2
   M7                           18.8         6.9
   V7                           20.3         11.3
   M8, M9 and V8                19.2         10.2
   ===========================  ===========  =====================

The M6 straps now stand in VSS and VDD pairs (0.288 um wide, 0.072 um
apart), which flow/ffe_top/pdn.tcl places from the tile rows that it finds:
one pair crosses each tile on its centre line, and the pitch is an eighth of
the distance between the two rows' centre lines (11.579 um). M7 is 0.288 um
wide instead of 0.544 um. The tiles then draw their current through the
centre pair, and M6 and M7 carry it sideways to the M7 and M8 crossings, as
the second column of Table 3 shows.

With the top's own cells (P2), the worst place on VSS moved to clock buffers
of u_adapt/u_master in the west strip, 20 um from the nearest VSS bump
column: 14.0 mV, against 12.3 mV with the former grid. M8 and M9 carry no
signals, so they now take 2.0 um straps at a 6 um pitch, the widest that the
DRC deck allows at its 1 um spacing. The bump sites stay where they were,
and ``make top-power-sources`` writes 336 VDD and 273 VSS source points
under them for signoff/ffe_top.toml. The steps are compared in Table 4.

.. table:: Table 4. Worst drop at the top in P1 and P2, tiles at 12.36 mW (%)

   ========================================  ======  ======  ======  ======
   Grid                                      VDD     VSS     VDD     VSS
                                             tiles   tiles   cells   cells
   ========================================  ======  ======  ======  ======
   former (P1)                               2.947   2.470   1.413   1.761
   M6 pairs, M7 0.288 um                     1.662   1.529   1.605   2.005
   as above, M8 and M9 2.0 um at 6 um (P2)   1.477   1.433   1.506   1.727
   as above, M7 0.544 um                     1.232   1.210   1.324   1.609
   ========================================  ======  ======  ======  ======

The last row would cost 8 more M7 tracks in each 10.8 um over the tiles, so
M7 stays at 0.288 um. In all, the top's straps over a tile take 13 M6
tracks in 11.58 um (7.2%) and 14 M7 tracks in 10.8 um (8.3%), against 14 in
10.8 um (8.3%) and 22 in 10.8 um (13.0%) before, counting 72 nm of spacing
to a wide strap. With T3's abstract (twelve VDD pins) and power on the
floorplan that ``make top-power-sources`` built, P3 gives 9.35 mV (1.34%) on
VDD and 9.89 mV (1.41%) on VSS at the tiles.

4 M6 shorts at the tile clock pins
==================================

The tile's clock pin lies on M5 at the south edge of the tile frame (0 to
0.192 um), outside the tile's obstruction, and the router reaches it on M5
from the channel or with a V5 from M6. The former M6 offset put a VSS strap
at y = 98.649 to 98.937 um over the whole clock pin of each north-row tile
(98.64 to 98.832 um), and 0.303 um from the clock pin of each south-row
tile. The shorts at y = 98.70 um therefore lie on north-row pins. The routed
database of the whole build was not kept, so the three tiles were not
identified again. Its record names tiles 4, 5 and 7, which stand in the
south row.

In the new grid every M6 pair keeps 4.68 um from each clock pin, and the
channel's M5 straps keep at least 2.11 um with T3's abstract. pdn.tcl stops
with an error when a pair comes within 2 um of a clock pin. With the pitch
set to a ninth of the rows' distance it stops::

   Error: regrid.tcl, 3 pdn.tcl: an M6 pair passes -0.466 um from u_tile0/clk_core

The M7 straps are not held off the clock pins. With T3's abstract the
nearest one runs 0.14 um beside the pins of tiles 2 and 6.

5 Figures
=========

The drop of each level before and after the change is given in Table 5.
The drop maps are doc/images/ffe_tile_drop_before.png and
ffe_tile_drop.png (from sign-off's voltage files of T1 and T3), and
ffe_top_drop_before.png and ffe_top_drop.png (from P1, and from P2 with the
tiles at T3's 12.16 mW), all written by flow/scripts/drop_map.py.

.. table:: Table 5. Static drop before and after

   =====  ====  ================  ================  ======  ====================
   Level  Rail  Before            After             Goal    Runs
   =====  ====  ================  ================  ======  ====================
   tile   VDD   0.588% (4.12 mV)  0.357% (2.50 mV)  0.54%   T1, T3 (sign-off)
   tile   VSS   0.397% (2.78 mV)  0.380% (2.66 mV)  0.54%   T1, T3 (sign-off)
   top    VDD   2.96%             1.505% (10.5 mV)  2.16%   whole build, P2
   top    VSS   2.47%             1.727% (12.1 mV)  2.16%   whole build, P2
   =====  ====  ================  ================  ======  ====================

The top's figures after the change are estimates, and their worst places are
the top's own cells at default activity. At the tiles P2 gives 1.454% on
VDD and 1.410% on VSS.

6 Not run and unchecked
=======================

The top was not routed or signed off with the new grid. Its figures rest on
a database at the clock tree with T1's tile abstract and on the default
activity of OpenSTA for its own cells. The platform's DRC deck ran on the
M5 to M9 shapes of the top's grid alone (the grid of the floorplan, written
to GDS without cells and lower layers). It found 106 markers with the new
grid and 179 with the former one, all of the classes V5.M6.AUX.2,
V6.M7.AUX.2 and V7.M8.AUX.2 (a via narrower than the metal above it), which
the new grid does not add to. T3 had no sign-off check but ir.

Neither level's check sees the drop along the tile's M5 pins between the
top's M6 crossings. Sign-off holds the whole pin at its voltage in the tile,
and draws the tile's current at the middle of the pin at the top. Fed only
at the new M6 crossings, T1's database with the new tile grid gives 3.23 mV
on VDD and 3.86 mV on VSS (0.55%), about 1.1 mV above T2. With the top's
estimate this still leaves the sum of both levels near 2.3%, against 3%.
