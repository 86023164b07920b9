==============================================
Routed top after the closure work (run 3)
==============================================

This record gives the third top built since the whole build of commit
0f07a12, and the first routed one. It was built from synthesis to GDS in
the working checkout's build folder, on the tile rebuilt with the settings
of commit 47f81a1 (which then signed off, run record make_signoff and
runs/signoff.csv).
Its figures come from the flow's logs and from sign-off runs on the final
database. A timing ECO on the routed database follows in section 4.

1 Changes since run 2
=====================

- A1's capture strobe is a register of its own, and the select copy's path
  into A1 is a two-cycle path with a checker (commit 186a540, specification
  Table 19). Run 2 missed setup there by 59.1 ps at global route.
- Global routing keeps a tenth of M6 and M7 free instead of a quarter
  (flow/ffe_top/global_route.tcl). M6 is the only horizontal routing layer
  over the tiles. With the platform's quarter the first global route of this
  top ended with 281 overflow on M6 after 30 rounds, in gcells of capacity 3
  at the west and east edges of tiles 4 and 5, where the nets that cross a
  tile climb to M6.
- The tile views of the flow's run are those of the rebuilt tile, before the
  fast view took its output arcs from the early analysis (commit ae685d2).

2 Flow
======

Table 1 gives the stages. The flow ran on 6 threads through global route
and on 10 threads from detailed routing on.

.. table:: Table 1. Stages of run 3

   ======================================  =====================================
   Stage                                   Figure
   ======================================  =====================================
   clock tree, skew at SS / FF             28.9 / 24.8 ps (flow's clock report)
   clock tree, setup after repair          +5.0 ps
   clock tree, hold buffers                1,437
   global route, overflow                  0, no extra round (187 s, against
                                           1,806 s and 281 overflow before)
   global route, slew repair               824 nets, 875 buffers
   global route, setup after repair        -16.1 ps at one endpoint
                                           (u_feeder/r1_data[224])
   global route, hold buffers              190
   detailed route, violations by round     7,909, 1,127, 704, 10, 1, 1, 0
   detailed route, time                    1 h 15 min on 10 threads
   cells placed (sign-off)                 25,845, of them 15,763 logic cells
   ======================================  =====================================

3 Sign-off of the flow's result
===============================

Sign-off ran on the final database of the flow variant base through a
private copy of signoff/ffe_top.toml that names that variant, with every
check but the function checks (design, bench, coverage, mutants, gatesim,
equiv, rtl), structure, crossings, power and drc. It is therefore no sign-off
run. Table 2 gives its result.

.. table:: Table 2. Sign-off checks of run 3 before the ECO

   ===========  ======  ============================================================
   Check        Result  Figure
   ===========  ======  ============================================================
   slack        fail    setup -12.6 ps at SS in func (3 endpoints, smp_data[240] to
                        u_feeder/r1_data[240]); hold -21.1 ps at FF (87 endpoints in
                        func, 89 in shift), -9.0 ps at SS
   electrical   fail    slew over its limit at 265 pins at SS (107 at FF): tile
                        inputs up to 216 ps against the views' 100 ps
                        (u_tile5/tbl_data[111]), buffer inputs up to 415 ps
                        against 320 ps
   clocks       pass    port registers within 24.7 ps of the mean at SS in func
                        (limit 44.5 ps), 35.9 ps in shift (limit 500 ps); clock-pin
                        slew 21.3 ps at TT (limit 60 ps)
   ir           pass    1.497% on VDD, 1.329% on VSS (limit 2.4%)
   routing      pass    0 shorts, 0 rule violations, 0 opens
   lvs          pass    0 shorts, 0 opens
   grid, sdc,   pass
   macros,
   constrained,
   exceptions,
   placement,
   parasitics,
   corners,
   size
   levels       fail    the tile's GDS had been streamed again after its own run
                        (its sign-off was then run again)
   ===========  ======  ============================================================

Every other slack item passes, among them the output hold of dec_valid,
+26.9 ps at FF in shift mode (-11.9 ps in the whole build of 0f07a12), and
setup in shift mode (+2,164.4 ps at SS).

The hold misses come from the routed tree: the flow's final report reads
65.8 ps of skew at SS over all clk_core registers with the tiles' insertion
(52.2 ps at FF), against 28.9 ps after the tree, as at global route of the
earlier runs. The port registers stay within their limit.

The slew misses lie at the far ends of nets that cross a tile. Over a tile
only M6 and M7 are free, and no buffer can stand there, so a net that
crosses one runs 64 to 83 um without a repeater. Most of the tile inputs
over the limit are table broadcast bits (tbl_data), which fan out to all
eight tiles.

The routed crossings hold their two cycles with room to spare: OpenSTA on
run 3's final netlist and parasitics, with the tile's views, reads +922.4 ps
of setup on the soft return, +734.3 ps on the table broadcast and +645.1 ps
on A1's select copy at SS in func.

4 Flat timing
=============

make flat-timing (FLAT_STAGE=final) ran on run 3's final netlists and
parasitics, both levels flat, before the ECO:

.. table:: Table 3. Flat timing of run 3 (ps)

   =====  ======  =========  ========  ==============================================
   Mode   Corner  Setup WNS  Hold WNS  Note
   =====  ======  =========  ========  ==============================================
   func   SS      -98.5      -9.0      setup: scan_in into the tiles' first scan
                                       flops, see below
   func   FF      +96.3      -21.1     hold TNS -681.4
   shift  SS      +1,602.7   -9.0
   shift  FF      +2,897.7   -21.1
   =====  ======  =========  ========  ==============================================

The hold misses are the same top-level paths that sign-off finds on the
views (u_capture/stage[67] to u_adapt/tbl_data[206] at -21.1 ps). The setup
miss at SS in func is the scan_in port into the first scan flop of a tile's
chain: the functional SDC made that path false with -to the tile's scan_in
pins, which flat timing reads as a module's pins and so does not apply. The
exception now runs -through those pins (commit 82dc745), which
means the same on the views. Run again with it, flat timing reads setup
-12.4 ps at SS in func (3 endpoints, the same input-port paths into R1 as
sign-off's -12.6 ps), +123.2 ps at FF, and the same hold as before.

5 Timing ECO
============

make top-fix runs flow/scripts/timing_eco.tcl on the routed database: both
corners loaded, the extracted parasitics read for each, repair_design, the
drivers of nets still over their slew limit upsized to BUFx24 or INVx13,
repair_timing for setup (no cloning, pin swaps or buffer removal) and for
hold, then legalization of new and resized cells only, incremental global
routing and detailed routing of their nets, and fill. The flow variant fix
then extracts and streams the result.

On run 3 (run by hand into the variant fix3 with the script of commit
0523b05) the repair gave:

.. table:: Table 4. Timing ECO on run 3, with the changed nets estimated

   ====================================  =================  =================
   Figure                                Before             After repair
   ====================================  =================  =================
   setup WNS, both corners loaded        -12.7 ps           +11.4 ps
   hold WNS                              -21.1 ps           +5.1 ps
   slew misses (SS)                      265                107
   new buffers                                              87 (slew), 246
                                                            (hold)
   resized cells                                            151 (150 drivers
                                                            upsized, 1 setup)
   ====================================  =================  =================

The detailed routing of the ECO did not keep the routed nets as they were.
Its first round reported 12,994 violations across the die, more than the
flow's own first round (7,909), after 40 minutes on 6 threads, and its
second round 802. In the third round it stopped with DRT-1231: the pin
u_capture/later[1]/SE, on the scan enable net that the slew repair had
buffered and whose wires were destroyed, had no access point. The ECO
therefore produced no routed database, and no sign-off has read its result.
Two steps are open for this stage: route only the changed nets with the
others held, and on DRT-1231 destroy the wires of the net at the pin named
and route again.

6 Report excerpts
=================

make excerpts wrote the ten worst setup and hold endpoints of each level,
mode and corner to runs/excerpts (flow/scripts/path_excerpts.tcl, OpenSTA
on the final netlists and the flow's parasitics, the top on the tile's
views): the tile of commit 0523b05 and run 3 before its ECO. Their worst
figures agree with sign-off's within 1.6 ps (sign-off extracts again).

7 Pictures
==========

doc/images/ffe_top_routed.png is run 3's final database at 1,600 px with M7
to M9 hidden (make pictures-routed, here on the variant base), and
doc/images/ffe_top_clock_routed.png is the flow's own picture of the routed
clock nets from its final report (final_clocks in the flow's reports).
