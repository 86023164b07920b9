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
The RTL is frozen at commit f925e24 (doc/spec.rst, section 13), with a tile
die of 64.368 x 82.62 um (5,318.1 um2) and a top die of 323.568 x 231.12 um
(74,783.0 um2, 1.400:1). The figures below come from the runs and commits
that each row names; runs/make_signoff.rst records the whole build from a
clean checkout of commit 0f07a12.

Closed:

- RTL of both levels, the reference model (80 tests) and the self-checking
  testbench: all ten runs pass against the model, with 100% of lines and
  98.5% of branches of the whole design covered, and 30 of 30 mutants (19 of
  20 in control logic) caught at the top (`signoff run --only
  lock,design,bench,coverage,mutants`, commit 6096beb). CI runs these and
  the coverage check on every landing.
- ffe_tile rebuilt to GDS from a clean checkout and signed off:
  `signoff run signoff/ffe_tile.toml` gives SIGNOFF PASS with 27 checks
  passed (runs/make_signoff.rst, commit 0f07a12), with every figure equal
  to the first signed-off tile (2dda937).
- ffe_top from a clean checkout through the clock tree and global route:
  0 overflow, hold met with global-route parasitics, clk_core skew 139.3 ps
  at SS after the tree against 217.9 ps in the first top run.
- The project's own checks: four-state reset run, scan shift of the tile's
  two chains (routed tile) and of all 24 chains of the globally routed top,
  Vt mix, clock report of the routed tile, TAPS sweep at 12 and 15; each is
  seen to fail on a planted fault.

Open:

- ffe_top has no routed database, GDS or full sign-off yet. Detailed routing
  of the whole build needs over an hour a pass on 8 threads (8,963
  violations after the first pass, 1,180 after the second) and had not ended
  at the landing. signoff/pending lists each top check with its cause.
- With global-route parasitics the top misses setup by 93.9 ps at SS on the
  soft outputs of the far tiles (16 endpoints).
- Flat timing and the clock report have not run on the final top netlist,
  and the top's static IR drop, DRC and LVS are not run. Flat timing on
  placed netlists with ideal clocks read -101.6 ps at SS (a tile scan_out to
  a top scan_out in functional mode).
- The leakage recovery ECO and the release. `make handoff` is written but
  has run on the tile only.
- The top's own logic is 18,035 cells at synthesis against the planned
  14,000 (design review M6).
- The tile's static drop is 0.588% against its 0.6% share, so a rise in the
  tile's power would fail it.

## Targets and measured results

The table gives each target of the requirements against the measured figure
and the run that produced it. "Global route" figures use the global router's
wires and are estimates of the final timing.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols per cycle | 48 | testbench workload, 0f07a12 |
| Sample-to-decision latency | at most 11 cycles | 8 | testbench workload, 0f07a12 |
| Table update interval | an update every 12 cycles or less | 12 | testbench workload (TE = 0), 0f07a12 |
| Update loop | at most 12 cycles | 6 by design (interface 5.3), matched edge by edge against the model | testbench, 0f07a12 |
| Bit-exact results | against the reference model | every output at every edge, 10 runs | testbench, 0f07a12 |
| clk_core, tile | 889 ps at SS, hold at FF | setup +24.3 ps (SS), hold +7.6 ps (FF), both modes | tile sign-off, 0f07a12 |
| clk_core, top | 889 ps at SS | setup -93.9 ps (SS), hold +5.0 ps (FF) at global route | whole build, 0f07a12 |
| clk_cfg | 1,778 ps at SS | met at global placement; not reported apart at global route | top placement, ef10116 |
| Tile cells | about 24,000 | 21,191 at synthesis, 21,538 routed | tile sign-off, 0f07a12 |
| Top cells | about 14,000 | 18,035 at synthesis; 25,143 at global route with 4,217 hold buffers | whole build, 0f07a12 |
| Total cells | about 206,000 | 197,447 with the top at global route | whole build, 0f07a12 (make vt-mix) |
| Tile utilization | 54% | 53.3% routed | tile sign-off, 0f07a12 |
| Top outline | 1.4:1 | 323.568 x 231.12 um, 1.400:1 | top floorplan, 0f07a12 |
| Channels between tiles | at most 12 um | 10.0 um | top floorplan, ef10116 |
| SLVT share | at most 25% at each level | tile 8.7% routed; top 19.0% at global route; 10.0% in total | whole build, 0f07a12 (make vt-mix) |
| RVT share | at least 35% after recovery | tile 77.6%; top 51.5%; 74.3% in total (no recovery run yet) | whole build, 0f07a12 (make vt-mix) |
| Static IR drop | 0.6% in the tile, 2.4% at the top | tile 0.588%; top not run | tile sign-off, 0f07a12 |
| DRC, LVS | no error beyond a stock block's | tile pass; top not run | tile sign-off, 0f07a12 |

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
