#!/usr/bin/env python3
# Antenna figures for a LEF abstract

import argparse
import re
import sys
import time

import odb

USAGE = """openroad -python -exit scripts/lef_antenna.py --database LEVEL/final.odb --abstract IN.lef --output OUT.lef
       [--lef FILE ...]

Adds ANTENNAPARTIALMETALAREA, ANTENNAPARTIALCUTAREA, ANTENNADIFFAREA and ANTENNAGATEAREA to every signal pin of the
abstract that write_abstract_lef wrote, from the routed database of the same level. Each --lef (technology LEF first,
then cell, SRAM and partition LEFs) replaces the pin figures of the masters that it defines, which the top needs for a
partition whose figures its database lacks. OUT may equal IN. Exits 1 if a signal pin has no net in the database."""

SUPPLY_USES = {"POWER", "GROUND"}
OPCODE_MASK = 0x1F
WIRE_OPERAND = 11
WIRE_RECT = 14
PIN_START = re.compile(r"^\s*PIN\s+(\S+)\s*$")
ANTENNA_LINE = re.compile(r"^\s*ANTENNA\w+")


def number(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return text if text else "0"


# Sum the area covered by rectangles, counting overlaps once
def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


# Take the largest gate and diffusion area that a master pin declares
def master_figures(mterm):
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = max([area for area, _ in mterm.getDefaultAntennaModel().getGateArea()], default=0.0)
    diff = max([area for area, _ in mterm.getDiffArea()], default=0.0)
    return gate, diff


# Find the wire's rectangle patches
# dbWirePathItr leaves out the RECT patches that detailed routing adds, and the decoder's getRect cannot be called from
# Python. The decoder gives each patch's layer and reference point, and the raw opcodes give its four offsets.
def patches(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK != WIRE_RECT:
            continue
        operands = [wire.getOpcode(index + k) & OPCODE_MASK for k in (1, 2, 3)]
        if operands != [WIRE_OPERAND] * 3:
            raise RuntimeError(f"net {wire.getNet().getName()}: RECT at opcode {index} is not followed by 3 operands")
        offsets.append([wire.getData(index + k) for k in range(4)])

    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            found.append((decoder.getLayer().getName(), point))
    if len(found) != len(offsets):
        raise RuntimeError(f"net {wire.getNet().getName()}: {len(offsets)} RECT opcodes, {len(found)} decoded")

    rects = []
    for (layer, (x, y)), (x0, y0, x1, y1) in zip(found, offsets):
        rects.append((layer, x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)))
    return rects


class Level:
    def __init__(self, database, lefs):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, database)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.routing = {layer.getName() for layer in self.db.getTech().getLayers() if layer.getType() == "ROUTING"}
        self.cuts = {layer.getName() for layer in self.db.getTech().getLayers() if layer.getType() == "CUT"}
        self.replaced = {}
        self.sources = {"LEF": set(), "database": set()}
        if lefs:
            side = odb.dbDatabase.create()
            for path in lefs:
                odb.read_lef(side, path)
            for library in side.getLibs():
                for master in library.getMasters():
                    self.replaced[master.getName()] = {mterm.getName(): master_figures(mterm)
                                                       for mterm in master.getMTerms()}

    def figures_of(self, iterm):
        master = iterm.getInst().getMaster().getName()
        name = iterm.getMTerm().getName()
        if master in self.replaced:
            self.sources["LEF"].add(master)
            return self.replaced[master][name]
        self.sources["database"].add(master)
        return master_figures(iterm.getMTerm())

    # Collect the net's own metal and cuts by layer
    def shapes_of(self, net):
        shapes = {}

        def add(layer, x0, y0, x1, y1):
            shapes.setdefault(layer, []).append((x0, y0, x1, y1))

        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    box = shape.shape
                    if not box.isVia():
                        add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        continue
                    via = box.getTechVia() or box.getVia()
                    x, y = box.getViaXY()
                    for cut in via.getBoxes():
                        add(cut.getTechLayer().getName(), x + cut.xMin(), y + cut.yMin(), x + cut.xMax(), y + cut.yMax())
            for layer, x0, y0, x1, y1 in patches(wire):
                add(layer, x0, y0, x1, y1)
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    raise RuntimeError(f"net {net.getName()} has special vias, which this script does not expand")
                add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        return shapes

    # Work out the four kinds of figure for one pin
    def pin(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None:
            raise LookupError(f"pin {name} is not a terminal of {self.block.getName()}")
        net = bterm.getNet()
        if net is None:
            raise LookupError(f"pin {name} has no net in {self.block.getName()}")
        gate = diff = 0.0
        loads = 0
        for iterm in net.getITerms():
            if iterm.getSigType() in SUPPLY_USES:
                continue
            pin_gate, pin_diff = self.figures_of(iterm)
            gate += pin_gate
            diff += pin_diff
            loads += 1
        scale = self.dbu * self.dbu
        metal, cut = {}, {}
        for layer, rects in self.shapes_of(net).items():
            area = union_area(rects) / scale
            if layer in self.routing:
                metal[layer] = area
            elif layer in self.cuts:
                cut[layer] = area
        return {"net": net.getName(), "io": bterm.getIoType(), "gate": gate, "diff": diff, "metal": metal,
                "cut": cut, "terms": loads}


# Write the statements of one pin in the LEF 5.8 order
def statements(figures, direction, layer_order):
    lines = []
    for layer in layer_order:
        if layer in figures["metal"]:
            lines.append(f"    ANTENNAPARTIALMETALAREA {number(figures['metal'][layer])} LAYER {layer} ;")
    for layer in layer_order:
        if layer in figures["cut"]:
            lines.append(f"    ANTENNAPARTIALCUTAREA {number(figures['cut'][layer])} LAYER {layer} ;")

    # An output or bidirectional pin states its diffusion even when it is 0, so that a reader sees it driven.
    if figures["diff"] > 0 or direction in ("OUTPUT", "INOUT"):
        lines.append(f"    ANTENNADIFFAREA {number(figures['diff'])} ;")

    # A gate area of 0 is left out, since readers divide by it.
    if figures["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {number(figures['gate'])} ;")
    return lines


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--database", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()
    start = time.time()

    # Read the routed database and the LEFs
    print(f"lef_antenna: reading {args.database}", flush=True)
    level = Level(args.database, args.lef)
    layer_order = [layer.getName() for layer in level.db.getTech().getLayers()]
    with open(args.abstract) as file:
        lines = file.read().splitlines()
    print(f"lef_antenna: {level.block.getName()} read in {time.time() - start:.1f} s, {len(level.replaced)} masters "
          f"from {len(args.lef)} LEFs", flush=True)

    # Find the signal pins and their directions
    pins = []
    index = 0
    while index < len(lines):
        match = PIN_START.match(lines[index])
        if not match:
            index += 1
            continue
        name = match.group(1)
        end = next((i for i in range(index + 1, len(lines)) if lines[i].split() == ["END", name]), None)
        if end is None:
            sys.exit(f"lef_antenna: PIN {name} has no END in {args.abstract}")
        body = [line.replace(";", " ").split() for line in lines[index + 1:end]]
        use = next((words[1] for words in body if words[:1] == ["USE"]), "SIGNAL")
        direction = next((words[1] for words in body if words[:1] == ["DIRECTION"]), "INOUT")
        port = next((i for i in range(index + 1, end) if lines[i].split()[:1] == ["PORT"]), None)
        if port is None:
            sys.exit(f"lef_antenna: PIN {name} has no PORT in {args.abstract}")
        pins.append({"name": name, "start": index, "port": port, "end": end, "use": use, "direction": direction})
        index = end + 1
    signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    print(f"lef_antenna: {len(pins)} pins, {len(signals)} signal pins", flush=True)

    # Compute the figures of every signal pin
    failures = []
    for count, pin in enumerate(signals, 1):
        try:
            pin["figures"] = level.pin(pin["name"])
        except (LookupError, RuntimeError) as error:
            failures.append(str(error))
        if count % 100 == 0 or count == len(signals):
            print(f"lef_antenna: {count} of {len(signals)} pins, {time.time() - start:.1f} s", flush=True)
    if failures:
        for failure in failures:
            print(f"lef_antenna: ERROR {failure}", flush=True)
        sys.exit(f"lef_antenna: FAIL, {len(failures)} signal pins without a net, nothing written")

    # Rewrite the abstract with the figures before each PORT
    output = []
    kept = 0
    counts = {"ANTENNAGATEAREA": 0, "ANTENNADIFFAREA": 0, "ANTENNAPARTIALMETALAREA": 0, "ANTENNAPARTIALCUTAREA": 0}
    removed = 0
    by_start = {pin["start"]: pin for pin in signals}
    index = 0
    while index < len(lines):
        pin = by_start.get(index)
        if pin is None:
            output.append(lines[index])
            index += 1
            continue
        head = [line for line in lines[pin["start"]:pin["port"]] if not ANTENNA_LINE.match(line)]
        removed += pin["port"] - pin["start"] - len(head)
        added = statements(pin["figures"], pin["direction"], layer_order)
        for line in added:
            keyword = line.split()[0]
            if keyword in counts:
                counts[keyword] += 1
        if not added:
            failures.append(f"pin {pin['name']} would carry no antenna figure")
        kept += 1
        output += head + added + lines[pin["port"]:pin["end"] + 1]
        index = pin["end"] + 1
    if failures:
        for failure in failures:
            print(f"lef_antenna: ERROR {failure}", flush=True)
        sys.exit(f"lef_antenna: FAIL, {len(failures)} signal pins without figures, nothing written")
    if removed:
        print(f"lef_antenna: replaced {removed} antenna lines that the abstract already held", flush=True)

    # Mark the file as generated
    stamp = f"# Antenna figures added by scripts/lef_antenna.py from {level.block.getName()}'s routed database"
    insert = next((i + 1 for i, line in enumerate(output) if line.startswith("UNITS")), 0)
    insert = next((i + 1 for i in range(insert, len(output)) if output[i].strip() == "END UNITS"), 0)
    if stamp not in output:
        output.insert(insert, stamp)
    with open(args.output, "w") as file:
        file.write("\n".join(output) + "\n")

    # Report the counts and the largest figures
    inputs_without_gate = [pin["name"] for pin in signals
                           if pin["direction"] == "INPUT" and pin["figures"]["gate"] == 0]
    print(f"lef_antenna: {kept} signal pins given figures, written to {args.output}", flush=True)
    for keyword, total in counts.items():
        print(f"lef_antenna:   {keyword:24s} {total} statements", flush=True)
    print(f"lef_antenna: pin figures from LEF for {len(level.sources['LEF'])} masters, from the database for "
          f"{len(level.sources['database'])}: {' '.join(sorted(level.sources['database'])) or 'none'}", flush=True)
    if inputs_without_gate:
        print(f"lef_antenna: {len(inputs_without_gate)} inputs reach no gate inside, so carry no ANTENNAGATEAREA: "
              f"{' '.join(inputs_without_gate)}", flush=True)
    kinds = {
        "gate area": lambda figures: figures["gate"],
        "diffusion area": lambda figures: figures["diff"],
        "metal area, all layers": lambda figures: sum(figures["metal"].values()),
        "cut area, all layers": lambda figures: sum(figures["cut"].values()),
    }
    for kind, value in kinds.items():
        largest = max(signals, key=lambda pin: value(pin["figures"]))
        figures = largest["figures"]
        detail = " ".join(f"{layer} {number(area)}" for layer, area in sorted(figures["metal"].items()))
        print(f"lef_antenna: largest {kind}: {largest['name']} {number(value(figures))} um2 "
              f"(gate {number(figures['gate'])}, diffusion {number(figures['diff'])}, metal {detail})", flush=True)
    print(f"lef_antenna: done in {time.time() - start:.1f} s", flush=True)


if __name__ == "__main__":
    main()
