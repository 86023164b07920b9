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

The block is **not signed off**. Commit c82922a left ffe_tile signed off and
ffe_top routed with its misses listed (runs/make_signoff.rst). The work since
then changed the design at the causes of those misses and has been judged on
rebuilt tiles and on the top at global route. No routed top and no top
sign-off run exist for it yet, so the top's sign-off figures below are still
those of commit 0f07a12.

What changed after c82922a:

- The soft return and the table broadcast, which missed setup across the die,
  are two-cycle paths with held data (specification section 3.2). The tile
  gained the input soft_load, the update loop grew from 6 to 8 cycles, and
  A1 selects with its own copy of the tile select. The RTL change and its
  reason are in specification section 13.
- The tile's timing views carry a slew limit on every input, take their
  checks at a slew inside it, count the derates inside the tile and leave
  the SDC's output load out. On the baseline top the largest difference
  between the views and flat timing went from 121.4 ps to 24.5 ps
  (runs/hier_compare.rst).
- The top's clock tree is a trunk from the south pin to the tile clock pins
  and to taps among the top's registers, with the tiles' insertion delay
  counted: skew after the tree 28.3 ps at SS against 139.3 ps before
  (runs/top_grt.rst). At global route it reads 58.7 ps on the baseline
  placement (runs/top_clock.rst), which is open.
- Both power grids were redesigned. The tile drops 0.380% at sign-off
  against 0.588%, and the top's M6 straps keep clear of the tile clock pins,
  the cause of the three M6 shorts (runs/power_grid.rst).
- The tile's minimum input delay is 20 ps, from the top's measured arrivals
  (specification Table 18), and the tile's hold buffers fell from 873 to 294.
- The leakage recovery ECO is a scripted stage with its own sign-off
  configurations, run on a tile only (runs/eco_tile.rst).
- SYNTH_ARGS = -noabc is gone (runs/synth_abc.rst).

Closed:

- RTL of both levels, the reference model and the self-checking testbench:
  all ten runs pass against the model, with coverage and mutants, after the
  update-loop change (`signoff run --only lock,design,bench,coverage,mutants`,
  commit b55d5fa). Two checkers bound into the RTL test the held data of both
  multicycle paths on all ten runs, each seen to fire on a planted fault.
- ffe_tile of commit 92e224d with the centred straps: every sign-off check
  passes (setup +31.1 ps at SS, hold +5.9 ps at FF, drop 0.380%, 53.9%
  utilization) but record, since it ran under a private configuration name.

Open (signoff/pending gives each with its figure):

- ffe_top has not been routed or signed off since the changes. At global
  route of commit b55d5fa setup misses by 59.1 ps at three bits of A1, on
  single-cycle paths whose data holds for several cycles (runs/top_grt.rst).
- The tile of commit b55d5fa, with the 20 ps input budget, failed sign-off
  hold in shift mode, whose SDC kept 0 ps (fixed in 47f81a1, not rebuilt),
  and by 0.4 ps at one input register at FF in func.
- Views against flat timing differ by up to 35.8 ps on the scan ports and
  54.2 ps in shift mode on the new top, against 10 ps
  (runs/hier_compare.rst). The tile's maximum input
  budget and the views' single slew point are open review rows R5 and R6.
- The leakage recovery on the closed databases, the hand-off of the top and
  the release.

## Targets and measured results

The table gives each target of the requirements against the measured figure
and the run that produced it. Rows marked 0f07a12 come from the whole build
of that commit, the last routed top. The tile rows come from the tile of
commit 92e224d with the centred straps (runs/power_grid.rst), signed off
under a private configuration name.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols per cycle | 48 | testbench workload, b55d5fa |
| Sample-to-decision latency | at most 11 cycles | 8 | testbench workload, b55d5fa |
| Table update interval | an update every 12 cycles or less | 12 | testbench workload (TE = 0), b55d5fa |
| Update loop | at most 12 cycles | 8 by design (interface 5.3), matched edge by edge against the model | testbench, b55d5fa |
| Bit-exact results | against the reference model | every output at every edge, 10 runs | testbench, b55d5fa; on netlists, tile sign-off of 92e224d |
| clk_core, tile | 889 ps at SS, hold at FF | setup +31.1 ps (SS), hold +5.9 ps (FF), both modes | tile sign-off, 92e224d |
| clk_core, top | 889 ps at SS, hold at FF | routed: setup -127.6 ps, hold -20.5 ps in func, -762 ps in shift (0f07a12); at global route of b55d5fa: setup -59.1 ps at A1 (3 endpoints), crossings +1,083.9 ps and +889.0 ps after the tree | top sign-off, 0f07a12; runs/top_grt.rst |
| Across the hierarchy | flat timing | setup -276.4 ps (SS), hold -20.5 ps (FF), 0f07a12; the broadcast is a two-cycle path since 92e224d | make flat-timing, 0f07a12 build |
| Tile cells | about 24,000 | 21,596 at synthesis, 21,652 routed | tile sign-off, 92e224d |
| Top cells | about 14,000 (planned 25,000 after repair, specification 4.3) | 17,398 at synthesis (b55d5fa); 26,499 at global route (run 1, a9ebd75) | runs/top_grt.rst |
| Tile utilization | 54% | 53.9% routed | tile sign-off, 92e224d |
| Top outline | 1.4:1 | 323.568 x 231.12 um, 1.400:1 | top floorplan, 0f07a12 |
| Channels between tiles | at most 12 um | 10.0 um | top floorplan, ef10116 |
| Clock skew | (sign-off port skew) | top 28.3 ps at SS and 28.6 ps at FF over all clk_core registers with the tiles' insertion, after the tree; 164.3 ps routed in 0f07a12 | top clock report, b55d5fa |
| SLVT share | at most 25% at each level | tile 8.7%; top 19.0% at global route; 10.0% in total | whole build, 0f07a12 (make vt-mix) |
| RVT share | at least 35% after recovery | tile 97.7% after the recovery ECO on the tile of c82922a | make tile-eco, runs/eco_tile.rst |
| Static IR drop | 0.6% in the tile, 2.4% at the top | tile 0.380% (sign-off); top 1.727% own estimate on the new grid, 2.96% at sign-off in 0f07a12 | runs/power_grid.rst |
| DRC, LVS | no error beyond a stock block's | tile pass (92e224d); top LVS failed on 3 M6 shorts in 0f07a12, whose cause the new grid removes (not routed yet) | sign-off of each level |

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
| `make hier-compare` | the worst 100 setup and 100 hold paths through the tile pins, timed on the tile's views and flat, each mode and corner, against a 10 ps bound |
| `make tile-eco`, `make top-eco` | the leakage recovery ECO on a level's final database, with `-signoff` and `-report` targets |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDCs of both routed levels into build/handoff |
| `make pictures`, `make pictures-routed` | layout pictures into doc/images |

The test command that CI runs (.ci/run) is `make test`.
