#!/usr/bin/env python3
# Hand-off read-back

import argparse
import filecmp
import glob
import os
import re
import statistics
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

import klayout.db as kdb

from antenna_check import check as check_antennas

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "handoff_check.tcl")
PORT_SESSION = os.path.join(HERE, "port_timing.tcl")
FLAT = os.path.join(HERE, "flat_timing.py")
LEVELS = ("mrr_resolver", "mrr_top")
MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("slow", "typ", "fast")
LAYER_MAP = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "sg13g2.map")
# The hand-off SDC rounds each budget to 0.1 ps and reads the netlist, parasitics and Liberty that sign-off read.
SIGNOFF_TOLERANCE = 0.001
# The top timed on the partition's views may read no endpoint more than this above flat timing, in ns.
HIERARCHY_BOUND = 0.020
JUDGED_MODES = ("func", "shift", "capture", "mbist")
# The top's view, timed in a harness, may read no port more than this above the top's sign-off timing, in ns.
PORT_BOUND = 0.020
print_lock = threading.Lock()
report = []


def say(text=""):
    with print_lock:
        print(text, flush=True)
        report.append(text)


def views_of(handoff, level):
    folder = os.path.join(handoff, level)
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v"]
    names += [f"{level}_{corner}.{kind}" for kind in ("lib", "spef") for corner in CORNERS]
    names += [f"{level}.{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS]
    return [os.path.join(folder, name) for name in names]


# Read the kit's layer map: pin shapes, pin labels and the outline by layer name
def read_layer_map(path):
    pins, labels, outline = {}, {}, None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, kinds, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
            if name == "NAME" and kinds[0].endswith("/PIN"):
                labels[kinds[0].split("/")[0]] = (layer, datatype)
            elif name == "DIEAREA":
                outline = (layer, datatype)
            elif kinds == ["PIN", "LEFPIN"]:
                pins[name] = (layer, datatype)
    return pins, labels, outline


# Read a macro's outline and pin shapes from a LEF abstract
def read_lef(path):
    macro = {"name": None, "origin": (0.0, 0.0), "size": None, "pins": {}}
    pin = layer = None
    in_obstruction = False
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif in_obstruction:
                in_obstruction = words[0] != "END"
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "ORIGIN" and pin is None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and pin is not None:
                values = [float(word) for word in words[1:] if word != "MASK"]
                macro["pins"][pin].setdefault(layer, []).append((words[0], values))
    return macro


def lef_polygon(kind, values, dbu):
    points = [kdb.Point(round(x / dbu), round(y / dbu)) for x, y in zip(values[0::2], values[1::2])]
    if kind == "RECT":
        return kdb.Polygon(kdb.Box(points[0], points[1]))
    return kdb.Polygon(points)


# Compare a level's LEF with its GDS: outline, pin shapes by layer, and every pin label inside its pin
def compare_layout(lef_path, gds_path):
    problems = []
    pin_layers, label_layers, outline_layer = read_layer_map(LAYER_MAP)
    macro = read_lef(lef_path)
    layout = kdb.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    cell = layout.cell(macro["name"]) if macro["name"] else None
    if cell is None:
        return [f"the GDS has no cell {macro['name']}"], ""

    # Compare the outline
    origin_x, origin_y = macro["origin"]
    width, height = macro["size"]
    lef_outline = kdb.Box(round(-origin_x / dbu), round(-origin_y / dbu),
                          round((width - origin_x) / dbu), round((height - origin_y) / dbu))
    gds_outline = kdb.Region(cell.shapes(layout.layer(*outline_layer))).bbox() if outline_layer else kdb.Box()
    if gds_outline != lef_outline:
        problems.append(f"outline: LEF {lef_outline.to_dtype(dbu)}, GDS {gds_outline.to_dtype(dbu)} um")

    # Compare the pin shapes of each layer
    layers = sorted({name for shapes in macro["pins"].values() for name in shapes} | set(pin_layers))
    counts = []
    for name in layers:
        lef_region = kdb.Region()
        for shapes in macro["pins"].values():
            for kind, values in shapes.get(name, []):
                lef_region.insert(lef_polygon(kind, values, dbu))
        gds_region = kdb.Region()
        if name in pin_layers:
            gds_region = kdb.Region(cell.shapes(layout.layer(*pin_layers[name])))
        if lef_region.is_empty() and gds_region.is_empty():
            continue
        if name not in pin_layers:
            problems.append(f"{name}: LEF pins on a layer that has no pin layer in the map")
            continue
        differences = lef_region ^ gds_region
        if not differences.is_empty():
            box = differences.bbox().to_dtype(dbu)
            problems.append(f"{name}: pin shapes differ in {differences.count()} places, within {box} um")
        counts.append(f"{name} {gds_region.count()}")

    # Check that every label lies inside the LEF pin of its name, and every LEF pin has a label
    labelled = set()
    label_count = 0
    for name, (layer, datatype) in label_layers.items():
        for shape in cell.shapes(layout.layer(layer, datatype)).each():
            if not shape.is_text():
                continue
            label_count += 1
            text = shape.text
            point = kdb.Point(text.x, text.y)
            shapes = macro["pins"].get(text.string, {}).get(name, [])
            inside = any(lef_polygon(kind, values, dbu).inside(point) for kind, values in shapes)
            if not inside:
                where = f"({text.x * dbu:.3f}, {text.y * dbu:.3f})"
                problems.append(f"label {text.string} on {name} at {where} lies in no LEF pin of that name")
            else:
                labelled.add(text.string)
    unlabelled = sorted(set(macro["pins"]) - labelled)
    if unlabelled:
        problems.append(f"{len(unlabelled)} LEF pins without a GDS label inside them, first {unlabelled[0]}")
    summary = (f"outline {width:.3f} x {height:.3f} um, {len(macro['pins'])} pins, "
               f"{label_count} labels, pin shapes {', '.join(counts)}")
    return problems, summary


# Run one read-back session of a level in a mode and a corner
def session(level, mode, corner, handoff, folder):
    os.makedirs(folder, exist_ok=True)
    result = {"slack": None, "failure": None}
    environment = dict(os.environ, CHECK_DESIGN=level, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_VIEWS=handoff,
                       CHECK_OUT=folder)
    with open(os.path.join(folder, "sta.log"), "w") as log:
        process = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SESSION], env=environment,
                                 stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(folder, "sta.log")) as log:
        for line in log:
            if line.startswith("RESULT SLACK"):
                result["slack"] = [float(value) for value in line.split()[2:6]]
            elif line.startswith("RESULT FAIL"):
                result["failure"] = line[len("RESULT FAIL "):].strip()
    if not result["failure"] and (process.returncode != 0 or result["slack"] is None):
        result["failure"] = f"sta stopped with {process.returncode} (see {folder}/sta.log)"
    state = f"failed: {result['failure']}" if result["failure"] else "setup WNS {:.3f}, hold WNS {:.3f} ns".format(
        result["slack"][0], result["slack"][2])
    say(f"  {level} {mode} {corner}: {state}")
    return result


# Read the worst slack of each endpoint: {(side, pin): slack}
def read_endpoints(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            side, pin, slack = line.rstrip("\n").split("\t")
            key = (side, pin)
            slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    return slacks


def read_signoff_endpoints(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                key = (fields[1], fields[5])
                slacks[key] = min(float(fields[4]), slacks.get(key, float("inf")))
    return slacks


def neighbor_input(pin):
    return re.match(r"u_part\d/(west_in_|east_in_|west_out_ready|east_out_ready)", pin) is not None


def partition_input(pin):
    return pin.startswith("u_part") and not neighbor_input(pin)


def top_endpoint(pin):
    return not pin.startswith("u_part")


def compared_all(ours, theirs, side):
    return (sum(1 for key in ours if key[0] == side and key not in theirs),
            sum(1 for key in theirs if key[0] == side and key not in ours))


# Compare two endpoint tables: count, largest difference each way and where, worst slack of each side
def compare_endpoints(ours, theirs, side, selected=lambda pin: True):
    keys = [key for key in ours if key[0] == side and key in theirs and selected(key[1])]
    if not keys:
        return None
    differences = sorted((ours[key] - theirs[key], key[1]) for key in keys)
    return {
        "count": len(keys),
        "only_ours": sum(1 for key in ours if key[0] == side and key not in theirs),
        "only_theirs": sum(1 for key in theirs if key[0] == side and key not in ours),
        "low": differences[0],
        "high": differences[-1],
        "worst_ours": min(ours[key] for key in keys),
        "worst_theirs": min(theirs[key] for key in keys),
        "median": differences[len(differences) // 2][0],
    }


# Write a netlist that instantiates the top from its view, with a port of its own for every port of the top
def write_harness(netlist, path):
    declarations = []
    with open(netlist) as file:
        text = file.read()
    header = re.search(r"module\s+mrr_top\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not header:
        raise ValueError(f"{netlist}: no module mrr_top")
    for match in re.finditer(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;", header.group(2), re.M):
        declarations.append((match.group(1), match.group(2) or "", match.group(3)))
    names = [name.strip() for name in header.group(1).split(",")]
    if sorted(names) != sorted(name for _, _, name in declarations):
        raise ValueError(f"{netlist}: the port list and the declarations of mrr_top differ")
    lines = [f"module mrr_top_harness ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines += ["  mrr_top u_top (" + ", ".join(f".{name}({name})" for name in names) + ");", "endmodule"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return len(names)


# Time the ports of the top in one mode and corner, from sign-off's layout or from the view in its harness
def port_session(role, mode, corner, environment, folder):
    os.makedirs(folder, exist_ok=True)
    out = os.path.join(folder, f"{role}.tsv")
    log_path = os.path.join(folder, f"{role}.log")
    environment = dict(os.environ, PORTS_ROLE=role, PORTS_MODE=mode, PORTS_CORNER=corner, PORTS_OUT=out,
                       QT_QPA_PLATFORM="offscreen", **environment)
    if role == "signoff":
        command = ["openroad", "-threads", "1", "-no_init", "-exit", PORT_SESSION]
    else:
        command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", PORT_SESSION]
    if os.path.exists(out):
        os.remove(out)
    with open(log_path, "w") as log:
        process = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    failure = None
    with open(log_path) as log:
        text = log.read()
    found = re.search(r"^RESULT FAIL (.*)$", text, re.M)
    if found:
        failure = found.group(1)
    elif process.returncode != 0 or not re.search(r"^RESULT PORTS", text, re.M) or not os.path.isfile(out):
        failure = f"the session stopped with {process.returncode} (see {log_path})"
    say(f"  {role:7} {mode:5} {corner:4}: {failure or re.search(r'^RESULT PORTS (.*)$', text, re.M).group(1)}")
    return out, failure


# Read one session's port slacks: {(direction, port, side): (slack or None, check)}
def read_ports(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("input", "output"):
                raise ValueError(f"{path}:{number}: unreadable line")
            for side, slack, check in (("max", fields[2], fields[3]), ("min", fields[4], fields[5])):
                slacks[(fields[0], fields[1], side)] = (None if slack == "none" else float(slack), check)
    return slacks


# Judge the top's view against its sign-off timing, port by port
def check_top_ports(args, views, check_folder, failures):
    say()
    say(f"Top's view against its sign-off timing, port by port: the view's slack less sign-off's, "
        f"at most {PORT_BOUND:+.3f} ns")
    top = os.path.join(args.build, "mrr_top", "final.odb")
    signed = os.path.join(args.signoff_out, "mrr_top", "layout", "final.odb")
    if not (os.path.isfile(top) and os.path.isfile(signed) and filecmp.cmp(top, signed, shallow=False)):
        failures.append(f"ports: sign-off's layout of mrr_top is not {top}, so its parasitics can't be used")
        say("  could not be compared: sign-off read another layout")
        return
    start = time.time()
    folder = os.path.join(check_folder, "ports")
    os.makedirs(folder, exist_ok=True)
    harness = os.path.join(folder, "mrr_top_harness.v")
    try:
        count = write_harness(os.path.join(args.handoff, "mrr_top", "mrr_top.v"), harness)
    except (OSError, ValueError) as error:
        failures.append(f"ports: no harness: {error}")
        say(f"  no harness: {error}")
        return
    say(f"  harness {harness} with {count} port declarations, views from {views}")
    jobs = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in MODES:
            for corner in CORNERS:
                spefs = glob.glob(os.path.join(args.signoff_out, "mrr_top", "parasitics", f"{corner}_*.spef"))
                if len(spefs) != 1:
                    failures.append(f"ports {mode} {corner}: {len(spefs)} sign-off SPEFs of the corner")
                    continue
                where = os.path.join(folder, f"{mode}_{corner}")
                signoff = {"PORTS_DATABASE": top, "PORTS_SPEF": spefs[0], "PORTS_SDC": f"constraints/mrr_top.{mode}.sdc",
                           "PORTS_PARTITION_VIEW": os.path.join(args.handoff, "mrr_resolver", f"mrr_resolver_{corner}.lib")}
                view = {"PORTS_VIEW": os.path.join(views, f"mrr_top_{corner}.lib"), "PORTS_HARNESS": harness,
                        "PORTS_SDC": os.path.join(args.handoff, "mrr_top", f"mrr_top.{mode}.{corner}.sdc")}
                jobs[(mode, corner)] = (pool.submit(port_session, "signoff", mode, corner, signoff, where),
                                        pool.submit(port_session, "view", mode, corner, view, where))
    say()
    say(f"{'mode':6} {'corner':6} {'check':5} {'ports':>5} {'sign-off WNS':>12} {'view WNS':>9} {'highest':>8} "
        f"{'pessimism':>9} {'median':>7}  highest at")
    for (mode, corner), (signoff_job, view_job) in jobs.items():
        (signoff_path, signoff_failure), (view_path, view_failure) = signoff_job.result(), view_job.result()
        if signoff_failure or view_failure:
            failures.append(f"ports {mode} {corner}: {signoff_failure or view_failure}")
            say(f"{mode:6} {corner:6} could not be timed: {signoff_failure or view_failure}")
            continue
        try:
            reference, judged = read_ports(signoff_path), read_ports(view_path)
        except (OSError, ValueError) as error:
            failures.append(f"ports {mode} {corner}: {error}")
            continue
        for side, check in (("max", "setup"), ("min", "hold")):
            differences = []
            only_view = 0
            for key, (slack, _) in reference.items():
                if key[2] != side:
                    continue
                theirs = judged.get(key, (None, "none"))[0]
                if slack is None and theirs is None:
                    continue
                if slack is None:
                    only_view += 1
                    continue
                if theirs is None:
                    failures.append(f"ports {mode} {corner} {check}: {key[1]} is timed in sign-off "
                                    f"({slack:+.3f} ns) and not through the view")
                    continue
                differences.append((theirs - slack, key[1], slack, theirs))
            unknown = [key[1] for key in judged if key[2] == side and key not in reference and judged[key][0] is not None]
            if unknown:
                failures.append(f"ports {mode} {corner} {check}: {len(unknown)} ports timed only in the harness, "
                                f"first {unknown[0]}")
            if not differences:
                failures.append(f"ports {mode} {corner} {check}: no port timed on both sides")
                say(f"{mode:6} {corner:6} {check:5} no port timed on both sides")
                continue
            differences.sort()
            highest = differences[-1]
            pessimism = [-difference for difference, *_ in differences]
            extra = f", {only_view} timed only through the view" if only_view else ""
            say(f"{mode:6} {corner:6} {check:5} {len(differences):5d} {min(d[2] for d in differences):12.3f} "
                f"{min(d[3] for d in differences):9.3f} {highest[0]:+8.3f} {max(pessimism):9.3f} "
                f"{statistics.median(pessimism):7.4f}  {highest[1]}{extra}")
            if highest[0] > PORT_BOUND:
                beyond = sum(1 for difference, *_ in differences if difference > PORT_BOUND)
                failures.append(f"ports {mode} {corner} {check}: the view reads {highest[0]:+.3f} ns above sign-off "
                                f"at {highest[1]}, and {beyond} ports beyond {PORT_BOUND:.3f} ns")
    say(f"Top's ports judged in {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and check them.")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff-out", default="build/signoff")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--report", help="default: HANDOFF/check.txt")
    parser.add_argument("--compare", nargs=2, metavar=("LEF", "GDS"), help="only compare this LEF with this GDS")
    parser.add_argument("--ports-only", action="store_true", help="only judge the top's views port by port")
    parser.add_argument("--top-views", help="folder of the top's Liberty views to judge (default: the hand-off)")
    args = parser.parse_args()

    # Compare one LEF with one GDS alone
    if args.compare:
        lef, gds = args.compare
        problems, summary = compare_layout(lef, gds)
        print(f"{'PASS' if not problems else 'FAIL'} {lef} against {gds}: {summary}")
        for problem in problems:
            print(f"  {problem}")
        sys.exit(1 if problems else 0)
    check_folder = os.path.join(args.handoff, "check")
    failures = []
    top_views = args.top_views or os.path.join(args.handoff, "mrr_top")

    # Judge the top's views alone
    if args.ports_only:
        say(f"Top's views in {top_views}, port by port")
        check_top_ports(args, top_views, check_folder, failures)
        finish(args, failures, os.path.join(check_folder, "ports.txt"))

    # Check that every view is there
    say(f"Hand-off check of {args.handoff}")
    missing = [path for level in LEVELS for path in views_of(args.handoff, level) if not os.path.isfile(path)]
    for path in missing:
        failures.append(f"{path} is missing")
    say(f"Views: {'all present' if not missing else f'{len(missing)} missing, first {missing[0]}'}")

    # Compare each level's LEF and GDS
    say()
    say("LEF against GDS")
    for level in LEVELS:
        lef = os.path.join(args.handoff, level, f"{level}.lef")
        gds = os.path.join(args.handoff, level, f"{level}.gds")
        if not (os.path.isfile(lef) and os.path.isfile(gds)):
            failures.append(f"{level}: LEF and GDS can't be compared")
            continue
        try:
            problems, summary = compare_layout(lef, gds)
        except Exception as error:
            problems, summary = [f"the comparison stopped: {error}"], "could not be compared"
        say(f"  {level}: {'PASS' if not problems else 'FAIL'} {summary}")
        for problem in problems:
            say(f"    {problem}")
            failures.append(f"{level} layout: {problem}")

    # Recompute the abstracts' antenna figures from each level's DEF
    say()
    say("Antenna figures of the abstracts, against each level's DEF")
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    level_srams = {"mrr_resolver": ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"),
                   "mrr_top": ("RM_IHPSG13_1P_256x64_c2_bm_bist",)}
    for level in LEVELS:
        lefs = [os.path.join(kit, "sg13g2_tech.lef"), os.path.join(kit, "sg13g2_stdcell.lef")]
        lefs += [os.path.join(kit, f"{sram}.lef") for sram in level_srams[level]]
        if level == "mrr_top":
            lefs.append(os.path.join(args.handoff, "mrr_resolver", "mrr_resolver.lef"))
        problems = check_antennas(os.path.join(args.handoff, level, f"{level}.lef"),
                                  os.path.join(args.build, level, "final.def"), lefs, say=lambda text: say(f"  {text}"))
        failures += [f"{level} antenna: {problem}" for problem in problems]

    # Check that the top's sign-off read the partition's views that are handed off
    say()
    say("Partition views read by the top's flow and sign-off, against the hand-off views")
    for corner in CORNERS:
        built = os.path.join(args.build, "mrr_resolver", "abstract", f"mrr_resolver_{corner}.lib")
        handed = os.path.join(args.handoff, "mrr_resolver", f"mrr_resolver_{corner}.lib")
        if not (os.path.isfile(built) and os.path.isfile(handed)):
            failures.append(f"partition view {corner}: {built} or {handed} is missing")
            continue
        with open(built, "rb") as first, open(handed, "rb") as second:
            same = first.read() == second.read()
        say(f"  {corner}: {'identical' if same else 'different'}")
        if not same:
            failures.append(f"partition view {corner}: the view that the top was signed off with differs from the hand-off")

    # Time every level, mode and corner in a session of its own
    say()
    say("Read-back timing: netlist, SPEF and SDC in a fresh sta session")
    jobs = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for level in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    folder = os.path.join(check_folder, level, f"{mode}_{corner}")
                    jobs[(level, mode, corner)] = pool.submit(session, level, mode, corner, args.handoff, folder)
    results = {key: job.result() for key, job in jobs.items()}

    say()
    say(f"{'level':13} {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9}"
        f"  {'sign-off apart':>14}  endpoints")
    for (level, mode, corner), result in results.items():
        if result["failure"]:
            say(f"{level:13} {mode:6} {corner:6} could not be timed: {result['failure']}")
            failures.append(f"{level} {mode} {corner}: {result['failure']}")
            continue
        setup_wns, setup_tns, hold_wns, hold_tns = result["slack"]

        # Compare every endpoint with sign-off's record of the same mode and corner
        folder = os.path.join(check_folder, level, f"{mode}_{corner}")
        records = glob.glob(os.path.join(args.signoff_out, level, "timing", mode, f"{corner}_*", "sta.tsv"))
        apart = "no record"
        count = 0
        if len(records) == 1:
            ours = read_endpoints(os.path.join(folder, "endpoints.tsv"))
            theirs = read_signoff_endpoints(records[0])
            largest = 0.0
            for side in ("max", "min"):
                compared = compare_endpoints(ours, theirs, side)
                if compared is None:
                    continue
                count += compared["count"]
                largest = max(largest, -compared["low"][0], compared["high"][0])
                if compared["only_ours"] or compared["only_theirs"]:
                    failures.append(f"{level} {mode} {corner}: {compared['only_ours']} {side} endpoints only here, "
                                    f"{compared['only_theirs']} only in sign-off")
            apart = f"{largest:.4f}"
            if largest > SIGNOFF_TOLERANCE:
                failures.append(f"{level} {mode} {corner}: an endpoint's slack is {largest:.4f} ns from sign-off's")
        else:
            failures.append(f"{level} {mode} {corner}: no sign-off timing record to compare with")
        say(f"{level:13} {mode:6} {corner:6} {setup_wns:10.3f} {setup_tns:10.3f} {hold_wns:9.3f} {hold_tns:9.3f}"
            f"  {apart:>14}  {count}")
        for check, slack in (("setup", setup_wns), ("hold", hold_wns)):
            if slack < 0:
                failures.append(f"{level} {mode} {corner}: {check} WNS {slack:.3f} ns")

    # Time the top flat and compare it with the top against the partition's view
    say()
    say("Top against the partition's Liberty, beside flat timing of both netlists")
    flat_out = os.path.join(check_folder, "flat")
    command = [sys.executable, FLAT, "--build", args.build, "--signoff-out", args.signoff_out, "--out", flat_out,
               "--corners", "slow,fast", "--jobs", str(args.jobs), "--endpoints"]
    with open(os.path.join(check_folder, "flat.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if re.match(r"(\[\S+ \S+\] (starting|done|failed)|PASS|FAIL)", line):
                say(f"  flat: {line.rstrip()}")
        process.wait()
    say()
    say(f"View against flat timing, by endpoint: the view's slack less flat slack, at most {HIERARCHY_BOUND:.3f} ns")
    say(f"{'mode':6} {'corner':6} {'check':5} {'class':9} {'compared':>8} {'view WNS':>9} {'flat WNS':>9} "
        f"{'highest':>9} {'lowest':>10} {'median':>8}  highest at")
    for mode in MODES:
        for corner in ("slow", "fast"):
            hierarchical = os.path.join(check_folder, "mrr_top", f"{mode}_{corner}", "endpoints.tsv")
            flat = os.path.join(flat_out, "mrr_top", f"{mode}_{corner}", "endpoints.tsv")
            if not (os.path.isfile(hierarchical) and os.path.isfile(flat)):
                failures.append(f"hierarchical against flat, {mode} {corner}: an endpoint table is missing")
                say(f"{mode:6} {corner:6} could not be compared")
                continue
            ours, theirs = read_endpoints(hierarchical), read_endpoints(flat)
            for side, check in (("max", "setup"), ("min", "hold")):
                for label, selected in (("top", top_endpoint), ("pins", partition_input), ("neighbors", neighbor_input)):
                    compared = compare_endpoints(ours, theirs, side, selected)
                    if compared is None:
                        failures.append(f"hierarchical against flat, {mode} {corner} {check} {label}: no endpoint in common")
                        continue
                    low, high = compared["low"], compared["high"]
                    say(f"{mode:6} {corner:6} {check:5} {label:9} {compared['count']:8d} {compared['worst_ours']:9.3f} "
                        f"{compared['worst_theirs']:9.3f} {high[0]:+9.3f} {low[0]:+10.3f} {compared['median']:+8.4f}  "
                        f"{high[1]}")
                    if mode in JUDGED_MODES and high[0] > HIERARCHY_BOUND:
                        failures.append(f"hierarchical against flat, {mode} {corner} {check}: the view reads {high[0]:+.3f} ns "
                                        f"above flat timing at {high[1]}, beyond {HIERARCHY_BOUND:.3f} ns")
                for count, where in ((compared_all(ours, theirs, side)[0], "only in the view's timing"),
                                     (compared_all(ours, theirs, side)[1], "only in flat timing")):
                    if count and mode in JUDGED_MODES:
                        failures.append(f"hierarchical against flat, {mode} {corner} {check}: {count} endpoints {where}")

    check_top_ports(args, top_views, check_folder, failures)
    say()
    finish(args, failures, os.path.join(args.handoff, "check.txt"))


# Write the report and stop
def finish(args, failures, default):
    path = args.report or default
    if failures:
        say(f"{len(failures)} failed:")
        for failure in failures:
            say(f"  {failure}")
    say(f"{'PASS' if not failures else 'FAIL'} hand-off check: {len(failures)} failed")
    with open(path, "w") as file:
        file.write("\n".join(report) + "\n")
    print(f"Report written to {path}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
