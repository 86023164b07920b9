===========================================
Top at global route after the closure work
===========================================

The whole build of commit 0f07a12 missed the top's timing on the two die
crossings of the update loop, spread the clock over 164 ps and needed 4,217
hold buffers. This record gives the top at global route after the changes
that followed, before any detailed routing, as two runs of the top from
synthesis in the working checkout's build folder, each with a tile rebuilt
from the same commit.

1 Changes
=========

- The soft return and the table broadcast are two-cycle paths with held data
  (specification section 3.2, commit 92e224d), and A1 selects with its own
  copy of the tile select (commit b55d5fa).
- The tile's views carry a slew limit on every input and take their checks
  at a slew inside it (run record Tile views against flat timing).
- The top's clock tree is built as a trunk from the south pin to the tile
  clock pins and to taps among the top's registers, with the tiles'
  insertion delay counted (run record Top clock tree).
- Both power grids changed (run record Power grids of both levels).
- Run 2 has the tile with a minimum input delay of 20 ps (specification
  Table 18).

2 Results
=========

Table 1 gives both runs. Setup is the flow's own figure after its repair at
global route (global-route parasitics, SS), hold its figure at FF. The
crossings' slacks come from OpenSTA on the database named, with wires
estimated from placement, in a session of its own. Run 2's hold repair at
global route had not ended when this record was written (at -30.3 ps after
350 of its iterations), so its hold buffer count at global route is missing.

.. table:: Table 1. Top at the tree and at global route

   ===============================================  ===============  ===============
   Figure                                           Run 1            Run 2
   ===============================================  ===============  ===============
   scripts                                          a9ebd75, tree    b55d5fa, tree
                                                    not committed    of 10a7933
   tile hold buffers                                873              294
   clk_core skew after the tree, SS / FF (ps)       32.8 / 37.0      28.3 / 28.6
   setup WNS after the tree's repair (ps)           -2.8             +7.8
   hold buffers at the tree                         1,446            1,106
   soft return, worst slack (ps)                    +1,115.1 (GR)    +1,083.9 (tree)
   table broadcast, worst slack (ps)                +846.6 (GR)      +889.0 (tree)
   overflow at global route                         0                0
   slew buffers at global route                     1,216            1,575
   setup WNS after global-route repair (ps)         -189.7           -59.1
   endpoints failing after that repair              17               3
   hold buffers at global route                     467              not ended
   top cells at global route (no fill or taps)      26,499           not counted
   ===============================================  ===============  ===============

Run 1's worst setup paths ran from the sample-sum registers' tile select in
the west strip to A1, through about 240 ps of buffer chain, up to 190 ps
short in the flow's estimate. A1 now has a copy of the select beside its mux
(commit b55d5fa), and run 2's worst endpoints, three bits of A1's
slot_soft, are short by 59.1 ps in the same estimate and by none with wires
estimated from placement (+10.9 ps). The select copy and A1's capture
strobe are single-cycle paths into A1 whose data holds for several cycles.
Making them local registers or two-cycle paths with a checker is the next
step.

Run 2's tile, built with the 20 ps input budget, failed its own sign-off in
shift mode (signoff/pending, ffe_tile:slack), so run 2 rests on views of a
tile that is not signed off.

3 Not run
=========

Neither run was routed in detail, and no sign-off run was made of the top.
Run 1 read the clock tree scripts before they were committed; run 2 read
them as committed in 10a7933 but for layout of the source. Flat timing was
not run on either top. make hier-compare ran on both at the tree (run
record Tile views against flat timing).
