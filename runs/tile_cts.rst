==================================
Tile clock tree and global route
==================================

The first tree of the TAPS = 9 tile was built from the placed database of
tile_place.rst. The tree builder worked with the clock wires at M5's RC
(flow/ffe_tile/clock_tree.tcl), and the post-tree hook (flow/ffe_tile/cts.tcl)
read the functional SDC again, so that the port budgets counted from the
registers' mean arrival, before it repaired setup and hold. The run then went
on to global routing with the flow's own repair.

The tree is balanced. It has a BUFx16f root and BUFx24 leaves, a mean arrival
of 194.7 ps at SS and 115.0 ps at FF, and the registers' arrivals spread over
14 ps at SS and 10 ps at FF. The table registers behind the clock gate arrive
within 3 ps of the others at FF.

Hold repair after the tree reported::

   [INFO RSZ-0046] Found 465 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1095 hold buffers.

Of the 1,095 buffers, 755 sit on the tbl_data inputs of the 252 table
registers, 225 on smp_data and 54 on thr_data, which each drive one input
register. The rest are on chain links. The cause is not skew. An input delay
counts from a register clock pin near the mean, which the 5% derate makes
early, while the capturing register's clock is made late. At FF that costs
about 19 ps, and the 6.5 ps hold time, the 8 ps uncertainty and the 10 ps
flow margin bring the need to about 43 ps, or three BUFx2 at FF. A larger
minimum input delay would remove most of them. The top launches these inputs
from its own registers with at least a clock-to-output (about 28 ps for
SDFHx1 at FF), but its registers may stand up to its own skew before the tile's
mean, which the top has not measured yet. The minimum of 0 ps was kept.

Global routing had no overflow (41% of the resources used). Setup held at
+74 ps or more everywhere except at the enable of the table clock gate::

   u_table.u_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)  875.66  870.98    4.69 (MET)

The gate is clocked about 130 ps before the registers' mean, because its own
branch lies behind it, and its enable comes from rst_core_n and tbl_load at the
west pins with the 550 ps input budget. RVT gives it a 72 ps setup time at the
52 ps slew of its enable. The gates stand on the dont-use list, so repair
could not size it. The next run swaps the gate to LVT before the tree is built
(setup about 60 ps) and keeps a setup margin of 20 ps in repair, which reaches
only that path.

The figures of both runs at global route are given in Table 1, from OpenSTA
with the routing estimate.

.. table:: Table 1. Global route before and after the gate swap

   ========================  ================  ================
   Figure                    RVT gate          LVT gate, margin
   ========================  ================  ================
   Setup WNS at SS           +4.7 ps           +29.8 ps
   Worst path                gate enable       gate enable
   Next worst path           +73.8 ps          +76.2 ps
   Hold WNS at FF            +8.8 ps           +10.0 ps
   Hold buffers (tree)       1,095             1,105
   Overflow                  0                 0
   Cell area                 2,666 um2         2,668 um2
   ========================  ================  ================

The cell areas are the flow's and include 26 um2 of taps. Not run here:
detailed routing, extraction and sign-off, which follow in tile_route.rst.
