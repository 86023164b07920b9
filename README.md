# Souris-FFE

Souris-FFE is the receive feed-forward equalizer of one 100G PAM4 lane, with
sign-error LMS adaptation, for ASAP7 at 1.125 GHz. Each cycle it takes 48
six-bit samples from the ADC interface, equalizes them with 48 parallel
distributed-arithmetic FFEs of TAPS = 9 taps, slices each soft output into a
Gray-coded PAM4 decision and passes 48 decisions to the FEC decoder 8 cycles
later. The block is built as one hardened equalizer tile (ffe_tile), placed
eight times, and a top (ffe_top) with the feeder, the adaptation unit, six
256x64 capture SRAMs and an AXI4-Lite control port.

![ffe_top after global placement: eight tiles in two rows, the six SRAMs in the north-east](doc/images/ffe_top_placed.png)

## Status

The block is **not signed off**: ffe_tile signs off, ffe_top does not yet.
The figures below come from the runs and commits that each row names.

Closed:

- RTL of both levels, the reference model (80 tests) and the self-checking
  testbench: all ten runs pass against the model, with 100% of lines and
  98.5% of branches of the whole design covered, and 30 of 30 mutants (19 of
  20 in control logic) caught at the top (`signoff run --only
  lock,design,bench,coverage,mutants`, commit 6096beb).
- TAPS = 9 from the trial synthesis (runs/taps_trial.rst).
- ffe_tile routed to GDS and signed off: `signoff run signoff/ffe_tile.toml`
  gives SIGNOFF PASS, with 26 checks passed (runs/tile_route.rst, commit
  2dda937). That is the frozen tile before any leakage recovery.
- ffe_top through global placement with timing met at SS, its floorplan
  check, and `signoff run --early` on its synthesized netlist.
- The project's own checks: four-state reset run, scan shift of the tile's
  two chains and of all 24 chains of the placed top (make scan-top, commit
  99834bb), Vt mix, TAPS sweep at 12 and 15; each is seen to fail on
  a planted fault.

Open:

- ffe_top: its first clock tree and global route ran (0 overflow), but
  repair at global route left -197.0 ps of setup at SS on the scan_in path
  to the far tile and -133.5 ps of hold at FF, from 217.9 ps of clk_core
  skew that the gated capture-staging branch causes (runs/top_route.rst). No
  routed database, GDS or full sign-off of the top exists yet;
  signoff/pending lists each check with its cause. Flat timing on final
  netlists, the top's static IR drop, DRC and LVS are therefore not run.
- Flat timing has only run on placed netlists with ideal clocks: WNS
  -101.6 ps at SS on a tile scan_out to top scan_out path in functional
  mode, and -14.8 ps of hold at FF at the capture SRAM inputs before any hold
  repair.
- The leakage recovery ECO, the hand-off views and the release.
- The top's own logic is 18,035 cells at synthesis against the planned
  14,000 (design review M6).
- The tile's static drop is 0.588% against its 0.6% share, so a rise in the
  tile's power would fail it.

## Targets and measured results

The table gives each target of the requirements against the measured figure
and the run that produced it. "Placement" figures use estimated wires and
ideal clocks and are estimates of the final timing.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols per cycle | 48 | testbench workload, 6096beb |
| Sample-to-decision latency | at most 11 cycles | 8 | testbench workload, 6096beb |
| Table update interval | an update every 12 cycles or less | 12 | testbench workload (TE = 0), 6096beb |
| Update loop | at most 12 cycles | 6 by design (interface 5.3), matched edge by edge against the model | testbench, 6096beb |
| Bit-exact results | against the reference model | every output at every edge, 10 runs | testbench, 6096beb |
| clk_core, tile | 889 ps at SS, hold at FF | setup +24.3 ps (SS), hold +7.6 ps (FF), both modes | tile sign-off, 2dda937 |
| clk_core, top | 889 ps at SS | WNS 0 at global placement on placed tile views; -197.0 ps setup, -133.5 ps hold after global-route repair on routed tile views | top placement, ef10116; top route, 61238e6 |
| clk_cfg | 1,778 ps at SS | met at global placement | top placement, ef10116 |
| Tile cells | about 24,000 | 21,191 at synthesis, 21,538 placed | tile sign-off, 2dda937 |
| Top cells | about 14,000 | 18,035 at synthesis; 28,148 after the clock tree with 7,599 hold buffers | top synthesis, ef10116; top tree, 61238e6 |
| Total cells | about 206,000 | 187,563 at synthesis; 200,452 with the top after its tree | 8 tiles and top |
| Tile utilization | 54% | 53.3% routed | tile sign-off, 2dda937 |
| Top outline | 1.4:1 | 323.568 x 231.12 um, 1.400:1 | top floorplan, ef10116 |
| Channels between tiles | at most 12 um | 10.0 um | top floorplan, ef10116 |
| SLVT share | at most 25% at each level | tile 8.7% routed; top 20.7% placed | tile sign-off; top placement |
| RVT share | at least 35% after recovery | tile 77.6% routed; top 44.6% placed (no recovery run yet) | tile sign-off; top placement |
| Static IR drop | 0.6% in the tile, 2.4% at the top | tile 0.588%; top not run | tile sign-off, 2dda937 |
| DRC, LVS | no error beyond a stock block's | tile pass; top not run | tile sign-off, 2dda937 |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; ffe_pkg.sv holds every size |
| model/ | Python reference model, bit-exact and cycle-accurate at the ports, with its tests |
| tb/ | the self-checking testbench (Verilator) |
| tests/ | the case generator, the generated cases (tests/cases), and the project's own checks |
| flow/ | ORFS configurations, constraints by mode and the hook scripts of both levels |
| designs/, signoff/ | sign-off configuration of each level, the locked limits and the open items |
| doc/ | specification, interface and register map, design review record |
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
| `make signoff` | both levels from their sources to GDS, `signoff run` on each, and the project's own checks on the final databases with their planted faults; summary in build/signoff_all/summary.txt |
| `make tile-final`, `make top-final` | one level to GDS (build/ffe_tile, build/ffe_top); `-place`, `-cts`, `-route` stop earlier |
| `make tile-signoff`, `make top-signoff` | `signoff run` on one level, into build/LEVEL/signoff |
| `make checks`, `make checks-faults` | the project's own checks: four-state reset run, scan shift of every chain, Vt mix, flat timing, and each check on its planted fault |
| `make clock-report` | insertion delay and skew of both routed levels at SS and FF |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDCs of both routed levels into build/handoff |
| `make pictures`, `make pictures-routed` | layout pictures into doc/images |

The test command that CI runs (.ci/run) is `make test`.
