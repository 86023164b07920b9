# Souris-FFE

Souris-FFE is the receive feed-forward equalizer of one 100G PAM4 lane, with
sign-error LMS adaptation, for ASAP7 at 1.125 GHz. Each cycle it takes 48
six-bit samples from the ADC interface, equalizes them with 48 parallel
distributed-arithmetic FFEs of TAPS = 9 taps, slices each soft output into a
Gray-coded PAM4 decision and passes 48 decisions to the FEC decoder 8 cycles
later. The block is built as one hardened equalizer tile (ffe_tile), placed
eight times, and a top (ffe_top) with the feeder, the adaptation unit, six
256x64 capture SRAMs and an AXI4-Lite control port.

![ffe_top routed (run 3, before its ECO): eight tiles in two rows, the six SRAMs in the north-east; M7 to M9 are hidden, so the M6 wires that cross the tiles show](doc/images/ffe_top_routed.png)

## Status

The block is **not signed off**. The tile is: ffe_tile gives SIGNOFF PASS and
is recorded in runs/signoff.csv, and so is the tile after its leakage
recovery ECO. ffe_top has been routed again (run 3, runs/top_closure.rst) on
that tile, with 0 routing violations, and sign-off's physical and timing
checks ran on it: routing, LVS, clocks, power grid and static drop pass;
slack and electrical fail. A scripted timing ECO on the routed top
(make top-fix) is the last stage before the top's sign-off. Its first run
met setup and hold with the changed nets estimated, but stopped in detailed
routing (runs/top_closure.rst). No full sign-off run of the top (with its
function checks and DRC) and no clean-checkout run of `make signoff` exist
for these changes. The figures below come from the commits named in each
row; the README is current at the commit that last changed it.

What changed in this round of closure work (issue 8):

- The soft return and the table broadcast are two-cycle paths with held data
  (specification section 3.2), and A1's select copy is the third multicycle
  path (Table 19). A checker bound into the RTL tests each on all ten
  testbench runs and fires on a planted fault of each (CI).
- The top's clock tree is a trunk from the south pin to the tile clock pins
  and to taps among the top's registers, with the tiles' insertion delay
  counted. On the routed top of run 3 every port register lies within
  24.7 ps of the mean at SS (limit 44.5 ps) and the clock pins see 21.3 ps of
  slew at TT (limit 60 ps); the routed tree spreads 65.8 ps over all
  registers at SS, against 28.9 ps after the tree.
- Both power grids were redesigned. The tile drops 0.381% and the routed top
  1.497% (VDD) and 1.329% (VSS) at sign-off, inside the 0.54% and 2.16% that
  leave a tenth of each share spare. The M6 shorts beside the tile clock
  pins are gone: 0 shorts and LVS clean on the routed top.
- Global routing keeps a tenth of M6 and M7 free over the tiles, where the
  platform's quarter left 281 overflow; global routing of the top now takes
  3 minutes instead of 30.
- The tile's fast view takes its output arcs from the early analysis, and
  the comparison of views against flat timing counts port paths from the
  same register. At the fast corner the views now agree with flat timing
  within 8.8 ps in func and 12.0 ps in shift (runs/hier_compare.rst).
- Two new stimuli kill two mutant survivors; three survivors are recorded as
  equivalent with their reasoning (runs/mutants.rst).
- The leakage-recovery configurations are written from the main ones
  (signoff/eco_configs.py), after one of them had kept an old input budget.

Closed:

- RTL of both levels, the reference model and the self-checking testbench:
  all ten runs pass against the model, with coverage and mutants
  (`signoff run --only lock,design,bench,coverage,mutants` on both levels,
  CI dry run of commit f3f5e6d).
- ffe_tile: SIGNOFF PASS, recorded (setup +39.7 ps at SS, hold +10.3 ps at
  FF, drop 0.381%), commit 0523b05.
- ffe_tile after the leakage recovery ECO: SIGNOFF PASS, recorded (RVT 97.8%,
  TT leakage 18.3 to 3.6 uW, setup +20.0 ps, hold +11.8 ps), commit feec972
  (runs/eco_tile.rst).

Open (signoff/pending gives each with its figure):

- ffe_top slack: before its ECO, setup -12.6 ps at SS (3 input-port paths
  into R1) and hold -21.1 ps at FF (87 endpoints), from the routed tree's
  skew.
- ffe_top electrical: 265 pins over their slew limit at SS, at the far ends
  of nets that cross a tile, where no repeater can stand (tile inputs up to
  216 ps against the views' 100 ps, buffer inputs up to 415 ps against
  320 ps). The ECO's repair and driver upsizing leave 107; the cure lies in
  the floorplan or the routing of those nets.
- Views against flat timing at the slow corner: hold out of the tiles reads
  16.4 ps optimistic (the slow view keeps the late arcs) and setup into them
  up to 22.0 ps pessimistic (review rows R5 and R6).
- Flat timing of run 3 (both levels flat, final netlists) misses setup by
  12.4 ps at SS and hold by 21.1 ps at FF, on the same top paths as
  sign-off, once the SDC's scan_in false path runs through the tile pins
  (82dc745); before, flat timing read -98.5 ps on those scan_in paths.
- The timing ECO (make top-fix) repairs setup, hold and part of the slew
  misses with the changed nets estimated, but its detailed routing re-routed
  far more than the changed nets and stopped in its third round with
  DRT-1231 (a pin on the re-routed scan enable net without access), so no
  routed ECO database exists and `make top-signoff`, which reads it, has no
  input yet.
- The top's full sign-off (function checks and DRC) and its record, the
  leakage recovery of the top, the hand-off views and notes and release 1.0
  (issue 9).

## Targets and measured results

The table gives each target of the requirements against the measured figure
and the run that produced it. The tile rows come from the tile's sign-off at
commit 0523b05. The top rows marked run 3 come from the routed top of
commit 5b9364c (runs/top_closure.rst) before its timing ECO; sign-off's
physical and timing checks ran on it, not its function checks or DRC.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols per cycle | 48 | testbench workload, sign-off bench at 0523b05 |
| Sample-to-decision latency | at most 11 cycles | 8 | testbench workload, 0523b05 |
| Table update interval | an update every 12 cycles or less | 12 | testbench workload (TE = 0), 0523b05 |
| Update loop | at most 12 cycles | 8 by design (interface 5.3), matched edge by edge against the model | testbench, 0523b05 |
| Bit-exact results | against the reference model | every output at every edge, 10 runs; on the tile's netlist in its sign-off | tile sign-off, 0523b05 |
| clk_core, tile | 889 ps at SS, hold at FF | setup +39.7 ps (SS), hold +10.3 ps (FF), both modes | tile sign-off, 0523b05 |
| clk_core, top | 889 ps at SS, hold at FF | setup -12.6 ps (SS, 3 endpoints), hold -21.1 ps (FF, 87 endpoints); shift mode hold -21.1 ps | run 3, sign-off slack check |
| Update-loop crossings | two-cycle paths met | soft return +1,083.9 ps, broadcast +889.0 ps after the tree (run 2); the routed top's worst setup paths are elsewhere | runs/top_grt.rst, run 3 |
| Across the hierarchy | flat timing | setup -12.4 ps at SS, hold -21.1 ps at FF and -9.0 ps at SS, the same paths as sign-off on the views | run 3, make flat-timing with the SDC of 82dc745 |
| Tile cells | about 24,000 | 21,596 at synthesis, 21,383 standard cells routed | tile sign-off and make vt-mix, 0523b05 |
| Top cells | about 14,000 (planned 25,000 after repair, specification 4.3) | 17,428 at synthesis, 25,845 placed (15,763 logic cells) | run 3, sign-off size and placement |
| Total cells | about 206,000 | 196,909 standard cells without taps and fill | run 3, make vt-mix |
| Tile utilization | 54% | 53.0% (cell area 2,651.1 of 5,005.3 um2) | tile sign-off, 0523b05 |
| Top outline | 1.4:1 | 323.568 x 231.12 um, 1.400:1 | top floorplan, 0f07a12 |
| Channels between tiles | at most 12 um | 10.0 um | top floorplan, ef10116 |
| Clock skew | sign-off port skew | port registers within 24.7 ps of the mean at SS (limit 44.5 ps); 65.8 ps over all registers at SS in the flow's report | run 3, sign-off clocks check |
| SLVT share | at most 25% at each level | tile 5.4%, top 17.0%, total 6.9% | run 3, make vt-mix |
| RVT share | at least 35% after recovery | tile 97.8% after its recovery ECO (TT leakage 18.3 to 3.6 uW) | make tile-eco-report, feec972 |
| Static IR drop | 0.6% in the tile, 2.4% at the top | tile 0.353% (VDD) and 0.381% (VSS), top 1.497% (VDD) and 1.329% (VSS) | tile sign-off; run 3, sign-off ir check |
| DRC, LVS | no error beyond a stock block's | tile pass; top LVS and routing pass (0 shorts), top DRC not run | tile sign-off; run 3 |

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
| `make top-grt` | the top to global route with its repair, where a run is judged before detailed routing |
| `make top-fix` | the timing ECO on the routed top (slew, setup and hold), into the flow variant fix, which the top's sign-off reads |
| `make tile-signoff`, `make top-signoff` | `signoff run` on one level, into build/LEVEL/signoff |
| `make checks`, `make checks-faults` | the project's own checks: four-state reset run, scan shift of every chain, Vt mix, flat timing, and each check on its planted fault |
| `make clock-report` | insertion delay and skew of both routed levels at SS and FF |
| `make excerpts` | the ten worst setup and hold endpoints of each level, mode and corner from the final netlists, into runs/excerpts |
| `make hier-compare` | the worst 100 setup and 100 hold paths through the tile pins, timed on the tile's views and flat, each mode and corner, against a 10 ps bound |
| `make tile-eco`, `make top-eco` | the leakage recovery ECO on a level's final database, with `-signoff` and `-report` targets |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDCs of both routed levels into build/handoff |
| `make pictures`, `make pictures-routed` | layout pictures into doc/images |

The test command that CI runs (.ci/run) is `make test`.
