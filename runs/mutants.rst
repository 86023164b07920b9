===================================
Surviving mutants and their tests
===================================

Sign-off's mutants check passed on both levels at commit 5b9364c, but it
listed five survivors: three in the tile and two in the top. Each survivor
was traced to its cause. Two are now killed by new stimulus in the committed
case generator (tests/gen_cases.py), and three are taken as equivalent in this
design from a reading of the RTL. The RTL did not change.

1 Results
=========

Table 1 gives each survivor and its outcome. The runs were
``signoff run signoff/ffe_tile.toml --only lock,design,bench,coverage,mutants``
and the same for ffe_top, before and after the new cases, with 4 jobs.

.. table:: Table 1. Survivors

   ======  =====  =========================================  ===========  ===========================
   Number  Level  Mutation                                   Outcome      Run that shows it
   ======  =====  =========================================  ===========  ===========================
   26      tile   soft_data bit 2 stuck at 0                 killed       test=adapt_off
   103     top    !core_reset_n stuck at 1 in A3's changed   killed       test=core_reset
   94      tile   table gate reset term stuck at 1           equivalent   survives
   109     tile   lane 1 r4_vectors[177] stuck at 1          equivalent   survives
   93      top    u_capture.ram_read stuck at 1              equivalent   survives
   ======  =====  =========================================  ===========  ===========================

After the new cases the tile reads 30 of 30 mutants caught and 18 control
mutants caught, with 3 equivalent and 2 survivors (94 and 109). The top
reads 30 caught and 1 set aside, and 19 control mutants caught, with 1
equivalent, 1 set aside and 1 survivor (93). The ten bench runs grew from
18,178 to 18,626 edges, and the other eight case files are unchanged.

2 New stimulus
==============

- adapt_off ends with every sample at +1 and T_0[7] = 16, so every soft
  output is 4. With REF2 = 0 and TE = 4 the error is exactly -TE, so one
  update applies and UPDATES counts it. With soft_data bit 2 stuck at 0 the
  soft output reads 0 and no update applies.
- core_reset adds a 5-cycle core reset that ends on an even edge and loads
  the tables under full traffic. With A3's change mark stuck the broadcast
  sends every other edge, which matches the correct timing only after a
  reset that ends on an odd edge, as every earlier one did.

3 Equivalent survivors
======================

Survivor 94 keeps the tile's table clock gate closed during reset, so the
tables keep their entries through it. The top clears its master tables and
broadcast register at the same reset edges and marks the tables changed at
the last one, so every tile loads zeros three edges later in both designs,
before any beat that can be valid reads them.

Survivor 109 holds a flop of R4's constant vector at 1. That bit of the
lane offset (-386,976, 0xA1860 in 20 bits) is 1, so the flop loads 1 at every
edge and differs only before the first edge, which reset flushes.

Survivor 93 makes the capture unit reread its memory at every edge without a
capture write. Writes keep priority, so no stored word changes, and the read
address changes only at an AR handshake, which ARREADY holds off until the
response, so the word returned is the same.

These three are taken from reading the RTL. No formal proof was run, and
sign-off still lists them as survivors.

4 Weakness
==========

The tile's rule that its table flops clear at every reset edge
(specification section 13) is seen only at the tile's ports through the top.
No testbench checks it, because the tile is tested only inside the top.

5 A fault outside the draw
==========================

A one-line fault in the core reset of rtl/ffe_csr.sv, which sets the REFk
registers to all ones (references <= '1 at line 152), passed every CI
check at 6814458. With it in a copy of rtl/, built with Verilator as
tests/multicycle_fault.sh builds the testbench, the ten testbench runs
still end BENCH PASS with no mismatch. No run reads REFk after a reset
before writing it.

tests/reset_values/ffe_reset_values_tb.sv (make reset-values, Icarus)
reads every register of Table 2 of the interface and register map except
the RAM words, after power-up and again after a core reset alone. Before
that reset every register is given a value other than zero: the
thresholds, references, TE, CTRL and every master entry are written, a
capture fills the valid record, and adaptation raises UPDATES. Each read
must be OKAY with the reset value of section 3 (ID 0x46464509, every other
register 0). make reset-values-fault plants that fault in a copy of rtl/
and passes only when the test fails on REF0 after power-up and on REF3
after the core reset. CI runs both.

Table 2 gives the test's result on the design and on three faults, each a
change of one line of rtl/ffe_csr.sv in a copy. The first fault and the
design were run through make, the other two by hand, with the test as
committed with this section.

.. table:: Table 2. Reset-value test

   ==================================  ===========================================  ===========
   Fault                               Result                                       Wrong reads
   ==================================  ===========================================  ===========
   references <= '1 (line 152)         fails, REF0 to REF3 read 0x3FFF              8 of 126
   thresholds <= '1 (line 151)         fails, THR0 to THR2 read 0x3FFF              6 of 126
   updates <= '1 (line 177)            fails, UPDATES reads 0xFFFFFFFF              2 of 126
   none                                passes                                       0 of 126
   ==================================  ===========================================  ===========

The test is not one of sign-off's benches, so sign-off's mutants check
does not count it.
