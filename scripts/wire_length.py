#!/usr/bin/env python3
# Repeater spacing of the kit's buffers

import argparse
import math
import re

BUFFERS = ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")


def cell_text(library, cell):
    start = library.index(f"cell ({cell})")
    depth = 0
    for index in range(library.index("{", start), len(library)):
        depth += {"{": 1, "}": -1}.get(library[index], 0)
        if depth == 0:
            return library[start:index]
    raise ValueError(f"{cell} does not end")


def table(text, kind):
    match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);",
                      text, re.S)
    if not match:
        raise ValueError(f"no {kind} table")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return slews, loads, rows


def main():
    parser = argparse.ArgumentParser(description="Derive the longest wire that one buffer should drive.")
    parser.add_argument("liberty", help="the slow corner's cell library")
    parser.add_argument("--resistance", type=float, required=True, help="wire resistance in ohm/um")
    parser.add_argument("--capacitance", type=float, required=True, help="wire capacitance in fF/um at this corner")
    parser.add_argument("--input-slew", type=float, default=0.1, help="input edge in ns at which the tables are read")
    parser.add_argument("--edge", type=float, default=0.25, help="far-end edge in ns that a driven wire may reach")
    args = parser.parse_args()
    with open(args.liberty) as file:
        library = file.read()

    # Read drive resistance, intrinsic delay and input load of each buffer
    print(f"Wire: {args.resistance} ohm/um, {args.capacitance} fF/um; tables read at a {args.input_slew} ns input edge")
    print(f"{'buffer':16s} {'input fF':>9s} {'drive kohm':>10s} {'intrinsic ns':>12s} {'spacing um':>10s} {'delay ps/mm':>11s} {'edge limit um':>13s}")
    for buffer in BUFFERS:
        text = cell_text(library, buffer)
        input_load = float(re.search(r"pin \(A\) \{.*?capacitance : ([0-9.]+);", text, re.S).group(1)) * 1000
        drive = []
        intrinsic = []
        for kind in ("cell_rise", "cell_fall"):
            slews, loads, rows = table(text, kind)
            row = min(range(len(slews)), key=lambda index: abs(slews[index] - args.input_slew))
            drive.append((rows[row][1] - rows[row][0]) / (loads[1] - loads[0]))
            intrinsic.append(rows[row][0] - drive[-1] * loads[0])
        drive_kohm = sum(drive) / 2
        intrinsic_ns = sum(intrinsic) / 2

        # Minimize the delay per length of a repeated wire: segment delay is
        # t + R (C_in + c L) + r L C_in + r c L^2 / 2, so L = sqrt(2 (t + R C_in) / (r c))
        wire_rc = args.resistance * args.capacitance * 1e-15 * 1e9
        own_rc = intrinsic_ns + drive_kohm * 1e3 * input_load * 1e-15 * 1e9
        spacing = math.sqrt(2 * own_rc / wire_rc)
        segment = own_rc + drive_kohm * 1e3 * args.capacitance * 1e-15 * 1e9 * spacing \
            + args.resistance * spacing * input_load * 1e-15 * 1e9 + wire_rc * spacing ** 2 / 2

        # Find the longest wire whose far end keeps the edge, with the driver's own edge from its table and the
        # wire's added by the usual square-root sum of the two
        slews, loads, rows = table(text, "rise_transition")
        row = min(range(len(slews)), key=lambda index: abs(slews[index] - args.input_slew))
        reach = 0
        for length in range(10, 5001, 10):
            load = (args.capacitance * length + input_load) / 1000
            driven = interpolate(loads, rows[row], load)
            wire = 2.2 * args.resistance * length * (args.capacitance * length / 2 + input_load) * 1e-15 * 1e9
            if math.hypot(driven, wire) > args.edge:
                break
            reach = length
        print(f"{buffer:16s} {input_load:9.2f} {drive_kohm:10.3f} {intrinsic_ns:12.3f} {spacing:10.0f} "
              f"{segment / spacing * 1e6:11.0f} {reach:13d}")


def interpolate(points, values, point):
    for index in range(len(points) - 1):
        if point <= points[index + 1] or index == len(points) - 2:
            share = (point - points[index]) / (points[index + 1] - points[index])
            return values[index] + share * (values[index + 1] - values[index])


if __name__ == "__main__":
    main()
