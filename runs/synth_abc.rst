===============================================
Synthesis with and without the generic ABC pass
===============================================

Both levels set SYNTH_ARGS = -noabc, on the grounds that ABC gave slow adder
trees. The flag does not take ABC out of the flow. ORFS hands SYNTH_ARGS to
Yosys's synth command (scripts/synth.tcl), and there -noabc leaves out only
the generic abc pass of the fine step and the opt -fast after it, which map
to Yosys's own gate types. The cells are mapped later in every case by the
flow's own abc call, with its speed script, the three flavours of the SS
Liberty and the 889 ps period. The lines of scripts/synth.tcl that do this
are::

   synth -flatten -run :fine {*}$synth_full_args
   synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_full_args
   log_cmd abc {*}$abc_args

The tile was run twice through global placement with make tile-place, each
run in its own work folder with NUM_CORES=2 and both side by side. The only
difference was SYNTH_ARGS on make's command line, -noabc as in the tile's
settings, or empty. Both runs read one working tree, commit c82922a with
uncommitted changes in rtl/ and flow/ffe_tile/ that stayed the same over the
runs, so the run table gives no commit for them. The Yosys log of the run
without the flag has both passes, and that of the run with it has only the
second::

   4.6. Executing ABC pass (technology mapping using ABC).
   10. Executing ABC pass (technology mapping using ABC).

The figures of both runs are given in Table 1. Cells and area at synthesis
are from synth_stat.txt, and WNS and TNS from the flow's placed_timing.rpt.
The worst register-to-register slack and the logic depth were read with
OpenSTA on the synthesized and placed databases, with the SS Liberty, the
functional SDC and, after placement, the placement estimate of the wires.

.. table:: Table 1. Tile with and without -noabc

   ====================================  ==============  ==============
   Figure                                -noabc          no flag
   ====================================  ==============  ==============
   Cells at synthesis                    21,276          21,596
   Area at synthesis                     2,498.5 um2     2,522.9 um2
   SLVT cells at synthesis               3,893 (18.3%)   3,329 (15.4%)
   RVT cells at synthesis                15,872 (74.6%)  16,741 (77.5%)
   Full and half adders                  0               0
   MAJx2 cells                           1,099           1,101
   Logic depth (no buffers, inverters)   14              14
   Worst register path, no wires         +369.6 ps       +340.4 ps
   Yosys run time (1_2_yosys)            46.0 s          49.5 s
   Instances at global placement         21,227          21,533
   Cell area at global placement         2,569 um2       2,592 um2
   Setup WNS at SS                       +83.6 ps        +102.3 ps
   Setup TNS at SS                       0               0
   Worst register path                   +92.0 ps        +123.9 ps
   Hold WNS at FF (ideal clocks)         -0.3 ps         -0.3 ps
   ====================================  ==============  ==============

The stat reports end with::

   Chip area for module '\ffe_tile': 2498.545440     (-noabc)
   Chip area for module '\ffe_tile': 2522.864880     (no flag)

and placed_timing.rpt begins with::

   setup WNS (slow)                   83.6 ps        (-noabc)
   setup WNS (slow)                  102.3 ps        (no flag)

In both runs the worst endpoint is a table register fed from rst_core_n
through two buffers and an AND2, which the mapping does not change. Its
18.7 ps difference comes from placement alone, so differences of that size
between the two runs cannot be laid on the mapping. After placement the
worst register path runs in both from an R3 sample register to an R4
carry-save register, through the sample's fanout buffers, the select gates
and the XNOR sum chain, and it had 31.9 ps more slack without the flag. On
the synthesized netlist without wires the worst register path had 29.2 ps
less slack without the flag (R3 to R4 without it, R5 to the soft output
register with it). The flag saves 320 cells (1.5%) and 24 um2 (1.0%), and it
maps 564 more cells to SLVT. There are no full or half adders in either run,
because the adder map is empty, and the longest path has 14 logic cells in
both.

The flag shows no gain at global placement, where the worst slack and the
worst register path are both lower with it, so it was removed from
flow/ffe_tile/config.mk. Without it the tile reads 51.8% at global placement
against 51.3%, and the outline stays as it is. The slow adder trees given as
its reason were not seen in these runs.

The top was not run, because no tile views were there when the runs were
made. No run shows a gain for the top either, so the flag was removed from
flow/ffe_top/config.mk as well, and the top's next build gives its figures
without it. The clock tree,
routing and sign-off timing of either tile were not run, nor a second
placement of each netlist to measure the spread that placement alone gives.
The run times were taken with the two runs and another build sharing the
machine.
