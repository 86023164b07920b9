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

**Release 1.0 is commit d8c6274.** Its release run, the sixth whole run
(runs/make_signoff_run6.rst), was one `make signoff NUM_CORES=12` in a
fresh clone of d8c6274 with an empty build folder, `env -i`, an empty HOME
and SIGNOFF_ARGS=--release, from 00:34 to 07:16 (UTC) on 2026-12-22. It
built both levels to GDS, the top's timing ECO, both leakage recovery ECOs
and the hand-off views, ran `signoff run --release` on each of the four
configurations and every own check with its planted fault, and ended with
a clean summary (runs/excerpts/make_signoff_run6_summary.txt): 33
steps passed and none failed. Nothing in the run was done or touched by
hand. **SIGNOFF PASS with --release** on ffe_tile (28 passed), ffe_tile_eco
(30 passed), ffe_top (31 passed) and ffe_top_eco (32 passed); signoff/pending
is empty.

--release cannot write the record, so runs/signoff.csv keeps the rows that
the fifth run (28df782, runs/make_signoff_run5.rst) recorded. Each release
run's record check passed, and every figure of those rows equals the sixth
run's to the rounding of the file (runs/make_signoff_run6.rst, section 6).
The figures below name the fifth run, which recorded them; the sixth run
gave the same. Commits after d8c6274 change only the run records, their
excerpts and the documentation. This README is current at the commit that
last changed it.

This round (issue 9):

- **The release run** (runs/make_signoff_run6.rst). The tile took 36
  minutes to GDS, and every database of its build equals the fourth run's
  (the flow's sha1 of each stage). The top took 3 hours 13 minutes to
  detailed route (global route with its repair 66 minutes, detailed route 113
  minutes), and its routed database, written as DEF, equals the fourth
  run's byte for byte. The top's timing ECO took 126 minutes with the
  same counts as the third and fifth runs, and its result, as DEF, equals
  the fifth run's.
- **The recovery branch ran without a hand step**: make handoff passed, and
  the recovered top's sign-off compared the committed views/ffe_top (from
  the fifth run) with the views just built: rebuilt 4 of 4.
- **The own checks** all passed, each planted fault failing as it must;
  the output of each, times and paths aside, equals the fifth run's line
  for line, so flat timing, hier-compare, Vt mix and clock figures below
  stand for both runs.

Closed:

- Issue 9, release 1.0: both levels, frozen and recovered, give SIGNOFF
  PASS with --release in a `make signoff` from an empty build on a clean
  checkout; the Vt and leakage report (doc/handoff.rst section 9, make
  vt-mix and make top-eco-report), the hand-off notes and the views have
  landed.
- Issue 8, closure: both levels and both recoveries give SIGNOFF PASS at
  889 ps, recorded in the fifth run and repeated with --release in the
  sixth, with flat timing met at SS and FF in both modes and the views
  within 4.9 ps of flat timing.
- RTL of both levels, the reference model and the self-checking testbench:
  all ten runs pass against the model, with coverage and mutants, also
  inside every sign-off run.
- SIGNOFF PASS at each of the four configurations (recorded in the fifth
  run at 28df782, repeated with --release in the sixth at d8c6274):
  ffe_tile (setup +39.7 ps, hold +10.3 ps, drop 0.381%), ffe_tile_eco
  (setup +20.0 ps, hold +10.25 ps), ffe_top (setup +6.0 ps, hold +4.9 ps,
  drop 1.422%) and ffe_top_eco (setup +7.0 ps, hold +9.5 ps).
- Flat timing across the hierarchy at SS and FF in both modes, on the
  frozen and on the recovered levels (fifth and sixth runs).
- Vt mix: SLVT 6.8% in total at the freeze (tile 5.4%, top 15.3%), RVT
  93.6% after the recovery (tile 94.0%, top 91.4%).
- signoff/pending is empty.

Open:

- Thin margins at the top's sign-off (fifth run; the sixth gave the same
  setup and hold, its slew and skew figures were not compared): setup 6.0 ps,
  hold 4.9 ps, data slew at SS 319.8 of 320 ps, clock slew at TT 56.96 of
  60 ps, clk_core port skew 38.5 of 44.45 ps. Flat timing of the recovered
  levels keeps 2.6 ps of setup.
- The routed clock tree spreads further than the tree: 85.7 ps over the
  top's clk_core registers at SS (29.7 ps after the tree in the second
  run), where global route then added 1,739 hold buffers.
- A whole run takes 6.7 hours on this machine and about seven and a half on
  the slower one of the fourth and fifth runs: the top's global route,
  detailed route and timing ECO lie in line.
- The top's database files (.odb) from global route on differ in their
  sha1 from the fourth run's, although every log line and the routed DEF
  are equal; what differs inside them was not traced.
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
| `make top-grt` | the top to global route with its repair, where a run is judged before detailed routing |
| `make top-fix` | the timing ECO on the routed top (slew, setup and hold), into the flow variant fix, which the top's sign-off reads |
| `make tile-signoff`, `make top-signoff` | `signoff run` on one level, into build/LEVEL/signoff |
| `make checks`, `make checks-faults` | the project's own checks: four-state reset run, scan shift of every chain, Vt mix, flat timing, and each check on its planted fault |
| `make clock-report` | insertion delay and skew of both routed levels at SS and FF |
| `make excerpts` | the ten worst setup and hold endpoints of each level, mode and corner from the final netlists, into runs/excerpts |
| `make hier-compare` | the worst 100 setup and 100 hold paths through the tile pins, timed on the tile's views and flat, each mode and corner, against a 10 ps bound |
| `make tile-eco`, `make top-eco` | the leakage recovery ECO on a level's final database, with `-signoff` and `-report` targets |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDCs of both recovered levels into build/handoff; `make handoff-views` copies the LEF and Liberty into views/ |
| `make pictures`, `make pictures-routed` | layout pictures into doc/images |

The test command that CI runs (.ci/run) is `make test`.
