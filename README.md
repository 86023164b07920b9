# Souris-FFE

Souris-FFE is the receive feed-forward equalizer of one 100G PAM4 lane, with
sign-error LMS adaptation, for ASAP7 at 1.125 GHz. Each cycle it takes 48
six-bit samples from the ADC interface, equalizes them with 48 parallel
distributed-arithmetic FFEs of TAPS = 9 taps, slices each soft output into a
Gray-coded PAM4 decision and passes 48 decisions to the FEC decoder 8 cycles
later. The block is built as one hardened equalizer tile (ffe_tile), placed
eight times, and a top (ffe_top) with the feeder, the adaptation unit, six
256x64 capture SRAMs and an AXI4-Lite control port.

![ffe_top routed (fifth run, after its timing ECO): eight tiles in two rows, the six SRAMs in the north-east; M7 to M9 are hidden, so the M6 wires that cross the tiles show](doc/images/ffe_top_routed.png)

## Status

Table 1 lists the releases. Release 1.1 (power, hold and margin recovery on
ffe_top, physical only) is not released. Its work stopped before its
targets were met and stands as the open items below. Commits after d8c6274
change the top's flow, the project's own checks and the documentation. The
RTL, the testbench and its cases, the tile's flow and the committed views
are those of release 1.0. This README is current at the commit that last
changed it.

| Release | Commit | Run | Result |
|---|---|---|---|
| 1.0 | d8c6274 | sixth whole run, `make signoff NUM_CORES=12` from an empty build with SIGNOFF_ARGS=--release (runs/make_signoff_run6.rst) | SIGNOFF PASS with --release on ffe_tile, ffe_tile_eco, ffe_top and ffe_top_eco, 33 of 33 steps |
| 1.1 | not released | both ECOs of the seventh run's routed top, routed from the guides, the timing ECO twice (runs/top_clock_route.rst, section 10) | not made: the plain sign-off of the second top (flow of 8f49e06) fails only its record check (a new top's cell area), with hold +5.5 ps against the 10 ps target; no --record or --release run |

Release 1.1's work, stopped before its targets were met:

- **The routed clock spread, its cause.** Release 1.0's top was built again
  from its sources and measured at each stage (make clock-stages,
  runs/top_clock_route.rst): register skew at SS 29.7 ps after the tree,
  69.0 ps with global-route parasitics, 84.9 ps after detailed routing. The
  heads of the trunk were balanced on placement estimates, and the gated
  branches of the west strip read up to 34 ps later once routed and
  extracted, the staging taps up to 25 ps earlier. The registers below any
  one head lie within a few ps of each other; the spread is between heads.
- **Branch balance on routed wires.** flow/ffe_top/route_balance.tcl
  balances the heads again on global routes before the flow's global route
  (skew at SS after detailed routing 75.6 ps against 84.9 ps), and
  flow/ffe_top/clock_eco.tcl (make top-clock) gives each head the whole
  number of delay buffers that brings it nearest a target within 8 ps of
  release 1.0's insertion delay, on the extraction after detailed routing:
  40.7 ps at SS after it, 47.1 ps after the timing ECO, which routes the
  clock nets again (Table 8 of runs/top_clock_route.rst; target 40 ps).
  The mean register stays within 2 ps of release 1.0's 504.0 ps (SS) and
  313.4 ps (FF).
- **ECOs routed from the guides.** Every detailed route of an ECO on this
  top that started from the routed wires stopped with DRT-1231 and then
  ended with violations, a route with no edit at all too. Since 3658b3b
  flow/scripts/eco_route.tcl destroys every signal wire and the router
  starts from the guides that the database keeps: both ECOs then routed to
  0 violations in 53 and 50 minutes.
- **Hold buffers.** Hold repair may use the kit's delay cell HB4xp67, and
  global route keeps 10 ps of hold margin instead of 20 ps: 729 hold cells
  after the tree, 213 at global route and 942 in the timing ECO, 1,884 in
  all against release 1.0's 3,506 (target: half).
- **Timing ECO against the tile's budgets.** flow/scripts/budget_view.py
  writes the tile's views for the top's repair with every input check and
  clock-to-output time held to the tile's port budgets, and since 3ad532a
  each pin's slew limit lowered by a tenth; the timing ECO and the
  functional sessions of the top's Vt recovery read them, sign-off reads
  the views. The ECO keeps 16 ps of setup and 13 ps of hold in hand and a
  design-wide 288 ps transition limit.
- **Tile port contract.** make tile-ports measures every tile pin group
  against the tile's budgets, and make tile-ports-fault shows it failing on
  a planted late input. After the first pair of ECOs of section 10 every
  single-cycle input group meets its budget at SS and FF (thr_data +0.4
  ps, slot_sel +4.4 ps at SS); after the second timing ECO thr_data and
  slot_sel miss by 3.8 and 1.8 ps. The eight tile clock pins lie within 12
  ps of the register mean; scan_out misses its 339 ps at SS (193.3 ps).
- **Power.** make top-power gives the top's TT power by OpenSTA's groups,
  the clock network apart, at one activity for every database: after both
  ECOs the clock network draws 8.775 mW (release 1.0's routed top before its
  ECO: 8.742 mW; the clock ECO's 38 buffers add 0.054 mW) and the top
  81.085 mW (83.877 mW). Sign-off's power_mw of that top: 145.1 mW against
  release 1.0's 145.79 mW.
- **Hand-off and small fixes.** make handoff writes the top's shift-mode
  Liberty at SS and FF; the hand-off notes give the signed-off tile's clock
  figures (section 3.2); path excerpts name the end cell; run records give
  paths from the checkout.

Closed at release 1.0 and unchanged since: SIGNOFF PASS with --release at all
four configurations (figures in runs/signoff.csv, recorded by the fifth run
at 28df782), flat timing of both levels, the Vt mix and leakage report,
the hand-off notes and views, and an empty signoff/pending.

Open (release 1.1):

- Release 1.1 is not made: the second top of section 10 (flow of 8f49e06)
  fails only its record check in a plain sign-off, but misses the hold
  target, so runs/signoff.csv holds release 1.0's figures and no --record
  or --release run of release 1.1 exists. Release 1.0 builds from d8c6274.
- Hold after the timing ECO: +5.2 and +5.5 ps at FF on the two tops
  (target 10 ps). Endpoints just above the ECO's 13 ps margin lost 8 to 9
  ps by sign-off (tbl_data[112]/D: its capture clock, routed again from its
  guides, moved 5.8 ps). Keeping the clock nets' wires in the timing ECO's
  route did not route (56,322 violations after its first iteration,
  DRT-0206).
- The clock spread after the timing ECO (target 40 ps at SS): 47.1 and
  43.3 ps at SS on the two tops (40.7 ps after the clock ECO); the latest
  registers hang below clock_gated_0_tap_2_1, whose balance buffers also
  serve heads that are not late, so the clock ECO leaves it late. The SRAMs
  lead the register mean
  by 54.5 ps at SS (designed 50 ps) and 36.1 ps at FF.
- Hold buffers: 1,884, 53.7% of release 1.0's (target: half).
- The clock network's TT power: 8.775 mW against release 1.0's 8.742 mW
  before its ECO (target: no rise); release 1.0's figure after its timing
  ECO was not measured.
- The tile port contract (design review R5): scan_out's required time at SS
  (193.3 ps against 339 ps, 13 pins); slot_sel and thr_data within 4 ps of
  550 ps either side from one routing to the next. Table 18 of the specification keeps
  its early figures until a release run replaces them.
- The top's thin margins of release 1.0 (setup 6.0 ps, hold 4.9 ps, SS data
  slew 319.8 of 320 ps, TT clock slew 56.96 of 60 ps, port skew 38.5 of
  44.45 ps) stand until a release 1.1 run replaces them; the plain sign-off
  of section 10's second top read setup +16.5 ps, hold +5.5 ps, TT clock
  slew 33.5 ps, port skew 16.0 ps and 185.3 ps at the worst tile pin.
- Run time: the clock ECO takes 56 minutes and the timing ECO 64 to 76 on this
  machine, each with a detailed route of the whole design, against release
  1.0's timing ECO of 46 minutes; a whole run of the current flow was not
  timed.
- views/ffe_top holds release 1.0's top views, without shift models; the
  views of a release 1.1 top replace them with its record.
- The top's database files (.odb) from global route on differ in their sha1
  from one run to the next although every log line and the routed DEF are
  equal; what differs inside them was not traced.
- The tile's rule that its table flops clear at every reset is checked only
  through the top (mutant 94, runs/mutants.rst).

## Targets and measured results

The table gives each target of the requirements against the measured figure
and the run that produced it. "Fifth run" is the whole run at 28df782
(runs/make_signoff_run5.rst), whose tile figures equal the tile's record of
commit 0523b05.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols per cycle | 48 | testbench workload, sign-off bench of both levels |
| Sample-to-decision latency | at most 11 cycles | 8 | testbench workload, both sign-offs |
| Table update interval | an update every 12 cycles or less | 12 | testbench workload (TE = 0), both sign-offs |
| Update loop | at most 12 cycles | 8 by design (interface 5.3), matched edge by edge against the model | testbench, 0523b05 |
| Bit-exact results | against the reference model | every output at every edge, 10 runs; on each level's netlist in its sign-off | sign-off gatesim of all four configurations, fifth run |
| clk_core, tile | 889 ps at SS, hold at FF | setup +39.7 ps (SS), hold +10.3 ps (FF), both modes; after recovery +20.0 and +10.25 ps | tile sign-offs, fifth run (record of 0523b05) |
| clk_core, top | 889 ps at SS, hold at FF | setup +6.0 ps (SS), hold +5.3 ps (FF) and +18.0 ps (SS) in func; shift setup +2,357.8 ps, hold +4.9 ps (FF); after recovery setup +7.0 ps, hold +9.5 ps (FF) | top sign-offs, fifth run |
| Update-loop crossings | two-cycle paths met | soft return +922.4 ps, broadcast +734.3 ps, A1 select +645.1 ps at SS (run 3); the fifth run's worst setup path lies in u_adapt (precompute to the master's entry gates) | run 3 routed; top sign-off, fifth run |
| Across the hierarchy | flat timing | setup +6.0 ps (SS), hold +5.3 ps (FF) in func; +1,409.1 and +4.9 ps in shift; recovered levels setup +2.6 ps, hold +9.5 ps; views within 4.0 ps of flat (4.9 ps recovered) | fifth run, make flat-timing and make hier-compare |
| Tile cells | about 24,000 | 21,596 at synthesis, 21,383 standard cells routed | tile sign-off and make vt-mix, fifth run (equal to the record of 0523b05) |
| Top cells | about 14,000 (planned 25,000 after repair, specification 4.3) | 17,428 at synthesis, 15,763 logic cells placed, 28,834 standard cells with buffers | top sign-off and make vt-mix, fifth run |
| Total cells | about 206,000 | 199,898 standard cells without taps and fill | fifth run, make vt-mix |
| Tile utilization | 54% | 53.0% (cell area 2,651.1 of 5,005.3 um2) | tile sign-off, fifth run (equal to the record of 0523b05) |
| Top outline | 1.4:1 | 323.568 x 231.12 um, 1.400:1 | top floorplan, 0f07a12 |
| Channels between tiles | at most 12 um | 10.0 um | top floorplan, ef10116 |
| Clock skew | sign-off port skew | clk_core port registers within 38.5 ps of the mean at SS (limit 44.45 ps); 85.7 ps over all registers at SS | top sign-off and make clock-report, fifth run |
| SLVT share | at most 25% at each level | tile 5.4%, top 15.3%, total 6.8% | fifth run, make vt-mix |
| RVT share | at least 35% after recovery | tile 94.0%, top 91.4%, total 93.6% after recovery; TT leakage of the standard cells 208.47 to 51.66 uW in total | fifth run, make vt-mix on both states |
| Static IR drop | 0.6% in the tile, 2.4% at the top | tile 0.353% (VDD) and 0.381% (VSS), top 1.345% (VDD) and 1.422% (VSS); recovered top 1.317% and 1.393% | tile sign-off, fifth run (equal to the record of 0523b05); top sign-offs, fifth run |
| DRC, LVS | no error beyond a stock block's | both levels pass (deck of 258 rules at the top, 0 shorts, 0 of 29,626 nets open) | all four sign-offs, fifth run |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; ffe_pkg.sv holds every size |
| model/ | Python reference model, bit-exact and cycle-accurate at the ports, with its tests |
| tb/ | the self-checking testbench (Verilator) |
| tests/ | the case generator, the generated cases (tests/cases), and the project's own checks |
| flow/ | ORFS configurations, constraints by mode and the hook scripts of both levels |
| designs/, signoff/ | sign-off configuration of each level, the locked limits and the open items |
| doc/ | specification, interface and register map, design review record, hand-off notes |
| views/ | the committed LEF and Liberty views of both recovered levels (generated, see views/README.rst) |
| runs/ | the run table and a record of each run that decided something |

## Tools

The build needs the machine's EDA tools on PATH: Yosys (with read_slang),
Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts in $FLOW_HOME
(platform asap7), KLayout, and the sign-off command `signoff`, which is the
project's sign-off. Python packages are listed in requirements.txt.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI checks: model tests, cases against their generator, testbench with coverage and mutants, the four-state and reset-value runs, the tile through global placement with its checks, top synthesis and floorplan, early sign-off of both levels |
| `make signoff` | both levels from their sources to GDS (the top on the frozen tile's committed views in views/ffe_tile_frozen, beside the tile's build), their timing and leakage recovery ECOs, `signoff run` on each of the four configurations, the hand-off views and the project's own checks with their planted faults; summary in build/signoff_all/summary.txt. Give NUM_CORES=12, the count at which the build repeats the recorded one |
| `make frozen-views` | copies the frozen tile's views from build/ffe_tile/views into views/ffe_tile_frozen, after a change to the tile |
| `make tile-final`, `make top-final` | one level to GDS (build/ffe_tile, build/ffe_top); `-place`, `-cts`, `-route` stop earlier |
| `make top-cts` | the top's clock tree, then its branch balance on global routes (4_2_balance.odb, which replaces 4_cts.odb) |
| `make top-grt` | the top to global route with its repair, where a run is judged before detailed routing |
| `make top-clock` | the branch balance on the routed and extracted top, into the flow variant clock, which the timing ECO reads (FFE_TOP_CLOCK_ECO=0 leaves it out) |
| `make top-fix` | the timing ECO on the routed top (slew, setup and hold), into the flow variant fix, which the top's sign-off reads |
| `make tile-signoff`, `make top-signoff` | `signoff run` on one level, into build/LEVEL/signoff |
| `make checks`, `make checks-faults` | the project's own checks: four-state reset run, register values after each reset (runs/mutants.rst, section 5), scan shift of every chain, Vt mix, flat timing, and each check on its planted fault |
| `make clock-report` | insertion delay and skew of both routed levels at SS and FF |
| `make clock-stages` | the top's clock at each stage of one build (tree, route balance, global route, detailed route, clock ECO, timing ECO), each with its own parasitics |
| `make top-power` | the top's TT power by OpenSTA's groups (clock network, registers, other cells, SRAMs) at one default activity, for the variants in FFE_TOP_POWER_ODBS |
| `make tile-ports`, `make tile-ports-fault` | arrivals and requirements at every tile pin group against the tile's budgets, at SS and FF, and the check on a planted late input |
| `make excerpts` | the ten worst setup and hold endpoints of each level, mode and corner from the final netlists, into runs/excerpts |
| `make hier-compare` | the worst 100 setup and 100 hold paths through the tile pins, timed on the tile's views and flat, each mode and corner, against a 10 ps bound |
| `make tile-eco`, `make top-eco` | the leakage recovery ECO on a level's final database, with `-signoff` and `-report` targets |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDCs of both recovered levels into build/handoff; `make handoff-views` copies the LEF and Liberty into views/ |
| `make pictures`, `make pictures-routed` | layout pictures into doc/images |

The test command that CI runs (.ci/run) is `make test`.
