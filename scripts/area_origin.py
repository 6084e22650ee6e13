# Cell area by origin

import argparse
import collections
import fnmatch
import json
import os
import re
import sys

import odb

LEVELS = ["mrr_resolver", "mrr_top"]
STAGES = ["floorplan", "pdn", "scan", "placed", "cts", "groute", "route", "eco_first", "eco_second", "eco", "final"]
STAGE_LOGS = {"floorplan": "floorplan", "pdn": "pdn", "scan": "scan", "placed": "place", "cts": "cts",
              "groute": "groute", "route": "route", "eco_first": "eco", "eco_second": "eco", "eco": "eco",
              "final": "final"}
STAGE_TITLES = {"placed": "placement", "cts": "clock tree", "groute": "global route", "route": "detailed route",
                "scan": "scan", "floorplan": "floorplan", "pdn": "power grid", "final": "finish"}
ECO_STAGES = {"eco_first", "eco_second", "eco"}

# Stage columns of the change tables, each summing the stages listed
CHANGE_COLUMNS = [("floorplan", ["floorplan", "pdn"]), ("scan", ["scan"]), ("placed", ["placed"]), ("cts", ["cts"]),
                  ("groute", ["groute"]), ("route", ["route"]), ("eco", ["eco_first", "eco_second", "eco"]),
                  ("finish", ["final"])]

# Rows in table order: group, part
GROUP_ORDER = ["synthesis", "scan", "clock gates", "ties", "spares", "floorplan", "placement repair",
               "timing repair", "clock tree", "hold repair", "antenna", "ECO", "other"]
FIXED_ROWS = [("scan", "scan twins"), ("clock gates", "sg13g2_*lgcp*"), ("ties", "sg13g2_tiehi, sg13g2_tielo"),
              ("spares", "spare_*")]
REASONS = ["fanout", "slew", "capacitance", "wire length"]

TIES = {"sg13g2_tiehi", "sg13g2_tielo"}
REPAIR_DESIGN = re.compile(r"^(place|wire|max_length|fanout|load_slew|max_cap)\d+$")
NAMED_REASONS = {"fanout": "fanout", "max_length": "wire length", "load_slew": "slew", "max_cap": "capacitance"}
NAME_RULES = [
    (r"^partition_driver_", ("floorplan", "partition drivers")),
    (r"^(input|output)\d+$", ("placement repair", "port buffers")),
    (r"^output_buffer_", ("placement repair", "macro output buffers")),
    (r"^rebuffer\d+$", ("timing repair", "rebuffered (rebuffer*)")),
    (r"^split\d+$", ("timing repair", "split loads (split*)")),
    (r"clone", ("timing repair", "cloned gates")),
    (r"^clkbuf_leaf_", ("clock tree", "leaf clusters (clkbuf_leaf_*)")),
    (r"^clkbuf_", ("clock tree", "tree buffers (clkbuf_*)")),
    (r"^delaybuf_", ("clock tree", "delay buffers (delaybuf_*)")),
    (r"^clkload", ("clock tree", "dummy loads (clkload*)")),
    (r"^clock_leaf_", ("clock tree", "far register leaves (clock_leaf_*)")),
    (r"^clock_", ("clock tree", "SRAM clock buffers (clock_*)")),
    (r"^hold\d+$", ("hold repair", "hold buffers (hold*)")),
    (r"^input_diode_", ("antenna", "input pin diodes (input_diode_*)")),
    (r"^antenna_diode_", ("antenna", "port and partition pin diodes (antenna_diode_*)")),
    (r"^ANTENNA_", ("antenna", "repair_antennas (ANTENNA_*)")),
]
NAME_RULES = [(re.compile(pattern), row) for pattern, row in NAME_RULES]

# Synthesis nets that reach more cells than this carry no unit from cell to cell
UNIT_NET_CELLS = 32


def title(text, underline):
    return f"{text}\n{underline * len(text)}\n"


def is_filler(master):
    return master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")


def is_clock_gate(master):
    return fnmatch.fnmatch(master, "sg13g2_*lgcp*")


def is_buffer(master):
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")


def plain(name):
    return name.replace("\\", "").replace(" ", "")


def unit_of(name):
    match = re.match(r"^([A-Za-z_]\w*)\.", name)
    return match.group(1) if match else None


def pattern_of(name):
    return re.sub(r"\d+", "#", name)


# Read the synthesized netlist
INSTANCE_LINE = re.compile(r"^  (\w+) (\\\S+|[\w$]+) +\($")
PIN_LINE = re.compile(r"^    \.(\w+)\((.*)\),?$")


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as file:
        for line in file:
            match = INSTANCE_LINE.match(line)
            if match:
                current = (match.group(1), [])
                cells[plain(match.group(2))] = current
                continue
            if current is None:
                continue
            match = PIN_LINE.match(line)
            if match:
                for token in match.group(2).strip().strip("{}").split(","):
                    token = token.strip()
                    if token and not re.match(r"^\d+'", token):
                        current[1].append(plain(token))
            elif line.startswith("  );"):
                current = None
    return cells


# Give each synthesized cell a unit by a breadth-first walk from the named cells and nets
def assign_units(cells, excluded):
    pins = collections.Counter()
    for _, nets in cells.values():
        for net in set(nets):
            pins[net] += 1
    net_cells = collections.defaultdict(list)
    cell_nets = {}
    for name, (_, nets) in cells.items():
        if name in excluded:
            continue
        carried = sorted({net for net in nets if pins[net] <= UNIT_NET_CELLS})
        cell_nets[name] = carried
        for net in carried:
            net_cells[net].append(name)

    cell_units = {}
    net_units = {}
    steps = collections.Counter()
    for name in cell_nets:
        if unit_of(name):
            cell_units[name] = unit_of(name)
            steps[0] += 1
    for net in net_cells:
        if unit_of(net):
            net_units[net] = unit_of(net)
    frontier = [("cell", name) for name in sorted(cell_units)] + [("net", net) for net in sorted(net_units)]
    depth = 0
    while frontier:
        depth += 1
        votes = collections.defaultdict(collections.Counter)
        for kind, key in frontier:
            if kind == "cell":
                for net in cell_nets[key]:
                    if net not in net_units:
                        votes[("net", net)][cell_units[key]] += 1
            else:
                for name in net_cells[key]:
                    if name not in cell_units:
                        votes[("cell", name)][net_units[key]] += 1
        frontier = []
        for node in sorted(votes):
            unit = min(votes[node].items(), key=lambda item: (-item[1], item[0]))[0]
            kind, key = node
            if kind == "cell":
                cell_units[key] = unit
                steps[(depth + 1) // 2] += 1
            else:
                net_units[key] = unit
            frontier.append(node)
    return cell_units, steps


# Read pin capacitances and load limits from Liberty
GROUP_LINE = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
ATTRIBUTE_LINE = re.compile(r"^\s*(capacitance|max_capacitance|default_max_capacitance)\s*:\s*([-0-9.eE+]+)")


def read_liberty(path, capacitances, limits):
    depth = 0
    stack = []
    default_limit = None
    with open(path) as file:
        for line in file:
            match = GROUP_LINE.match(line)
            if match:
                stack.append((match.group(1), match.group(2), depth))
            match = ATTRIBUTE_LINE.match(line)
            if match:
                key, value = match.group(1), float(match.group(2))
                if key == "default_max_capacitance" and not stack:
                    default_limit = value
                elif stack and stack[-1][0] in ("pin", "bus") and depth == stack[-1][2] + 1:
                    cell = next((name for kind, name, _ in reversed(stack) if kind == "cell"), None)
                    if cell:
                        target = capacitances if key == "capacitance" else limits
                        target[(cell, stack[-1][1])] = value
            depth += line.count("{") - line.count("}")
            while stack and depth <= stack[-1][2]:
                stack.pop()
    return default_limit


# Gather what repair_design judges a net by: pin loads, load limits, wire capacitance and the flow's limits
class Electrical:
    def __init__(self, level, build, checkout, masters):
        self.capacitances = {}
        self.limits = {}
        self.default_limit = None
        self.notes = []
        flow_home = os.environ.get("FLOW_HOME")
        libraries = []
        if flow_home:
            folder = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib")
            libraries.append(os.path.join(folder, "sg13g2_stdcell_slow_1p08V_125C.lib"))
            for master in sorted(masters):
                if master.startswith("RM_"):
                    libraries.append(os.path.join(folder, f"{master}_slow_1p08V_125C.lib"))
        for master in sorted(masters):
            abstract = os.path.join(build, master, "abstract", f"{master}_slow.lib")
            if os.path.isfile(abstract):
                libraries.append(abstract)
        for path in libraries:
            if os.path.isfile(path):
                default = read_liberty(path, self.capacitances, self.limits)
                if "stdcell" in path:
                    self.default_limit = default
            else:
                self.notes.append(f"no Liberty file {os.path.basename(path)}")
        if not flow_home:
            self.notes.append("FLOW_HOME is not set, so no Liberty was read")
        self.ready = bool(self.capacitances)

        # Read the wire capacitance and the constraints that repair_design works to
        self.wire_capacitance = 0.0
        rc_path = os.path.join(checkout, "flow", "layer_rc.tcl")
        if os.path.isfile(rc_path):
            text = open(rc_path).read()
            match = re.search(r"set_wire_rc -signal -corner slow .*-h_capacitance (\S+) .*-v_capacitance (\S+)", text)
            if match:
                self.wire_capacitance = (float(match.group(1)) + float(match.group(2))) / 2
        sdc = os.path.join(checkout, "constraints", f"{level}.func.sdc")
        text = open(sdc).read() if os.path.isfile(sdc) else ""
        match = re.search(r"set_max_fanout (\S+)", text)
        self.max_fanout = int(float(match.group(1))) if match else 8
        match = re.search(r"set_load (\S+) \[all_outputs\]", text)
        self.port_load = float(match.group(1)) if match else 0.0
        match = re.search(r"set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]", text)
        self.port_driver = (match.group(1), match.group(2)) if match else None
        self.pin_limits = [(pattern, float(value)) for value, pattern in
                           re.findall(r"set_max_capacitance (\S+) \[get_pins -hierarchical (\S+)\]", text)]
        settings = os.path.join(checkout, "flow", level, "settings.tcl")
        text = open(settings).read() if os.path.isfile(settings) else ""
        match = re.search(r"^set max_wire_length (\S+)", text, re.M)
        self.max_wire_length = float(match.group(1)) if match else None

    def capacitance(self, master, pin):
        key = (master, pin)
        if key not in self.capacitances:
            key = (master, re.sub(r"\[\d+\]$", "", pin))
        return self.capacitances.get(key, 0.0)

    def limit(self, master, pin, instance=None):
        if instance is not None:
            for pattern, value in self.pin_limits:
                if fnmatch.fnmatch(f"{instance}/{pin}", pattern):
                    return value
        value = self.limits.get((master, pin), self.limits.get((master, re.sub(r"\[\d+\]$", "", pin))))
        if value is not None and value > 1e-6:
            return value
        if master.startswith("sg13g2_"):
            return self.default_limit
        return None


# Read a database and list its standard cells
def read_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    cells = {}
    raw = {}
    macros = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] += 1
        elif not is_filler(master.getName()):
            cells[plain(inst.getName())] = master.getName()
            raw[plain(inst.getName())] = inst.getName()
    return database, block, cells, raw, macros


# Follow a new buffer back through the stage's other new buffers to the pin that drove the net before
# Timing-driven placement buffers (place*) come before the stage's other repairs, so a later repair's tree stops at
# one of them and is judged in the stage's own database, the only one that holds that net.
PLACEMENT_BUFFER = re.compile(r"^place\d+$")


def root_pin(inst, new_names):
    later = not PLACEMENT_BUFFER.match(plain(inst.getName()))
    seen = set()
    while inst.getName() not in seen:
        seen.add(inst.getName())
        input_pin = inst.findITerm("A")
        net = input_pin.getNet() if input_pin else None
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName(), "before")
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        name = plain(driver.getName())
        if later and PLACEMENT_BUFFER.match(name) and name in new_names:
            return (driver.getName(), drivers[0].getMTerm().getName(), "current")
        if name in new_names and is_buffer(driver.getMaster().getName()):
            inst = driver
            continue
        return (driver.getName(), drivers[0].getMTerm().getName(), "before")
    return None


def center(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Give the total and the longest driver-to-load path of a rectilinear spanning tree from the driver
# Nets above the size limit get the half perimeter of their pin box for both.
def spanning_tree(points, size_limit=64):
    if len(points) < 2:
        return 0, 0
    if len(points) > size_limit:
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
        return half_perimeter, half_perimeter
    inside = [False] * len(points)
    distance = [float("inf")] * len(points)
    parent = [-1] * len(points)
    path = [0] * len(points)
    distance[0] = 0
    total = 0
    for _ in points:
        nearest = min((index for index in range(len(points)) if not inside[index]), key=lambda index: distance[index])
        inside[nearest] = True
        total += distance[nearest]
        if parent[nearest] >= 0:
            path[nearest] = path[parent[nearest]] + distance[nearest]
        for index, (x, y) in enumerate(points):
            if not inside[index]:
                step = abs(x - points[nearest][0]) + abs(y - points[nearest][1])
                if step < distance[index]:
                    distance[index] = step
                    parent[index] = nearest
    return total, max(path)


# Give the length of a net's global route from its guides
def routed_length(net):
    length = 0
    for guide in net.getGuides():
        box = guide.getBox()
        length += max(box.dx(), box.dy()) - min(box.dx(), box.dy())
    return length


# List the loads of a net, looking through the buffers that expand accepts
def net_loads(net, expand):
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        output = inst.findITerm("X")
        if expand(inst) and output is not None and output.getNet() is not None:
            loads += net_loads(output.getNet(), expand)
        else:
            loads.append(iterm)
    loads += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return loads


# Judge a root net as it stood before its repair
# A root from the stage before is judged on that database's net. A root in the stage's own database is judged on
# its driver and the loads at the leaves of the repaired tree below it. routed is the length in um of the repaired
# tree's global routes, where the stage has them. Returns the reason and every limit that the net breaks.
def judge(block, root, electrical, new_names, routed=None, length_limit=True):
    if root[0] == "port":
        bterm = block.findBTerm(root[1])
        net = bterm.getNet() if bterm else None
        driver = center(bterm.getBBox()) if bterm else None
        limit = electrical.limit(*electrical.port_driver) if electrical.port_driver else None
    else:
        inst = block.findInst(root[0])
        iterm = inst.findITerm(root[1]) if inst else None
        net = iterm.getNet() if iterm else None
        driver = center(iterm.getBBox()) if iterm else None
        limit = electrical.limit(inst.getMaster().getName(), root[1], inst.getName()) if inst else None
    if net is None:
        return None, set()
    if root[2] == "current":
        def expand(inst):
            name = plain(inst.getName())
            return name in new_names and not PLACEMENT_BUFFER.match(name) and is_buffer(inst.getMaster().getName())
    else:
        def expand(inst):
            return False
    points = [driver]
    load = 0.0
    loads = net_loads(net, expand)
    for pin in loads:
        points.append(center(pin.getBBox()))
        if isinstance(pin, odb.dbBTerm):
            load += electrical.port_load
        else:
            load += electrical.capacitance(pin.getInst().getMaster().getName(), pin.getMTerm().getName())
    total, longest = spanning_tree(points)
    total /= block.getDbUnitsPerMicron()
    longest /= block.getDbUnitsPerMicron()
    if routed is not None:
        total = longest = routed
    load += electrical.wire_capacitance * total
    broken = set()
    if len(loads) > electrical.max_fanout:
        broken.add("fanout")
    if length_limit and electrical.max_wire_length is not None and longest > electrical.max_wire_length:
        broken.add("wire length")
    if electrical.ready and limit is not None and load > limit:
        broken.add("capacitance")
    reason = next((reason for reason in ("fanout", "wire length", "capacitance") if reason in broken), "slew")
    return reason, broken


# Read the figures that a stage's log gives
def read_log(path):
    figures = collections.Counter()
    if not os.path.isfile(path):
        return None
    patterns = [
        (r"RSZ-0026\] Removed (\d+) buffers", "synthesis buffers removed"),
        (r"RSZ-0042\] Inserted (\d+) tie", "ties inserted"),
        (r"RSZ-0027\] Inserted (\d+) \S+ input buffers", "input buffers"),
        (r"RSZ-0028\] Inserted (\d+) \S+ output buffers", "output buffers"),
        (r"RSZ-0034\] Found (\d+) slew violations", "slew"),
        (r"RSZ-0035\] Found (\d+) fanout violations", "fanout"),
        (r"RSZ-0036\] Found (\d+) capacitance violations", "capacitance"),
        (r"RSZ-0037\] Found (\d+) long wires", "wire length"),
        (r"RSZ-0038\] Inserted (\d+) buffers in \d+ nets", "repair buffers"),
        (r"RSZ-0038\] Inserted \d+ buffers in (\d+) nets", "repaired nets"),
        (r"RSZ-0039\] Resized (\d+) instances", "resized"),
        (r"RSZ-0051\] Resized (\d+) instances", "resized"),
        (r"RSZ-0040\] Inserted (\d+) buffers", "timing buffers"),
        (r"RSZ-0032\] Inserted (\d+) hold buffers", "hold buffers"),
        (r"RSZ-0059\] Removed (\d+) buffers", "removed buffers"),
        (r"CTS-0018\]\s+Created (\d+) clock buffers", "clock buffers"),
        (r"CTS-0036\]\s+inserted (\d+) delay buffers", "delay buffers"),
        (r"^Macro outputs buffered: (\d+)", "macro output buffers"),
        (r"^Clock leaf buffers: (\d+)", "clock leaf buffers"),
        (r"^SRAM clock buffers: (\d+)", "SRAM clock buffers"),
        (r"^Input diodes: (\d+)", "input diodes"),
        (r"^Antenna diodes: (\d+) at input ports, (\d+) at partition pins", "antenna diodes"),
        (r"^Fixed partition drivers: (\d+)", "partition drivers"),
        (r"^Scan flops: (\d+)", "scan flops"),
        (r"^Clock gates on \S+: (\d+)", "clock gates"),
        (r"^Tie cells shared: \d+ before, \d+ after, (\d+) removed", "ties removed"),
        (r"^Spare clusters: (\d+) placed", "spare clusters"),
        (r"^ECO cells: (\d+) added", "ECO added"),
        (r"^ECO cells: \d+ added, (\d+) resized", "ECO resized"),
    ]
    patterns = [(re.compile(pattern), key) for pattern, key in patterns]
    kept = None
    with open(path, errors="replace") as file:
        for line in file:
            for pattern, key in patterns:
                match = pattern.search(line)
                if match:
                    figures[key] += sum(int(group) for group in match.groups())
            # The buffering table of timing-driven placement ends on the buffers that it kept
            match = re.match(r"^\s+final \|\s+[-+]?[0-9.]+% \|\s+(\d+) \|\s+(\d+) \|\s+\d+\s*$", line)
            if match:
                kept = int(match.group(2))
    if kept is not None:
        figures["placement buffers kept"] = kept
    return figures


# Track one level's cells from synthesis to the last stage read
class Level:
    def __init__(self, build, level, through, checkout):
        self.build = build
        self.level = level
        self.folder = os.path.join(build, level)
        self.stages = STAGES[:STAGES.index(through) + 1]
        self.checkout = checkout
        self.failures = []
        self.warnings = []
        self.checks = []
        self.comparisons = []
        self.tallies = {}
        self.totals = {}
        self.macros = collections.Counter()
        self.events = collections.defaultdict(collections.Counter)
        self.other_names = collections.Counter()
        self.eco_names = collections.Counter()
        self.reason_nets = collections.defaultdict(lambda: collections.defaultdict(set))
        self.unresolved = collections.Counter()
        self.resize_sizes = collections.defaultdict(collections.Counter)
        self.resized_rows = collections.defaultdict(collections.Counter)
        self.broken_nets = collections.defaultdict(lambda: collections.defaultdict(set))
        self.routed_stages = set()

    def progress(self, text):
        print(f"{self.level}: {text}", flush=True)

    def warn(self, text):
        self.warnings.append(text)
        print(f"{self.level}: note: {text}", flush=True)

    def check(self, name, ok, detail):
        self.checks.append((name, ok, detail))
        print(f"{self.level}: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failures.append(name)

    # Classify a cell by the stage and name it first appeared with
    def origin_row(self, name, stage, master, unit):
        if name.startswith("spare_"):
            return ("spares", "spare_*")
        if master in TIES:
            return ("ties", "sg13g2_tiehi, sg13g2_tielo")
        if is_clock_gate(master):
            return ("clock gates", "sg13g2_*lgcp*")
        if stage in ECO_STAGES:
            if name.startswith("hold") or master.startswith("sg13g2_dlygate"):
                part = "hold buffers"
            elif name.startswith("ANTENNA") or master == "sg13g2_antennanp":
                part = "antenna diodes"
            else:
                part = "buffers and other cells (named below)"
                self.eco_names[pattern_of(name)] += 1
            return ("ECO", part)
        if stage == "synth":
            return ("synthesis", unit or "no unit reached")
        if REPAIR_DESIGN.match(name):
            return None
        for pattern, row in NAME_RULES:
            if pattern.search(name):
                return row
        if master.startswith("sg13g2_dlygate"):
            return ("hold repair", "hold buffers (hold*)")
        self.other_names[f"{pattern_of(name)} ({stage}, {master})"] += 1
        return ("other", "other")

    def resize_row(self, stage, row, old, new):
        if row[0] in ("clock gates", "ties", "spares"):
            return row
        if stage in ECO_STAGES:
            return ("ECO", "resized")
        if stage == "scan" and "sdf" in new and "sdf" not in old:
            return ("scan", "scan twins")
        return ("timing repair", f"resized at {STAGE_TITLES.get(stage, stage)}")

    def run(self):
        # Check that every input is there
        paths = [os.path.join(self.folder, f"{stage}.odb") for stage in self.stages]
        synth_path = os.path.join(self.folder, "synth.v")
        for path in [synth_path] + paths:
            if not os.path.isfile(path):
                self.check("inputs", False, f"{path} does not exist")
                return
        # Warn of a database older than the stage before it, which a rebuild in progress can leave
        times = [os.path.getmtime(path) for path in paths]
        for earlier, later, stage in zip(times, times[1:], self.stages[1:]):
            if later < earlier:
                self.warn(f"{stage}.odb is older than the stage before it, so it may come from another run")

        # Give every synthesized cell its unit
        self.progress("reading synth.v")
        netlist = read_netlist(synth_path)
        first_database, first_block, first_cells, first_raw, first_macros = read_database(paths[0])
        library = {}

        def area(master):
            if master not in library:
                found = first_database.findMaster(master)
                library[master] = found.getWidth() * found.getHeight() if found else None
            return library[master]

        self.area = area
        self.dbu = first_block.getDbUnitsPerMicron()
        synth_cells = {}
        synth_macros = collections.Counter()
        for name, (master, _) in netlist.items():
            if area(master) is None or first_database.findMaster(master).isBlock():
                synth_macros[master] += 1
            elif not is_filler(master):
                synth_cells[name] = master
        unknown = sorted({master for master, _ in netlist.values() if area(master) is None})
        if unknown:
            self.warn(f"synth.v instantiates masters that the library lacks: {', '.join(unknown)}")
        excluded = {name for name, (master, _) in netlist.items()
                    if name not in synth_cells or master in TIES or is_clock_gate(master)}
        self.units, self.unit_steps = assign_units(netlist, excluded)
        self.progress(f"{len(synth_cells)} standard cells in synth.v, {len(self.units)} given a unit")

        electrical = Electrical(self.level, self.build, self.checkout, set(synth_macros))
        self.electrical = electrical

        # Walk the stages, tracking each cell from the stage it appears in
        life = {}
        for name, master in synth_cells.items():
            row = self.origin_row(name, "synth", master, self.units.get(name))
            life[name] = {"stage": "synth", "master": master, "base": master, "row": row, "resizes": []}
        self.snapshots = {"synth": synth_cells}
        self.record("synth", synth_cells, life)
        previous_cells = synth_cells
        previous_database = None
        previous_block = None
        for stage, path in zip(self.stages, paths):
            if stage == self.stages[0]:
                database, block, cells, raw, macros = first_database, first_block, first_cells, first_raw, first_macros
            else:
                database, block, cells, raw, macros = read_database(path)
            self.macros = macros
            new_names = [name for name in cells if name not in previous_cells]
            removed = [name for name in previous_cells if name not in cells]
            for name in removed:
                self.events[stage]["removed"] += 1
                if life[name]["stage"] == "synth" and is_buffer(life[name]["base"]):
                    self.events[stage]["synthesis buffers removed"] += 1
                if life[name]["base"] in TIES:
                    self.events[stage]["ties removed"] += 1
                del life[name]

            # Give each new repair_design buffer its reason
            new_set = set(new_names)
            reasons = {}
            judged = {}
            trees = collections.defaultdict(set)
            named = {}
            for name in new_names:
                match = REPAIR_DESIGN.match(name)
                if not match or stage in ECO_STAGES:
                    continue
                kind = match.group(1)
                inst = block.findInst(raw[name])
                root = root_pin(inst, new_set)
                for pin in ("A", "X"):
                    net = inst.findITerm(pin).getNet()
                    if net is not None:
                        trees[root].add(net.getName())
                named[name] = (kind, root)
            for name, (kind, root) in sorted(named.items()):
                # Timing-driven placement repairs without a wire length limit (its calls report no long wires)
                tree = trees[root]
                if kind == "place" and root:
                    root = root + ("placement",)
                if root not in judged:
                    routed = sum(routed_length(block.findNet(net)) for net in tree) / self.dbu
                    judged[root] = (None, set())
                    if root and previous_block:
                        judged[root] = judge(block if root[2] == "current" else previous_block, root, electrical,
                                             new_set, routed or None, length_limit=len(root) == 3)
                    if routed:
                        self.routed_stages.add(stage)
                reason, broken = judged[root]
                if kind in NAMED_REASONS:
                    reason = NAMED_REASONS[kind]
                    broken = broken | {reason}
                elif reason is None:
                    self.unresolved[stage] += 1
                    reason = "slew"
                reasons[name] = reason
                self.reason_nets[stage][reason].add(root)
                for limit in broken:
                    self.broken_nets[stage][limit].add(root)

            for name in new_names:
                master = cells[name]
                if name in reasons:
                    row = ("placement repair", f"repair_design, {reasons[name]}")
                else:
                    row = self.origin_row(name, stage, master, None)
                life[name] = {"stage": stage, "master": master, "base": master, "row": row, "resizes": []}
                self.events[stage][row] += 1
                if master in TIES:
                    self.events[stage]["ties added"] += 1
            for name, master in cells.items():
                entry = life[name]
                if entry["master"] != master:
                    delta = area(master) - area(entry["master"])
                    row = self.resize_row(stage, entry["row"], entry["master"], master)
                    entry["resizes"].append((row, delta))
                    self.events[stage]["resized"] += 1
                    self.resized_rows[stage][row] += 1
                    direction = "up" if delta > 0 else "down" if delta < 0 else "same area"
                    self.resize_sizes[row][direction] += 1
                    entry["master"] = master
            self.snapshots[stage] = cells
            self.record(stage, cells, life)
            self.progress(f"{stage}.odb: {len(cells)} cells, {len(new_names)} new, {len(removed)} removed, "
                          f"{self.events[stage]['resized']} resized")
            if previous_database is not None and previous_database is not first_database:
                odb.dbDatabase.destroy(previous_database)
            previous_database, previous_block, previous_cells = database, block, cells
        if previous_database is not first_database:
            odb.dbDatabase.destroy(previous_database)
        odb.dbDatabase.destroy(first_database)
        self.compare_logs()
        self.check_totals()

    # Sum the live cells of a stage by row
    def record(self, stage, cells, life):
        tally = collections.defaultdict(lambda: [0, 0])
        for name in cells:
            entry = life[name]
            tally[entry["row"]][0] += 1
            tally[entry["row"]][1] += self.area(entry["base"])
            for row, delta in entry["resizes"]:
                tally[row][1] += delta
        self.tallies[stage] = dict(tally)
        self.totals[stage] = (len(cells), sum(self.area(master) for master in cells.values()))

    # Hold the log's figures against the classification
    def compare_logs(self):
        logs = {}
        for stage in self.stages:
            log = STAGE_LOGS[stage]
            if log not in logs:
                logs[log] = read_log(os.path.join(self.folder, "logs", f"{log}.log"))

        def count(stages, predicate):
            return sum(value for stage in stages for key, value in self.events[stage].items()
                       if isinstance(key, tuple) and len(key) == 2 and predicate(key))

        def compare(log, figure, label, ours):
            figures = logs.get(log)
            if figures is None or figure not in figures:
                return
            self.comparisons.append((log, label, figures[figure], ours))

        eco = [stage for stage in self.stages if stage in ECO_STAGES]
        compare("floorplan", "synthesis buffers removed", "synthesis buffers removed",
                self.events["floorplan"]["synthesis buffers removed"])
        compare("floorplan", "ties inserted", "tie cells inserted", self.events["floorplan"]["ties added"])
        compare("floorplan", "partition drivers", "partition drivers",
                count(["floorplan"], lambda row: row == ("floorplan", "partition drivers")))
        compare("scan", "scan flops", "flops swapped for scan twins",
                self.resized_rows["scan"][("scan", "scan twins")])
        compare("scan", "clock gates", "clock gates", self.tallies["scan"].get(("clock gates", "sg13g2_*lgcp*"),
                                                                            [0])[0])
        if "placed" in self.stages:
            compare("place", "ties removed", "tie cells removed by sharing", self.events["placed"]["ties removed"])
            clusters = {re.match(r"^(spare_(?:a\d+)?x\d+y\d+)", name).group(1)
                        for name in self.snapshots["placed"] if re.match(r"^spare_(?:a\d+)?x\d+y\d+", name)}
            compare("place", "spare clusters", "spare clusters", len(clusters))
            added = [name for name in self.snapshots["placed"] if name not in self.snapshots["scan"]]
            compare("place", "input buffers", "input port buffers (input*)",
                    sum(1 for name in added if re.match(r"^input\d+$", name)))
            compare("place", "output buffers", "output port buffers (output*)",
                    sum(1 for name in added if re.match(r"^output\d+$", name)))
            compare("place", "macro output buffers", "macro output buffers",
                    count(["placed"], lambda row: row == ("placement repair", "macro output buffers")))
            compare("place", "placement buffers kept", "buffers kept by timing-driven placement (place*)",
                    sum(1 for name in added if re.match(r"^place\d+$", name)))
        for log, stages in (("place", ["placed"]), ("groute", ["groute"])):
            if stages[0] not in self.stages:
                continue
            repair = count(stages, lambda row: row[1].startswith("repair_design"))
            compare(log, "repair buffers", "repair_design buffers inserted, against those in the database", repair)
            nets = set()
            for reason in REASONS:
                nets |= self.reason_nets[stages[0]][reason]
            compare(log, "repaired nets", "nets repaired by repair_design, against root nets", len(nets))
            for reason in REASONS[:1] + REASONS[2:]:
                compare(log, reason, f"nets over the {reason} limit, against root nets over it",
                        len(self.broken_nets[stages[0]][reason]))
            compare(log, "slew", "nets with a slew violation, against root nets over no other limit",
                    len(self.reason_nets[stages[0]]["slew"]))
        for log, stage in (("place", "placed"), ("cts", "cts"), ("groute", "groute")):
            if stage not in self.stages:
                continue
            compare(log, "resized", "cells resized (RSZ-0039, RSZ-0051), against master changes",
                    self.events[stage]["resized"])
            compare(log, "removed buffers", "buffers removed by timing repair", self.events[stage]["removed"])
            compare(log, "timing buffers", "buffers inserted by timing repair",
                    count([stage], lambda row: row[0] == "timing repair"))
            compare(log, "hold buffers", "hold buffers", count([stage], lambda row: row[0] == "hold repair"))
        if "cts" in self.stages:
            compare("cts", "clock buffers", "clock tree buffers (clkbuf_*)",
                    count(["cts"], lambda row: row[0] == "clock tree" and "clkbuf_" in row[1]))
            compare("cts", "delay buffers", "delay buffers (delaybuf_*)",
                    count(["cts"], lambda row: row[1].startswith("delay buffers")))
            compare("cts", "clock leaf buffers", "far register leaves (clock_leaf_*)",
                    count(["cts"], lambda row: row[1].startswith("far register")))
            compare("cts", "SRAM clock buffers", "SRAM clock buffers (clock_*)",
                    count(["cts"], lambda row: row[1].startswith("SRAM clock")))
        if "groute" in self.stages:
            compare("groute", "input diodes", "input pin diodes",
                    count(["groute"], lambda row: row[1].startswith("input pin diodes")))
            compare("groute", "antenna diodes", "port and partition pin diodes",
                    count(["groute"], lambda row: row[1].startswith("port and partition")))
        if eco:
            compare("eco", "ECO added", "cells added by the ECO rounds", count(eco, lambda row: row[0] == "ECO"))
            compare("eco", "ECO resized", "cells resized by the ECO rounds",
                    sum(self.events[stage]["resized"] for stage in eco))
        order = list(dict.fromkeys(STAGE_LOGS.values()))
        self.comparisons.sort(key=lambda comparison: order.index(comparison[0]))
        missing = [log for log, figures in logs.items() if figures is None]
        if missing:
            self.warn(f"no log for {', '.join(missing)}, so its figures are not compared")

    # Check that the rows add up to the level's totals
    def check_totals(self):
        last = self.stages[-1]
        for stage in ["placed", last] if "placed" in self.stages else [last]:
            cells = sum(value[0] for value in self.tallies[stage].values())
            area = sum(value[1] for value in self.tallies[stage].values())
            total_cells, total_area = self.totals[stage]
            self.check(f"{stage} total", (cells, area) == (total_cells, total_area),
                       f"rows {cells:,} cells, {self.um2(area)} um2; {stage}.odb {total_cells:,} cells, "
                       f"{self.um2(total_area)} um2")

        # Check the change columns against the databases
        previous = "synth"
        for column, stages in self.change_columns():
            stage = stages[-1]
            rows = self.change(column)
            cells = sum(value[0] for value in rows.values())
            area = sum(value[1] for value in rows.values())
            expected = (self.totals[stage][0] - self.totals[previous][0],
                        self.totals[stage][1] - self.totals[previous][1])
            if (cells, area) != expected:
                self.check(f"{column} change", False, f"rows {cells:+,} cells, {self.um2(area, True)} um2; "
                           f"databases {expected[0]:+,} cells, {self.um2(expected[1], True)} um2")
            previous = stage
        self.check("stage changes", not any(name.endswith(" change") for name in self.failures),
                   "every stage column adds up to the change between its databases")

        # Check against the sign-off run's figures
        report = os.path.join(self.build, "signoff", self.level, "report.json")
        if last != "final":
            self.warn(f"the tables stop at {last}, so the sign-off figures are not compared")
        elif os.path.isfile(report):
            figures = json.load(open(report)).get("figures", {})
            cells, area = self.totals["final"]
            if "placed_cells" in figures:
                self.check("sign-off placed_cells", figures["placed_cells"] == cells,
                           f"report.json {figures['placed_cells']:,}, final.odb {cells:,}")
            else:
                self.check("sign-off placed_cells", False, "report.json has no placed_cells")
            if "cell_area_um2" in figures:
                self.check("sign-off cell_area_um2", abs(figures["cell_area_um2"] - area / self.dbu ** 2) < 0.01,
                           f"report.json {figures['cell_area_um2']:,.2f} um2, final.odb {self.um2(area)} um2")
            else:
                self.check("sign-off cell_area_um2", False, "report.json has no cell_area_um2")
            if "synth_cells" in figures:
                self.check("sign-off synth_cells", figures["synth_cells"] == self.totals["synth"][0],
                           f"report.json {figures['synth_cells']:,}, synth.v {self.totals['synth'][0]:,}")
        else:
            self.warn("no sign-off report.json, so its figures are not compared")

    def change_columns(self):
        columns = []
        for column, stages in CHANGE_COLUMNS:
            present = [stage for stage in stages if stage in self.stages]
            if present:
                columns.append((column, present))
        return columns

    def change(self, column):
        stages = dict(self.change_columns())[column]
        index = self.stages.index(stages[0])
        before = self.tallies["synth" if index == 0 else self.stages[index - 1]]
        after = self.tallies[stages[-1]]
        rows = {}
        for row in set(before) | set(after):
            old = before.get(row, [0, 0])
            new = after.get(row, [0, 0])
            rows[row] = (new[0] - old[0], new[1] - old[1])
        return rows

    def um2(self, area, signed=False):
        value = area / self.dbu ** 2
        return f"{value:+,.2f}" if signed else f"{value:,.2f}"

    # Order the rows of the tables
    def rows(self):
        seen = set(FIXED_ROWS)
        for tally in self.tallies.values():
            seen |= set(tally)
        for group in GROUP_ORDER:
            members = sorted(row for row in seen if row[0] == group)
            if group == "synthesis":
                members.sort(key=lambda row: (row[1] == "no unit reached", row[1]))
            elif group == "placement repair":
                order = ["port buffers", "macro output buffers"] + [f"repair_design, {reason}" for reason in REASONS]
                members.sort(key=lambda row: order.index(row[1]) if row[1] in order else len(order))
            elif group == "timing repair":
                stages = [f"resized at {STAGE_TITLES.get(stage, stage)}" for stage in STAGES]
                members.sort(key=lambda row: (row[1].startswith("resized"),
                                              stages.index(row[1]) if row[1] in stages else 0, row[1]))
            for row in members:
                yield row


def table(header, lines, aligns):
    widths = [max(len(str(line[index])) for line in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule]
    text.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    text.append(rule)
    for line in lines:
        cells = []
        for cell, width, align in zip(line, widths, aligns):
            cells.append(str(cell).rjust(width) if align == "r" else str(cell).ljust(width))
        text.append("  ".join(cells).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


# Write one level's tables and notes
def write_level(level):
    last = level.stages[-1]
    rows = list(level.rows())
    show = [row for row in rows if row in FIXED_ROWS or any(
        level.tallies[stage].get(row, [0, 0]) != [0, 0] for stage in level.tallies) or any(
        level.change(column).get(row, (0, 0)) != (0, 0) for column, _ in level.change_columns())]
    names = {"mrr_resolver": "Partition mrr_resolver", "mrr_top": "Top mrr_top"}
    out = [title(f"{names.get(level.level, level.level)}: cells and area by origin", "=")]
    macros = ", ".join(f"{count} {master}" for master, count in sorted(level.macros.items()))
    out.append(f"{level.label}, databases synth.v to {last}.odb. Area is standard-cell area in um2 "
               f"from the LEF sizes of the masters; fillers (sg13g2_fill*, sg13g2_decap*) are not counted, and "
               f"neither are the macros ({macros or 'none'}).\n")

    # Cells and area at placement and at the last stage
    main = "placed" if "placed" in level.stages else None
    header = ["Origin", "Part"]
    states = ([main] if main else []) + [last]
    for stage in states:
        header += [f"{stage} cells", f"{stage} um2"]
    lines = []
    for row in show:
        group, part = row
        line = [group, part]
        for stage in states:
            cells, area = level.tallies[stage].get(row, [0, 0])
            line += [f"{cells:,}", level.um2(area)]
        lines.append(line)
    line = ["total", ""]
    for stage in states:
        cells, area = level.totals[stage]
        line += [f"{cells:,}", level.um2(area)]
    lines.append(line)
    out.append(title("Cells and area", "-"))
    out.append(table(header, lines, "ll" + "r" * (len(header) - 2)))

    # Changes by stage
    columns = level.change_columns()
    for kind, index in (("Cells", 0), ("Area (um2)", 1)):
        header = ["Origin", "Part", "synth"] + [column for column, _ in columns] + [last]
        lines = []
        for row in show:
            group, part = row
            start = level.tallies["synth"].get(row, [0, 0])[index]
            line = [group, part, f"{start:,}" if index == 0 else level.um2(start)]
            for column, _ in columns:
                value = level.change(column).get(row, (0, 0))[index]
                line.append("" if value == 0 else f"{value:+,}" if index == 0 else level.um2(value, True))
            end = level.tallies[last].get(row, [0, 0])[index]
            line.append(f"{end:,}" if index == 0 else level.um2(end))
            lines.append(line)
        line = ["total", "", f"{level.totals['synth'][index]:,}" if index == 0 else level.um2(level.totals["synth"][1])]
        previous = "synth"
        for column, stages in columns:
            value = level.totals[stages[-1]][index] - level.totals[previous][index]
            line.append(f"{value:+,}" if index == 0 else level.um2(value, True))
            previous = stages[-1]
        line.append(f"{level.totals[last][index]:,}" if index == 0 else level.um2(level.totals[last][1]))
        lines.append(line)
        out.append(title(f"{kind} by stage", "-"))
        out.append("The first column is synth.v, the last one the database named, and each column between them is "
                   "the change that its stage made (eco: the three rounds together).\n")
        out.append(table(header, lines, "ll" + "r" * (len(header) - 2)))

    out.append(title("How the origins are found", "-"))
    out.extend(notes(level))
    out.append(title("Log figures against the databases", "-"))
    if level.comparisons:
        lines = []
        for log, label, figure, ours in level.comparisons:
            lines.append([f"{log}.log", label, f"{figure:,}", f"{ours:,}",
                          "same" if figure == ours else f"{ours - figure:+,}"])
        out.append(table(["Log", "Figure", "Log", "Databases", "Difference"], lines, "llrrr"))
        out.append(comparison_notes(level))
    else:
        out.append("No log figures were found.\n")
    out.append(title("Checks", "-"))
    for name, ok, detail in level.checks:
        out.append(f"- {'PASS' if ok else 'FAIL'} {name}: {detail}")
    for warning in level.warnings:
        out.append(f"- Note: {warning}")
    out.append("")
    return "\n".join(out) + "\n"


def notes(level):
    text = []
    steps = level.unit_steps
    named = steps.get(0, 0)
    reached = sum(steps.values())
    furthest = max(steps) if steps else 0
    near = sum(count for step, count in steps.items() if 0 < step <= 2)
    text.append(
        "- Origin. A cell's origin is the stage since which its name has been present in every database without a "
        "break, and its row is set by its name and master there. Rows are taken in this order: ``spare_*`` is a "
        "spare; a master sg13g2_tiehi or sg13g2_tielo is a tie and sg13g2_*lgcp* a clock gate, whatever the "
        "stage; a cell that appears in an ECO round is ECO; a cell of synth.v is synthesis; otherwise the name "
        "prefix decides, as the row labels show. A cell that drops out shows as a negative entry in the stage "
        "that removed it.\n")
    text.append(
        f"- Units. Synthesis flattens the hierarchy, so only registers and some nets keep the RTL's instance "
        f"names. The {named:,} cells named ``u_<unit>.*`` and every net named so are seeds, and a breadth-first "
        f"walk over synth.v's cells and nets takes the unit to the cells that are still unnamed, one step (net "
        f"and cell) at a time, all seeds together. A cell reached by several units in the same step takes the "
        f"unit that reaches it over the most nets, and on a tie the first unit by name. Ties, clock gates and "
        f"macros neither take a unit nor pass one on, and neither does a net that reaches more than "
        f"{UNIT_NET_CELLS} cells (clocks, resets, scan and BIST data). {reached:,} cells got a unit, {near:,} of "
        f"them within two steps, the furthest after {furthest} steps; a cell that no walk reaches is 'no unit "
        f"reached'. Synthesis buffers that remove_buffers takes out at the floorplan stage show as negative entries of "
        f"their unit.\n")
    electrical = level.electrical
    routed = ", ".join(sorted(level.routed_stages))
    text.append(
        f"- Repair reasons. A buffer named ``fanout*``, ``max_length*``, ``load_slew*`` or ``max_cap*`` takes "
        f"the reason in its name. A buffer named ``place*`` (timing-driven global placement) or ``wire*`` is "
        f"traced back through the other buffers new in its stage, port buffers included, to the pin that drove "
        f"its net before, and that net is judged in the stage before's database: more than "
        f"{electrical.max_fanout} loads is fanout; a driver-to-load path over max_wire_length "
        f"({electrical.max_wire_length:g} um, flow settings) is wire length; an estimated load over the "
        f"driver's max_capacitance is capacitance; anything else is slew. The path is the longest one from the "
        f"driver in a rectilinear spanning tree over the pins, and the load is the Liberty pin capacitance at "
        f"slow, {electrical.port_load:g} pF per output port and {electrical.wire_capacitance * 1000:.3f} fF/um "
        f"over the tree. Every buffer of a tree takes its root net's reason.")
    text.append(
        "  Timing-driven placement repairs before the stage's other repairs and without a wire length limit (its "
        "calls report no long wires), so a ``place*`` tree is judged on fanout, load and slew only, and the trace "
        "of a later repair stops at a ``place*`` buffer. Such a net exists only in the stage's own database, where "
        "it is judged on its driver and the loads at the leaves of the buffers added below it.")
    if routed:
        text.append(
            f"  Where the stage's database holds global routes ({routed}), repair_design measures routed wires, "
            f"so the length is that of the repaired tree's route guides there.")
    text.append(
        "  The repair_design rows also take the global route stage's repairs (groute column).\n")
    if level.unresolved:
        text.append(f"- Repair buffers with no root net found, counted as slew: "
                    f"{', '.join(f'{count} at {stage}' for stage, count in level.unresolved.items())}.\n")
    if electrical.notes:
        text.append(f"- Liberty: {'; '.join(electrical.notes)}; without pin capacitances no net is judged "
                    f"capacitance.\n")
    resized = []
    for row, directions in sorted(level.resize_sizes.items()):
        label = row[1] if row[0] in ("scan", "timing repair") else f"{row[0]} {row[1]}"
        split = ", ".join(f"{count:,} {name}" for name, count in sorted(directions.items()))
        resized.append(f"{label} {sum(directions.values()):,} ({split})")
    if resized:
        text.append(f"- Master changes. A resize keeps the cell in its own row at its first master's area and "
                    f"books the area change to the row of the stage that made it: {'; '.join(resized)}. The "
                    f"placement stage's changes come from repair_design and repair_timing together, and a cell "
                    f"resized twice in one stage is one change.\n")
    ties = level.tallies["synth"].get(("ties", "sg13g2_tiehi, sg13g2_tielo"), [0, 0])[0]
    text.append(f"- Ties. synth.v holds {ties:,} tie cells; the floorplan stage's repair_tie_fanout gives every "
                f"constant load its own tie, which the floorplan column shows, and a stage that shares or "
                f"removes them shows a negative entry. Spare clusters' own ties count as spares.\n")
    if level.eco_names:
        text.append(f"- ECO buffers and other cells: "
                    f"{', '.join(f'{count} {name}' for name, count in level.eco_names.most_common())}.\n")
    if level.other_names:
        text.append(f"- Other: "
                    f"{', '.join(f'{count} {name}' for name, count in sorted(level.other_names.items()))}.\n")
    else:
        text.append("- Other: no cell was left unclassified.\n")
    return text


def comparison_notes(level):
    return "\n".join([
        "- The log's violation counts add up the stage's repair_design calls, and a net with several violations "
        "counts under each. The databases give every root net the set of limits that it breaks, compared above "
        "for fanout, capacitance and wire length, and one reason for the tables, in the order fanout, wire "
        "length, capacitance, slew.",
        "- Slew is what is left: a root net over no other limit. It also takes the nets that timing-driven "
        "placement rebuffered for timing alone, so it exceeds the log's slew count at placement.",
        "- The global route stage repairs with slew and capacitance margins, and on routed lengths, which the "
        "estimate here only approaches.",
        "- Timing-driven placement calls repair_design twice and then rebuffers, so the buffers it reports "
        "inserting are not those that stay; the place* count is compared with the rebuffering's own.",
        "- A buffer that a later repair of the same stage removes is counted in the log and is in no database, "
        "and a cell resized twice in one stage is one master change.",
        "- The tree builder's count of clock buffers seems to leave out the buffer that parts the registers from "
        "the macros (clkbuf_regs_*).",
        "- An ECO round counts its cells before its antenna repair, whose diodes the count leaves out.",
        ""])


def main():
    parser = argparse.ArgumentParser(description="Cells and standard-cell area by origin for each level")
    parser.add_argument("--build", required=True, help="build folder with mrr_resolver/ and mrr_top/")
    parser.add_argument("--level", default="both", choices=LEVELS + ["both"])
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--label", default="", help="what the build is, for the table's first line")
    parser.add_argument("--through", default="final", choices=STAGES,
                        help="last stage to read, for a build that is still running")
    arguments = parser.parse_args()

    checkout = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    levels = LEVELS if arguments.level == "both" else [arguments.level]
    texts = []
    failures = []
    for name in levels:
        level = Level(arguments.build, name, arguments.through, checkout)
        level.label = arguments.label or f"Build {os.path.basename(os.path.normpath(arguments.build))}"
        level.run()
        if level.tallies:
            texts.append(write_level(level))
        else:
            failed = "\n".join(f"- FAIL {check}: {detail}" for check, _, detail in level.checks)
            texts.append(f"{title(name, '=')}\n{failed}\n")
        failures += [f"{name} {failure}" for failure in level.failures]

    # Write the tables, failed or not, so that a failure can be read
    folder = os.path.dirname(os.path.abspath(arguments.out))
    os.makedirs(folder, exist_ok=True)
    with open(arguments.out, "w") as file:
        file.write("\n".join(texts))
    print(f"Wrote {arguments.out}", flush=True)
    if failures:
        print(f"FAIL area by origin: {', '.join(failures)}", flush=True)
        sys.exit(1)
    print("PASS area by origin: every table adds up to its level's totals", flush=True)


if __name__ == "__main__":
    main()
