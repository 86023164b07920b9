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

The design is **not signed off**. Both levels are built at full size and
placed at the 889 ps clock; neither has been through the clock tree, routing
or a full `signoff run` yet. The figures below come from commit f925e24 unless
a row names another.

Closed:

- RTL of both levels, the reference model (80 tests) and the self-checking
  testbench: all ten runs pass against the model, with 100% of lines and
  98.5% of branches covered and 29 of 30 mutants (18 of 20 in control logic)
  caught (`signoff run --only lock,design,bench,coverage,mutants`).
- TAPS = 9 from the trial synthesis (runs/taps_trial.rst).
- ffe_tile and ffe_top through global placement at SS with timing met, the
  floorplan checks, and `signoff run --early` on the placed tile and the
  synthesized top (SIGNOFF PARTIAL, every judged check passing).
- The project's own checks: four-state reset run, scan shift of the tile's
  two chains, Vt mix, TAPS sweep at 12 and 15; each is seen to fail on a
  planted fault.

Open (signoff/pending and runs/ give the figures as they come):

- Clock tree, routing, GDS and the full sign-off of both levels, with the
  static IR drop, DRC and LVS.
- The top's own eight scan chains are not stitched yet, so the top's scan
  shift check fails on chains 16 to 23.
- Flat timing across the hierarchy has only run on placed netlists with ideal
  clocks: WNS -101.6 ps at SS on a tile scan_out to top scan_out path in
  functional mode, and -14.8 ps of hold at FF at the capture SRAM inputs
  before any hold repair.
- The leakage recovery ECO, the hand-off views and the release.
- The top's own logic is 18,035 cells at synthesis against the planned
  14,000 (design review M6).

## Targets and measured results

The table gives each target of the requirements against the measured figure
and the run that produced it. "Placement" figures use estimated wires and
ideal clocks and are estimates of the final timing.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols per cycle | 48 | testbench workload, f925e24 |
| Sample-to-decision latency | at most 11 cycles | 8 | testbench workload, f925e24 |
| Table update interval | an update every 12 cycles or less | 12 | testbench workload (TE = 0), f925e24 |
| Update loop | at most 12 cycles | 6 by design (interface 5.3), matched edge by edge against the model | testbench, f925e24 |
| Bit-exact results | against the reference model | every output at every edge, 10 runs | testbench, f925e24 |
| clk_core | 889 ps at SS | tile WNS +134.7 ps, top WNS 0 (worst +15.6 ps) | global placement, 88aff27 and ef10116 |
| clk_cfg | 1,778 ps at SS | met at global placement | global placement, ef10116 |
| Hold at FF | met | not judged yet (ideal clocks) | - |
| Tile cells | about 24,000 | 21,191 | tile synthesis, 88aff27 |
| Top cells | about 14,000 | 18,035 | top synthesis, ef10116 |
| Total cells | about 206,000 | 187,563 | synthesis, 8 tiles and top |
| Tile utilization | 54% | 50.8% at global placement (outline sized for 54% after the tree and repair) | 88aff27 |
| Top outline | 1.4:1 | 323.568 x 231.12 um, 1.400:1 | top floorplan, ef10116 |
| Channels between tiles | at most 12 um | 10.0 um | top floorplan, ef10116 |
| SLVT share | at most 25% at each level | tile 9.1%, top 20.7%, total 10.4% | placed databases, f925e24 |
| RVT share | at least 35% after recovery | tile 76.8%, top 44.6%, total 73.3% (before any recovery) | placed databases, f925e24 |
| Static IR drop | 3% per rail (0.6% tile, 2.4% top) | not run | - |
| DRC, LVS, antennas | clean | not run | - |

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
| `make tile-place`, `make top-place` | one level through global placement (build/ffe_tile, build/ffe_top) |
| `make pictures` | layout pictures into doc/images |

The test command that CI runs (.ci/run) is `make test`.
