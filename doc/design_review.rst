===============================
Souris-FFE design review record
===============================

1 Findings
==========

The architecture plan was reviewed against the requirements before design
work began. The reviewers worked concrete cases through the whole design in
three passes (ordinary operation, then limits, errors and mode changes, then
budgets), and each finding is given with its failing case.
Rows S1 to S5 are serious and rows M1 to M6 moderate. Rows R1 to R3 were found
later by reading the plan and are graded on the same terms. Rows R4 to R6
come from the review of the change to the update loop after RTL freeze,
made on the specification alone by a reviewer who had no part in it.

The plan was corrected for each row, and the Souris-FFE specification and the
Souris-FFE interface and register map describe the corrected design. Table 1
lists the findings with the test or run that covers each. Tests named
test=NAME are runs of the top-level testbench, and the result column records
the outcome of the covering run.

.. table:: Table 1. Findings

   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | Row | Failing case                             | Severity | Fix                                      | Covered by                | Result      |
   +=====+==========================================+==========+==========================================+===========================+=============+
   | S1  | The slicers sit in the tiles and no tile | serious  | Static tile input thr_data (3 x 14 bits) | test=thresholds           | pass        |
   |     | port carried a threshold. A threshold    |          | on the west edge, and soft_dec beside    |                           |             |
   |     | written over AXI changed no decision.    |          | soft_data for the adaptation.            |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | S2  | A core reset of under 12 cycles with no  | serious  | Each clock gate is enabled during reset, | test=core_reset           | pass        |
   |     | tick left the master tables, the tile    |          | and A4 holds tbl_load so that all tiles  |                           |             |
   |     | tables and the capture valid record as   |          | load the cleared tables.                 |                           |             |
   |     | they were, or unknown after power-up,    |          |                                          |                           |             |
   |     | and the unknowns reached dec_data        |          |                                          |                           |             |
   |     | through the broadcast.                   |          |                                          |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | S3  | A clk_cfg divider inside the block had   | serious  | clk_cfg is received on a separate        | test=core_reset,          | pass        |
   |     | no working reset. A free toggle flop is  |          | south-edge port from the chip clock      | test=cfg_reset            |             |
   |     | unknown in four-state simulation and can |          | generator, rising with clk_core, and the |                           |             |
   |     | start on either clk_core edge. A reset   |          | block has no divider. A test-mode mux    |                           |             |
   |     | from s_axi_aresetn is circular, and one  |          | puts clk_core on the cfg flops in shift. |                           |             |
   |     | from rst_core_n stops the AXI clock      |          |                                          |                           |             |
   |     | during a core reset.                     |          |                                          |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | S4  | Per-entry saturation at STEP 7, with     | serious  | Saturation per group. A group whose      | test=rail, model/tests/   | pass        |
   |     | group samples of +31 and three positive  |          | update would take any entry out of the   |                           |             |
   |     | ticks from zero, takes T[1], T[2] and    |          | 16-bit range keeps all seven values on   |                           |             |
   |     | T[4] to 11,904 while T[7] clips at       |          | that tick, in the RTL and the model      |                           |             |
   |     | 32,767 instead of 35,712. T[7] - T[1] -  |          | alike.                                   |                           |             |
   |     | T[2] - T[4] then stays at -2,945 for     |          |                                          |                           |             |
   |     | good.                                    |          |                                          |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | S5  | A 28 um west strip, four 66 um tiles,    | serious  | An 8 um east strip, tiles 0 and 4 fed    | tests/check_floorplan.py, | pass        |
   |     | three 10 um channels and a 20 um east    |          | straight from the west strip and a 46 um | trial placement (runs/)   |             |
   |     | strip add up to 342 um against a 334 um  |          | north strip give about 330 x 236 um at   |                           |             |
   |     | outline.                                 |          | 1.4:1 with 66 x 86 um tiles.             |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | M1  | Entries 0 to 6 of a capture hold         | moderate | A 263-bit valid record that also covers  | test=capture              | pass        |
   |     | decisions of the 7 cycles before the     |          | the 7 cycles before the first entry.     |                           |             |
   |     | arm, whose valid bits were not kept.     |          |                                          |                           |             |
   |     | With gaps at 1.6% about one capture in   |          |                                          |                           |             |
   |     | nine holds an unmarked repeated beat.    |          |                                          |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | M2  | The update-interval figure counted       | moderate | UPDATES counts applied updates. The      | test=workload (FIGURE     | pass        |
   |     | ticks, which advance every 12 cycles     |          | figure is measured with TE = 0 while the | update_interval_cycles),  |             |
   |     | even with adaptation off or a dead loop. |          | testbench checks that the tables change. | test=adapt_off            |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | M3  | At TAPS = 15 the feeder kept only 11     | moderate | All widths follow from TAPS in the       | model/tests/, test=rail   | pass        |
   |     | history samples, and five groups need a  |          | package, with TAPS - 1 history samples   | at TAPS 12 and 15         |             |
   |     | 21-bit sum (worst case 644,965, above    |          | and a sum of 12 + 6 + clog2(G) bits. The | (tests/taps_sweep.sh),    |             |
   |     | the 20-bit limit of 524,287).            |          | first form of the fix added 1 to the sum |                           |             |
   |     |                                          |          | width, one bit more than needed, while   |                           |             |
   |     |                                          |          | the widths that it stated (20 and 21     |                           |             |
   |     |                                          |          | bits) are right.                         |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | M4  | Adaptation enabled before the first      | moderate | R2 is cleared by a core reset, and a     | test=early_enable,        | pass        |
   |     | valid beat trained on the reset or       |          | tick applies only if R2 has loaded a     | test=gaps                 |             |
   |     | unknown contents of R2, and a 1 ms loss  |          | valid beat since the previous tick.      |                           |             |
   |     | of valid trained 93,750 times on one     |          |                                          |                           |             |
   |     | held beat.                               |          |                                          |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | M5  | The top IR share was sized on the block  | moderate | The share is 2.4% at the top and 0.6% in | static IR-drop check at   | pass        |
   |     | average. The tile field runs at about 3  |          | a tile, and the bumps are modelled at a  | sign-off, both levels     |             |
   |     | W/mm2, which with 50 um bumps gives      |          | 40 um pitch.                             |                           |             |
   |     | about 2.4% at the top against a share of |          |                                          |                           |             |
   |     | 2.2%.                                    |          |                                          |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | M6  | The top logic may exceed about 14,000    | moderate | Each shifted sample sum is stored once   | trial synthesis and       | pass        |
   |     | cells. SRAM hold buffers (about 2,200 at |          | and the error sign applied in A3. The    | placement (runs/)         |             |
   |     | five per input), scan hold buffers       |          | SRAM clock pins are clocked early enough |                           |             |
   |     | (about 950) and the adaptation logic     |          | to meet hold without delay chains.       |                           |             |
   |     | came to about 17,500.                    |          |                                          |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | R1  | A coefficient load while adaptation runs | serious  | A write of a master entry while ADAPT_EN | test=registers            | pass        |
   |     | can put a tick among the seven writes of |          | = 1 and FREEZE = 0 is answered SLVERR    |                           |             |
   |     | a group. The group then mixes old and    |          | and changes nothing (interface and       |                           |             |
   |     | new entries, is no longer a set of sums  |          | register map, section 6.2).              |                           |             |
   |     | of three taps, and no later update       |          |                                          |                           |             |
   |     | repairs it.                              |          |                                          |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | R2  | A core reset alone could leave an        | serious  | READY is low at each clk_cfg edge at     | test=core_reset           | pass        |
   |     | accepted AXI access without a response,  |          | which the core logic is reset, taken     |                           |             |
   |     | and a registered READY could accept a    |          | from the second stage of the reset       |                           |             |
   |     | write at the start of a core reset and   |          | synchronizer. An access whose            |                           |             |
   |     | lose it.                                 |          | application edge is a reset edge is      |                           |             |
   |     |                                          |          | answered SLVERR (interface and register  |                           |             |
   |     |                                          |          | map, section 7.1).                       |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | R3  | The scan capture paths between cfg and   | moderate | The shift-mode constraints fix only      | shift-mode timing at      | pass        |
   |     | core flops were never timed with the     |          | test_mode at 1 and leave scan_en free.   | sign-off                  |             |
   |     | test clocks.                             |          | Shift and capture paths are timed at 10  |                           |             |
   |     |                                          |          | ns with clk_core through the test-mode   |                           |             |
   |     |                                          |          | mux.                                     |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | R4  | The soft return and the table broadcast  | serious  | Both are two-cycle paths with held data: | the multicycle checkers   | pass, routed|
   |     | cross the die in one cycle each. The     |          | the tiles hold R7 on soft_load, A1       | on all ten runs, with a   | top         |
   |     | whole build of commit 0f07a12 missed     |          | captures at E+6, and tbl_load follows a  | planted fault each; top   |             |
   |     | setup by 127.6 ps at SS on the soft      |          | send by one edge with no send directly   | at global route           |             |
   |     | return and by 276.4 ps in flat timing on |          | after another. The loop grows to 8       | (runs/top_grt.rst)        |             |
   |     | the broadcast.                           |          | cycles (specification 3.2).              |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | R5  | The top delivers single-cycle inputs up  | moderate | The maximum input delay of each port     | top sign-off on the       | open        |
   |     | to 617.4 ps after the tiles' mean clock  |          | group is to be set from Table 18.        | tile's views              |             |
   |     | (specification Table 18), while the      |          |                                          |                           |             |
   |     | tile's constraints allow 550 ps. A tile  |          |                                          |                           |             |
   |     | change that uses its 312 ps, such as the |          |                                          |                           |             |
   |     | Vt recovery, passes the tile's sign-off  |          |                                          |                           |             |
   |     | and fails at the top.                    |          |                                          |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+
   | R6  | The views take each input's checks at    | moderate | Comparison of view and flat slack path   | make hier-compare         | pass        |
   |     | one slew (60 ps at SS, 35 ps at FF)      |          | by path; the input checks are tables     | (runs/hier_compare.rst)   |             |
   |     | under a 100 ps limit, so setup reads     |          | over the input slew (views.tcl).         |                           |             |
   |     | optimistic between 60 and 100 ps and     |          |                                          |                           |             |
   |     | hold below 35 ps.                        |          |                                          |                           |             |
   +-----+------------------------------------------+----------+------------------------------------------+---------------------------+-------------+

The results are those of the checks that CI runs, in a clean clone of commit
871c000: the ten testbench runs, the model's tests, tests/xcheck (four-state
reset run), tests/taps_sweep.sh (rail and workload runs at TAPS 12 and 15)
and tests/check_floorplan.py on the globally placed levels (top at 1.40:1
with 10.0 um channels). The testbench runs also passed inside both sign-off
runs of the tile in the whole build of commit 0f07a12 (runs/make_signoff.rst).
M5, M6, R3 and R4 were graded again on the routed top of run 3 (commit
5b9364c, runs/top_closure.rst), and M5, R3, R5 and R6 again on run 4 after
its timing ECO (commit 40279c3, runs/top_run4.rst), which gives SIGNOFF
PASS. M5 passes: the tile drops 0.381% in its own sign-off (commit 0523b05)
and the top 1.447% on VDD and 1.421% on VSS in run 4's, inside a tenth below
each share. M6 passes: the top has 17,428 cells at synthesis and 15,763 logic
cells placed, inside the limit of 28,000 and near the planned 25,000
(specification section 4.3). R3 passes: shift-mode timing of run 4 passes at
sign-off (setup +2,691.8 ps at SS, hold +5.5 ps at FF) and in flat timing.
R4 passes on the routed top: OpenSTA on run 3's final netlist and
parasitics, with the tile's views, reads +922.4 ps of setup on the soft
return, +734.3 ps on the broadcast and +645.1 ps on A1's select copy at SS.
R5 was graded pass on the top's sign-off on the tile's views, which passes,
with the views within 5.1 ps of flat timing. It is graded open again:
measured on release 1.0's routed top by make tile-ports, six single-cycle
groups arrive later than the tile's 550 ps at SS (thr_data into tile 7 at
665.1 ps) and dec_data and dec_valid need the tile's outputs held 21 to 22
ps at FF against its 0 ps (runs/top_clock_route.rst, section 5). The tile's
constraints were never set from Table 18, and the top's closure does not
hold the tile's budgets. R6 passes: each input check is a table
over the input slew up to the views' 200 ps limit (runs/hier_compare.rst,
section 6).

2 Findings of the release 1.1 work
==================================

The release 1.1 work on the top's clock, hold repair and margins was
reviewed against the requirements and the released block before it began.
Rows C1 to C5 are the reasons for the work, found in the released top's
reports, and rows P1 to P5 the review's own findings, each of which changed
the work. Table 2 lists them with the run that covers each and its result at
the commit that last changed this table.

.. table:: Table 2. Findings of the release 1.1 work

   +-----+------------------------------------------+----------+------------------------------------------+-----------------------------+-------------+
   | Row | Failing case                             | Severity | Fix                                      | Covered by                  | Result      |
   +=====+==========================================+==========+==========================================+=============================+=============+
   | C1  | Release 1.0's routed tree spreads its    | serious  | The heads are balanced again on global   | make clock-stages on E4 and | open: 40.7  |
   |     | clk_core registers over 85.7 ps at SS    |          | routes before the flow's global route    | the seventh whole run       | ps at SS    |
   |     | after the timing ECO, against 29.7 ps    |          | (route_balance.tcl), and by whole delay  | (runs/top_clock_route.rst,  | after the   |
   |     | after the tree (69.0 ps with             |          | buffers on the extraction after detailed | sections 6 to 8)            | clock ECO,  |
   |     | global-route parasitics, 84.9 ps after   |          | routing (clock_eco.tcl, make top-clock); |                             | 47.1 ps     |
   |     | detailed routing), and global route adds |          | both ECOs route from the guides.         |                             | after the   |
   |     | 1,739 hold buffers against it.           |          |                                          |                             | timing ECO  |
   |     |                                          |          |                                          |                             | (section    |
   |     |                                          |          |                                          |                             | 10)         |
   +-----+------------------------------------------+----------+------------------------------------------+-----------------------------+-------------+
   | C2  | Hold repair adds 1,718 buffers after the | moderate | Hold repair may use the kit's delay cell | hold cell counts of the     | open: 729,  |
   |     | tree and 1,739 at global route. 1,209 of |          | HB4xp67, and global route keeps 10 ps of | seventh whole run by stage  | 213 and 942 |
   |     | the first are strings of about four      |          | hold margin instead of 20 ps.            | (runs/top_clock_route.rst,  | (1,884 of   |
   |     | BUFx2 on the sample inputs.              |          |                                          | Table 7)                    | 3,506)      |
   |     |                                          |          |                                          |                             |             |
   +-----+------------------------------------------+----------+------------------------------------------+-----------------------------+-------------+
   | C3  | The top's bars pass by a hair: setup 6.0 | moderate | Margin from C1 and C2 in the frozen      | sign-off of release 1.1     | open: setup |
   |     | ps, hold 4.9 ps, SS data slew 319.8 of   |          | design.                                  |                             | +16.3 ps,   |
   |     | 320 ps, TT clock slew 56.96 of 60 ps,    |          |                                          |                             | hold +5.2   |
   |     | port skew 38.5 of 44.45 ps.              |          |                                          |                             | ps in a     |
   |     |                                          |          |                                          |                             | plain       |
   |     |                                          |          |                                          |                             | sign-off    |
   |     |                                          |          |                                          |                             | (section    |
   |     |                                          |          |                                          |                             | 10)         |
   +-----+------------------------------------------+----------+------------------------------------------+-----------------------------+-------------+
   | C4  | Single-cycle tile inputs arrive up to    | moderate | make tile-ports measures every group     | make tile-ports, make       | open: every |
   |     | 665.1 ps (thr_data into tile 7) after    |          | against the four budgets. The timing ECO | tile-ports-fault, on the    | single-cycl |
   |     | the tiles' mean clock on release 1.0's   |          | and the Vt recovery repair against views | seventh whole run before    | e input met |
   |     | routed top, against the tile's 550 ps,   |          | held to the budgets (budget_view.py).    | its timing ECO (Table 6)    | after both  |
   |     | and dec_data needs the tile's output     |          |                                          |                             | ECOs        |
   |     | held 21.4 ps at FF against its 0 ps.     |          |                                          |                             | (section    |
   |     |                                          |          |                                          |                             | 10);        |
   |     |                                          |          |                                          |                             | scan_out    |
   |     |                                          |          |                                          |                             | 193.7 ps at |
   |     |                                          |          |                                          |                             | SS          |
   +-----+------------------------------------------+----------+------------------------------------------+-----------------------------+-------------+
   | C5  | The top's timing ECO took 46 and 126     | minor    | Fewer hold cells to route (C2). Both     | stage times of the seventh  | open: clock |
   |     | minutes in the two release runs, and a   |          | ECOs destroy every signal wire and route | whole run                   | ECO 56 min, |
   |     | whole run 3 h 40 min to 6.7 h.           |          | from the guides, since a route from the  | (runs/top_clock_route.rst,  | timing ECO  |
   |     |                                          |          | wires did not settle.                    | section 8)                  | 64 min      |
   |     |                                          |          |                                          |                             | (section    |
   |     |                                          |          |                                          |                             | 10)         |
   +-----+------------------------------------------+----------+------------------------------------------+-----------------------------+-------------+
   | P1  | A target of SRAM clock pins inside the   | moderate | Every balance counts each SRAM head with | make clock-stages, SRAM     | open        |
   |     | register spread removes the SRAMs'       |          | its 50 ps lead at SS.                    | column                      |             |
   |     | designed 50 ps lead, which their input   |          |                                          |                             |             |
   |     | hold needs.                              |          |                                          |                             |             |
   +-----+------------------------------------------+----------+------------------------------------------+-----------------------------+-------------+
   | P2  | The record check allows 17.8 ps, so a    | moderate | The release run's own report.json is     | release 1.1 run             | open        |
   |     | record at +10 ps passes a release build  |          | judged against the record, and the       |                             |             |
   |     | at +0.1 ps, and a tile row recorded      |          | tile's rows and views stay as released.  |                             |             |
   |     | again would hide a tile change.          |          |                                          |                             |             |
   +-----+------------------------------------------+----------+------------------------------------------+-----------------------------+-------------+
   | P3  | Clocking the tile pins later meets the   | moderate | make tile-ports measures all four        | make tile-ports on release  | measured,   |
   |     | input budget by moving the shortfall     |          | budgets from the views' insertion delay  | 1.0's routed top            | contract    |
   |     | onto the outputs or onto hold, and the   |          | and holds the tile clock pins to the     |                             | open        |
   |     | reference delay moves the figure by 26   |          | branch tolerance.                        |                             |             |
   |     | ps.                                      |          |                                          |                             |             |
   +-----+------------------------------------------+----------+------------------------------------------+-----------------------------+-------------+
   | P4  | A shorter trunk changes the 504.0 ps     | moderate | The route balance targets the heads'     | make clock-stages, mean     | 502.7 ps at |
   |     | (SS) and 313.4 ps (FF) that the chip     |          | median, and the clock ECO a target       | column                      | SS, 313.1   |
   |     | balances its tree against.               |          | within 8 ps of 504.0 ps, so the mean     |                             | ps at FF    |
   |     |                                          |          | stays, or the change is stated as an     |                             | after both  |
   |     |                                          |          | interface change.                        |                             | ECOs        |
   |     |                                          |          |                                          |                             | (section    |
   |     |                                          |          |                                          |                             | 10); no     |
   |     |                                          |          |                                          |                             | release run |
   |     |                                          |          |                                          |                             | yet         |
   +-----+------------------------------------------+----------+------------------------------------------+-----------------------------+-------------+
   | P5  | Flat setup of the recovered levels rises | moderate | The Vt mix and TT leakage of both states | make vt-mix and make        | open        |
   |     | by swapping fewer cells, unseen in       |          | are reported and must not worsen.        | top-eco-report in the       |             |
   |     | power_mw.                                |          |                                          | release run                 |             |
   +-----+------------------------------------------+----------+------------------------------------------+-----------------------------+-------------+
