# =============================================================================
# drop_map.py : static drop map from a voltage file
# =============================================================================
"""Run as: openroad -python -exit flow/scripts/drop_map.py --odb X.odb
           --voltage VDD=ir/VDD.voltage.csv --voltage VSS=ir/VSS.voltage.csv
           --supply 0.7 --scale 0.6 --bin 1.08 --zoom 4 --png Y.png"""

import argparse
import csv
import shutil
import struct
import subprocess
import zlib

import numpy
import odb

# Colour ramp from no drop to the top of the scale, and the colour of
# everything at or above it
RAMP = numpy.array([[48, 18, 59], [40, 120, 210], [30, 190, 150],
                    [160, 220, 60], [250, 190, 40], [220, 60, 20]], dtype=float)
OVER = numpy.array([120, 0, 60], dtype=float)
EMPTY = numpy.array([235, 235, 235], dtype=float)
OUTLINE = numpy.array([0, 0, 0], dtype=float)


def colour(share):
    position = numpy.clip(share, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(RAMP) - 2)
    weight = (position - low)[..., None]
    shade = RAMP[low] * (1 - weight) + RAMP[low + 1] * weight
    return numpy.where((share >= 1.0)[..., None], OVER, shade)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def read_drops(path, volts):
    """Instance name, x and y (um), and drop (V) of each row."""
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            drop = abs(float(row["Voltage"]) - volts)
            rows.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                         float(row["Y location"]), drop))
    return rows


def panel(block, rows, supply, scale_pct, bin_um):
    """One net's map: the cells binned by their worst drop, macros filled."""
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(numpy.ceil(die.xMax() / units / bin_um))
    height = int(numpy.ceil(die.yMax() / units / bin_um))
    worst = numpy.full((height, width), -1.0)
    macros = {inst.getName().replace("\\", ""): inst for inst in block.getInsts() if inst.getMaster().isBlock()}

    for name, x, y, drop in rows:
        if name in macros:
            continue
        column = min(width - 1, int(x / bin_um))
        row = min(height - 1, int(y / bin_um))
        worst[row, column] = max(worst[row, column], drop)

    # A macro takes the worst drop at its supply pins.
    boxes = []
    for name, inst in macros.items():
        drops = [drop for other, _, _, drop in rows if other == name]
        box = inst.getBBox()
        left, low = int(box.xMin() / units / bin_um), int(box.yMin() / units / bin_um)
        right, high = int(box.xMax() / units / bin_um), int(box.yMax() / units / bin_um)
        if drops:
            worst[low:high, left:right] = max(drops)
        boxes.append((left, low, right, high))

    share = 100.0 * worst / supply / scale_pct
    image = colour(share)
    image[worst < 0] = EMPTY
    for left, low, right, high in boxes:
        image[low:high, left] = OUTLINE
        image[low:high, right - 1] = OUTLINE
        image[low, left:right] = OUTLINE
        image[high - 1, left:right] = OUTLINE
    return image[::-1]


def colour_bar(height):
    shares = numpy.linspace(1.0, 0.0, height)[:, None].repeat(16, axis=1)
    return colour(shares)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--voltage", action="append", required=True, help="NET=FILE")
    parser.add_argument("--supply", type=float, required=True, help="supply of the power nets (V)")
    parser.add_argument("--scale", type=float, required=True, help="top of the colour scale (%% of the supply)")
    parser.add_argument("--bin", type=float, default=1.08, help="size of a square of the map (um)")
    parser.add_argument("--zoom", type=int, default=1, help="pixels a square")
    parser.add_argument("--title", default="")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()

    panels, labels = [], []
    for entry in args.voltage:
        net_name, path = entry.split("=", 1)
        net = block.findNet(net_name)
        if net is None:
            raise SystemExit(f"drop_map.py: no net {net_name} in {args.odb}")
        volts = args.supply if net.getSigType() == "POWER" else 0.0
        rows = read_drops(path, volts)
        worst = max(rows, key=lambda row: row[3])
        picture = panel(block, rows, args.supply, args.scale, args.bin)
        panels.append(picture.repeat(args.zoom, axis=0).repeat(args.zoom, axis=1))
        labels.append(f"{net_name}  worst {100 * worst[3] / args.supply:.3f}% ({1e3 * worst[3]:.2f} mV)")

    # Panels side by side with a gap, the colour bar on the right
    gap = numpy.full((panels[0].shape[0], 12, 3), 255.0)
    bar = colour_bar(panels[0].shape[0])
    image = numpy.concatenate(sum(([picture, gap] for picture in panels), []) + [bar], axis=1)
    margin = numpy.full((28, image.shape[1], 3), 255.0)
    image = numpy.concatenate([margin, image, margin], axis=0)
    image = numpy.concatenate([image, numpy.full((image.shape[0], 90, 3), 255.0)], axis=1)
    write_png(args.png, image)

    # Labels, where ImageMagick is installed
    if shutil.which("convert"):
        panel_width = panels[0].shape[1] + gap.shape[1]
        bar_left = len(panels) * panel_width
        command = ["convert", args.png, "-font", "DejaVu-Sans", "-pointsize", "12", "-fill", "black"]
        for index, label in enumerate(labels):
            command += ["-annotate", f"+{index * panel_width + 2}+18", label]
        command += ["-annotate", f"+{bar_left + 20}+40", f"{args.scale:g}%",
                    "-annotate", f"+{bar_left + 20}+{image.shape[0] - 30}", "0%",
                    "-annotate", f"+2+{image.shape[0] - 8}", args.title,
                    "-colors", "64", args.png]
        subprocess.run(command, check=True)


if __name__ == "__main__":
    main()
