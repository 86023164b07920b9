#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : cells by Vt flavour and TT leakage of both levels
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys

SLVT_MAX_PCT = 25.0
RVT_MIN_PCT  = 35.0
PACKAGE      = "rtl/ffe_pkg.sv"
FAMILIES     = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS     = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL     = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_NAME    = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def tt_libraries():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libraries = []
    for family in FAMILIES:
        for flavour in FLAVOURS.values():
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{flavour}_TT_nldm_[0-9]*.lib*"))
            if len(found) != 1:
                raise RuntimeError(f"{len(found)} TT libraries for {family} {flavour} in {folder}")
            libraries += found
    return libraries


# ============================================================================
# One level, inside openroad -python
# ============================================================================

def measure_level(odb_path, result_path, power_report):
    from openroad import Design, Tech

    # The Tech object must outlive the design, or readDb crashes.
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()

    # ---------------------------------------------------------------- cells
    # Taps, fillers and decaps are not counted, nor are macros and tiles.
    counts = {name: 0 for name in FLAVOURS.values()}
    blocks = {}
    unknown = []
    for instance in block.getInsts():
        master = instance.getMaster()
        name = master.getName()
        if master.isBlock():
            blocks[name] = blocks.get(name, 0) + 1
            continue
        if PHYSICAL.match(name):
            continue
        match = CELL_NAME.search(name)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            unknown.append(name)

    # ---------------------------------------------------------------- leakage
    # Only the standard cells have TT views, so macros and tiles add nothing.
    for library in tt_libraries():
        design.evalTclString(f"read_liberty {library}")
    design.evalTclString(f"report_power -digits 4 > {power_report}")
    leakage = None
    with open(power_report) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 5 and fields[0] == "Total":
                leakage = float(fields[3])
    if leakage is None:
        raise RuntimeError(f"no Total line in {power_report}")

    with open(result_path, "w") as result:
        json.dump({"counts": counts, "blocks": blocks, "unknown": sorted(set(unknown)),
                   "leakage_w": leakage}, result)


# ============================================================================
# Both levels
# ============================================================================

def start_level(level, odb_path, work):
    """Start one openroad run for a level, or give the reason it cannot run."""
    result_path = os.path.join(work, f"{level}.json")
    if os.path.exists(result_path):
        os.remove(result_path)
    if not os.path.isfile(odb_path):
        return None, f"{level}: {odb_path} is missing"
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", __file__,
               "--level", level, "--odb", odb_path, "--result", result_path,
               "--power-report", os.path.join(work, f"{level}_power.rpt")]
    try:
        log = open(os.path.join(work, f"{level}.log"), "w")
        return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), None
    except OSError as error:
        return None, f"{level}: openroad did not start ({error})"


def finish_level(level, process, work):
    try:
        process.wait(timeout=600)
    except subprocess.TimeoutExpired:
        process.kill()
        return None, f"{level}: openroad did not finish within 600 s"
    result_path = os.path.join(work, f"{level}.json")
    if process.returncode != 0 or not os.path.isfile(result_path):
        return None, f"{level}: no result, see {os.path.join(work, level + '.log')}"
    with open(result_path) as result:
        return json.load(result), None


def package_tiles():
    with open(PACKAGE) as package:
        return int(re.search(r"localparam\s+int\s+TILES\s*=\s*(\d+)\s*;", package.read()).group(1))


def row(name, copies, counts, leakage_w):
    cells = sum(counts.values())
    rvt = 100.0 * counts["RVT"] / cells if cells else 0.0
    slvt = 100.0 * counts["SLVT"] / cells if cells else 0.0
    line = (f"{name:<7} {copies:>6} {cells:>9} {counts['RVT']:>9} {counts['LVT']:>9} {counts['SLVT']:>9} "
            f"{rvt:>7.1f} {slvt:>7.1f} {1e6 * leakage_w:>11.2f}")
    return line, cells, rvt, slvt


def main():
    parser = argparse.ArgumentParser(description="Cells by Vt flavour and TT leakage of ffe_tile and ffe_top")
    parser.add_argument("--tile-odb")
    parser.add_argument("--top-odb")
    parser.add_argument("--recovered", action="store_true", help="also hold RVT to its floor")
    parser.add_argument("--work", default="build/checks/vt_mix")
    parser.add_argument("--level", help=argparse.SUPPRESS)
    parser.add_argument("--odb", help=argparse.SUPPRESS)
    parser.add_argument("--result", help=argparse.SUPPRESS)
    parser.add_argument("--power-report", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.level:
        measure_level(args.odb, args.result, args.power_report)
        return

    os.makedirs(args.work, exist_ok=True)
    failures = []
    results = {}

    # ---------------------------------------------------------------- both levels at once
    processes = {}
    for level, odb_path in (("tile", args.tile_odb), ("top", args.top_odb)):
        if not odb_path:
            failures.append(f"{level}: no database given")
            continue
        process, failure = start_level(level, odb_path, args.work)
        if failure:
            failures.append(failure)
        else:
            processes[level] = process
    for level, process in processes.items():
        result, failure = finish_level(level, process, args.work)
        if failure:
            failures.append(failure)
            continue
        if result["unknown"]:
            failures.append(f"{level}: cells of no known flavour: {' '.join(result['unknown'][:5])}")
        results[level] = result

    # ---------------------------------------------------------------- table
    print(f"{'level':<7} {'copies':>6} {'cells':>9} {'RVT':>9} {'LVT':>9} {'SLVT':>9} "
          f"{'RVT %':>7} {'SLVT %':>7} {'TT leak uW':>11}")
    judged = []
    copies = None
    if "top" in results:
        copies = results["top"]["blocks"].get("ffe_tile", 0)
        if copies != package_tiles():
            failures.append(f"top: {copies} copies of ffe_tile for TILES = {package_tiles()}")
    for level in ("tile", "top"):
        if level in results:
            shown = (copies if copies is not None else "?") if level == "tile" else 1
            line, cells, rvt, slvt = row(level, shown, results[level]["counts"], results[level]["leakage_w"])
            print(line)
            judged.append((level, cells, rvt, slvt))
    if "tile" in results and "top" in results and copies:
        total = {name: copies * results["tile"]["counts"][name] + results["top"]["counts"][name]
                 for name in FLAVOURS.values()}
        leakage = copies * results["tile"]["leakage_w"] + results["top"]["leakage_w"]
        line, cells, rvt, slvt = row("total", "", total, leakage)
        print(line)
        judged.append(("total", cells, rvt, slvt))
    print("Cells are standard cells without taps, fillers and decaps. TT leakage is that of the "
          "standard cells, and the top's excludes its tiles and SRAMs.")

    # ---------------------------------------------------------------- limits
    for level, cells, rvt, slvt in judged:
        if cells == 0:
            failures.append(f"{level}: no cells counted")
        if slvt > SLVT_MAX_PCT:
            failures.append(f"{level}: SLVT {slvt:.1f}% above {SLVT_MAX_PCT:.0f}%")
        if args.recovered and rvt < RVT_MIN_PCT:
            failures.append(f"{level}: RVT {rvt:.1f}% below {RVT_MIN_PCT:.0f}%")
    if not args.recovered:
        print(f"RVT floor of {RVT_MIN_PCT:.0f}% not judged: it applies after the leakage recovery (--recovered).")

    for failure in failures:
        print(f"FAIL {failure}")
    print("VT FAIL" if failures else "VT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
