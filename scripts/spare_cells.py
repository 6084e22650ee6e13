# Spare-cell report and list

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

# Kinds of a cluster: master, count in a full cluster (ties vary with the loads)
KINDS = {
    "dff": ("sg13g2_dfrbp_1", 1),
    "mux2": ("sg13g2_mux2_1", 1),
    "buf": ("sg13g2_buf_2", 1),
    "nand2": ("sg13g2_nand2_1", 2),
    "nor2": ("sg13g2_nor2_1", 2),
    "inv": ("sg13g2_inv_1", 2),
    "aoi21": ("sg13g2_a21oi_1", 1),
    "oai21": ("sg13g2_o21ai_1", 1),
    "tiehi": ("sg13g2_tiehi", None),
    "tielo": ("sg13g2_tielo", None),
}
NAME = re.compile(r"^(spare_\w*?)_(" + "|".join(KINDS) + r")_(\d+)$")
GRID = re.compile(r"^spare_(a\d+)?x(\d+)y(\d+)$")
TIES = ("tiehi", "tielo")
SUPPLY = ("POWER", "GROUND")

failures = []


def say(text):
    print(f"spare cells: {text}", flush=True)


def check(ok, name, detail, lines):
    lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail.rstrip()}")
    say(lines[-1])
    if not ok:
        failures.append(name)


def load(path):
    if not Path(path).is_file():
        sys.exit(f"spare cells: FAIL missing {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def spares(block):
    """Return {name: (cluster, kind, inst)} of every instance named as a spare."""
    found = {}
    for inst in block.getInsts():
        match = NAME.match(inst.getName())
        if match:
            found[inst.getName()] = (match.group(1), match.group(2), inst)
    return found


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in SUPPLY and iterm.getIoType() == direction]


def clock_port(net):
    """Follow a net up through buffers, inverters and clock gates to the port that drives it, if any."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if "gcp" in master:
            pin = inst.findITerm("CLK")
        elif master.startswith(("sg13g2_buf", "sg13g2_inv")):
            pin = inst.findITerm("A")
        else:
            return None
        net = pin.getNet() if pin else None
    return None


def main():
    parser = argparse.ArgumentParser(description="Report, check and list the spare cells of a level's database.")
    parser.add_argument("database", help="the level's database, final.odb for the hand-off")
    parser.add_argument("--start", help="database from the placement stage, whose spare cells must be unchanged")
    parser.add_argument("--list", required=True, help="spare-cell list to write")
    parser.add_argument("--report", help="report to write")
    parser.add_argument("--clock", default="core_clk", help="clock port that the spare registers hang on")
    parser.add_argument("--fanout", type=int, default=8, help="most loads of one tie cell")
    arguments = parser.parse_args()

    say(f"reading {arguments.database}")
    db, block = load(arguments.database)
    dbu = db.getTech().getDbUnitsPerMicron()
    design = block.getName()
    found = spares(block)
    if not found:
        sys.exit(f"spare cells: FAIL no spare cell in {arguments.database}")
    clusters = defaultdict(dict)
    for name, (cluster, kind, inst) in found.items():
        clusters[cluster][name] = (kind, inst)
    lines = [f"Spare cells of {design} in {arguments.database}"
             + (f", placed in {arguments.start}" if arguments.start else ""), ""]

    # Sum the cells and area by kind
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
             and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu / dbu
    by_kind = defaultdict(list)
    for name, (cluster, kind, inst) in found.items():
        by_kind[kind].append(inst)
    lines.append(f"{'kind':8} {'master':16} {'count':>6} {'area um2':>10}")
    total = 0.0
    for kind in KINDS:
        members = by_kind.get(kind, [])
        masters = sorted({inst.getMaster().getName() for inst in members}) or [KINDS[kind][0]]
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members) / dbu / dbu
        total += area
        lines.append(f"{kind:8} {' '.join(masters):16} {len(members):6d} {area:10.1f}")
    lines.append(f"{'all':8} {'':16} {len(found):6d} {total:10.1f}  "
                 f"({100 * total / cell_area:.2f}% of {cell_area:.0f} um2 of standard cells)")
    lines.append("")
    say(f"{len(found)} spare cells in {len(clusters)} clusters, {total:.0f} um2")

    # Measure the grid of clusters
    centres = {}
    for cluster, members in clusters.items():
        points = [centre(inst) for _, inst in members.values()]
        centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    grid = {}
    for cluster in centres:
        match = GRID.match(cluster)
        if match:
            grid[(match.group(1) or "", int(match.group(2)), int(match.group(3)))] = centres[cluster]
    steps = {"x": [], "y": []}
    for (area, column, row), (x, y) in grid.items():
        if (area, column + 1, row) in grid:
            steps["x"].append((grid[(area, column + 1, row)][0] - x) / dbu)
        if (area, column, row + 1) in grid:
            steps["y"].append((grid[(area, column, row + 1)][1] - y) / dbu)
    areas = sorted({area for area, _, _ in grid})
    shape = ", ".join(f"{max(c for a, c, _ in grid if a == area) + 1} x {max(r for a, _, r in grid if a == area) + 1}"
                      for area in areas)
    pitch = " by ".join(f"{sum(values) / len(values):.1f} um in {axis} ({min(values):.1f} to {max(values):.1f})"
                        for axis, values in steps.items() if values) or "no neighbours"
    lines.append(f"clusters: {len(clusters)} on a grid of {shape or 'unnamed positions'}, pitch {pitch}")
    lines.append("")

    # Find the largest distance from a standard cell to the nearest spare of each kind
    logic = [(centre(inst), inst.getName()) for inst in cells if inst.getName() not in found]
    say(f"measuring distances from {len(logic)} standard cells")
    lines.append("largest distance from a standard cell to the nearest spare of each kind (Manhattan, cell centres)")
    for kind in KINDS:
        points = [centre(inst) for inst in by_kind.get(kind, [])]
        if not points:
            lines.append(f"  {kind:8} no spare of this kind")
            continue
        worst = (-1.0, "", (0, 0))
        for (x, y), name in logic:
            nearest = min(abs(x - px) + abs(y - py) for px, py in points)
            if nearest > worst[0]:
                worst = (nearest, name, (x, y))
        distance, name, (x, y) = worst
        lines.append(f"  {kind:8} {distance / dbu:8.1f} um, from {name} at ({x / dbu:.1f}, {y / dbu:.1f})")
    lines.append("")

    # Check the clusters: complete, masters, ties of their own cluster, open outputs, fixed
    lines.append("checks")
    short = []
    resized = []
    for cluster, members in sorted(clusters.items()):
        counts = defaultdict(int)
        for kind, inst in members.values():
            counts[kind] += 1
            if inst.getMaster().getName() != KINDS[kind][0]:
                resized.append(f"{inst.getName()} is {inst.getMaster().getName()}")
        missing = [kind for kind, (_, count) in KINDS.items()
                   if (count is not None and counts[kind] != count) or (count is None and not counts[kind])]
        if missing:
            short.append(f"{cluster} ({' '.join(missing)})")
    check(not short, "complete clusters", f"{len(clusters) - len(short)} of {len(clusters)} hold every kind "
          + " ".join(short[:5]), lines)
    check(not resized, "masters", f"{len(found) - len(resized)} of {len(found)} on their kind's master "
          + " ".join(resized[:5]), lines)

    loose = []
    clocks = 0
    inputs = 0
    for name, (cluster, kind, inst) in sorted(found.items()):
        if kind in TIES:
            continue
        for iterm in signal_pins(inst, "INPUT"):
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if kind == "dff" and pin == "CLK":
                port = clock_port(net)
                clocks += port == arguments.clock
                if port != arguments.clock:
                    loose.append(f"{name}/{pin} not on {arguments.clock}")
                continue
            inputs += 1
            drivers = [] if net is None else [other for other in net.getITerms() if other.getIoType() == "OUTPUT"]
            driver = drivers[0].getInst().getName() if len(drivers) == 1 else None
            match = NAME.match(driver) if driver else None
            if not match or match.group(1) != cluster or match.group(2) not in TIES or net.getBTerms():
                loose.append(f"{name}/{pin} on {net.getName() if net else 'no net'}")
            elif kind == "dff" and match.group(2) != "tielo":
                loose.append(f"{name}/{pin} tied high")
    check(not loose, "inputs tied", f"{inputs - len(loose)} inputs on ties of their own cluster, {clocks} register "
          f"clocks on {arguments.clock} " + " ".join(loose[:5]), lines)

    driven = []
    heavy = []
    outputs = 0
    for name, (cluster, kind, inst) in sorted(found.items()):
        for iterm in signal_pins(inst, "OUTPUT"):
            outputs += 1
            net = iterm.getNet()
            if kind not in TIES:
                if net is not None:
                    driven.append(f"{name}/{iterm.getMTerm().getName()} on {net.getName()}")
                continue
            loads = [] if net is None else [other for other in net.getITerms() if other.getIoType() == "INPUT"]
            strangers = [other.getInst().getName() for other in loads
                         if not other.getInst().getName().startswith(cluster + "_")]
            if strangers or net is None or net.getBTerms():
                driven.append(f"{name} drives {' '.join(strangers[:2]) or 'no load'}")
            if len(loads) > arguments.fanout:
                heavy.append(f"{name} {len(loads)}")
    check(not driven, "outputs open", f"{outputs} outputs, every logic output unconnected and every tie feeding "
          "its own cluster alone " + " ".join(driven[:5]), lines)
    check(not heavy, "tie fanout", f"at most {arguments.fanout} loads on each tie " + " ".join(heavy[:5]), lines)

    loose = [name for name, (_, _, inst) in found.items() if inst.getPlacementStatus() != "FIRM"]
    check(not loose, "fixed", f"{len(found) - len(loose)} of {len(found)} cells FIRM " + " ".join(sorted(loose)[:5]),
          lines)

    # Verilog keeps nets and instances in one name space, so a tie net named like its cell makes the netlist unreadable
    clashes = sorted({iterm.getNet().getName() for _, (_, _, inst) in found.items()
                      for iterm in inst.getITerms() if iterm.getNet() is not None
                      and iterm.getSigType() not in SUPPLY and block.findInst(iterm.getNet().getName()) is not None})
    check(not clashes, "net names", f"{len(clashes)} nets of the clusters named like an instance "
          + " ".join(clashes[:5]), lines)

    # Compare with the placement stage, so that no repair sized, moved or removed a spare
    if arguments.start:
        say(f"reading {arguments.start}")
        _, start_block = load(arguments.start)
        before = spares(start_block)
        changed = []
        for name, (_, _, old) in sorted(before.items()):
            new = found.get(name)
            if new is None:
                changed.append(f"{name} removed")
                continue
            new = new[2]
            if new.getMaster().getName() != old.getMaster().getName():
                changed.append(f"{name} sized to {new.getMaster().getName()}")
            if new.getLocation() != old.getLocation() or new.getOrient() != old.getOrient():
                changed.append(f"{name} moved")
        changed += [f"{name} added" for name in sorted(set(found) - set(before))]
        check(not changed, "unchanged since placement", f"{len(before)} cells in {arguments.start}, {len(changed)} "
              "differ in master, location or orientation " + " ".join(changed[:5]), lines)

    # Write the list, lower-left corners in um
    rows = ["instance\tmaster\tx_um\ty_um\torientation\tcluster"]
    for name, (cluster, kind, inst) in sorted(found.items(), key=lambda item: (item[1][0], item[0])):
        x, y = inst.getLocation()
        rows.append(f"{name}\t{inst.getMaster().getName()}\t{x / dbu:.3f}\t{y / dbu:.3f}\t{inst.getOrient()}\t{cluster}")
    Path(arguments.list).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.list).write_text("\n".join(rows) + "\n")
    say(f"list of {len(found)} cells written to {arguments.list}")

    lines.append("")
    lines.append(f"{len(failures)} failed: {' '.join(failures)}" if failures else "All spare-cell checks passed")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
        say(f"report written to {arguments.report}")
    print(text, end="", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
