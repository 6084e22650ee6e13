# Floorplan and scan check

import fnmatch
import os
import re
import sys

import odb

TOP_LAYER = {"mrr_resolver": "TopMetal1", "mrr_top": "TopMetal2"}
failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def number(settings, name):
    return float(settings[name][0])


def box_um(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def near(a, b, tolerance=0.01):
    return abs(a - b) <= tolerance


# Load the database and the settings
database_path, settings_path = sys.argv[1:3]
for path in (database_path, settings_path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path} does not exist")
settings = read_settings(settings_path)
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
design = block.getName()
die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
core_width = core[2] - core[0]
core_height = core[3] - core[1]
print(f"Checking {design} in {database_path} against {settings_path}")
print(f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core_width:.2f} x {core_height:.2f} um")

insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# Check utilization and outline
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                if not inst.getMaster().isFiller()) / dbu / dbu
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu / dbu
utilization = (cell_area + macro_area) / (core_width * core_height)
if "utilization" in settings:
    target = number(settings, "utilization")
    report(abs(utilization - target) <= 0.02, "utilization",
           f"{100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), target {100 * target:.0f} +- 2%")
else:
    print(f"Utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), no target")
ratio = (die[2] - die[0]) / (die[3] - die[1])
if "aspect_ratio" in settings:
    report(abs(ratio / number(settings, "aspect_ratio") - 1) <= 0.005, "outline",
           f"width over height {ratio:.4f}, target {number(settings, 'aspect_ratio')}")
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
report(not unplaced, "placed", f"{len(unplaced)} instances unplaced")

# Check that no cell sits on a macro or in a keep-out
keepouts = [box_um(inst.getBBox()) for inst in macros] + [box_um(blockage.getBBox()) for blockage in block.getBlockages()]
intruders = [inst.getName() for inst in cells if any(overlaps(box_um(inst.getBBox()), area) for area in keepouts)]
report(not intruders, "keep-outs clear", f"{len(intruders)} cells on {len(keepouts)} macros and keep-outs")


# Find the side of a macro that its signal pins sit on
def pin_side(inst):
    box = box_um(inst.getBBox())
    ys = [box_um(iterm.getBBox())[1] for iterm in inst.getITerms()
          if iterm.getSigType() not in ("POWER", "GROUND")]
    mean = sum(ys) / len(ys)
    return "south" if mean - box[1] < box[3] - mean else "north"


def blocked(region):
    for blockage in block.getBlockages():
        area = box_um(blockage.getBBox())
        if area[0] <= region[0] + 0.01 and area[1] <= region[1] + 0.01 and \
                area[2] >= region[2] - 0.01 and area[3] >= region[3] - 0.01:
            return True
    return False


# Check the resolver's macros against the floorplan
def check_resolver():
    halo = number(settings, "channel_halo")
    hist = sorted((inst for inst in macros if inst.getMaster().getName() == settings["hist_master"][0]),
                  key=lambda inst: inst.getBBox().xMin())
    lists = sorted((inst for inst in macros if inst.getMaster().getName() == settings["list_master"][0]),
                   key=lambda inst: inst.getBBox().yMin())
    report(len(hist) == 2 and len(lists) == 2, "macros", f"{len(hist)} histogram and {len(lists)} list SRAMs")
    if len(hist) != 2 or len(lists) != 2:
        return

    # Histogram SRAMs in the north band
    west, east = (box_um(inst.getBBox()) for inst in hist)
    sides = [pin_side(inst) for inst in hist]
    report(sides == ["south", "south"], "histogram pins", f"facing {', '.join(sides)}")
    report(near(west[3], core[3]) and near(east[3], core[3]) and near(west[0], core[0]) and near(east[2], core[2]),
           "histogram band", "flush with the north corners of the core")
    floor = (west[2] - west[0]) + (east[2] - east[0]) + 2 * halo
    report(core_width >= floor - 0.01, "band floor", f"core width {core_width:.2f} um, floor {floor:.2f} um")
    channel = [west[2], max(west[1], east[1]), east[0], core[3]]
    report(blocked([west[2], west[1], west[2] + halo, west[3]]) and blocked([east[0] - halo, east[1], east[0], east[3]]),
           "input channel keep-outs", f"{halo} um on both sides of a {channel[2] - channel[0]:.2f} um channel")

    # List SRAMs in the south-west, pin edges facing across the channel
    lower, upper = (box_um(inst.getBBox()) for inst in lists)
    sides = [pin_side(inst) for inst in lists]
    report(sides == ["north", "south"], "list pins", f"facing {', '.join(sides)}")
    report(near(lower[0], core[0]) and near(upper[0], core[0]) and near(lower[1], core[1]),
           "list SRAMs", "flush with the south-west corner of the core")
    gap = upper[1] - lower[3]
    report(gap >= number(settings, "list_channel") - 0.01, "list channel",
           f"{gap:.2f} um, at least {number(settings, 'list_channel')} um")
    report(blocked([lower[0], lower[3], lower[2], lower[3] + halo]) and blocked([upper[0], upper[1] - halo, upper[2], upper[1]]),
           "list channel keep-outs", f"{halo} um on both facing edges")

    # Registers of both SRAMs in the channel
    for inst in lists:
        registers = set()
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName().startswith("A_DOUT") and iterm.getNet():
                for load in iterm.getNet().getITerms():
                    if load.getMTerm().getName() == "D" and load.getInst().getMaster().isSequential():
                        registers.add(load.getInst())
        inside = [register for register in registers if lower[3] <= box_um(register.getBBox())[1] <= upper[1]]
        report(registers and len(inside) >= 0.9 * len(registers), "list SRAM registers",
               f"{inst.getName()}: {len(inside)} of {len(registers)} in the channel")

    # Pin sides
    edge = {}
    position = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = box_um(bterm.getBBox())
        name = bterm.getName()
        distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        edge[name] = min(distances, key=distances.get)
        position[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    wrong = []
    for name, side in edge.items():
        wanted = "north" if name.startswith("hist_") else "west" if name.startswith("west_") and not name.startswith("west_en") \
            else "east" if name.startswith("east_") and not name.startswith("east_en") else "south"
        if side != wanted:
            wrong.append(f"{name} on {side}")
    report(not wrong, "pin sides", f"{len(edge)} pins, {len(wrong)} misplaced {' '.join(wrong[:5])}")
    outside = [name for name in edge if name.startswith("hist_") and not channel[0] <= position[name][0] <= channel[2]]
    report(not outside, "histogram pins over the channel", f"{len(outside)} outside")
    unpaired = []
    for name in edge:
        for here, there in (("west_in_", "east_out_"), ("west_out_", "east_in_")):
            if name.startswith(here):
                partner = there + name[len(here):]
                if partner not in position or not near(position[name][1], position[partner][1]):
                    unpaired.append(name)
    report(not unpaired, "edge pin heights", f"{len(unpaired)} west pins without an east pin at the same height")


# Check the top's partitions, FIFOs, pins and taps against the floorplan
def check_top():
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == settings["partition_master"][0]),
                        key=lambda inst: inst.getName())
    fifos = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == settings["fifo_master"][0]}
    report(len(partitions) == 4 and len(fifos) == 2, "macros", f"{len(partitions)} partitions and {len(fifos)} FIFO SRAMs")
    if len(partitions) != 4 or len(fifos) != 2:
        return
    boxes = [box_um(inst.getBBox()) for inst in partitions]
    strip = number(settings, "port_strip")
    in_row = all(near(box[3], core[3] - strip) for box in boxes) and all(boxes[i][0] < boxes[i + 1][0] for i in range(3))
    report(in_row, "partition row", f"u_part0 to u_part3 west to east, {strip} um under the core's north edge")
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(3)]
    report(all(0 < width <= number(settings, "partition_channel") + 0.001 for width in channels), "channels",
           f"{' '.join(f'{width:.2f}' for width in channels)} um, at most {number(settings, 'partition_channel')} um")
    report(all(blocked([boxes[i][2], boxes[i][1], boxes[i + 1][0], boxes[i][3]]) for i in range(3)),
           "plain channels", "each channel is a keep-out")
    band = boxes[0][1] - core[1]
    fifo_height = list(fifos.values())[0].getMaster().getHeight() / dbu
    report(band >= fifo_height + number(settings, "pin_edge_halo"), "band", f"{band:.2f} um under the partitions")

    # FIFOs under the boundaries of their writers
    for side, left in (("west", 0), ("east", 2)):
        inst = next((inst for name, inst in fifos.items() if side in name), None)
        box = box_um(inst.getBBox())
        boundary = (boxes[left][2] + boxes[left + 1][0]) / 2
        report(abs((box[0] + box[2]) / 2 - boundary) <= 0.5 and near(box[1], core[1]) and pin_side(inst) == "north",
               f"{side} FIFO", f"centred {(box[0] + box[2]) / 2 - boundary:+.2f} um from the boundary of u_part{left} and "
               f"u_part{left + 1}, pins facing {pin_side(inst)}")

    # Histogram pins above the partition pins
    misplaced = []
    for quarter, inst in enumerate(partitions):
        origin = inst.getBBox().xMin()
        for mterm in inst.getMaster().getMTerms():
            name = mterm.getName()
            if not name.startswith("hist_"):
                continue
            bterm = block.findBTerm(f"hist{quarter}{name[4:]}")
            box = mterm.getBBox()
            x = (origin + (box.xMin() + box.xMax()) / 2) / dbu
            if bterm is None or not near(box_um(bterm.getBBox())[3], die[3]) or \
                    not near((bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2 / dbu, x):
                misplaced.append(f"hist{quarter}{name[4:]}")
    report(not misplaced, "histogram pins", f"{len(misplaced)} not straight above their partition pin")
    north = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             and not bterm.getName().startswith("hist") and not near(box_um(bterm.getBBox())[1], die[1])]
    report(not north, "south pins", f"{len(north)} other pins off the south edge")

    # Supply taps
    for net in ("VDD", "VSS"):
        bterm = block.findBTerm(net)
        pins = sorted((box_um(box) for bpin in (bterm.getBPins() if bterm else []) for box in bpin.getBoxes()),
                      key=lambda box: box[0])
        edges = ["north" if near(box[3], die[3]) else "south" if near(box[1], die[1]) else "inside" for box in pins]
        alternate = all(edges[i] != edges[i + 1] for i in range(len(edges) - 1)) and "inside" not in edges
        report(len(pins) == int(number(settings, "taps")) and alternate, f"{net} taps",
               f"{len(pins)} taps, {' '.join(edges)}")
        other = block.findNet("VSS" if net == "VDD" else "VDD")
        shapes = [box_um(sbox) for swire in other.getSWires() for sbox in swire.getWires()
                  if not sbox.isVia() and sbox.getTechLayer().getName() == settings["strap_layer"][0]]
        shorts = [pin for pin in pins if any(overlaps(pin, shape) for shape in shapes)]
        report(not shorts, f"{net} taps clear", f"{len(shorts)} taps touch {other.getName()}")


def clock_root(iterm):
    edge = "rise"
    net = iterm.getNet()
    while net:
        if net.getBTerms():
            return (net.getBTerms()[0].getName(), edge)
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if name.startswith("sg13g2_inv"):
            edge = "fall" if edge == "rise" else "rise"
        pin = "CLK" if "gcp" in name else "A"
        net = inst.findITerm(pin).getNet() if inst.findITerm(pin) else None
    return None


def through_buffers(net):
    while net and not net.getBTerms():
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
            return drivers[0] if drivers else None
        net = drivers[0].getInst().findITerm("A").getNet()
    return net.getBTerms()[0] if net else None


def loads_through_buffers(net):
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("sg13g2_buf"):
            found += loads_through_buffers(inst.findITerm("X").getNet())
        else:
            found.append(iterm)
    found += [("port", bterm.getName()) for bterm in net.getBTerms()]
    return found


def held_low(iterm):
    """Tell whether a pin's net is driven by a low tie cell alone."""
    net = iterm.getNet()
    if net is None or net.getBTerms():
        return False
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName() == "sg13g2_tielo"


def spare_register(inst, clocks):
    """Tell whether a register without scan is an unused spare: held in reset, clocked, its outputs open."""
    if not inst.getName().startswith("spare_"):
        return False
    pins = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")}
    if set(pins) != {"D", "CLK", "RESET_B", "Q", "Q_N"}:
        return False
    root = clock_root(pins["CLK"])
    outputs_open = all(pins[name].getNet() is None or (len(pins[name].getNet().getITerms()) == 1
                                                       and not pins[name].getNet().getBTerms())
                       for name in ("Q", "Q_N"))
    clocked = root is not None and root[0] in clocks
    return held_low(pins["D"]) and held_low(pins["RESET_B"]) and clocked and outputs_open


# Check the scan chains
def check_scan():
    scan_in, scan_out = settings["scan_in"][0], settings["scan_out"][0]
    chains = settings["scan_chains"][0::2]
    clocks = dict(zip(chains, settings["scan_chains"][1::2]))
    flops = {inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")}

    # Count the spare registers apart: each is held in reset with its outputs open, outside the chains on purpose
    plain = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_df")]
    spares = [inst for inst in plain if spare_register(inst, set(clocks.values()))]
    others = [inst.getName() for inst in plain if inst not in spares]
    listed = "".join(f" {name}" for name in others[:5])
    report(not others, "scan flops", f"{len(flops)} scan flops, {len(others)} without scan{listed}; "
           f"{len(spares)} spare registers outside the chains")
    enable = [inst.getName() for inst in flops
              if not isinstance(through_buffers(inst.findITerm("SCE").getNet()), odb.dbBTerm)
              or through_buffers(inst.findITerm("SCE").getNet()).getName() != settings["scan_enable"][0]]
    report(not enable, "scan enable", f"{len(enable)} flops not on {settings['scan_enable'][0]}")
    gates = [inst for inst in cells if "gcp" in inst.getMaster().getName()]
    test = [inst.getName() for inst in gates if inst.getMaster().getName() != "sg13g2_slgcp_1"
            or not isinstance(through_buffers(inst.findITerm("SCE").getNet()), odb.dbBTerm)
            or through_buffers(inst.findITerm("SCE").getNet()).getName() != settings["test_enable"][0]]
    report(not test, "clock gate test enable", f"{len(gates)} gates, {len(test)} not on {settings['test_enable'][0]}")

    seen = set()
    lengths = {}
    for chain in chains:
        bterm = block.findBTerm(f"{scan_in}[{chain}]")
        net = bterm.getNet() if bterm else None
        order = []
        end = None
        while net and end is None:
            steps = [load for load in loads_through_buffers(net)
                     if isinstance(load, tuple) and load[1] == f"{scan_out}[{chain}]"
                     or not isinstance(load, tuple) and load.getMTerm().getName() == "SCD"]
            if len(steps) != 1:
                break
            if isinstance(steps[0], tuple):
                end = steps[0][1]
                break
            inst = steps[0].getInst()
            if inst in seen:
                break
            seen.add(inst)
            order.append(inst)
            net = inst.findITerm("Q").getNet()
        report(end is not None and order, f"chain {chain}", f"{len(order)} flops from {scan_in}[{chain}]"
               + (f" to {end}" if end else ", broken"))
        lengths.setdefault(clocks[chain], []).append(len(order))
        if order:
            last = order[-1]
            source = through_buffers(last.findITerm("D").getNet())
            first_stage = any(fnmatch.fnmatch(last.getName(), pattern) for pattern in settings["sync_first_stage"])
            if isinstance(source, odb.dbITerm):
                other = source.getInst()
                if other.getMaster().getName().startswith("sg13g2_tie"):
                    first_stage = True
                elif other in flops and clock_root(other.findITerm("CLK")) != clock_root(last.findITerm("CLK")):
                    first_stage = True
            report(not first_stage, f"chain {chain} end", f"{last.getName()} is no synchronizer first stage")
    report(seen == flops, "chain coverage", f"{len(seen)} of {len(flops)} scan flops on a chain")
    for clock, sizes in lengths.items():
        report(min(sizes) > 0 and max(sizes) <= 1.02 * min(sizes) + 2, f"chain balance on {clock}",
               f"lengths {min(sizes)} to {max(sizes)}")


# Check the routing layers
def check_layers():
    wanted = TOP_LAYER[design]
    report(settings["max_routing_layer"][0] == wanted and settings["min_routing_layer"][0] == "Metal2",
           "routing layers", f"signals on {settings['min_routing_layer'][0]} to {settings['max_routing_layer'][0]}, "
           f"{design} routes up to {wanted}")
    top = db.getTech().findLayer(wanted).getRoutingLevel()
    high = []
    supply = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > top:
                    high.append(bterm.getName())
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply.add(layer.getName())
    report(not high, "pin layers", f"{len(high)} pins above {wanted}")
    report(supply == {settings["strap_layer"][0]}, "supply pins", f"on {' '.join(sorted(supply))}")


if design == "mrr_resolver":
    check_resolver()
else:
    check_top()
check_scan()
check_layers()

print(f"{len(failures)} failed: {' '.join(failures)}" if failures else "All floorplan and scan checks passed")
sys.exit(1 if failures else 0)
