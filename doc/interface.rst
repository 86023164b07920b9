======================================
Souris-FFE interface and register map
======================================

1 Overview
==========

Souris-FFE equalizes one 100G PAM4 receive lane. Every clk_core cycle it
takes a beat of 48 six-bit samples from the ADC interface and returns 48
Gray-coded PAM4 decisions to the FEC decoder eight cycles later. Firmware
controls the block over a 32-bit AXI4-Lite subordinate port on clk_cfg.
This document defines everything that is visible at the ports, to the
clock cycle, so that the block can be verified from it. The arithmetic is
defined in section 4 and the cycle timing in section 5.

Edges are counted on clk_core. "Edge n" is the n-th rising edge of
clk_core, and "after edge n" means the value that a register holds from
edge n until edge n+1. Every rising edge of clk_cfg is also a rising edge
of clk_core.

2 Ports
=======

The ports of ffe_top are listed in Table 1. All signals are active high
unless the name ends in _n.

.. table:: Table 1. Ports of ffe_top

   ==============  =====  =====  =========  ==============================================
   Port            Dir    Width  Clock      Function
   ==============  =====  =====  =========  ==============================================
   clk_core        in     1      -          core clock, 1.125 GHz (889 ps)
   clk_cfg         in     1      -          control clock, clk_core divided by two outside
   rst_core_n      in     1      async      core reset
   smp_data        in     288    clk_core   48 samples, sample i in bits [6i+5:6i]
   smp_valid       in     1      clk_core   smp_data holds a beat
   dec_data        out    96     clk_core   48 decisions, decision i in bits [2i+1:2i]
   dec_valid       out    1      clk_core   dec_data holds the decisions of a beat
   s_axi_aresetn   in     1      async      control port reset
   s_axi_awaddr    in     16     clk_cfg    write address (byte address)
   s_axi_awvalid   in     1      clk_cfg    write address valid
   s_axi_awready   out    1      clk_cfg    write address ready
   s_axi_wdata     in     32     clk_cfg    write data
   s_axi_wstrb     in     4      clk_cfg    write strobes
   s_axi_wvalid    in     1      clk_cfg    write data valid
   s_axi_wready    out    1      clk_cfg    write data ready
   s_axi_bresp     out    2      clk_cfg    write response (OKAY 00, SLVERR 10)
   s_axi_bvalid    out    1      clk_cfg    write response valid
   s_axi_bready    in     1      clk_cfg    write response ready
   s_axi_araddr    in     16     clk_cfg    read address (byte address)
   s_axi_arvalid   in     1      clk_cfg    read address valid
   s_axi_arready   out    1      clk_cfg    read address ready
   s_axi_rdata     out    32     clk_cfg    read data
   s_axi_rresp     out    2      clk_cfg    read response (OKAY 00, SLVERR 10)
   s_axi_rvalid    out    1      clk_cfg    read data valid
   s_axi_rready    in     1      clk_cfg    read data ready
   scan_en         in     1      static     scan shift enable
   test_mode       in     1      static     test clocking: clk_core replaces clk_cfg
   scan_in         in     24     clk_core   scan chain inputs (shift mode)
   scan_out        out    24     clk_core   scan chain outputs (shift mode)
   ==============  =====  =====  =========  ==============================================

Samples and decisions are numbered in time order: sample 0 of a beat is
the earliest symbol, and decision i belongs to sample i of the same beat.
In functional mode scan_en and test_mode are 0. The control port is used in
functional mode only. With test_mode at 1 its responses are not defined.
The scan chains are stitched by the back end, so scan_out is 0 in the RTL.

3 Register map
==============

Registers are 32 bits wide at word-aligned byte addresses. Bits that a
table does not name read as 0 and are ignored on write. A write must have
all four strobes set, otherwise it is answered SLVERR and changes nothing.
An address that is not listed in Table 2 is answered SLVERR, with zero
read data, and a write to it changes nothing. All registers and the master
tables are in the core domain and are cleared by a core reset.

.. table:: Table 2. Registers

   ==================  ===============  ======  ==============================================
   Address             Name             Access  Contents
   ==================  ===============  ======  ==============================================
   0x0000              ID               R       0x46464500 + TAPS
   0x0004              CTRL             RW      [0] ADAPT_EN, [1] FREEZE, [6:4] STEP
   0x0008              TE               RW      [13:0] error threshold Te, unsigned
   0x0010 + 4k         THRk, k = 0..2   RW      [13:0] slicer threshold k, signed
   0x0020 + 4k         REFk, k = 0..3   RW      [13:0] reference of level k, signed
   0x0030              UPDATES          R       [31:0] applied updates, wraps
   0x0040              CAP_CTRL         RW      write [0] ARM; read [0] BUSY, [1] DONE
   0x0100 + 4k         CAP_VALIDk       R       k = 0..8, bits 32k to 32k+31 of the
                                                263-bit capture valid record
   0x1000 + 32g + 4a   MASTERg_a        RW      g = 0..G-1, a = 1..7: [15:0] master
                                                entry M_g[a], signed, read sign-extended
   0x2000 + 8(256m     RAMm_i_LO/HI     R       m = 0..5, i = 0..255, h = 0 (LO) or 1 (HI):
   + i) + 4h                                    bits [32h+31:32h] of capture word i of SRAM m
   ==================  ===============  ======  ==============================================

Writes to ID, UPDATES, CAP_VALIDk and the RAM words are answered SLVERR and
change nothing. The address 0x1000 + 32g (entry 0 of a group) is not a
register, because T_g[0] is the constant zero.

4 Arithmetic
============

4.1 Equalizer
-------------

The size parameter TAPS is 9 (rtl/ffe_pkg.sv), and the taps form G = TAPS/3 groups. For
output slot j (0 to 47) of a beat, x_(j-m) is sample j-m of the same beat
when j-m >= 0, and sample 48+j-m of the previous valid beat otherwise.
For group g and bit plane b (0 to 5) the table address is

    a(g, b) = 4 * x_(j-3g-2)[b] + 2 * x_(j-3g-1)[b] + x_(j-3g)[b]

where x[b] is bit b of the six-bit two's complement sample. The tile table
T_g holds 12-bit signed entries T_g[1] to T_g[7], and T_g[0] = 0. The sum
of the output is

    y_j = sum over g of ( sum over b = 0..4 of 2^b * T_g[a(g, b)]  -  32 * T_g[a(g, 5)] )

computed exactly in SUM_W = 12 + 6 + clog2(G) bits (20 bits for TAPS = 9).
The soft output is

    soft_j = clamp(floor(y_j / 4), -8192, 8191)

a 14-bit signed value.

4.2 Slicer
----------

With the thresholds THR0, THR1 and THR2 (signed), the level of a soft
output is the number of thresholds that it is greater than or equal to:

    level = [soft >= THR0] + [soft >= THR1] + [soft >= THR2]

The order of the thresholds is therefore free. The decision is the Gray
code of the level: level 0 gives 00, level 1 gives 01, level 2 gives 11
and level 3 gives 10 (bit 1 is the upper bit of the decision field).

4.3 Adaptation
--------------

The master table M_g[a], a = 1 to 7, holds 16-bit signed entries. The tile
tables are T_g[a] = floor(M_g[a] / 16), the upper 12 bits.

An update tick takes one output slot j, its soft output s and its level d.
The error is e = REFd - s (15 bits, signed). The tick applies an update
when all of the following hold: abs(e) >= TE, CTRL.ADAPT_EN = 1, CTRL.FREEZE = 0,
and the feeder has loaded a valid beat since the previous tick (section
5.3). For an applied update, the sample sums of the slot are

    S_g[a] = sum over i = 0..2 with bit i of a set, of x_(j-3g-i)

and every master entry becomes

    M_g[a] + sign * S_g[a] * 2^STEP,   sign = +1 if e >= 0, else -1.

Saturation is per group. If any of the seven new entries of a group lies
outside -32768 to 32767, the whole group keeps its old values for that
update. The other groups are updated. An applied update increments
UPDATES by one, whether or not a group saturated.

5 Timing
========

5.1 Datapath
------------

A beat that meets smp_valid = 1 at edge k is captured in the input
register at edge k and its decisions leave the block after edge k+7 with
dec_valid = 1, so the receiver captures them at edge k+8. The latency is
8 cycles. Every edge produces an output: after edge k+7, dec_valid equals
the smp_valid sampled at edge k, and dec_data is 0 whenever dec_valid is 0.

A beat's decisions use the tile tables and thresholds in force at two
points of the pipeline. The tables are read by the beat at edge k+3 and
the thresholds at edge k+6.

5.2 Tables and thresholds
-------------------------

The tile tables follow the master tables through a broadcast register. Each
edge at which a master entry changes (an applied update or an AXI write) and
the last edge of a core reset mark the tables as changed. At each edge the
broadcast register is loaded with the current master tables if the tables
are marked as changed at an earlier edge and not yet sent, and if no load
took place at the edge before. The tile tables take the broadcast register
two edges after it is loaded. A change at edge n therefore reaches the tile
tables at edge n+3, or at edge n+4 when the broadcast register is loaded at
edge n itself. A beat captured at edge k uses the tile tables in force after
edge k+2.

A threshold written at edge n (section 6.2) is used by the slicer at edges
n+2 and later, that is by beats captured at edges k >= n-4.

5.3 Update ticks
----------------

After the last edge at which the core logic is reset (section 7), tick
t = 0, 1, 2 and so on falls at edge E_t = 12(t+1) counted from that reset
edge. Tick t takes slot j = t mod 48, that is tile j div 6 and lane
j mod 6. It takes the TAPS samples x_(j) to x_(j-TAPS+1) of the beat that the
feeder holds before edge E_t (the beat most recently loaded, including the
previous beat's samples that it needs), and the soft output and level that
the equalizer computes from the same beat. If the update is applied, the
master tables and UPDATES change at edge E_t + 8, and the tile tables at
E_t + 11 (section 5.2).

A tick is fresh when the feeder has loaded a valid beat at some edge from
E_(t-1) to E_t - 1 (for t = 0, from the end of reset to E_0 - 1). A tick
that is not fresh applies no update. A beat that is held over a gap is
therefore trained on at most once, and nothing is trained before the
first valid beat after a reset.

STEP is read at edge E_t, REFd and TE at edge E_t + 7, and ADAPT_EN and
FREEZE at edge E_t + 8. STEP, TE and REFk should
only be changed while ADAPT_EN is 0 or FREEZE is 1. If one of them changes
while updates are enabled, the next applied update may use the old or the
new value.

6 Control port
==============

6.1 Handshakes
--------------

The port handles one read and one write at a time. AWREADY, WREADY and
ARREADY are registered. In the idle state all three are 1, outside the
two resets. A write is accepted at the clk_cfg edge A at which the later of
its AW and W handshakes takes place (both may happen at the same edge).
After an AW or W handshake that channel's READY is 0 until the write's
response has been taken. ARREADY is 0 from a read's AR handshake until its
response has been taken, and also while a write is accepted but not
answered. AWREADY and WREADY are 0 while a read is accepted but not
answered.

A write accepted at edge A is applied at clk_core edge A+1, and BVALID
rises at edge A+2 with its response. A read accepted at edge A samples the
register at edge A+1 (it returns the value held before a write or update
applied at that same edge) and RVALID rises at edge A+4 with its data and
response. Each response is held until its READY handshake. BRESP, RRESP
and RDATA keep the last response after it, and are 0 from a control port
reset until the first response. The READY
signals of the port rise again at the clk_cfg edge after the response
handshake.

6.2 Outcomes where requests meet
--------------------------------

The outcome of every case in which two requests can meet on one address
or resource is given in Table 3.

.. table:: Table 3. Requests that meet

   ======================================  ===========================================
   Case                                    Outcome
   ======================================  ===========================================
   Write of a master entry while           SLVERR, nothing changes. The check is made
   ADAPT_EN = 1 and FREEZE = 0             at the application edge A+1.
   Write of a master entry and an          Cannot meet: an update and a write are
   update tick at the same edge            never applied at the same edge, since both
                                           read the same CTRL at that edge.
   Read of a master entry at the edge      Returns the value before the update.
   of an update
   Read of CAP_VALIDk or a RAM word        SLVERR with zero data. The capture owns
   while CAP_CTRL.BUSY = 1                 the SRAMs and the valid record.
   ARM while CAP_CTRL.BUSY = 1             SLVERR, the running capture goes on.
   Read and write accepted at the same     Both proceed. The read samples at its own
   clk_cfg edge                            A+1 and returns the value before the write.
   ======================================  ===========================================

7 Resets
========

rst_core_n and s_axi_aresetn are asynchronous. Each passes through a
synchronizer in its own domain, and the logic behind it is reset
synchronously. rst_core_n must stay low for at least 4 clk_core cycles,
and s_axi_aresetn for at least 2 clk_cfg cycles. In scan shift mode
(test_mode and scan_en at 1) both reset pins are held inactive.

7.1 Core reset alone
--------------------

The core logic is reset at clk_core edge n when rst_core_n was low at
edge n-4. At each such edge the datapath valids, the feeder window and its
history, the adaptation state, the master tables, every register of Table
2, the capture state and the tile tables are cleared. dec_valid and dec_data are therefore 0 after edge n, until
the first beat after the reset has passed the pipeline. The contents of
the capture SRAMs are kept. A capture cut by a core reset whose first reset
edge is F has written the entries i with C0 + i <= F - 2, and every other
word keeps its contents.

The control port accepts no transfer at a clk_cfg edge at which the core
logic is reset. An access whose application edge A+1 is an edge at which
the core logic is reset is answered SLVERR and changes nothing (a read
returns zero data). READY is 1 at the first clk_cfg edge after the last
reset edge, so an access can be accepted there, and it is handled
normally.

7.2 Control port reset alone
----------------------------

The control port is reset at clk_cfg edge m when s_axi_aresetn was low at
clk_cfg edge m-2, that is two clk_cfg cycles after the pin is sampled low.
At each such edge the port drops its handshake state and
any response that it has not yet given: AWREADY, WREADY, ARREADY, BVALID
and RVALID are 0. A write accepted before that edge is still applied at
its edge A+1, but its response is not given. The datapath, the registers
and the adaptation go on unchanged.

8 Capture
=========

A write of 1 to CAP_CTRL.ARM applied at edge W starts a capture. Entry i
(0 to 255) holds the input register's samples and the output register's
decisions as they stand after edge C0 + i, where C0 = W + 2. Entry i of
SRAM m holds symbols 8m to 8m+7:

.. table:: Table 4. Capture word of SRAM m

   ===================  ====================================================
   Bits                 Contents
   ===================  ====================================================
   [6k+5:6k]            sample 8m+k, k = 0..7 (input register)
   [48+2k+1:48+2k]      decision 8m+k, k = 0..7 (output register)
   ===================  ====================================================

The decisions of a beat stand 7 entries after its samples. Bit n (0 to
262) of the capture valid record is the input register's valid after edge
C0 - 7 + n. The samples of entry i are therefore valid when bit i+7 is
set, and its decisions when bit i is set.

CAP_CTRL.BUSY is 1 from edge W until the last entry has been written.
DONE is set when BUSY falls, no later than edge C0 + 260, and is cleared by
the next ARM or by a core reset.

A word that no capture has written since power-up reads undefined data.
