===============================
Trial synthesis and TAPS choice
===============================

The size parameter TAPS was set from the first synthesis of the tile at each
of the three accepted values. Each run used the tile's flow settings
(flow/ffe_tile/config.mk: ASAP7_USE_VT = LVT RVT SLVT, an empty adder map,
SYNTH_ARGS = -noabc, CORNER = WC) on the same RTL, with only TAPS changed in a
copy of rtl/ffe_pkg.sv. In each run ABC mapped the cells with the flow's
speed script. SYNTH_ARGS = -noabc only left out the generic ABC pass inside
Yosys's synth command before that mapping (synth_abc.rst). The counts are the
cell totals of Yosys's stat report (synth_stat.txt), buffers and ties
included.

.. table:: Table 1. Tile synthesis at each TAPS

   ====  ======  ==========  ====================  ================
   TAPS  Cells   Area (um2)  8 tiles (cells)       Off 24,000
   ====  ======  ==========  ====================  ================
   9     21,191  2,474       169,528               -2,809
   12    27,645  3,236       221,160               +3,645
   15    34,799  4,080       278,392               +10,799
   ====  ======  ==========  ====================  ================

TAPS = 9 gives the tile nearest to the planned 24,000 cells. With the top's
own cells (about 14,000 planned) it also gives the total nearest to 206,000:
about 184,000 against 235,000 at TAPS = 12. The plan's tile area of about
3,060 um2 after scan and repair also fits TAPS = 9 (2,474 um2 at synthesis,
about 2,750 um2 after an 8% growth to hold repair, the growth measured on a
run to the clock tree at TAPS = 12), while TAPS = 12 starts above it.

A plain ABC mapping (Yosys's abc against the RVT SS Liberty alone, without
the flow's speed script or other settings) gave 12,958, 16,936 and 21,147
cells. Those counts are not the flow's and were not used for the choice.

rtl/ffe_pkg.sv now sets TAPS = 9. The testbench cases were generated again
from the model at TAPS = 9 (tests/gen_cases.py reads TAPS from the package),
and all ten runs pass. The tile outline was recomputed from the TAPS = 9
synthesis (flow/ffe_tile/config.mk).
