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
ffe_top, physical only) is in work and not released. Commits after d8c6274
change the top's flow, the project's own checks and the documentation. The
RTL, the testbench and its cases, the tile's flow and the committed views are
those of release 1.0. This README is current at the commit that last changed
it.

| Release | Commit | Run | Result |
|---|---|---|---|
| 1.0 | d8c6274 | sixth whole run, `make signoff NUM_CORES=12` from an empty build with SIGNOFF_ARGS=--release (runs/make_signoff_run6.rst) | SIGNOFF PASS with --release on ffe_tile, ffe_tile_eco, ffe_top and ffe_top_eco, 33 of 33 steps |
| 1.1 | not released | none yet | run E4 of the new top flow reached detailed route and its final report; its clock ECO stopped (DRT-1231, since fixed); no timing ECO or sign-off |

This round (release 1.1, in work):

- **The routed clock spread, its cause.** Release 1.0's top was built again
  from its sources and measured at each stage (make clock-stages,
  runs/top_clock_route.rst): register skew at SS 29.7 ps after the tree,
  69.0 ps with global-route parasitics, 84.9 ps after detailed routing. The
  heads of the trunk were balanced on placement estimates, and the gated
  branches of the west strip read up to 34 ps later once routed and
  extracted, the staging taps up to 25 ps earlier.
- **Branch balance on routed wires.** flow/ffe_top/route_balance.tcl
  balances the heads again on global routes before the flow's global route,
  and flow/ffe_top/clock_eco.tcl (make top-clock) on the extraction after
  detailed routing, before the timing ECO.
- **Hold buffers.** Hold repair may use the kit's delay cell HB4xp67, and
  global route keeps 10 ps of hold margin instead of 20 ps. In run E4 the
  tree step added 729 hold cells and global route 213, against 1,718 and
  1,739 in release 1.0.
- **Tile port contract.** make tile-ports measures every tile pin group
  against the tile's budgets, and make tile-ports-fault shows it failing on
  a planted late input. On release 1.0's routed top (before its timing ECO)
  six single-cycle groups miss at SS, the worst thr_data into tile 7 at
  665.1 ps against 550 ps, and three at FF.
- **Hand-off and small fixes.** make handoff writes the top's shift-mode
  Liberty at SS and FF; the hand-off notes give the signed-off tile's clock
  figures (section 3.2); path excerpts name the end cell; run records give
  paths from the checkout.

Closed at release 1.0 and unchanged since: SIGNOFF PASS with --release at all
four configurations (figures in runs/signoff.csv, recorded by the fifth run
at 28df782), flat timing of both levels, the Vt mix and leakage report,
the hand-off notes and views, and an empty signoff/pending.

Open (release 1.1):

- No whole run of the new top flow has reached sign-off, so no figure of
  release 1.1 stands beside release 1.0's in runs/signoff.csv.
- The clock ECO has not completed on any run: E4's first attempt stopped
  with DRT-1231 at a pin whose escaped name the retry could not find
  (fixed in eco_route.tcl; the rerun's retry found the pin and routed
  again, and was stopped by the landing). It also costs a
  detailed route of the whole design (runs/top_clock_route.rst, section 7).
- The clock spread after routing: the balance at global route alone did not
  hold through the flow's own global route and detailed route (E4: 53.2 ps at SS at global route, 75.6 ps after detailed routing); the
  effect of the clock ECO on the extracted database is to be measured in a
  whole run.
- The tile port contract (design review R5): single-cycle groups miss the
  tile's 550 ps at SS and its 20 ps and 0 ps at FF on release 1.0's routed
  top (runs/top_clock_route.rst). The top's repair sees the tile's views,
  whose checks leave room, not the tile's budgets.
- The top's thin margins of release 1.0 (setup 6.0 ps, hold 4.9 ps, SS data
  slew 319.8 of 320 ps, TT clock slew 56.96 of 60 ps, port skew 38.5 of
  44.45 ps) stand until a release 1.1 run replaces them.
- A whole run takes 3 h 40 min to 6.7 h depending on the machine. The clock
  ECO adds a detailed route of the changed nets before the timing ECO.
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
| `make test` | the CI checks: model tests, cases against their generator, testbench with coverage and mutants, the tile through global placement with its checks, top synthesis and floorplan, early sign-off of both levels |
| `make signoff` | both levels from their sources to GDS (the top on the frozen tile's committed views in views/ffe_tile_frozen, beside the tile's build), their timing and leakage recovery ECOs, `signoff run` on each of the four configurations, the hand-off views and the project's own checks with their planted faults; summary in build/signoff_all/summary.txt. Give NUM_CORES=12, the count at which the build repeats the recorded one |
| `make frozen-views` | copies the frozen tile's views from build/ffe_tile/views into views/ffe_tile_frozen, after a change to the tile |
| `make tile-final`, `make top-final` | one level to GDS (build/ffe_tile, build/ffe_top); `-place`, `-cts`, `-route` stop earlier |
| `make top-cts` | the top's clock tree, then its branch balance on global routes (4_2_balance.odb, which replaces 4_cts.odb) |
| `make top-grt` | the top to global route with its repair, where a run is judged before detailed routing |
| `make top-clock` | the branch balance on the routed and extracted top, into the flow variant clock, which the timing ECO reads |
| `make top-fix` | the timing ECO on the routed top (slew, setup and hold), into the flow variant fix, which the top's sign-off reads |
| `make tile-signoff`, `make top-signoff` | `signoff run` on one level, into build/LEVEL/signoff |
| `make checks`, `make checks-faults` | the project's own checks: four-state reset run, scan shift of every chain, Vt mix, flat timing, and each check on its planted fault |
| `make clock-report` | insertion delay and skew of both routed levels at SS and FF |
| `make clock-stages` | the top's clock at each stage of one build (tree, route balance, global route, detailed route, clock ECO, timing ECO), each with its own parasitics |
| `make tile-ports`, `make tile-ports-fault` | arrivals and requirements at every tile pin group against the tile's budgets, at SS and FF, and the check on a planted late input |
| `make excerpts` | the ten worst setup and hold endpoints of each level, mode and corner from the final netlists, into runs/excerpts |
| `make hier-compare` | the worst 100 setup and 100 hold paths through the tile pins, timed on the tile's views and flat, each mode and corner, against a 10 ps bound |
| `make tile-eco`, `make top-eco` | the leakage recovery ECO on a level's final database, with `-signoff` and `-report` targets |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDCs of both recovered levels into build/handoff; `make handoff-views` copies the LEF and Liberty into views/ |
| `make pictures`, `make pictures-routed` | layout pictures into doc/images |

The test command that CI runs (.ci/run) is `make test`.
