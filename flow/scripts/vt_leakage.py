#!/usr/bin/env python3
# ============================================================================
# vt_leakage.py : Vt mix, TT leakage and slack around the ECO
# ============================================================================

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

SCRIPT   = os.path.join(os.path.dirname(os.path.abspath(__file__)), "vt_leakage.tcl")
FAMILIES = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120")]
CORNERS  = {"slow": "SS", "fast": "FF", "typical": "TT"}
SRAM_LIB = "fakeram_256x64.lib"
STATES   = ("frozen", "eco")
MODES    = ("func", "shift")


def kit_libraries(corner):
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for family, version in FAMILIES:
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{flavour}_{CORNERS[corner]}_nldm_{version}.lib*"))
            if len(found) != 1:
                raise RuntimeError(f"{len(found)} {corner} libraries for {family} {flavour} in {folder}")
            libraries += found
    return libraries


# ============================================================================
# Sessions
# ============================================================================

def run_session(name, environment, work):
    """One openroad session; its vt_leakage lines as a dict, or an error."""
    log_path = os.path.join(work, f"{name}.log")
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", SCRIPT],
                                     env={**os.environ, **environment}, stdout=log,
                                     stderr=subprocess.STDOUT, timeout=1200)
        except (OSError, subprocess.TimeoutExpired) as error:
            return None, f"{name}: openroad did not finish ({error})"
    values = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"^vt_leakage: (\S+(?: \S+)?) (\S+)$", line.strip())
            if match:
                values[match.group(1)] = float(match.group(2))
    if process.returncode != 0 or not values:
        return None, f"{name}: no result, see {log_path}"
    return values, None


def level_sessions(level, state, folder, sdc, macro_libs):
    """Sessions of one level and state: {name: environment}."""
    odb = os.path.join(folder, "6_final.odb")
    spef = os.path.join(folder, "6_final.spef")
    sessions = {f"{level}_{state}_leakage": {
        "LEAK_KIND": "leakage", "LEAK_ODB": odb,
        "LEAK_LIBS": " ".join(kit_libraries("typical") + macro_libs("typical"))}}
    for mode in MODES:
        for corner in ("slow", "fast"):
            sessions[f"{level}_{state}_{mode}_{corner}"] = {
                "LEAK_KIND": "timing", "LEAK_ODB": odb, "LEAK_SPEF": spef, "LEAK_SDC": sdc[mode],
                "LEAK_LIBS": " ".join(kit_libraries(corner) + macro_libs(corner))}
    return sessions


# ============================================================================
# Swap lists
# ============================================================================

def swap_summary(folder):
    """Swaps by kind, and refused cells by cause, from the ECO's lists."""
    swapped = {}
    with open(os.path.join(folder, "swaps.tsv")) as swaps:
        for line in swaps:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3:
                kind = f"{fields[1].rsplit('_', 1)[1]} to {fields[2].rsplit('_', 1)[1]}"
                swapped[kind] = swapped.get(kind, 0) + 1
    refused = {}
    for path in sorted(glob.glob(os.path.join(folder, "refused_*.tsv"))):
        with open(path) as listing:
            for line in listing:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    continue
                session, reason = fields[2].split(": ", 1)
                if reason.startswith("clock network"):
                    cause = "clock network, kept"
                elif reason.endswith("frozen"):
                    cause = "setup under the margin before the ECO"
                elif reason.startswith("slew"):
                    cause = f"slew or capacitance, taken back ({session})"
                elif " at " in reason:
                    cause = f"{reason.split()[0]}, taken back ({session})"
                else:
                    cause = f"{reason.split()[0]}, refused ({session})"
                refused[cause] = refused.get(cause, 0) + 1
    return swapped, refused


# ============================================================================
# Table
# ============================================================================

def mix_line(name, state, counts, leakage_w, slack):
    cells = sum(counts.values())
    shares = [100.0 * counts[flavour] / cells if cells else 0.0 for flavour in ("R", "L", "SL")]
    timing = [f"{slack[key]:>8.1f}" if key in slack else f"{'-':>8}" for key in
              ("func setup", "func hold", "shift setup", "shift hold")]
    return (f"{name:<6} {state:<7} {cells:>7} {shares[0]:>6.1f} {shares[1]:>6.1f} {shares[2]:>6.1f} "
            f"{1e6 * leakage_w:>10.3f} " + " ".join(timing))


def main():
    parser = argparse.ArgumentParser(description="Vt mix, TT leakage and slack of each level before and after the ECO")
    parser.add_argument("--tile-frozen", help="results folder of the frozen tile")
    parser.add_argument("--tile-eco", help="results folder of the tile after the ECO")
    parser.add_argument("--tile-lists", help="swap and refused lists of the tile's ECO")
    parser.add_argument("--top-frozen")
    parser.add_argument("--top-eco")
    parser.add_argument("--top-lists")
    parser.add_argument("--tile-views", help="views of the frozen tile, for the frozen top")
    parser.add_argument("--tile-eco-views", help="views of the tile after the ECO, for the top after it")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", default="build/eco/vt_leakage")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sram = os.path.join(flow_home, "platforms/asap7/lib/NLDM", SRAM_LIB)
    sdc = {"tile": {mode: f"flow/ffe_tile/ffe_tile_{mode}.sdc" for mode in MODES},
           "top": {mode: f"flow/ffe_top/ffe_top_{mode}.sdc" for mode in MODES}}
    folders = {("tile", "frozen"): args.tile_frozen, ("tile", "eco"): args.tile_eco,
               ("top", "frozen"): args.top_frozen, ("top", "eco"): args.top_eco}
    views = {"frozen": args.tile_views, "eco": args.tile_eco_views}
    failures = []

    # ---------------------------------------------------------------- sessions
    sessions = {}
    for (level, state), folder in folders.items():
        if not folder:
            continue
        missing = [name for name in ("6_final.odb", "6_final.spef") if not os.path.isfile(os.path.join(folder, name))]
        if missing:
            failures += [f"{level} {state}: {os.path.join(folder, name)} is missing" for name in missing]
            continue
        if level == "top":
            if not views[state]:
                failures.append(f"top {state}: no tile views given")
                continue
            macro_libs = lambda corner, state=state: [os.path.join(views[state], f"ffe_tile_{corner}.lib"), sram]
        else:
            macro_libs = lambda corner: []
        sessions.update({name: (level, state, environment) for name, environment in
                         level_sessions(level, state, folder, sdc[level], macro_libs).items()})
    if not sessions:
        failures.append("no database to measure")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, name, environment, args.work): (name, level, state)
                   for name, (level, state, environment) in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            name, level, state = futures[future]
            values, failure = future.result()
            if failure:
                failures.append(failure)
                continue
            entry = results.setdefault((level, state), {"slack": {}})
            if name.endswith("_leakage"):
                entry["counts"] = {flavour: int(values[f"cells {flavour}"]) for flavour in ("R", "L", "SL")}
                entry["leakage_w"] = values["leakage_w"]
                entry["tiles"] = int(values["tiles"])
            else:
                mode, corner = name.split("_")[-2:]
                if corner == "slow":
                    entry["slack"][f"{mode} setup"] = values["setup_ps"]
                else:
                    entry["slack"][f"{mode} hold"] = values["hold_ps"]
                entry["slack"][f"{mode} {corner} setup"] = values["setup_ps"]
                entry["slack"][f"{mode} {corner} hold"] = values["hold_ps"]

    # ---------------------------------------------------------------- mix and slack
    lines = ["Cells by flavour (share in %), TT leakage of the standard cells (uW), and worst slack (ps):",
             "setup at SS and hold at FF in each mode, one mode and one corner a session.", "",
             f"{'level':<6} {'state':<7} {'cells':>7} {'RVT':>6} {'LVT':>6} {'SLVT':>6} {'TT uW':>10} "
             f"{'func S':>8} {'func H':>8} {'shift S':>8} {'shift H':>8}"]
    for level in ("tile", "top"):
        for state in STATES:
            entry = results.get((level, state))
            if entry and "counts" in entry:
                lines.append(mix_line(level, state, entry["counts"], entry["leakage_w"], entry["slack"]))
    for state in STATES:
        tile, top = results.get(("tile", state)), results.get(("top", state))
        if tile and top and "counts" in tile and "counts" in top:
            copies = top["tiles"]
            counts = {flavour: copies * tile["counts"][flavour] + top["counts"][flavour] for flavour in ("R", "L", "SL")}
            lines.append(mix_line("total", state, counts, copies * tile["leakage_w"] + top["leakage_w"], {}))
    lines.append("The top's leakage leaves out its tiles and SRAMs, and the total counts each tile once a copy.")

    # ---------------------------------------------------------------- swaps
    for level, folder in (("tile", args.tile_lists), ("top", args.top_lists)):
        if not folder:
            continue
        try:
            swapped, refused = swap_summary(folder)
        except OSError as error:
            failures.append(f"{level}: no swap list ({error})")
            continue
        lines += ["", f"{level}: {sum(swapped.values())} cells swapped, {sum(refused.values())} left as they were"]
        lines += [f"  swapped  {kind:<40} {count:>6}" for kind, count in sorted(swapped.items())]
        lines += [f"  left     {cause:<40} {count:>6}" for cause, count in sorted(refused.items())]

    # ---------------------------------------------------------------- other corners
    lines += ["", "Each session's worst setup and hold (ps):"]
    for (level, state), entry in sorted(results.items()):
        for key in sorted(entry["slack"]):
            if len(key.split()) == 3:
                lines.append(f"  {level:<5} {state:<7} {key:<18} {entry['slack'][key]:>8.1f}")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.work, "vt_leakage.txt"), "w") as report:
        report.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
