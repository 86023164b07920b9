========================
Souris-FFE specification
========================

1 Design
========

Souris-FFE is the receive feed-forward equalizer of one 100G PAM4 lane. In each
clk_core cycle it takes 48 six-bit samples from the ADC interface on the west
edge, filters them with 48 parallel equalizers built with distributed
arithmetic, slices each soft output into a Gray-coded PAM4 decision and passes
the 48 decisions to the FEC decoder on the east edge. At 1.125 GHz the block
carries 54 GS/s, which is 1.6% more than the 53.125 GBd line rate, and gaps in
the input valid take up the difference. A sign-error LMS loop with an error
threshold adapts the coefficient tables on one rotating symbol slot every 12
cycles.

The block has two levels. The tile (ffe_tile) is a hard macro that computes
six output slots. It is placed eight times as u_tile0 to u_tile7, and tile t
computes slots 6t to 6t+5. The top (ffe_top) holds the feeder, the output
register, the adaptation unit, the capture memories, the AXI4-Lite control port
and the clock and reset logic. All that firmware and the testbench can see at
the ports and registers is defined, to the clock cycle, in the Souris-FFE
interface and register map. This specification refers to that document by
section where it needs a port-level rule.

The method is that of "A Scalable and Hardware-Efficient Architecture for
Digitally Adaptive Electronic Dispersion Compensation". The tiles use its
distributed-arithmetic filters (section 3.1), with one table for each group of
three taps that the bit planes of all six outputs of a tile share. The 48
equalizers form its parallel equalizer (section 3.2) with P = 48 and share one
adaptation unit. The adaptation unit follows its section 3.3 with two changes.
The shifted sample sums are stored once and the error sign selects between
the sum and the difference in A3, where the paper stores both signs. The
update period is 12 cycles, and an update reaches the soft output 11 cycles
after the soft output that caused it (section 3.2), where the paper starts an
update every fifth cycle for a loop of five.

The units are listed in Table 1. The design is built for TAPS = 9, and the
flop counts are those of the synthesis at that size, derived in section 4.

.. table:: Table 1. Units

   ========  =====  =====================================================  =====
   Unit      Level  Function                                               Flops
   ========  =====  =====================================================  =====
   feeder    top    input register R1, sample window R2                      626
   output    top    output register R8                                        97
   ffe_tile  tile   six DA equalizers, six slicers, soft output select     1,272
                    (each of eight)
   adapt     top    slot capture, error and threshold, sample sums,        1,134
                    master tables, table broadcast
   capture   top    256-cycle capture into six fakeram_256x64, valid         713
                    record
   csr       top    registers, update counter, read staging                  222
   axi_port  top    AXI4-Lite subordinate                                     94
   clk_rst   top    test-mode clock mux, reset synchronizers                   6
   ========  =====  =====================================================  =====

2 Arithmetic
============

2.1 Equalizer sum
-----------------

The equalizer arithmetic is defined in section 4.1 of the interface and
register map. TAPS is a constant of the package ffe_pkg and is never an
instance parameter, because the tile is hardened once and placed eight times.
It is 9. The tile was synthesized at 9, 12 and 15, and 9 gave the tile nearest
to the planned size (run record Trial synthesis and TAPS choice). The taps form
G = TAPS/3 = 3 groups, and all widths follow from TAPS in the package.

A table entry is a 12-bit signed value, so its magnitude is at most 2,048. A
group adds five bit planes with the weights 1, 2, 4, 8 and 16 and subtracts
the sign plane with the weight 32. One group therefore contributes at most
63 x 2,048 = 129,024 in magnitude, and the sum of an output at most
G x 63 x 2,048. Since G is at most 2^clog2(G) and 63 x 2,048 is less than
2^17, the magnitude stays below 2^(17 + clog2(G)), and the sum fits a signed
word of SUM_W bits. ::

   SUM_W = 12 + 6 + clog2(G)

Table 2 compares each worst case with the magnitude that SUM_W bits hold and
with that of a word one bit narrower. The rule is tight at each allowed size,
because each worst case exceeds the narrower range. An earlier form of
the rule, 12 + 6 + clog2(G) + 1, overstates the width by one bit, although the
widths that were given with it (20 and 21 bits) are right. At TAPS = 9 the sum
has 20 bits, as it would at 12, and only TAPS = 15 would widen it to 21.

.. table:: Table 2. Sum width

   ====  =  ========  =================  =====  ===============  ===============
   TAPS  G  clog2(G)  G x 63 x 2,048     SUM_W  2^(SUM_W - 1)    2^(SUM_W - 2)
   ====  =  ========  =================  =====  ===============  ===============
   9     3  2                   387,072  20             524,288          262,144
   12    4  2                   516,096  20             524,288          262,144
   15    5  3                   645,120  21           1,048,576          524,288
   ====  =  ========  =================  =====  ===============  ===============

2.2 Soft output and slicer
--------------------------

The soft output is a 14-bit saturated slice of the sum that drops the two
lowest bits (interface and register map, section 4.1). The slice is placed for
a main tap near half of the entry range. A group entry holds the sum of three
taps in 12 bits, and a main tap of about 1,024 leaves room for its neighbours
in the same entries. With a full-scale sample of 31 that tap gives a sum of
31,744 and a soft output of 7,936, just inside the 14-bit range. Larger sums
saturate.

The slicer compares the soft output with three programmable thresholds and
gives a Gray-coded level (interface and register map, section 4.2). The
thresholds reach each tile on the static input thr_data and are held in a
register at the west edge of the tile.

2.3 Adaptation
--------------

The update rule is defined in section 4.3 of the interface and register map.
The sample sum S_g[a] adds up to three six-bit samples. It lies between -96 and
93 and needs 8 bits. Shifted left by STEP, which is at most 7, it needs 15
bits, and its magnitude is at most 12,288. The 7G = 21 shifted sums are
computed before the error is known and are stored once. The shift is applied
to the TAPS samples of the slot (13 bits each) before they are added, which
gives the same sums with 9 shifters in place of 21.

No negated copy of the sums is stored. A3 forms both M + D and M - D for every
entry, where D is its shifted sum, and the error sign selects one of them at
the end. The sign arrives late and drives several hundred loads, so it is kept
off the adder inputs.

A master entry has 16 bits, which are the 12 bits sent to the tiles and 4
fraction bits. The smallest update (a sample sum of 1 at STEP 0) is 1/16 of a
tile step, and small updates accumulate in the master until they move the
tile table. One update at STEP 7 can move an entry by up to 768 tile steps.
The sum of a master entry and a shifted sum needs 17 bits before the range
check.

Saturation acts on whole groups. An update changes all seven entries of a
group or none of them. Since S_g[7] = S_g[1] + S_g[2] + S_g[4], and the like
holds for entries 3, 5 and 6, a group that firmware loads as sums of three
taps keeps that relation through any number of updates. Clipping single
entries would break it for good. Firmware must load each group consistently,
because nothing in the block restores the relation.

The tiles receive the upper 12 bits of each master entry. Each entry is
truncated separately, and a tile entry can exceed the sum of its parts by up
to two tile steps (T[7] against T[1] + T[2] + T[4], for example). The reference
model truncates in the same way. Truncation is used rather than rounding,
because the loop trains the tile tables as they are and takes up the bias.

The error is the difference of two 14-bit values and needs 15 bits. Its
magnitude is at most 16,383, which the 14-bit unsigned threshold TE covers.

The widths are collected in Table 3 with their rules, named as in ffe_pkg.
Only the shifted sample is sized locally, in the adaptation unit.

.. table:: Table 3. Widths for TAPS = 9

   ==============  ======  ==============================================
   Quantity        Bits    Rule
   ==============  ======  ==============================================
   sample          6       SMP_W
   feeder history  48      HIST = TAPS - 1 = 8 samples of 6 bits
   feeder window   336     WINDOW = HIST + 48 = 56 samples of 6 bits
   tile samples    84      TILE_SMP = TAPS + 5 = 14 samples of 6 bits
   table entry     12      TBL_W
   tile table      252     TBL_BITS = G x 7 x 12
   sum             20      SUM_W = 12 + 6 + clog2(G)
   soft output     14      SOFT_W, sum bits from SOFT_SHIFT = 2
   error           15      ERR_W = SOFT_W + 1
   sample sum      8       SSUM_W = SMP_W + 2
   shifted sample  13      SHIFT_W = SMP_W + STEP_MAX (7)
   shifted sum     15      DELTA_W = SSUM_W + STEP_MAX
   master entry    16      MASTER_W, TBL_W and 4 fraction bits
   master tables   336     21 entries of MASTER_W
   ==============  ======  ==============================================

3 Pipeline
==========

3.1 Samples to decisions
------------------------

The datapath runs without stalls. Only the feeder holds on a gap, and a valid
bit travels with each beat. Table 4 gives the stages for a beat captured in
R1 at edge k. Its decisions leave R8 after edge k+7 and the receiver captures
them at edge k+8, a latency of 8 cycles against the limit of 11. The three
spare stages are kept for retiming a die crossing if the placed top needs
one.

.. table:: Table 4. Sample-to-decision stages

   =====  ===========  ====  ==================================================
   Stage  Level        Edge  Work
   =====  ===========  ====  ==================================================
   R1     top, west    k     input register (smp_data, smp_valid)
   R2     top, west    k+1   window of TAPS-1 + 48 = 56 samples, loaded only on
                             a valid beat, history held across gaps
   R3     tile         k+2   input register at the west edge, after the die
                             crossing
   R4     tile         k+3   bit-plane select from the table flops, first two
                             carry-save levels
   R5     tile         k+4   carry-save compression to two vectors per output
   R6     tile         k+5   carry-propagate add, saturation to the soft output
   R7     tile         k+6   slicer to decisions, soft output of lane slot_sel,
                             at the east edge
   R8     top, east    k+7   output register (dec_data, dec_valid)
   =====  ===========  ====  ==================================================

All tile inputs and outputs are registered at the tile edge (R3 and the
threshold register on the west, the table flops behind their clock gate, R7 on
the east). A path across the tile boundary therefore has one register inside
the tile and its long wire outside (section 8).

3.2 Update loop
---------------

Table 5 gives the update loop from the soft output in R6 to the new tables in
the table flops of every tile. It takes 8 cycles against the limit of 12. The
tick order, the choice of slot and the edges at which the masters and the tile
tables change are defined in section 5.3 of the interface and register map.

.. table:: Table 5. Update loop

   =====  ===========  ================================================  =========
   Stage  Level        Work                                              After R6
   =====  ===========  ================================================  =========
   R7     tile         soft_data and soft_dec of the selected lane,      1
                       loaded on soft_load and held to the next tick
   A1     top, west    select of the tile, two cycles after R7           3
   A2     top          error, threshold compare, sign                    4
   A3     top          M + D and M - D for the 21 entries, sign select,  5
                       group saturation, 16-bit master tables
   A4     top          broadcast register of M[15:4]                     6
   table  tile         table flops, loaded on tbl_load through a clock   8
                       gate, two cycles after A4
   =====  ===========  ================================================  =========

The two die crossings of the loop are two-cycle paths. The soft return runs
from R7 in the far tiles to A1 in the west strip, and the broadcast from A4 to
the table flops of every tile. At 889 ps neither fits one cycle across the
die (setup -127.6 ps at SS on the soft return and -276.4 ps in flat timing on
the broadcast, whole build of commit 0f07a12, run record make_signoff). Each is
therefore launched from a register that holds its value and is captured two
edges later:

- For a tick at edge E the top sets soft_load at E+2. The tiles register it
  at their west edge at E+3, load R7's soft output at E+4 and hold it to the
  next tick. A1 takes the selected tile's soft output at E+6.
- A4 loads the broadcast register at a send edge and sets tbl_load at the
  next edge, so the tiles take tbl_data at the edge after that. No send
  follows another directly, so tbl_data never changes at the edge before a
  table load.

The constraints give both paths a multicycle setup of 2 and keep hold at the
launch edge. Checkers bound into the RTL test at every capture that the data
did not change at the edge before it (section 8.3).

The sample sums are formed beside the loop. At the tick edge the adaptation
unit registers the 14-sample window of the slot's tile from R2, which is the
beat that R3 of the tiles takes at the same edge. The 9 samples of the slot are
shifted by STEP at the next edge, and the 21 sums are registered at the edge
after that, well before A3 uses them.

New tables reach R6 three cycles after they are loaded, since R4 reads them
and R5 and R6 follow. An update is therefore visible in the soft output 11
cycles after the soft output that caused it. With ticks 12 cycles apart, the
soft output of each tick already includes the previous update, with 1 cycle
to spare. The same spacing gives the required rate of one update every 12
cycles whenever each tick applies. An applied update is always sent at E+9
and reaches the tiles at E+11: an AXI write of a master entry is refused
while updates are enabled (interface and register map, section 6.2), so no
other change can take the send edge. A4, tbl_load and the tiles' register of
soft_load clear at every reset edge.

3.3 Gaps
--------

On a gap the feeder holds R2, and the datapath computes the held beat again
with its valid bit low. A tick that falls in a gap therefore trains on the last
valid beat together with the soft output computed from it. A tick applies only
when R2 has loaded a valid beat since the previous tick (interface and register
map, section 5.3). The single-cycle gaps of the ADC interface leave at least 11
valid beats in any 12 cycles, and each tick finds a new beat in normal traffic.

4 Sizes
=======

4.1 Flops
---------

Each tile holds G x 7 x 12 = 252 table flops. Its pipeline flops follow from
the stages of Table 4. An output adds 6 planes x 3 groups = 18 selected
operands and one constant that removes the offset of the inverted sign bits,
19 vectors of 20 bits. Two levels of 3:2 compression reduce them to 13 and then
9 vectors before R4, and four more levels reduce the 9 to the two vectors of
R5. Each operand fills only 12 of the 20 bits, at an offset set by its plane,
so many bits of these vectors are constant. Synthesis removes their flops,
which leaves 98 of the 180 bits of R4 and 31 of the 40 bits of R5 in each
output. Table 6 derives the tile flops, and the total agrees with the
synthesis at TAPS = 9.

.. table:: Table 6. Tile flops for TAPS = 9

   ==================  ==============================================  =====
   Register            Contents                                        Flops
   ==================  ==============================================  =====
   table               3 groups x 7 entries x 12 bits                    252
   threshold           3 x 14 bits                                        42
   R3                  14 samples x 6 bits, valid                         85
   R4                  6 outputs x 9 vectors x 20 bits, 98 left in       588
                       each output
   R5                  6 outputs x 2 vectors x 20 bits, 31 left in       186
                       each output
   R6                  6 soft outputs x 14 bits                           84
   R7                  12 decision bits, 14 soft bits, 2 level bits       28
   control             valids of R4 to R7, slot_sel                        7
   total                                                               1,272
   ==================  ==============================================  =====

The pipeline registers come to 978 flops, where the plan counted about 1,400
at TAPS = 12. Each tile scan chain holds half of the 1,272 flops. The top flops
follow from the registers of each unit, as Table 7 shows, and their total
agrees with the synthesis.

.. table:: Table 7. Top flops by unit for TAPS = 9

   ========  ==========================================================  =====
   Unit      Registers                                                   Flops
   ========  ==========================================================  =====
   feeder    R1 288 + 1, R2 56 x 6 + 1                                     626
   output    R8 96 + 1                                                      97
   adapt     slot window 14 x 6, slot tile, lane, step and fresh 10,     1,134
             shifted samples 9 x 13, shifted sums 21 x 15 less 27,
             A1 16, A2 2, masters 21 x 16, master read 16,
             A4 21 x 12 + 1, tick control 12
   capture   valid record 263, valids before the arm 4, staging             713
             6 x 64, read staging 32, address and state 30
   csr       registers 149, read staging 71, write control 2               222
   axi_port  write side 40, read side 54                                    94
   clk_rst   reset synchronizer stages 4 + 2                                 6
   total                                                                 2,892
   ========  ==========================================================  =====

A sum of one or two shifted samples needs 13 or 14 bits, and synthesis drops
the 27 flops that would hold copies of its sign. The unit report of the top
synthesis counts the 26 clock gates with the flops (24 in the adaptation unit
and 2 in the capture), which gives 2,918.

4.2 Cells
---------

Table 8 compares the cell counts of the flow's synthesis at TAPS = 9 with the
planned counts for TAPS = 12 and with the limits. The counts include buffers
and ties. They are taken before the scan swap, which replaces flops one for
one, and before timing repair, the clock tree and hold buffers, which add
cells.

.. table:: Table 8. Cells at synthesis

   ==========  ===================  ==========  ======
   Level       Planned, TAPS = 12   TAPS = 9    Limit
   ==========  ===================  ==========  ======
   ffe_tile                 24,000      21,191  48,000
   ffe_top                  14,000      18,035  28,000
   block                   206,000     187,563
   ==========  ===================  ==========  ======

The tile has 21,191 cells in 2,474 um2, an average of 0.117 um2, with 1,272
flops (run record Trial synthesis and TAPS choice). The plan allowed 24,000
cells after repair, about 5,200 of them for repair, hold buffers and the clock
tree. The tile at TAPS = 12 already had 27,645 cells at synthesis, while the
tile at TAPS = 9 leaves about 2,800 cells for that growth. The block has
8 x 21,191 + 18,035 = 187,563 cells and six macros, against the planned
206,000.

The top has 18,035 cells of its own, which is above the planned 14,000 but
within the limit of 28,000. Table 9 gives them by unit from the top synthesis
at TAPS = 9.

.. table:: Table 9. Top cells by unit at synthesis

   ========  ======  =====  ===========
   Unit      Cells   Flops  Clock gates
   ========  ======  =====  ===========
   adapt     10,690  1,134           24
   capture    2,787    713            2
   feeder     2,374    626
   csr        1,449    222
   axi_port     402     94
   output       309     97
   clk_rst       15      6
   ffe_top        9
   total     18,035  2,892           26
   ========  ======  =====  ===========

The plan gave the top about 12,000 cells of logic and flops and 2,000 for the
clock tree, hold buffers and repair, and the synthesis holds none of the
latter yet. Three causes of the difference are known. The kit's flop has only
an inverted output, and synthesis puts an inverter on the output of 2,415 of
the 2,892 flops, which the plan did not count. A3 forms M + D and M - D for
every entry (42 adders of 17 bits with their selects, section 2.3), where the
plan counted one adder for each entry, and the adaptation unit has 10,690
cells against about 8,100 planned at TAPS = 12. The flow also maps for speed.
Its ABC mapping runs the flow's speed script at the clock period, which
buffers and sizes the cells. In the trial synthesis a plain ABC mapping
against the RVT Liberty alone gave the tile 12,958 cells against the 21,191
of the flow (run record Trial synthesis and TAPS choice).

The counts hold no hold buffers. About five on each SRAM input would add over
2,000 cells, which would still leave the top within its limit, and the clock
plan avoids them (section 6.3).

4.3 Planned size of the top
---------------------------

The plan's 14,000 cells for the top are replaced by the figures of Table 10,
which follow from the known causes of section 4.2 and not from a change of
function. Three causes give the top about 4,000 cells more than the plan at
synthesis: the inverter behind most flops, the two adders of every master
entry in A3, and the ABC speed mapping. The clock tree, the repair of slew at
the tile pins and hold repair come on top of synthesis. The slew limit of the
tile pins (section 8.2), then 100 ps, alone added 3,199 buffers in 1,107 nets
when the baseline top of commit c82922a was repaired to it.

.. table:: Table 10. Planned and measured size of the top

   =========================  ========  =======================================
   Stage                      Cells     Source
   =========================  ========  =======================================
   plan                       14,000    plan, TAPS = 12
   synthesis, planned         18,000    section 4.2
   synthesis, measured        17,398    top synthesis of commit a9ebd75, 2,895
                                        flops and 26 clock gates, without
                                        -noabc (run record synth_abc)
   after repair, planned      25,000    synthesis with the tree, about 3,000
                                        slew buffers and up to 4,000 hold
                                        buffers
   limit                      28,000    specification
   =========================  ========  =======================================

The top stays within its limit only while hold repair stays near the 4,217
buffers of the 0f07a12 build or below. The tree of section 6.3 balances the
top's registers with the tiles' flops, which is the largest lever on that
count.

5 Floorplan
===========

The tile outline is sized from the synthesis and the global placement at
TAPS = 9, and the top outline follows from the abstract of that tile. Both
are fixed at RTL freeze.

5.1 Tile
--------

The ports of the tile are listed in Table 11 for TAPS = 9.

.. table:: Table 11. Tile ports

   ==============  ===  =====  =====  ==============================================
   Port            Dir  Width  Edge   Function
   ==============  ===  =====  =====  ==============================================
   clk_core        in   1      south  core clock (tile frame)
   rst_core_n      in   1      west   synchronized core reset from the top
   smp_data        in   84     west   TAPS + 5 samples of the window
   smp_valid       in   1      west   window holds a valid beat
   tbl_data        in   252    west   tile tables, M[15:4] of each entry
   tbl_load        in   1      west   load the tile tables
   slot_sel        in   3      west   lane of the soft output
   soft_load       in   1      west   load the soft output of lane slot_sel
   thr_data        in   42     west   three slicer thresholds, static
   scan_en         in   1      west   scan shift enable
   scan_in         in   2      west   scan chain inputs
   dec_data        out  12     east   six decisions
   dec_valid       out  1      east   decisions valid
   soft_data       out  14     east   soft output of lane slot_sel
   soft_dec        out  2      east   level of lane slot_sel
   scan_out        out  2      east   scan chain outputs
   ==============  ===  =====  =====  ==============================================

The outline follows from the cell area. The 2,474 um2 of the synthesis grow
with the scan swap, the placement buffers, the clock tree and hold repair. The
tile reached 2,543 um2 at global placement, and a run to the clock tree at
TAPS = 12 grew by about 8% up to hold repair, which puts the tile at about
2,750 um2. At the required 54% that needs a core of about 5,100 um2. A first
core of 62.208 x 82.08 um (5,106 um2) read 49.8% at global placement, below
the lowest figure that the floorplan check allows a globally placed tile (54%
with a tolerance of 4%). The core
height was cut to 80.46 um. The tile now has a core of 62.208 x 80.46 um
(5,005 um2) with a margin of 1.08 um in a die of 64.368 x 82.62 um, and it
reads 50.8% at global placement (run record Tile through global placement).
With the expected growth it comes to about 55% after hold repair. Both die
sides lie on the placement grid of the top (0.432 and 0.54 um), and their
ratio brings the top within 2% of 1.4:1 with the strips and channels of
section 5.2.

The west edge carries 388 pins on M4 at three-track spacing (3 x 48 nm),
which take 55.9 um of the 82.62 um edge. At TAPS = 9 the pins no longer set
the height. They are centred on the edge and run from south to north in the
order scan_in[0], scan_en, rst_core_n, smp_valid, smp_data, tbl_load, tbl_data,
slot_sel, soft_load, thr_data, scan_in[1]. The scan inputs take the two ends, so chain 0
starts in the south half and chain 1 in the north half. The table pins lie 26
to 63 um from the south edge of the tile. The east edge carries 31 pins,
centred at a pitch of 21 tracks (about 1 um), and the south edge carries
clk_core on M5, in a gap between two supply strap pairs near the middle.

The south row is mirrored, so one pin order serves both rows, and the table
pins of every tile lie 26 to 63 um from the central channel. The table pins of
the farthest tiles (3 and 7) lie about 223 um east of the west strip, which
keeps the crossings from A4 within about 300 um (section 8).

The west edge grows by 102 pins with each step of three taps. At TAPS = 12 it
would carry 490 pins in 70.6 um, which still fits the edge, but that tile
synthesized to 3,236 um2, 31% more than at TAPS = 9, and would need a larger
core. At TAPS = 15 the 592 pins need 85.2 um, more than the whole edge. Either
value needs a new tile and a new top outline before RTL freeze.

5.2 Top
-------

The top is a rectangle of 1.4:1. The eight tiles stand in two rows of four
with 10 um channels, within the limit of 12 um. Tiles 0 to 3 run west to east
in the north row and tiles 4 to 7 in the south row. The north row is placed
R0 and the south row MX, which turns each tile clock pin toward the central
channel. The channels hold only routing, repeaters and clock buffers.

The outline is computed by flow/ffe_top/outline.py from the size in the tile
abstract. The width is four tiles, three channels and the west and east
strips, and the height is two tiles, the central channel and the north and
south strips. ::

   W = 4 x 64.368 + 3 x 10 + 28 + 8 = 323.472 um
   H = 2 x 82.62 + 10 + 46 + 6 = 227.24 um

The width is raised to the next multiple of the 0.432 um grid of sites and M5
tracks, 323.568 um, and the 0.096 um go to the west strip. The ratio then sets
H = 323.568 / 1.4 = 231.12 um, which lies on the 0.54 um grid of row pairs,
and the 3.88 um above 227.24 um go to the north strip. The die is 323.568 x
231.12 um (1.400:1). The strips are listed in Table 12.

.. table:: Table 12. Strips of the top

   ======  =======  ==========================================================
   Strip   Size     Contents
   ======  =======  ==========================================================
   west    28.1 um  smp pins, R1, R2, adaptation unit, A4
   east    8 um     R8, dec pins
   north   49.9 um  six SRAMs at the east end, control area at the west end
                    (csr, control port, capture control), AXI and scan pins
   south   6 um     clk_core, clk_cfg and rst_core_n below the channel
                    between tile columns 1 and 2, test-mode clock mux, reset
                    synchronizers
   ======  =======  ==========================================================

A fakeram_256x64 is 16.72 x 42 um. The six SRAMs stand in a row flush with the
east end of the north strip, inside the core by their 2 um halo, and are
centred in the height of the strip. They form three mirrored pairs whose pin
edges face a 12 um channel, and the pairs stand back to back. The row is 3 x (2
x 16.72 + 12) = 136.32 um long, and SRAM m holds symbols 8m to 8m+7 with SRAM 0
at the west end. The control area takes the 60 um at the west end of the strip,
under the north pins.

Soft blockages keep the channels and most of the north strip free of logic,
while repeaters and clock buffers can still be legalized in them. In the north
strip the blockage covers the part between the control area and the SRAM row.
Left open, that part draws the adaptation unit out of the west strip and
funnels the table broadcast and the soft outputs into one channel.

The west strip holds the feeder and the adaptation unit, 13,064 cells with
1,760 flops at synthesis, in 27.0 x 175.2 um of core. Their cell area with
scan flops is about 1,750 um2, about 37% of the strip, which leaves room for
the buffers of the sample nets and the broadcast. Tiles 0 and 4 take their
west pins straight from the strip.

The top pins are counted by edge in Table 13. The west and east pins are
spread over the height of the tile field, with the samples and decisions of
the north row in its upper half, and the north pins lie over the control
area.

.. table:: Table 13. Top pins by edge

   =====  =====  ==============================================================
   Edge   Pins   Ports
   =====  =====  ==============================================================
   west   289    smp_data, smp_valid
   east   97     dec_data, dec_valid
   north  165    s_axi_* (114), s_axi_aresetn, scan_en, test_mode, scan_in,
                 scan_out
   south  3      clk_core, clk_cfg, rst_core_n
   =====  =====  ==============================================================

5.3 Routing
-----------

Tiles route M1 to M5, with signal pins on M4 and supply pins on M5. The top
routes signals up to M7 and carries power on M8 and M9. The sample nets and
the broadcast run east over the tiles on M6 and drop to the west pins of each
tile in the channel before it. The decisions and the soft outputs return on M6
from the east edges.

Tiles 0 and 4 carry the most. Over tile 0 pass the samples of tiles 1 to 3 (26
samples, 156 nets), the broadcast with the static and control inputs (300
nets) and the soft outputs of tiles 1 to 3 (48 nets). These 504 nets take
about 32 um of M6 at its 64 nm pitch, 39% of the tracks over an 82.6 um tile.

6 Clocks
========

6.1 Clocks and modes
--------------------

Both clocks enter on the south edge. clk_core runs at 889 ps. clk_cfg is
divided by two from clk_core in the clock generator of the chip and reaches
the block on a separate port, with each rising edge aligned to a rising edge of
clk_core. The block therefore has no divider that could start on the wrong
edge or need a reset. The constraints define both clocks on their ports with
aligned rising edges, and the paths between them are timed as synchronous. A
test-mode clock mux wrapper replaces clk_cfg with clk_core when test_mode is 1.
Table 14 gives the clocking in each mode.

.. table:: Table 14. Modes

   =====  ========  ==============================  ==============  =========
   Mode   clk_core  cfg flops                       scan_en         test_mode
   =====  ========  ==============================  ==============  =========
   func   889 ps    clk_cfg, 1,778 ps               0               0
   shift  10 ns     clk_core through the test mux   free in timing  1
   =====  ========  ==============================  ==============  =========

Setup is timed at SS (0.63 V, 100 C) with 5% OCV and an uncertainty of 27 ps,
and hold at SS and FF with 8 ps.

6.2 Clock gates
---------------

Clock gates use the wrapper ffe_clock_gate, an ICGx2 with SE on scan_en. Each
tile has one, on the table flops, which load only on tbl_load. The top has 26.
In the adaptation unit they gate the slot registers and the sample sums
between ticks, each of the 21 master entries outside its updates and writes,
and the broadcast register outside its send edges. In the capture they
gate the staging and the valid record outside a capture. Each gate is forced
on during reset (section 7).

6.3 Clock tree
--------------

The clock enters on the south edge below the channel between tile columns 1 and
2 and runs north in that channel to the central channel. There a balanced trunk
feeds the eight tile clock pins, and branches from the same trunk feed the
west, east and north strips. The insertion delay of a tile, taken from its
timing model, is subtracted when the top balances its flops against the tile
flops. A tile clock pin is therefore reached earlier than a top flop by that
delay, and the mean arrival at the tile flops equals the arrival at the top
flops. The tile port budgets of section 8 are measured from that arrival.

The cfg tree starts at the test-mode mux next to the clock pins. It is
balanced against clk_core at the cfg flops in the north strip, because the
paths between the two domains are timed as synchronous. The SRAM clock pins
hang on the register tree rather than on a separate macro tree, early enough
that hold at the SRAM inputs is met with few or no delay buffers.

The trunk is built by flow/ffe_top/clock_trunk.tcl before the tree builder
runs, and the builder works only below its taps:

1. A root buffer beside the clk_core pin drives BUFx12 trunk buffers at most
   90 um apart, north in the channel to the centre of the central channel.
2. From the centre the trunk splits to two half points and then to one
   buffer for each tile column, between that column's two clock pins, so
   that the eight tile pins lie at equal depth.
3. Branches from the centre reach an entry point in each of the west, east
   and north strips, where the registers are split into taps of at most
   40 um. The builder builds the tree below each tap (-clk_nets). Clock
   gates get trunk paths of their own and are moved to the centre of their
   registers, and a gate whose registers are spread out gets taps too.
4. A branch to the middle of the SRAM row ends in a buffer beside each SRAM
   clock pin, balanced to lead the registers by 50 ps for the SRAMs' hold.
5. Both clock inputs of the test-mode mux have buffers of their own beside
   the mux, and test_mode has repeaters down to it. The clk_cfg tree runs on
   trunk buffers from the mux to the control area.

After the tree, flow/ffe_top/cts.tcl orders the scan chains again by leaf
clock net (section 9), compares each branch head with the latest at SS, the
tile pins with their insertion delay and the SRAMs with their lead, and adds
delay buffers as high up the trunk as they can be shared. Buffers between
the mux and the clk_cfg tree then bring clk_cfg's mean arrival within 12 ps
of clk_core's. On the top of commit b55d5fa the skew over all clk_core
registers after the tree was 28.3 ps at SS and 28.6 ps at FF (run record
Top at global route), against 139.3 ps with the builder alone.

Global routing takes the clock nets on M5 to M7, the layer whose RC the tree
was estimated with (flow/ffe_top/global_route.tcl).

The tree is balanced on wires estimated from placement, and routing moves
the heads apart again. On the top of release 1.0 the skew over the clk_core
registers rose from 29.7 ps at SS after the tree to 69.0 ps with global-route
parasitics and 84.9 ps after detailed routing and extraction (run record Top
clock through routing). Two later steps therefore repeat the balance on the
wires that the heads have by then:

1. flow/ffe_top/route_balance.tcl routes the tree's database globally in a
   session of its own and measures every head with global-route
   parasitics. Each round, a head more than 12 ps early against the heads'
   median at SS gets a BUFx4, and a head more than 12 ps late loses the
   highest delay buffer of the balance above it that serves only late heads.
   The flow's global route starts afresh from the balanced database.
2. After detailed routing, flow/ffe_top/clock_eco.tcl measures the heads on
   the extracted parasitics and gives each the whole number of delay
   buffers (25 ps each at SS) that brings it nearest a target within 8 ps
   of the block's insertion delay of 504.0 ps at SS, adding chains on early
   heads and taking balance buffers out above late ones. Its detailed
   route, like the timing ECO's, destroys every signal wire first and
   starts from the guides, since a route from the routed wires stopped
   with DRT-1231 on every attempt (run record Top clock through routing,
   sections 8 to 10). The timing ECO works on its database;
   FFE_TOP_CLOCK_ECO=0 leaves it out.

The hold repair of the top may use the kit's delay cell HB4xp67, which the
platform's list of barred cells excludes with every other weak cell. One of
them does the work of four BUFx2 on the sample inputs, whose hold at FF is
set by the input delay of 0 ps at the mean clock arrival.

7 Resets
========

Both resets are asynchronous at the pins and synchronous inside, because no
ASAP7 scan flop has an asynchronous reset. Each is synchronized in the domain
that it resets, behind a synchronizer wrapper, as Table 15 shows. The
port-level outcome of each reset alone is defined in section 7 of the
interface and register map.

.. table:: Table 15. Reset synchronizers

   =============  ======================  ===================================
   Pin            Synchronizer            Resets
   =============  ======================  ===================================
   rst_core_n     4 stages on clk_core    datapath valids, R2, adaptation,
                                          masters, registers, capture state,
                                          tile valids
   s_axi_aresetn  2 stages on clk_cfg     AXI handshake state and pending
                                          responses
   =============  ======================  ===================================

The fourth stage of the core synchronizer resets the core logic of the top and
of the tiles. The second stage drives the READY outputs of the control port.
It leads the fourth by two clk_core edges, one clk_cfg period, which is what a
registered READY on clk_cfg needs to be low at every clk_cfg edge at which the
core logic is reset. No transfer is accepted while the core logic is in
reset, and section 7.1 of the interface and register map gives the edge at
which READY returns. When the first reset edge is not a clk_cfg edge, an
access can still be accepted one clk_core edge before it, and that access is
answered SLVERR.

The read staging and the response registers of the control port are not
cleared by a core reset. A read sampled before the first reset edge must
still return its data, and clearing those registers would lose it.

A synchronous reset acts only on a clock edge, and each clock gate is
therefore enabled during reset. The table flops of the tiles clear at every
reset edge, since their clock gate is open during reset, and the cleared
master tables are sent again after the reset ends. The
first stage of each synchronizer is left out of the scan chains (section 9).

8 Port budgets
==============

8.1 Top ports
-------------

The port budgets of the top are the specification's limits and are given in
Table 16. The time left is the period less the external delay and the 27 ps
setup uncertainty.

.. table:: Table 16. Top port budgets

   ===========  ========  ======================  =========  ===================
   Ports        Clock     External delay          Time left  Register
   ===========  ========  ======================  =========  ===================
   smp_*        clk_core  400 ps input            462 ps     R1, west strip
   dec_*        clk_core  355 ps output           507 ps     R8, east strip
   s_axi_*      clk_cfg   890 ps input, output    861 ps     csr, north strip
   other ports  any       half the period
   ===========  ========  ======================  =========  ===================

8.2 Tile ports
--------------

The input and output delays of the tile are 550 ps of the 889 ps period,
measured from the mean clock arrival at the tile flops. That leaves 339 ps in
the tile, or 312 ps after the 27 ps setup uncertainty, for a pin-to-flop or a
flop-to-pin path. The uncertainty is charged once, inside the tile, and the
top gets about 550 ps for a crossing from a top flop to a tile pin, or from a
tile pin to a top flop.

The split gives the wire the larger share, because each boundary path has
one register inside the tile and up to 300 um of wire outside it. Table 17
estimates both parts from the SS Liberty and the M6 values of the kit (11.9
ohm and 0.176 fF per um, 3.6 kohm and 53 fF over 300 um), with a BUFx4
repeater about every 75 um.

.. table:: Table 17. Boundary path estimate at SS

   ==============================  ================================  ======  ======
   Path                            Parts                             Needs   Budget
   ==============================  ================================  ======  ======
   tile flop to tile pin           clock to output 100, buffer 60    160 ps  312 ps
   tile pin to tile flop           buffer 60, setup 35, or 60 at a   120 ps  312 ps
                                   clock gate
   top flop to far tile pin        clock to output 100, 300 um of    400 ps  550 ps
                                   repeated wire 260, branches 40
   far tile pin to A1              wire 260, tile select 60,         355 ps  550 ps
                                   setup 35
   ==============================  ================================  ======  ======

The margin inside the tile covers the clock skew of the tile. The margin at the
top covers detours, the 5% OCV and the distance beyond 300 um that a poor pin
order would add. The estimate was made before any placement, and the measured arrivals
of Table 18 exceed it: up to 617.4 ps on single-cycle inputs, where the
split allows 550 ps. The tile's input paths are shorter than their 312 ps,
so the top's timing on the views passes, but the tile's constraints do not
hold them there. A later change to the tile, such as its Vt recovery, could
use that time and fail only at the top; the recovery therefore keeps the
tile's port paths (section 11). Setting the tile's maximum input delay of
each port group from Table 18 is open.

Table 18 gives the arrivals that the top delivers at the tile inputs, counted
from the mean clock arrival at the tile's flops (the tile pin's clock arrival
plus the tile's insertion delay of 147.6 ps at SS and 97.0 ps at FF). They
were measured on the top of commit a9ebd75 after its clock tree (section 6.3),
with wires estimated from placement and the tile's views of the same commit.

.. table:: Table 18. Measured arrivals at the tile inputs

   ==========  ======  =============  =============  ====================
   Inputs      Pins    Earliest, FF   Latest, SS     Pins under 20 ps, FF
   ==========  ======  =============  =============  ====================
   smp_data    672     -17.7 ps       597.9 ps       44
   smp_valid   8       8.0 ps         492.4 ps       2
   tbl_data    2,016   6.0 ps         709.4 ps       122
   tbl_load    8       17.8 ps        491.4 ps       1
   slot_sel    24      37.3 ps        617.4 ps       0
   soft_load   8       47.3 ps        564.1 ps       0
   thr_data    336     49.5 ps        617.1 ps       0
   rst_core_n  8       134.1 ps       512.5 ps       0
   scan_in     16      30.7 ps        \-             0
   ==========  ======  =============  =============  ====================

The tile's minimum input delay is 20 ps, which 2,927 of the 3,096 tile input
pins already meet by their wire. The other 169 lie on the shortest crossings,
into tiles 0 and 4 beside the west strip and tiles 5 and 6 for the samples.
The tile's views carry its hold checks to the top, whose hold repair delays
those branches, and a buffer ahead of a branch point can serve several tiles
of one net. With a minimum of 0 ps the tile of commit a9ebd75 held 873 hold
buffers. The maximum stays 550 ps as a budget for the tile's own paths.
Where the top needs more, as for the samples into tile 3 (597.9 ps) and the
thresholds into tile 7 (617.1 ps), the tile's input paths are shorter than
their budget: the same run's setup on the views was met after the tree but
for 2.8 ps at one scan_out port. The table broadcast is a
two-cycle path (section 8.3), so its 709.4 ps is inside its budget.

Every data input of the tile carries a slew limit of 200 ps in the tile's
views, which the top's repair meets and sign-off checks. The views give each
input's setup and hold as a table over the input slew, measured at 5 to
200 ps, and each output both its late and its early clock-to-output arc. The
tile's own nets keep their slew limits with 200 ps at every input (the views'
script checks it). Without a limit a crossing reached a tile pin with 490 ps
of slew, and a view whose checks were single values read 121 ps optimistic
against flat timing (run record Tile views against flat timing).

8.3 Multicycle paths
--------------------

The two crossings of the update loop (section 3.2) and A1's select copy
are the only multicycle paths. They are set in the functional constraints
only. In scan
shift mode every flop changes at every edge, and the single-cycle check at
10 ns covers both paths with a wide margin. Table 19 lists them with the registers at both ends and the condition
that makes two cycles safe. Both are set with a setup multiplier of 2 and a
hold multiplier of 1, so hold is checked at the launch edge as on any
single-cycle path.

.. table:: Table 19. Multicycle paths

   ================  ======================  ======================  ==============================
   Path              Launch                  Capture                 Condition
   ================  ======================  ======================  ==============================
   soft return       tile R7 soft_data and   A1 slot_soft and        R7 loads only at E+4 and A1
                     soft_dec                slot_dec                takes it only at E+6
   table broadcast   A4 tbl_data             tile table flops        a load follows a send by two
                                                                     edges, and no send follows
                                                                     another directly
   A1 select         A1 capture_select       D pins of A1 slot_soft  the copy loads only at E+1 and
                                             and slot_dec            A1 takes data only at E+6
   ================  ======================  ======================  ==============================

Two checkers (tests/multicycle_checks.sv) test each condition at every clock
edge. The first is bound into the adaptation unit: at each edge at which A1
captures, no tile's soft_data or soft_dec may differ from its value at the
edge before, and neither may A1's select copy. The second is bound into every tile: at each edge at which the
table flops load outside reset, tbl_data must equal its value at the edge
before. A failed check counts as a testbench error, so the run ends with
BENCH FAIL. The checkers reach inside the design, which the sign-off bench
may not do, so tests/multicycle_fault.sh compiles them with the RTL and the
testbench and runs all ten cases in CI. It also plants one fault for each
check in a copy of the RTL (tbl_load one edge after the send is taken away,
A1 captures at E+5, and the select copy takes an inverted select at E+5) and
requires the check's message and BENCH FAIL. The
checkers run on the RTL only, not on the netlists.

9 Scan
======

The design is fully scanned with the ASAP7 SDFH flop, which has only an
inverted output. Each chain therefore inverts at each flop, and the shift
simulation and the patterns account for the polarity at each chain output.
The 24 chains are listed in Table 20.

.. table:: Table 20. Scan chains

   ========  ==============  ================
   Chains    Through         Flops per chain
   ========  ==============  ================
   2t, 2t+1  tile t          636
   16 to 23  top             about 361
   ========  ==============  ================

The tile chains have 636 flops each at global placement (run record Tile
through global placement). The top chains share the 2,890 top flops that
remain once the two first synchronizer stages are left out. Shift runs at
100 MHz, and loading the longest chain takes 636 cycles, or 6.4 us. In test
mode the cfg flops run on clk_core through the test-mode mux, and the clock
gates are open while scan_en is 1. The first stage of each reset
synchronizer is left out of the chains because its input is the asynchronous
pin. The later stages are scanned, which is safe because the resets act
through the D path that scan_en bypasses.

The shift-mode constraints set only test_mode to 1 and leave scan_en free.
Static timing therefore covers both the shift paths through SI and the capture
paths through D at 10 ns. That includes the capture paths between cfg and core
flops, which in test mode share clk_core through the test-mode mux. The mux
delay lies on the cfg branch only, and the clock tree balances that branch in
test mode as well, to meet hold at FF.

The top's chains are stitched by location after global placement and ordered
again once the clock tree is built (flow/scripts/scan_restitch.tcl). Each
chain keeps its flops and ports; the flops on one leaf clock net follow each
other, and the leaf groups follow in the order of their mean position in the
first stitch. A link inside a leaf carries no skew, so this takes most scan
links out of the hold repair: in the trial of runs/top_route.rst (run 5) the
links between leaves fell from 1,753 to 335.

The capture SRAMs are not scanned. No scan flop observes the logic between
the capture staging and the SRAM inputs, and the SRAM outputs are not
controlled in capture. Those paths are covered by the functional tests only.

10 Power and IR drop
====================

The static drop limit is 3% of the supply for each rail, and the drops of the
two levels add. The limit is therefore shared. A tile may drop 0.6% from its
M5 supply pins to its cells, and the top 2.4% from the bumps to the tile
supply pins. At the 0.7 V of the typical corner these are 4.2 mV and
16.8 mV.

The tile field runs at about 3 W/mm2, above the average of the block, and the
top share is sized for it. At that density a 64.368 x 82.62 um tile draws about
16 mW. The top is fed at bump sites on M9 at a 40 um pitch for each rail, and
each bump is modelled as the strap points under a 16 um pad. At that pitch each
site serves 1,600 um2 of tile field, about 4.8 mW or 7 mA at 0.7 V, and the M8
and M9 mesh over the tiles is sized for it. Each fakeram_256x64 counts as 2.0
mW, which makes 12 mW in the north strip.

11 Vt and leakage
=================

Synthesis and repair use RVT, LVT and SLVT cells. The frozen design keeps
SLVT at or below 25% of the cells at each level. The leakage recovery is an
ECO on the frozen database that swaps cells with slack to RVT until RVT makes
up at least 35% of the cells at each level and in total, with setup and hold
still met at SS and FF. The TT leakage of each level before and after the ECO
is reported in its run record.

The ECO changes cell masters only. An LVT or SLVT cell takes the RVT cell of
the same name stem and size, which has the same footprint and pins, and an
SLVT cell that cannot take RVT may take LVT, so no cell moves and no wire
changes. Clock tree buffers, inverters and clock gates keep their flavour.
Registers may change, which changes the load on the clock leaves only
slightly, and the timing checks count it. Cells are tried in order of TT
leakage saved per picosecond of delay added at SS. A swap stands when every
path through the cell keeps the flow's setup margin and no hold slack falls
below the flow's hold margin or its frozen value, whichever is lower. Each
mode is then timed at each corner alone and takes back the swaps on any path
that it finds short of that rule. The ECO goes as far as timing allows, which
can be well past the RVT floor.

The tile's ECO keeps every cell on its port paths: the fan-out of each data
input up to and including the capturing registers, and the fan-in of each
output back to the launching registers. The top is closed on the tile's
views, and section 8.2 shows that the tile's own constraints do not hold its
port paths to the time that the top leaves them, so a swap there could fail
only at the top. On the run-4 databases it did: with the recovered tile's
views the frozen top read -12.3 ps at scan_out[13] (runs/leakage_recovery.rst).
The tile's ECO runs first, and the top's runs on the recovered tile's views.

Each step of threshold costs about ten times the leakage in the TT Liberty of
the kit, as Table 21 shows for one small gate (averaged over its input
states).

.. table:: Table 21. TT leakage of NAND2xp33

   ======  ========
   Vt      Leakage
   ======  ========
   RVT        15 pW
   LVT       142 pW
   SLVT    1,423 pW
   ======  ========

With these ratios and a mix of 25% SLVT, 40% LVT and 35% RVT, the SLVT cells
carry about 85% of the leakage. A swap from SLVT to RVT saves about eleven
times as much as a swap from LVT, and the ECO should take SLVT cells with slack
first, although both kinds count toward the RVT floor.

12 Sign-off names and figures
=============================

The levels are ffe_tile and ffe_top, the clocks clk_core and clk_cfg and the
modes func and shift. The sustained workload run of the testbench prints the
figures of Table 22, which the sign-off limits bound.

.. table:: Table 22. Testbench figures

   ======================  ====================================================  ========
   Figure                  Definition                                            Limit
   ======================  ====================================================  ========
   symbols_per_cycle       decisions per clk_core cycle over a stretch without   >= 48
                           gaps
   update_interval_cycles  cycles per applied update with TE = 0, from the       <= 12
                           UPDATES register
   latency_cycles          clk_core edges from the one that captures a beat in   <= 11
                           R1 to the one at which the receiver captures its
                           decisions
   ======================  ====================================================  ========

13 RTL freeze
=============

The RTL is frozen at commit f925e24, the last commit that changed rtl/. After
freeze an RTL change needs a reason from a report, a review finding or a
failing test. The outlines of both levels are fixed with it and are given in
Table 23.

.. table:: Table 23. Outlines at RTL freeze

   ========  ================  ==========  ================  ==========  ==========================
   Level     Die (um)          Die (um2)   Core (um)         Core (um2)  Basis
   ========  ================  ==========  ================  ==========  ==========================
   ffe_tile  64.368 x 82.62    5,318.1     62.208 x 80.46    5,005.3     54% utilization after
                                                                         hold repair (section 5.1)
   ffe_top   323.568 x 231.12  74,783.0    321.408 x 228.96  73,589.6    1.400:1 (section 5.2)
   ========  ================  ==========  ================  ==========  ==========================

The routed tile reads 53.3% utilization (run record Tile routing, views and
first sign-off run).

The RTL was changed once after freeze. The soft return and the table
broadcast missed timing across the die in the whole build of commit 0f07a12
(setup -127.6 ps at SS in the top's sign-off run and -276.4 ps in flat
timing, run record make_signoff). Both became two-cycle paths (section 3.2).
The tile gained the input soft_load, and its table flops clear at every reset
edge. The update loop grew from 6 to 8 cycles, inside the limit of 12, and the
sample-to-decision latency is unchanged. At global route of the next top (commit a9ebd75
with the tree of section 6.3) the tile select into A1 missed setup by up to
190 ps, since it came from the sample-sum registers in the west strip. A1
now selects with a copy of its own, loaded one edge after the tick, which
the placer keeps beside the select mux. It changes no port behaviour. At
global route of run 2 (commit b55d5fa) three bits of A1 still missed by
59.1 ps, reached by the phase decode of the capture strobe and by the select
copy (run record Top at global route). The strobe is now a register of its
own, set after E+5, and the select copy's path into A1's data pins is the
third multicycle path of Table 19 (commit 186a540).
