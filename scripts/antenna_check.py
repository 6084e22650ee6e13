#!/usr/bin/env python3
# Antenna figures of an abstract, read back

import argparse
import sys
import time

import klayout.db as kdb

USAGE = """antenna_check.py --abstract LEVEL.lef --def LEVEL/final.def --lef TECH.lef CELLS.lef [MACRO.lef ...]

Recomputes the antenna figures of every signal pin of the abstract from the level's DEF and the technology, cell and
macro LEFs, and compares them with the figures that the abstract states. Exits 1 on a signal pin without figures, a
figure that is missing or differs beyond the tolerance, a supply pin with figures, or anything it cannot parse."""

# Figures agree within 0.01% or 0.0005 um2, whichever is larger. The abstract rounds to 1e-6 um2, and both sides
# sum the same LEF gate and diffusion areas.
RELATIVE_TOLERANCE = 0.0001
ABSOLUTE_TOLERANCE = 0.0005
SUPPLY_USES = {"POWER", "GROUND"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "MUSTJOIN", "PROPERTY", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAMAXAREACAR",
                  "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA",
                  "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def statements(path):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, text.replace(";", " ; ").split()


# Read layers and fixed vias from a technology LEF
def read_technology(path, technology):
    layer = via = via_layer = None
    for number, words in statements(path):
        keyword = words[0].upper()
        if keyword == "MACRO":
            break
        if via is not None:
            if keyword == "END" and words[1:2] == [via]:
                via = None
            elif keyword == "LAYER":
                via_layer = words[1]
            elif keyword == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                technology["vias"][via].append((via_layer, x0, y0, x1, y1))
            continue
        if layer is not None and keyword != "LAYER":
            if keyword == "END" and words[1:2] == [layer]:
                layer = None
            elif keyword == "TYPE":
                technology["types"][layer] = words[1].upper()
            elif keyword == "WIDTH":
                technology["widths"].setdefault(layer, float(words[1]))
            continue
        if keyword == "LAYER" and words[-1] != ";":
            layer = words[1]
            technology["order"].append(layer)
        elif keyword == "VIA":
            via = words[1]
            technology["vias"][via] = []


# Read the gate and diffusion areas of every macro pin
def read_macros(path, macros):
    macro = pin = None
    for number, words in statements(path):
        keyword = words[0].upper()
        if keyword == "MACRO":
            macro = macros.setdefault(words[1], {})
        elif macro is not None and keyword == "PIN":
            pin = macro.setdefault(words[1], {"use": "SIGNAL", "direction": "INPUT", "gate": [], "diff": []})
        elif pin is not None and keyword == "PORT":
            pin = None
        elif pin is not None and keyword == "USE":
            pin["use"] = words[1].upper()
        elif pin is not None and keyword == "DIRECTION":
            pin["direction"] = words[1].upper()
        elif pin is not None and keyword == "ANTENNAGATEAREA":
            pin["gate"].append(float(words[1]))
        elif pin is not None and keyword == "ANTENNADIFFAREA":
            pin["diff"].append(float(words[1]))


# Read the figures that each pin of the abstract states
def read_abstract(path):
    pins = {}
    pin = None
    in_port = False
    for number, words in statements(path):
        keyword = words[0].upper()
        if keyword == "PIN" and pin is None:
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "gate": None, "diff": None, "metal": {},
                   "cut": {}, "count": 0}
            pins[words[1]] = pin
            in_port = False
        elif pin is None:
            continue
        elif keyword == "END" and words[1:2] == [pin["name"]]:
            pin = None
        elif keyword == "PORT":
            in_port = True
        elif in_port:
            continue
        elif keyword not in PIN_STATEMENTS:
            raise CheckError(f"{path}:{number}: unexpected statement in PIN {pin['name']}: {' '.join(words)}")
        elif keyword == "USE":
            pin["use"] = words[1].upper()
        elif keyword == "DIRECTION":
            pin["direction"] = words[1].upper()
        elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            kind = "gate" if keyword == "ANTENNAGATEAREA" else "diff"
            if pin[kind] is not None:
                raise CheckError(f"{path}:{number}: PIN {pin['name']} states {keyword} twice")
            pin[kind] = float(words[1])
            pin["count"] += 1
        elif keyword in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
            if words[2:3] != ["LAYER"]:
                raise CheckError(f"{path}:{number}: {keyword} of PIN {pin['name']} names no layer")
            kind = "metal" if keyword == "ANTENNAPARTIALMETALAREA" else "cut"
            pin[kind][words[3]] = float(words[1])
            pin["count"] += 1
    if pin is not None:
        raise CheckError(f"{path}: PIN {pin['name']} has no END")
    return pins


# Split a DEF file into its sections' statements
def def_statements(path):
    section = None
    words = []
    with open(path) as file:
        for line in file:
            tokens = line.split()
            if not tokens:
                continue
            if not words and section is None:
                if tokens[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = tokens[0]
                elif tokens[0] == "UNITS":
                    yield "UNITS", tokens
                continue
            if not words and tokens[:2] == ["END", section]:
                section = None
                continue
            words += tokens
            if words[-1] == ";":
                yield section, words
                words = []


def number_after(words, keyword, count):
    index = words.index(keyword)
    return [int(value) for value in words[index + 1:index + 1 + count]]


# Build the shapes of a via that the DEF generates from a rule
def generated_via(words, name):
    cut_x, cut_y = number_after(words, "CUTSIZE", 2)
    bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    space_x, space_y = number_after(words, "CUTSPACING", 2)
    enclosure = number_after(words, "ENCLOSURE", 4)
    rows, columns = number_after(words, "ROWCOL", 2) if "ROWCOL" in words else (1, 1)
    origin = number_after(words, "ORIGIN", 2) if "ORIGIN" in words else (0, 0)
    offset = number_after(words, "OFFSET", 4) if "OFFSET" in words else (0, 0, 0, 0)
    if "PATTERN" in words:
        raise CheckError(f"via {name} has a cut PATTERN, which this check does not expand")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin[0] - width / 2, origin[1] - height / 2
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, x, y, x + cut_x, y + cut_y))
    for layer, (enclosure_x, enclosure_y), (offset_x, offset_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        x0 = origin[0] + offset_x - width / 2 - enclosure_x
        y0 = origin[1] + offset_y - height / 2 - enclosure_y
        shapes.append((layer, x0, y0, x0 + width + 2 * enclosure_x, y0 + height + 2 * enclosure_y))
    return shapes


class Design:
    def __init__(self, path, technology):
        self.technology = technology
        self.scale = 1000
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = set()
        raw_nets = {}
        for section, words in def_statements(path):
            if section == "UNITS":
                self.scale = int(words[3])
                self.vias = {name: [(layer, *(round(value * self.scale) for value in box))
                                    for layer, *box in shapes] for name, shapes in technology["vias"].items()}
            elif section == "VIAS":
                self.read_via(words)
            elif section == "NONDEFAULTRULES":
                self.read_rule(words)
            elif section == "COMPONENTS":
                self.components[words[1]] = words[2]
            elif section == "PINS":
                self.read_pin(words)
            elif section == "SPECIALNETS":
                self.special.add(words[1])
            elif section == "NETS":
                raw_nets[words[1]] = words
        wanted = {pin["net"] for pin in self.pins.values() if pin["net"]}
        for name in wanted:
            if name in raw_nets:
                self.nets[name] = self.read_net(raw_nets[name])

    def read_via(self, words):
        name = words[1]
        if "VIARULE" in words:
            self.vias[name] = generated_via(words, name)
            return
        shapes = []
        index = 2
        while index < len(words):
            if words[index:index + 2] == ["+", "RECT"]:
                layer = words[index + 2]
                x0, y0, x1, y1 = (int(words[index + k]) for k in (4, 5, 8, 9))
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                index += 11
            elif words[index] == ";":
                break
            else:
                raise CheckError(f"DEF via {name}: cannot read {' '.join(words[index:index + 4])}")
        self.vias[name] = shapes

    def read_rule(self, words):
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        self.rules[words[1]] = widths

    def read_pin(self, words):
        pin = {"net": None, "use": "SIGNAL", "boxes": [], "direction": None}
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                end = index + 2
                while words[end] != "(":
                    end += 1
                x0, y0, x1, y1 = (int(words[end + k]) for k in (1, 2, 5, 6))
                shapes.append((words[index + 1], x0, y0, x1, y1))
                index = end + 8
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                turn = ORIENTATIONS[words[index + 5]]
                for layer, x0, y0, x1, y1 in shapes:
                    (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                    pin["boxes"].append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
                shapes = []
                index += 6
                continue
            elif word == "POLYGON" or word == "VIA":
                raise CheckError(f"DEF pin {words[1]}: {word} shapes are not read by this check")
            index += 1
        if shapes:
            raise CheckError(f"DEF pin {words[1]} has shapes without a placement")
        self.pins[words[1]] = pin

    # Read one net's connections and routed shapes
    def read_net(self, words):
        name = words[1]
        net = {"terms": [], "shapes": []}
        index = 2
        while index < len(words) and words[index] == "(":
            net["terms"].append((words[index + 1], words[index + 2]))
            index = words.index(")", index) + 1
        rule = None
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] == "NONDEFAULTRULE":
                rule = self.rules[words[index + 2]]
                index += 3
            elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_path(words, index + 2, rule, net["shapes"], name)
            elif word == "NEW":
                index = self.read_path(words, index + 1, rule, net["shapes"], name)
            elif word == "+" and words[index + 1] in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL"):
                index += 3
            elif word == ";":
                break
            else:
                raise CheckError(f"DEF net {name}: cannot read '{' '.join(words[index:index + 4])}'")
        return net

    def read_path(self, words, index, rule, shapes, name):
        layer = words[index]
        index += 1
        width = (rule or {}).get(layer, round(self.technology["widths"][layer] * self.scale))
        point = None
        while index < len(words) and words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word in ("TAPER",):
                width = round(self.technology["widths"][layer] * self.scale)
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                if word == "STYLE":
                    raise CheckError(f"DEF net {name}: STYLE wires are not read by this check")
                index += 2
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    self.segment(shapes, layer, width, point, (x, y, extension))
                point = (x, y, extension)
                index = close + 1
            elif word == "RECT":
                x0, y0, x1, y1 = (int(value) for value in words[index + 2:index + 6])
                shapes.append((layer, point[0] + min(x0, x1), point[1] + min(y0, y1),
                               point[0] + max(x0, x1), point[1] + max(y0, y1)))
                index += 7
            elif word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                point = (x, y, width // 2)
                index = close + 1
            elif word in self.vias:
                layers = []
                for via_layer, x0, y0, x1, y1 in self.vias[word]:
                    shapes.append((via_layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                    if self.technology["types"].get(via_layer) == "ROUTING" and via_layer not in layers:
                        layers.append(via_layer)
                if words[index + 1] in ORIENTATIONS and words[index + 1] != "N":
                    raise CheckError(f"DEF net {name}: rotated via {word} is not read by this check")
                other = [via_layer for via_layer in layers if via_layer != layer]
                if other:
                    layer = other[0]
                    width = (rule or {}).get(layer, round(self.technology["widths"][layer] * self.scale))
                point = (point[0], point[1], width // 2)
                index += 2 if words[index + 1] in ORIENTATIONS else 1
            else:
                raise CheckError(f"DEF net {name}: cannot read '{' '.join(words[index:index + 4])}'")
        return index

    @staticmethod
    def segment(shapes, layer, width, start, end):
        (x0, y0, e0), (x1, y1, e1) = start, end
        half = width // 2
        if x0 == x1 and y0 == y1:
            shapes.append((layer, x0 - max(e0, e1), y0 - half, x0 + max(e0, e1), y0 + half))
        elif y0 == y1:
            if x0 > x1:
                (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
            shapes.append((layer, x0 - e0, y0 - half, x1 + e1, y0 + half))
        elif x0 == x1:
            if y0 > y1:
                (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
            shapes.append((layer, x0 - half, y0 - e0, x0 + half, y1 + e1))
        else:
            raise CheckError(f"diagonal segment on {layer} from {start} to {end}")


# Recompute the figures of one pin from the DEF
def recompute(design, macros, name):
    pin = design.pins.get(name)
    if pin is None or not pin["net"]:
        raise CheckError(f"pin {name} has no net in the DEF")
    if pin["net"] in design.special:
        raise CheckError(f"pin {name} is on special net {pin['net']}, which this check does not read")
    net = design.nets.get(pin["net"])
    if net is None:
        raise CheckError(f"net {pin['net']} of pin {name} is not in the DEF's NETS")
    gate = diff = 0.0
    regions = {}
    for instance, terminal in net["terms"]:
        if instance == "PIN":
            for layer, *box in design.pins[terminal]["boxes"]:
                regions.setdefault(layer, kdb.Region()).insert(kdb.Box(*box))
            continue
        master = design.components.get(instance)
        if master not in macros or terminal not in macros[master]:
            raise CheckError(f"pin {name}: no LEF for {master} pin {terminal} (instance {instance})")
        figures = macros[master][terminal]
        if figures["use"] in SUPPLY_USES:
            continue
        gate += max(figures["gate"], default=0.0)
        diff += max(figures["diff"], default=0.0)
    for layer, *box in net["shapes"]:
        regions.setdefault(layer, kdb.Region()).insert(kdb.Box(*box))
    square = design.scale * design.scale
    metal, cut = {}, {}
    for layer, region in regions.items():
        kind = design.technology["types"].get(layer)
        target = metal if kind == "ROUTING" else cut if kind == "CUT" else None
        if target is None:
            raise CheckError(f"pin {name}: shape on {layer}, which the technology LEF does not define")
        target[layer] = region.merged().area() / square
    return {"gate": gate, "diff": diff, "metal": metal, "cut": cut}


def differs(stated, computed):
    stated = stated or 0.0
    return abs(stated - computed) > max(ABSOLUTE_TOLERANCE, RELATIVE_TOLERANCE * abs(computed))


# Compare an abstract with its level's DEF, returning the failures
def check(abstract, def_path, lefs, say=print):
    start = time.time()
    failures = []
    try:
        technology = {"order": [], "types": {}, "widths": {}, "vias": {}}
        macros = {}
        for path in lefs:
            read_technology(path, technology)
            read_macros(path, macros)
        if not technology["order"]:
            raise CheckError("no technology LEF among " + " ".join(lefs))
        stated = read_abstract(abstract)
        say(f"antenna_check: {abstract}: {len(stated)} pins, {len(macros)} macros from {len(lefs)} LEFs")
        design = Design(def_path, technology)
        say(f"antenna_check: {def_path}: {len(design.components)} components, {len(design.pins)} pins, "
            f"read in {time.time() - start:.1f} s")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f"cannot run: {type(error).__name__} {error}")
        say(f"antenna_check: FAIL {failures[-1]}")
        return failures

    signals = without = 0
    for name, pin in stated.items():
        if pin["use"] in SUPPLY_USES:
            if pin["count"]:
                failures.append(f"{name}: supply pin carries antenna figures")
            continue
        signals += 1
        if not pin["count"]:
            without += 1
            failures.append(f"{name}: signal pin without antenna figures")
            continue
        try:
            computed = recompute(design, macros, name)
        except (CheckError, KeyError, ValueError) as error:
            failures.append(f"{name}: {error}")
            continue
        if pin["direction"] in ("OUTPUT", "INOUT") and pin["diff"] is None:
            failures.append(f"{name}: {pin['direction'].lower()} without ANTENNADIFFAREA")
        if pin["gate"] == 0:
            failures.append(f"{name}: states an ANTENNAGATEAREA of 0")
        for kind, keyword in (("gate", "ANTENNAGATEAREA"), ("diff", "ANTENNADIFFAREA")):
            if differs(pin[kind], computed[kind]):
                failures.append(f"{name}: {keyword} {pin[kind]} in the LEF, {computed[kind]:.6f} from the DEF")
        for kind, keyword in (("metal", "ANTENNAPARTIALMETALAREA"), ("cut", "ANTENNAPARTIALCUTAREA")):
            for layer in sorted(set(pin[kind]) | set(computed[kind])):
                if differs(pin[kind].get(layer), computed[kind].get(layer, 0.0)):
                    failures.append(f"{name}: {keyword} on {layer} {pin[kind].get(layer)} in the LEF, "
                                    f"{computed[kind].get(layer, 0.0):.6f} from the DEF")
    if without:
        say(f"antenna_check: {without} of {signals} signal pins carry no antenna figures")
    for failure in failures[:20]:
        say(f"antenna_check:   {failure}")
    if len(failures) > 20:
        say(f"antenna_check:   ... and {len(failures) - 20} more")
    verdict = "FAIL" if failures else "PASS"
    say(f"antenna_check: {verdict} {abstract}: {signals} signal pins, {len(failures)} failures, "
        f"tolerance {RELATIVE_TOLERANCE:.2%} or {ABSOLUTE_TOLERANCE} um2, {time.time() - start:.1f} s")
    return failures


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sys.exit(1 if check(args.abstract, args.def_path, args.lef) else 0)


if __name__ == "__main__":
    main()
