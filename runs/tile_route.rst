==============================================
Tile routing, views and first sign-off run
==============================================

This run took the tile from its placement to GDS with the gate swap and setup
margin of tile_cts.rst. The table clock gate was LVT when the tree was built,
and post-tree repair inserted 1,105 hold buffers (1,129 after global route).
Global routing had no overflow, and detailed routing on M2 to M5 converged in
six passes::

   [INFO DRT-0199]   Number of violations = 7856.
   [INFO DRT-0199]   Number of violations = 1459.
   [INFO DRT-0199]   Number of violations = 1114.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 36 minutes on 8 threads, and the whole flow from
synthesis to GDS 57 minutes.

The first filler step placed decap cells, because the platform appends the
decaps of every other flavour to FILL_CELLS. The list now stands on make's
command line with filler cells alone. LVT fillers alone stopped the filler
placer, which matches the implant of the neighbours::

   [ERROR DPL-0050] No fillers found for RVTN.

so the list holds the fillers of all three flavours.

Setup at SS fell from +88.8 ps at global route to +24.3 ps after extraction
on one path, from the sample register samples[35] to the carry-save register
lane_gen[3].u_lane.r4_vectors[134]. The SDFHx1 register drives a tree of
three placement buffers for 133 loads, the last with 57, and the routed wire
to the far OR3x1 input adds about 40 ps over the estimate. The next endpoint
has +47.2 ps. Scan flops stand on the dont-use list, so repair cannot size
the sample registers up. That is the first change to make if a later run
needs setup.

The full sign-off run (`signoff run signoff/ffe_tile.toml -j 8 --record`)
ended SIGNOFF OPEN, with 24 checks passed and coverage and mutants open. Its
figures are given in Table 1.

.. table:: Table 1. Sign-off figures of the routed tile

   ==============================  ======================================
   Figure                          Value
   ==============================  ======================================
   Setup WNS, func (SS, TT, FF)    +24.3, +125.6, +168.4 ps
   Setup WNS, shift (SS)           +4,709.8 ps
   Hold WNS (FF, TT, SS)           +7.6, +16.1, +29.2 ps, both modes
   TNS                             0
   Clock latency (SS, TT, FF)      182.7, 135.3, 110.0 ps
   Clock skew, port skew           14.8 ps, 9.0 ps
   Clock pin slew (TT)             24.2 ps
   Router violations, DRC, LVS     0, pass, pass
   Static drop                     0.588% (4.12 mV, limit 0.6%)
   Power, TT leakage               12.36 mW, 26.3 uW
   Cell area, utilization          2,641.5 um2, 53.3%
   Cells, hold buffers             21,538, 1,129 (82.3 um2)
   ==============================  ======================================

The cells by flavour at the final database (flow/scripts/vt_mix.py) are
16,719 RVT (77.6%), 2,950 LVT (13.7%) and 1,869 SLVT (8.7%), with 25.0 uW of
TT leakage without activity. No recovery has been run.

The timing views were written from the final database and its extraction, one
corner a session, with no port driver and no derate. The mean arrival at the
registers from an ideal edge at clk_core is 150.6 ps at SS and 99.1 ps at FF.
Sign-off's latencies above are higher because its SDC drives clk_core from a
BUFx4.

Open and unchecked. Coverage (66.7% of branches) and mutants (63.3% caught)
are listed in signoff/pending, since the top's bench never drives slot_sel
above 5, never saturates a soft output and compares only decisions. The DRC
deck ran on 36 of the 63 windows of 10 um, and a second draw of 36 windows
(--seed 2) also passed, so some windows may still be unchecked. The static
drop passes by 0.012% of the supply, so any rise in the tile's power fails
it. Flat timing with the top was not run here.

Second sign-off run
===================

The tile's bench then ran every case of the top's testbench instead of the
workload alone (designs/ffe_tile.json), after the cases had gained a phase
in which the decisions show the low bits of every lane's soft output. The
branch that maps slot_sel 6 and 7 to lane 5 cannot be reached from the top
and is excluded with its reason (signoff/ffe_tile.toml). The same routed
database was signed off again (`signoff run signoff/ffe_tile.toml -j 8
--record`, commit 2dda937)::

   PASS  coverage     4 of 4 items passed, 346 s
   PASS  mutants      2 of 2 items passed, 660 s
   SIGNOFF PASS ffe_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

Mutants were 29 of 30 over all modules and 16 of 20 in control logic, with
100% of lines and branches covered. The four control survivors hold the table
clock gate open (its scan enable, its reset term or tbl_load stuck at 1) or fix
one high carry-save bit; the top's broadcast register always holds the tables
that the tiles hold, so an open gate reloads the same values. The timing,
drop and layout figures are those of Table 1. runs/signoff.csv holds the
recorded figures.
