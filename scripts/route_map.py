# Routing usage map

import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ir_maps import write_png

# Signal layers and their preferred direction and track pitch in um
LAYERS = {"Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48), "Metal5": ("H", 0.42),
          "TopMetal1": ("V", 3.28), "TopMetal2": ("H", 4.0)}


def color(usage):
    # Blue below half the tracks, through yellow, to red at all of them
    usage = max(0.0, min(usage, 1.0))
    if usage < 0.5:
        return (0, int(usage * 2 * 255), 255 - int(usage * 2 * 255))
    return (255, 255 - int((usage - 0.5) * 2 * 255), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--bin", type=float, default=20.0)
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels, about")
    args = parser.parse_args()

    # Read the routed wires
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = int(die.dx() / dbu / args.bin) + 1
    rows = int(die.dy() / dbu / args.bin) + 1
    scale = max(1, round(args.width / columns))
    print(f"Reading wires of {args.database}, {columns} x {rows} bins of {args.bin} um", flush=True)

    # Add each segment's length to the bins it crosses, by direction
    used = {direction: [[0.0] * columns for _ in range(rows)] for direction in "HV"}
    segments = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                if layer not in LAYERS:
                    continue
                direction, pitch = LAYERS[layer]
                x1, y1, x2, y2 = (value / dbu for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                # Spread the segment over the bins along it
                if direction == "H":
                    row = min(int((y1 + y2) / 2 / args.bin), rows - 1)
                    start, end = x1, x2
                else:
                    column = min(int((x1 + x2) / 2 / args.bin), columns - 1)
                    start, end = y1, y2
                position = start
                while position < end:
                    step = min(end, (int(position / args.bin) + 1) * args.bin) - position
                    index = min(int(position / args.bin), (columns if direction == "H" else rows) - 1)
                    if direction == "H":
                        used["H"][row][index] += step * pitch
                    else:
                        used["V"][index][column] += step * pitch
                    position += step
                segments += 1
    print(f"Segments: {segments}", flush=True)

    # Show the busier direction of each bin against the tracks of its layers
    layers = {direction: sum(1 for value in LAYERS.values() if value[0] == direction) for direction in "HV"}
    area = args.bin * args.bin
    pixels = []
    worst = 0.0
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            usage = max(used[direction][row][column] / (layers[direction] * area) for direction in "HV")
            worst = max(worst, usage)
            line += [color(usage)] * scale
        pixels += [line] * scale
    write_png(args.picture, pixels)
    print(f"Map written to {args.picture}, busiest bin at {worst:.0%} of its layers' tracks")


if __name__ == "__main__":
    main()
