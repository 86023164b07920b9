# Souris-FFE

Souris-FFE is the receive feed-forward equalizer of one 100G PAM4 lane, with
sign-error LMS adaptation, for ASAP7 at 1.125 GHz. Each cycle it takes 48
six-bit samples from the ADC interface, equalizes them with 48 parallel
distributed-arithmetic FFEs of TAPS = 9 taps, slices each soft output into a
Gray-coded PAM4 decision and passes 48 decisions to the FEC decoder 8 cycles
later. The block is built as one hardened equalizer tile (ffe_tile), placed
eight times, and a top (ffe_top) with the feeder, the adaptation unit, six
256x64 capture SRAMs and an AXI4-Lite control port.

![ffe_top routed (run 4 after its timing ECO): eight tiles in two rows, the six SRAMs in the north-east; M7 to M9 are hidden, so the M6 wires that cross the tiles show](doc/images/ffe_top_routed.png)

## Status

**Both levels have given SIGNOFF PASS**, recorded in runs/signoff.csv:
ffe_tile at commit 0523b05 and ffe_top at commit 40279c3 (run 4 and its
timing ECO, runs/top_run4.rst), both built stage by stage in the working
build folder. The block is **not released**. Figures below name the run and
commit that made them; this README is current at the commit that last
changed it.

This round (issues 8 and 9):

- **Third and fourth whole builds from a clean checkout**
  (runs/make_signoff_run3.rst). The third, of 3e142b7 with 370d799 pulled,
  was cut off by the machine's shutdown during the top's sign-off, and its
  build and logs were lost. The fourth, of 370d799, ran on a slower machine:
  the tile repeated its record exactly and signed off, and so did its
  leakage recovery (SIGNOFF PASS ffe_tile and ffe_tile_eco, records
  unchanged). The top reached GDS in 4 hours 2 minutes, with the same
  flow figures as in the second run, and its timing ECO had begun when this
  landing stopped the run: on this machine the whole run takes more than a
  session allows (section 5 of the record).
- **Release bars on the tile**: `signoff run --release` passed on
  ffe_tile (28 passed) and on ffe_tile_eco (30 passed), in the fourth run's
  clone of 370d799 (runs/excerpts/release_ffe_tile.txt,
  release_ffe_tile_eco.txt).
- **A shorter whole run** (commit b7dd75c). The top is now built on the
  frozen tile's committed views (views/ffe_tile_frozen), beside the tile's
  own build, and its sign-off compares them with the tile just built
  ([[rebuilt]] in signoff/ffe_top.toml, 5 of 5 on the fourth run's tile).
  After the top's timing ECO, its sign-off, its recovery ECO with the
  hand-off and the ECO's sign-off, and the own checks run side by side.
  This takes the tile's build and views (65 minutes in the fourth run) and one
  sign-off run off the critical path. No whole run of it has been made.
- **The top's abstract** keeps its obstructions on routing and cut layers
  only, as the tile's (commit 370d799, flow/scripts/abstract_layers.tcl).
  The committed views/ffe_top files are still those of the second run, so
  the next whole run's ECO sign-off will fail its rebuilt check until the
  new views are copied (make handoff-views) and committed.

Closed:

- RTL of both levels, the reference model and the self-checking testbench:
  all ten runs pass against the model, with coverage and mutants, also
  inside every sign-off run.
- ffe_tile: SIGNOFF PASS, recorded (setup +39.7 ps at SS, hold +10.3 ps at
  FF, drop 0.381%), commit 0523b05; repeated by the clean-checkout run.
- ffe_tile after the leakage recovery ECO: SIGNOFF PASS in the second and
  fourth clean-checkout runs (setup +20.0 ps, hold +10.3 ps, 11.89 mW), with
  the tile's port paths kept; recorded.
- `signoff run --release` passes on ffe_tile and ffe_tile_eco (fourth run,
  370d799).
- ffe_top, run 4 after its timing ECO: SIGNOFF PASS, recorded (setup
  +17.3 ps at SS, hold +5.5 ps at FF, drop 1.447%/1.421%, DRC and LVS
  clean), commit 40279c3. Flat timing across the hierarchy passes at SS and
  FF in both modes on it.
- signoff/pending is empty.

Open:

- Issue 8: a clean-checkout `make signoff` that signs off both levels. The
  run of 61cc1c9 failed the top on shift hold by 2.6 ps at FF, and its flat
  timing on hold by 4.4 ps at SS on the path from scan_in[19] into
  u_feeder/r1_data[98], which the top's sign-off meets: with the tiles
  flat, the port budgets' reference register moves and the budget starts
  11.5 ps earlier (runs/make_signoff_run2.rst, sections 4 and 5). The
  timing ECO now lists the shift mode's and flat timing's hold endpoints
  under the margin and delays them (commits 7366364 and 0c814d6). The third
  run made that ECO (49 buffers before 43 listed endpoints, none left,
  routed clean) but was cut off before its sign-off; the fourth did not
  reach it. No sign-off of that top exists yet.
- Issue 9: the recovered top's sign-off, `signoff run --release` on ffe_top
  and ffe_top_eco, and release 1.0. The committed views/ffe_top files come
  from the second run's databases and must be written again from the next
  whole run (above).
- A whole run takes longer than a session on the machine of the fourth
  run, which ran the steps about twice as slowly as the second run's: the
  top took 73 minutes in global routing and 2 hours 24 minutes in detailed
  routing. The restructured run of b7dd75c is estimated at about four and
  a half hours on the machine of the second and third runs and about seven
  and a half on the fourth run's (runs/make_signoff_run3.rst, section 5).
- The routed clock tree spreads further than the tree: 58.1 ps against
  38.1 ps at SS in run 4, and 84.9 ps against 29.7 ps in the clean-checkout
  run, where global route then added 1,739 hold buffers (run 4: 435).
- The tile's rule that its table flops clear at every reset is checked only
  through the top (mutant 94, runs/mutants.rst).

## Targets and measured results

The table gives each target of the requirements against the measured figure
and the run that produced it. The tile rows come from the tile's sign-off at
commit 0523b05, the top rows from run 4 after its ECO (sign-off at 40279c3,
runs/top_run4.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols per cycle | 48 | testbench workload, sign-off bench of both levels |
| Sample-to-decision latency | at most 11 cycles | 8 | testbench workload, both sign-offs |
| Table update interval | an update every 12 cycles or less | 12 | testbench workload (TE = 0), both sign-offs |
| Update loop | at most 12 cycles | 8 by design (interface 5.3), matched edge by edge against the model | testbench, 0523b05 |
| Bit-exact results | against the reference model | every output at every edge, 10 runs; on each level's netlist in its sign-off | sign-off gatesim, 0523b05 and 40279c3 |
| clk_core, tile | 889 ps at SS, hold at FF | setup +39.7 ps (SS), hold +10.3 ps (FF), both modes | tile sign-off, 0523b05 |
| clk_core, top | 889 ps at SS, hold at FF | setup +17.3 ps (SS), hold +5.5 ps (FF) and +9.8 ps (SS); shift setup +2,691.8 ps | top sign-off, 40279c3 |
| Update-loop crossings | two-cycle paths met | soft return +922.4 ps, broadcast +734.3 ps, A1 select +645.1 ps at SS (run 3); run 4's worst setup paths lie elsewhere | run 3 routed; top sign-off of run 4 |
| Across the hierarchy | flat timing | setup +17.3 ps (SS), hold +3.0 ps (FF) in func; +1,878.9 and +2.9 ps in shift; views within 5.1 ps of flat | run 4 after its ECO, make flat-timing and make hier-compare |
| Tile cells | about 24,000 | 21,596 at synthesis, 21,383 standard cells routed | tile sign-off and make vt-mix, 0523b05 |
| Top cells | about 14,000 (planned 25,000 after repair, specification 4.3) | 17,428 at synthesis, 15,763 logic cells placed, 29,243 standard cells with buffers | top sign-off and make vt-mix, run 4 |
| Total cells | about 206,000 | 200,307 standard cells without taps and fill | run 4, make vt-mix |
| Tile utilization | 54% | 53.0% (cell area 2,651.1 of 5,005.3 um2) | tile sign-off, 0523b05 |
| Top outline | 1.4:1 | 323.568 x 231.12 um, 1.400:1 | top floorplan, 0f07a12 |
| Channels between tiles | at most 12 um | 10.0 um | top floorplan, ef10116 |
| Clock skew | sign-off port skew | port registers within 21.6 ps of the mean at SS (limit 44.5 ps); 58.1 ps over all registers at SS in the flow's report | top sign-off, run 4 |
| SLVT share | at most 25% at each level | tile 5.4%, top 15.1%, total 6.8% | run 4, make vt-mix |
| RVT share | at least 35% after recovery | tile 94.0%, top 91.4%, total 93.6% after recovery; TT leakage of the standard cells 212.4 to 52.6 uW in total | trial of make tile-eco and top-eco on run 4, scripts of 5cddb5b (runs/leakage_recovery.rst) |
| Static IR drop | 0.6% in the tile, 2.4% at the top | tile 0.353% (VDD) and 0.381% (VSS), top 1.447% (VDD) and 1.421% (VSS) | tile sign-off; top sign-off, 40279c3 |
| DRC, LVS | no error beyond a stock block's | both levels pass (deck of 258 rules at the top, 0 shorts, 0 opens) | both sign-offs |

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
