=================================
Tile through global placement
=================================

The tile flow (flow/ffe_tile) was first run at TAPS = 12 in a die of
72.144 x 96.12 um. Global placement met 889 ps at SS with +109.8 ps of
slack and no failing endpoint. The ten worst paths all run from the R3
sample registers to the R4 carry-save registers, through 8 to 11 cells: the
scan flop, a buffer tree for the sample bit's fanout, the bit-plane select
gates and two full-adder levels. placed_timing.rpt of that run::

   setup WNS (slow)                  109.8 ps
   setup TNS (slow)                    0.0 ps
   hold WNS (fast)                    -0.4 ps

The run also showed that ORFS leaves the supply pins of the buffers that
global placement inserts unconnected (3,558 pins); the check of
flow/scripts/check_placed.tcl failed on them. global_place.tcl now runs
global_connect.

After the choice of TAPS = 9 (taps_trial.rst) the outline was sized from the
new synthesis. A core of 62.208 x 82.08 um read 49.8% at global placement,
below the 50% that tests/check_floorplan.py allows for a globally placed tile
(54% +- 4), so the core height was cut to 80.46 um (die 64.368 x 82.62 um).
That run passed every CI check of the tile::

   pass utilization: 50.8% against 54.0% +- 4.0
   pass pins: 387 inputs west on M4 at 0.144 um or more, outputs east, clk_core south
   pass scan: 2 chains of [636, 636] flops from scan_in to scan_out
   setup WNS (slow)                  134.7 ps
   hold WNS (fast)                    -0.4 ps

Note that ORFS did not redo the floorplan after DIE_AREA changed, because its
stages follow file dates. The floorplan check caught the stale database
(DIE_AREA differs from the database), and the stages from floorplan on were
removed and run again.

Not run at this point: clock tree, routing and sign-off timing. The hold
figure is with ideal clocks.
