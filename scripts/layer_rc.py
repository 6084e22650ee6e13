# Layer resistance and capacitance from extraction

import argparse
import re
import sys

import numpy
import odb

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
HORIZONTAL = ("Metal1", "Metal3", "Metal5", "TopMetal2")
# Sign-off scales the extracted capacitance by corner and keeps the resistance
CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88}


# Sum each net's wire length by layer and count its vias by cut layer
def wire_lengths(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = {}
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        wire_path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(wire_path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    cut = via.getBottomLayer().getName() if via else "via"
                    vias[cut] = vias.get(cut, 0) + 1
                    continue
                layer = shape.getTechLayer().getName()
                if layer in lengths:
                    width = min(shape.getDX(), shape.getDY())
                    lengths[layer] += max(0, max(shape.getDX(), shape.getDY()) - width) / dbu
        nets[net.getName()] = (lengths, vias)
    print(f"{path}: {len(nets)} routed nets", flush=True)
    return nets


# Read each net's total capacitance and the sum of its resistors
def spef_totals(path):
    names = {}
    totals = {}
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                totals[net] = [float(fields[2]), 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith(("*CAP", "*CONN", "*END")):
                section = None
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
                elif not fields:
                    continue
                else:
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3])
    print(f"{path}: {len(totals)} nets", flush=True)
    return totals


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire resistance and capacitance to extraction.")
    parser.add_argument("--pair", nargs=2, action="append", metavar=("ODB", "SPEF"), required=True,
                        help="a routed database and its nominal extraction")
    parser.add_argument("--output", required=True, help="Tcl file of set_layer_rc and set_wire_rc commands")
    args = parser.parse_args()

    # Collect nets with wires on one side and parasitics on the other
    rows = []
    for database, spef in args.pair:
        lengths = wire_lengths(database)
        totals = spef_totals(spef)
        unmatched = 0
        for name, (layers, vias) in lengths.items():
            key = name.replace("\\", "")
            if key not in totals:
                unmatched += 1
                continue
            rows.append((layers, vias, *totals[key]))
        if unmatched > 0.01 * len(lengths):
            sys.exit(f"{unmatched} of {len(lengths)} nets of {database} are missing from {spef}")
    cuts = sorted({cut for row in rows for cut in row[1]})
    print(f"Nets fitted: {len(rows)}, via cut layers: {' '.join(cuts)}", flush=True)

    # Fit capacitance per um of each layer, and resistance per um and per via
    used = [layer for layer in LAYERS if sum(row[0][layer] for row in rows) > 1000.0]
    lengths = numpy.array([[row[0][layer] for layer in used] for row in rows])
    counts = numpy.array([[row[1].get(cut, 0) for cut in cuts] for row in rows])
    capacitance = numpy.array([row[2] for row in rows])
    resistance = numpy.array([row[3] for row in rows])
    # Weight long nets, whose delay the estimate must get right, by their length
    weight = numpy.sqrt(1.0 + lengths.sum(axis=1))
    c_per_um, *_ = numpy.linalg.lstsq(lengths * weight[:, None], capacitance * weight, rcond=None)
    design = numpy.hstack([lengths, counts])
    r_fit, *_ = numpy.linalg.lstsq(design * weight[:, None], resistance * weight, rcond=None)
    r_per_um = r_fit[:len(used)]
    r_per_via = r_fit[len(used):]

    # Report the fit on long nets
    long_nets = lengths.sum(axis=1) > 200.0
    for label, fitted, measured in (("capacitance", lengths @ c_per_um, capacitance),
                                    ("resistance", design @ r_fit, resistance)):
        ratio = fitted[long_nets] / numpy.maximum(measured[long_nets], 1e-12)
        print(f"Fit {label} on {long_nets.sum()} nets over 200 um: fitted/extracted median {numpy.median(ratio):.3f}, "
              f"10% {numpy.percentile(ratio, 10):.3f}, 90% {numpy.percentile(ratio, 90):.3f}")

    # Write the commands for each corner
    share = lengths.sum(axis=0) / lengths.sum()
    sources = " ".join(f"--pair {database} {spef}" for database, spef in args.pair)
    lines = ["# Layer resistance and capacitance fitted to extraction",
             f"# Written by scripts/layer_rc.py {sources}",
             f"# from {len(rows)} routed nets; do not edit.",
             "# Resistance in kohm/um, capacitance in pF/um, sign-off's capacitance scale per corner."]
    for corner, scale in CAPACITANCE_SCALE.items():
        for index, layer in enumerate(used):
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {r_per_um[index] / 1000:.5e} "
                         f"-capacitance {c_per_um[index] * scale:.5e}")
        for index, cut in enumerate(cuts):
            lines.append(f"set_layer_rc -corner {corner} -via {cut_name(cut)} -resistance {max(r_per_via[index], 0.1) / 1000:.5e}")
        values = []
        for direction in ("h", "v"):
            chosen = [index for index, layer in enumerate(used) if (layer in HORIZONTAL) == (direction == "h")]
            weights = share[chosen] / share[chosen].sum()
            values.append(f"-{direction}_resistance {float(weights @ r_per_um[chosen]) / 1000:.5e} "
                          f"-{direction}_capacitance {float(weights @ c_per_um[chosen]) * scale:.5e}")
        for kind in ("signal", "clock"):
            lines.append(f"set_wire_rc -{kind} -corner {corner} {' '.join(values)}")
    for index, layer in enumerate(used):
        print(f"Layer {layer}: {r_per_um[index]:.4f} ohm/um, {c_per_um[index] * 1000:.4f} fF/um, "
              f"{share[index]:.1%} of the wire")
    for index, cut in enumerate(cuts):
        print(f"Via above {cut}: {r_per_via[index]:.2f} ohm")
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"Written {args.output}")


# Name the cut layer above a routing layer
def cut_name(layer):
    names = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4", "Metal5": "TopVia1",
             "TopMetal1": "TopVia2"}
    return names.get(layer, layer)


if __name__ == "__main__":
    main()
