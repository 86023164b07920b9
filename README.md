# Souris-FFE

Souris-FFE is the receive feed-forward equalizer of one 100G PAM4 lane, with
sign-error LMS adaptation, for ASAP7 at 1.125 GHz. Each cycle it takes 48
six-bit samples from the ADC interface, equalizes them with 48 parallel
distributed-arithmetic FFEs of TAPS = 9 taps, slices each soft output into a
Gray-coded PAM4 decision and passes 48 decisions to the FEC decoder 8 cycles
later. The block is built as one hardened equalizer tile (ffe_tile), placed
eight times, and a top (ffe_top) with the feeder, the adaptation unit, six
256x64 capture SRAMs and an AXI4-Lite control port.

![ffe_top routed: eight tiles in two rows, the six SRAMs in the north-east, under the M8 and M9 grid](doc/images/ffe_top_routed.png)

## Status

The block is **not signed off**: ffe_tile signs off, ffe_top is routed to
GDS and its whole sign-off run ends SIGNOFF FAIL, with the misses below. The RTL is frozen at commit f925e24 (doc/spec.rst,
section 13), with a tile die of 64.368 x 82.62 um (5,318.1 um2) and a top die
of 323.568 x 231.12 um (74,783.0 um2, 1.400:1). The figures below come from
the runs and commits that each row names; runs/make_signoff.rst records the
whole build of both levels from a clean checkout of commit 0f07a12 with
`make signoff`.

Closed:

- RTL of both levels, the reference model (80 tests) and the self-checking
  testbench: all ten runs pass against the model, with 100% of lines and
  98.5% of branches of the whole design covered, and 30 of 30 mutants (19 of
  20 in control logic) caught at the top (`signoff run --only
  lock,design,bench,coverage,mutants`, commit 6096beb). CI runs these and
  the coverage check on every landing.
- ffe_tile rebuilt to GDS from a clean checkout and signed off:
  `signoff run signoff/ffe_tile.toml` gives SIGNOFF PASS with 27 checks
  passed (commit 0f07a12), every figure equal to the first signed-off tile.
- ffe_top rebuilt to GDS from a clean checkout (3 h 38 min on 8 threads).
  Of its sign-off checks, lock, size, design, bench, coverage, gatesim,
  equiv, rtl, mutants, placement, macros, grid, antenna, power, drc,
  corners, parasitics, exceptions, constrained, sdc, levels and goals pass, and structure and crossings pass
  with the entries that signoff/ffe_top.toml has gained since.
- The project's own checks: scan shift of all 24 chains, Vt mix and the
  clock report of both levels on the final databases, and the four-state
  reset run on the RTL (in CI); each is seen to fail on a planted fault, as
  is flat timing.

Open (signoff/pending gives each with its figure):

- ffe_top timing: setup -127.6 ps at SS on the soft outputs of the far
  tiles, hold -20.5 ps at FF, and -762 ps of hold in shift mode, where the
  test-mode mux's clk_core input has 1.2 ns of slew (electrical). Port
  registers spread 74.6 ps around the mean clock arrival against 44.5 ps.
- ffe_top static drop 2.96% on VDD and 2.47% on VSS against 2.4%.
- ffe_top routing: 3 shorts on M6 between VSS and clock nets beside the
  clock pins of tiles 4, 5 and 7, which LVS finds as one short.
- Flat timing on the final netlists: setup -276.4 ps at SS on the broadcast
  into the table flops of tile 7, hold -20.5 ps at FF.
- The leakage recovery ECO, the hand-off views of the top (`make handoff`
  has run on the tile only) and the release.
- The top's own logic is 18,035 cells at synthesis against the planned
  14,000 (design review M6).
- The tile's static drop is 0.588% against its 0.6% share, so a rise in the
  tile's power would fail it.

## Targets and measured results

The table gives each target of the requirements against the measured figure
and the run that produced it. Top figures are from the whole build of commit
0f07a12 after extraction unless a row says otherwise.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols per cycle | 48 | testbench workload, 0f07a12 |
| Sample-to-decision latency | at most 11 cycles | 8 | testbench workload, 0f07a12 |
| Table update interval | an update every 12 cycles or less | 12 | testbench workload (TE = 0), 0f07a12 |
| Update loop | at most 12 cycles | 6 by design (interface 5.3), matched edge by edge against the model | testbench, 0f07a12 |
| Bit-exact results | against the reference model | every output at every edge, 10 runs; also on the final netlists | testbench and gatesim, 0f07a12 |
| clk_core, tile | 889 ps at SS, hold at FF | setup +24.3 ps (SS), hold +7.6 ps (FF), both modes | tile sign-off, 0f07a12 |
| clk_core, top | 889 ps at SS, hold at FF | setup -127.6 ps (SS), hold -20.5 ps (FF) in func; hold -762 ps (SS) in shift | top sign-off, 0f07a12 |
| Across the hierarchy | flat timing | setup -276.4 ps (SS), hold -20.5 ps (FF) | make flat-timing, 0f07a12 build |
| Tile cells | about 24,000 | 21,191 at synthesis, 21,538 routed | tile sign-off, 0f07a12 |
| Top cells | about 14,000 | 18,035 at synthesis; 25,143 at global route with 4,217 hold buffers | whole build, 0f07a12 |
| Total cells | about 206,000 | 197,447 with the top at global route | whole build, 0f07a12 (make vt-mix) |
| Tile utilization | 54% | 53.3% routed | tile sign-off, 0f07a12 |
| Top outline | 1.4:1 | 323.568 x 231.12 um, 1.400:1 | top floorplan, 0f07a12 |
| Channels between tiles | at most 12 um | 10.0 um | top floorplan, ef10116 |
| Clock skew | (sign-off port skew) | tile 14.8 ps; top 164.3 ps over all clk_core registers at SS | make clock-report, 0f07a12 build |
| SLVT share | at most 25% at each level | tile 8.7%; top 19.0% at global route; 10.0% in total | whole build, 0f07a12 (make vt-mix) |
| RVT share | at least 35% after recovery | tile 77.6%; top 51.5%; 74.3% in total (no recovery run yet) | whole build, 0f07a12 (make vt-mix) |
| Static IR drop | 0.6% in the tile, 2.4% at the top | tile 0.588%; top 2.96% (VDD), 2.47% (VSS) | sign-off of each level, 0f07a12 |
| DRC, LVS | no error beyond a stock block's | tile pass; top DRC pass (159 of 792 windows), LVS fails on 3 M6 shorts | sign-off of each level, 0f07a12 |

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
