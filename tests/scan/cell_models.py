#!/usr/bin/env python3
# ============================================================================
# cell_models.py : ASAP7 cell models in three Vt flavours
# ============================================================================

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]

# Instances of the state-holding flop primitives, not their *_err partners
FLOP_PRIMITIVE = re.compile(r"^(\s*)(altos_dff(?:_r|_s|_sr_0|_sr_1)?)\s+\(", re.MULTILINE)
CELL           = re.compile(r"^module .*?^endmodule", re.MULTILINE | re.DOTALL)
TIMING         = re.compile(r"\n\s*// Timing.*?endspecify\n", re.DOTALL)


def without_timing(match):
    cell = match.group(0)
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+([^;]*);", cell, re.MULTILINE):
        inputs.update(name.strip() for name in declaration.split(","))
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", cell)) & inputs)
    cell = TIMING.sub("\n", cell)
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    return cell.replace("endmodule", ties + "endmodule")


def main():
    parser = argparse.ArgumentParser(description="Write the kit's RVT cell models for every flavour")
    parser.add_argument("--kit", required=True, help="folder of the kit's stdcell models")
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--clock-to-output-ns", type=float, default=0.05)
    args = parser.parse_args()

    # ---------------------------------------------------------------- read and patch
    # Zero-delay flop outputs race the clock behind an ICG or a buffer in
    # Icarus, so a flop would pass a bit on to the next one in the same edge.
    # Each flop primitive gets a small clock-to-output delay instead.
    text = ""
    for name in KIT_FILES:
        path = pathlib.Path(args.kit) / name
        if not path.is_file():
            sys.exit(f"cell_models: {path} is missing")
        text += path.read_text() + "\n"

    text, patched = FLOP_PRIMITIVE.subn(rf"\1\2 #({args.clock_to_output_ns}) (", text)

    # The timing section of each cell (zero path delays, timing checks and the
    # gates that only feed them) is dropped to save a fifth of the run time.
    # Each delayed input that the timing checks drove is tied to its pin.
    text = CELL.sub(without_timing, text)
    modules = len(re.findall(r"^module\s+\w+_ASAP7_75t_R\b", text, re.MULTILINE))
    if patched == 0 or modules == 0:
        sys.exit(f"cell_models: found {modules} cells and {patched} flop primitives in the kit models")

    # ---------------------------------------------------------------- flavours
    # The primitives are guarded by `ifdef in the kit files, so the copies
    # for the other flavours define only their cells.
    with open(args.out, "w") as out:
        out.write("// Written by tests/scan/cell_models.py from the kit's RVT models\n")
        for flavour in FLAVOURS:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))

    print(f"cell_models: {modules} cells in {len(FLAVOURS)} flavours, {patched} flop primitives "
          f"delayed by {args.clock_to_output_ns} ns")


if __name__ == "__main__":
    main()
