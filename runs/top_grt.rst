===========================================
Top at global route after the closure work
===========================================

The whole build of commit 0f07a12 missed the top's timing on the two die
crossings of the update loop, spread the clock over 164 ps and needed 4,217
hold buffers. This record gives the top at global route after the changes
that followed, before any detailed routing, as two runs of the top from
synthesis in /work/main's build folder, each with a tile rebuilt from the
same commit.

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

Table 1 gives both runs at global route. Slack is the flow's figure after its
repair at global route, at SS for setup and FF for hold.

.. table:: Table 1. Top at global route

   ==========================================  ==========  ==========
   Figure                                      Run 1       Run 2
   ==========================================  ==========  ==========
   commit of the scripts                       a9ebd75 +   b55d5fa +
   tile hold buffers                           873         294
   overflow                                    0           RUN2_OVF
   setup WNS, SS (ps)                          -189.7      RUN2_WNS
   setup endpoints failing                     17          RUN2_NVIOL
   soft return, worst slack (ps)               +1,115.1    RUN2_SOFT
   table broadcast, worst slack (ps)           +846.6      RUN2_TBL
   hold buffers at the top (tree + route)      1,446 + 467 RUN2_HOLD
   top cells (no fill or taps)                 26,499      RUN2_CELLS
   clk_core skew after the tree, SS / FF (ps)  32.8 / 37.0 RUN2_SKEW
   ==========================================  ==========  ==========

Run 1's worst setup paths ran from the sample-sum registers' tile select in
the west strip to A1, through a buffer chain of about 240 ps, up to 190 ps
short in the flow's own estimate at global route. A1 now has a copy of the
select beside its mux. The crossings' slacks come from OpenSTA on the
global-route database with wires estimated from placement, in a session of
their own.

3 Not run
=========

Neither run was routed in detail, and no sign-off run was made of the top.
The clock tree's script was still being worked on in the working tree, so
"+" in the commit row means that scripts not yet committed were read (the
record Top clock tree gives them). Flat timing was not run on either top.
