# Test generator against an exhaustive simulation of tiny netlists

import csv
import itertools
import json
import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "atpg"
X = None

# Cell models written from the data sheet, independent of the generator's Liberty reader
CELLS = {
    "sg13g2_and2_1": (("A", "B"), "X", lambda p: and_(p["A"], p["B"])),
    "sg13g2_or3_1": (("A", "B", "C"), "X", lambda p: or_(or_(p["A"], p["B"]), p["C"])),
    "sg13g2_inv_1": (("A",), "Y", lambda p: not_(p["A"])),
    "sg13g2_buf_1": (("A",), "X", lambda p: p["A"]),
    "sg13g2_buf_2": (("A",), "X", lambda p: p["A"]),
    "sg13g2_nand2_1": (("A", "B"), "Y", lambda p: not_(and_(p["A"], p["B"]))),
    "sg13g2_nor2_1": (("A", "B"), "Y", lambda p: not_(or_(p["A"], p["B"]))),
    "sg13g2_xor2_1": (("A", "B"), "X", lambda p: xor_(p["A"], p["B"])),
    "sg13g2_mux2_1": (("A0", "A1", "S"), "X", lambda p: mux_(p["S"], p["A0"], p["A1"])),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), "Y", lambda p: not_(or_(and_(p["A1"], p["A2"]), p["B1"]))),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), "Y", lambda p: not_(and_(or_(p["A1"], p["A2"]), p["B1"]))),
    "sg13g2_tiehi": ((), "L_HI", lambda p: 1),
    "sg13g2_tielo": ((), "L_LO", lambda p: 0),
}
FLOP = "sg13g2_sdfrbpq_1"
REGISTER = "sg13g2_dfrbp_1"
GATE = "sg13g2_slgcp_1"
FLOP_INPUTS = ("D", "SCD", "SCE", "CLK", "RESET_B")
REGISTER_INPUTS = ("D", "CLK", "RESET_B")
GATE_INPUTS = ("GATE", "SCE", "CLK")
NO_FUNCTION = {"sg13g2_antennanp"}

# Every pin of a cell, connected or not, since an open output carries its faults too
PINS = {cell: inputs + (output,) for cell, (inputs, output, _) in CELLS.items()}
PINS.update({FLOP: FLOP_INPUTS + ("Q",), REGISTER: REGISTER_INPUTS + ("Q", "Q_N"), GATE: GATE_INPUTS + ("GCLK",)})


def not_(a):
    return X if a is X else 1 - a


def and_(a, b):
    if a == 0 or b == 0:
        return 0
    return X if a is X or b is X else 1


def or_(a, b):
    if a == 1 or b == 1:
        return 1
    return X if a is X or b is X else 0


def xor_(a, b):
    return X if a is X or b is X else a ^ b


def mux_(select, low, high):
    if select is X:
        return low if low == high else X
    return high if select else low


def merge(a, b):
    return a if a == b else X


class Netlist:
    """A flat netlist read with its own small parser."""

    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
            for name in (item.strip() for item in names.split(",")):
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(high, low - 1, -1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.cells = []
        for cell, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)", body))
            self.cells.append((cell, name.lstrip("\\"), {pin: net.lstrip("\\") for pin, net in pins.items()}))
        self.aliases = dict(re.findall(r"assign\s+([\w\[\]]+)\s*=\s*([\w\[\]]+)\s*;", text))

    def pins(self):
        """Every fault site: (instance, pin), '-' for a port."""
        sites = [("-", port) for port in self.inputs + self.outputs]
        for cell, name, pins in self.cells:
            if cell in NO_FUNCTION:
                continue
            assert set(pins) <= set(PINS[cell]), (name, pins)
            sites.extend((name, pin) for pin in PINS[cell])
        return sites


class Machine:
    """Cycle-based three-valued simulation of the netlist with one optional stuck-at fault."""

    def __init__(self, netlist, fault=None):
        self.netlist = netlist
        self.fault = fault
        self.flops = {name: X for cell, name, _ in netlist.cells if cell == FLOP}
        self.registers = {name: X for cell, name, _ in netlist.cells if cell == REGISTER}

    def pin_value(self, instance, pin, value):
        if self.fault and self.fault[0] == instance and self.fault[1] == pin:
            return self.fault[2]
        return value

    def settle(self, ports):
        """Net values for port values, flops held at their state."""
        nets = {}
        for port in self.netlist.inputs:
            nets[port] = self.pin_value("-", port, ports[port])
        for cell, name, pins in self.netlist.cells:
            if cell == FLOP:
                nets[pins["Q"]] = self.pin_value(name, "Q", self.flops[name])
        pending = [item for item in self.netlist.cells if item[0] in CELLS or item[0] in (GATE, REGISTER)]
        while pending:
            waiting = []
            for cell, name, pins in pending:
                inputs = CELLS[cell][0] if cell in CELLS else GATE_INPUTS if cell == GATE else ("RESET_B",)
                if any(pins[pin] not in nets and pins[pin] not in self.netlist.aliases for pin in inputs):
                    waiting.append((cell, name, pins))
                    continue
                values = {pin: self.pin_value(name, pin, self.net(nets, pins[pin])) for pin in inputs}
                if cell == GATE:
                    results = {"GCLK": and_(values["CLK"], or_(values["GATE"], values["SCE"]))}
                elif cell == REGISTER:
                    # The reset clears the register at once, whatever its clock does
                    state = and_(values["RESET_B"], self.registers[name])
                    results = {"Q": state, "Q_N": not_(state)}
                else:
                    results = {CELLS[cell][1]: CELLS[cell][2](values)}
                for output, value in results.items():
                    if output in pins:
                        nets[pins[output]] = self.pin_value(name, output, value)
            if len(waiting) == len(pending):
                raise AssertionError("combinational loop or undriven net")
            pending = waiting
        return nets

    def net(self, nets, name):
        while name not in nets and name in self.netlist.aliases:
            name = self.netlist.aliases[name]
        return nets[name]

    def output(self, nets, port):
        return self.pin_value("-", port, self.net(nets, port))

    def flop_pins(self, nets, name, pins, inputs=FLOP_INPUTS):
        return {pin: self.pin_value(name, pin, self.net(nets, pins[pin])) for pin in inputs}

    def cycle(self, ports, clocks, reset_pulse=False):
        """One tester cycle: compare values before the edges, then clock and reset."""
        low = self.settle(ports)
        compared = {port: self.output(low, port) for port in self.netlist.outputs}
        high_ports = dict(ports, **{clock: 1 for clock in clocks})
        if reset_pulse:
            high_ports = dict(ports, core_rst_n=0, apb_presetn=0)
        high = self.settle(high_ports)
        following = {}
        for cell, name, pins in self.netlist.cells:
            if cell not in (FLOP, REGISTER):
                continue
            inputs = FLOP_INPUTS if cell == FLOP else REGISTER_INPUTS
            before = self.flop_pins(low, name, pins, inputs)
            during = self.flop_pins(high, name, pins, inputs)
            state = self.flops[name] if cell == FLOP else self.registers[name]
            if reset_pulse:
                reset = during["RESET_B"]
                following[name] = 0 if reset == 0 else (state if reset == 1 else merge(0, state))
                continue
            edge = X
            if before["CLK"] == 0 and during["CLK"] == 1:
                edge = 1
            elif before["CLK"] is not X and before["CLK"] == during["CLK"]:
                edge = 0
            taken = mux_(before["SCE"], before["D"], before["SCD"]) if cell == FLOP else before["D"]
            value = taken if edge == 1 else state if edge == 0 else merge(taken, state)
            reset = before["RESET_B"]
            following[name] = value if reset == 1 else 0 if reset == 0 else merge(0, value)
        for name, value in following.items():
            (self.flops if name in self.flops else self.registers)[name] = value
        return compared


def run_program(netlist, header, patterns, fault=None, power_up=None):
    """Apply the whole pattern set as the tester would; return the patterns whose compares fail and the
    compares where the fault-free machine disagrees with a known expected value."""
    machine = Machine(netlist, fault)
    if power_up is not None:
        machine.flops.update(power_up)
    length = header["shift_cycles"]
    chains = header["chains"]
    failing, disagreements = set(), []
    functional = [port for port in netlist.inputs if port in header["inputs"]]
    base = {port: 0 for port in netlist.inputs}
    base.update(header["constants"])

    def compare(index, port, expected, actual):
        if expected == "X":
            return
        if fault is None and actual != int(expected):
            disagreements.append((index, port, expected, actual))
        if actual is not X and actual != int(expected):
            failing.add(index)

    for number in range(len(patterns) + 1):
        pattern = patterns[number] if number < len(patterns) else None
        previous = patterns[number - 1] if number else None
        for k in range(length):
            ports = dict(base, scan_en=1, core_rst_n=1, apb_presetn=1)
            for chain in chains:
                position = length - 1 - k
                bit = pattern["load"][chain["index"]][position] if pattern and position < chain["length"] else "0"
                ports[chain["scan_in"]] = int(bit)
            seen = machine.cycle(ports, ("core_clk", "apb_pclk"))
            if previous is not None:
                for chain in chains:
                    if k < chain["length"]:
                        expected = previous["unload"][chain["index"]][chain["length"] - 1 - k]
                        compare(previous["index"], chain["scan_out"], expected, seen[chain["scan_out"]])
        if pattern is None or pattern["kind"] == "chain":
            continue
        ports = dict(base, scan_en=0, core_rst_n=1, apb_presetn=1)
        for port, value in zip(header["inputs"], pattern["inputs"]):
            ports[port] = int(value)
        kind = pattern["kind"]
        clocks = {"core": ("core_clk",), "apb": ("apb_pclk",), "reset": ()}[kind]
        seen = machine.cycle(ports, clocks, reset_pulse=kind == "reset")
        for port, expected in zip(header["outputs"], pattern["outputs"]):
            compare(pattern["index"], port, expected, seen[port])
        for _ in range(pattern.get("captures", 1) - 1):
            machine.cycle(ports, clocks)
        assert set(functional) <= set(header["inputs"])
    return failing, disagreements


def capture_detectable(netlist, header, fault):
    """Exhaustive: does any load and input vector of any capture kind show the fault?"""
    free = header["inputs"]
    flops = sorted(Machine(netlist).flops)
    base = {port: 0 for port in netlist.inputs}
    base.update(header["constants"])
    for kind, clocks in (("core", ("core_clk",)), ("apb", ("apb_pclk",)), ("reset", ())):
        for values in itertools.product((0, 1), repeat=len(free) + len(flops)):
            ports = dict(base, scan_en=0, core_rst_n=1, apb_presetn=1)
            ports.update(zip(free, values))
            load = dict(zip(flops, values[len(free):]))
            results = []
            for machine in (Machine(netlist), Machine(netlist, fault)):
                machine.flops.update(load)
                seen = machine.cycle(ports, clocks, reset_pulse=kind == "reset")
                observed = dict(machine.flops)
                if kind != "reset":
                    observed.update(seen)
                results.append(observed)
            if any(results[0][key] != results[1][key] for key in results[0]):
                return True
    return False


@pytest.fixture(scope="module")
def tool(tmp_path_factory):
    build = tmp_path_factory.mktemp("atpg")
    print(f"building the generator in {build}", flush=True)
    subprocess.run(["make", "--no-print-directory", "-j4", "-f", "flow/atpg.mk", f"BUILD_ROOT={build}", "atpg-tool"],
                   cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    return build / "atpg" / "bin" / "mrr_atpg"


# Each case: module, ports held by the protocol, and faults whose class is known by construction
CASES_KNOWN = {
    "consensus": (("test_mode=1",), {("u_t3", "X", "0"): "untestable_redundant",
                                       ("u_r", "C", "0"): "untestable_redundant",
                                       ("u_gate", "GATE", "1"): "untestable_tied"}),
    "domains": (("test_mode=1", "mbist_mode=0"), {("-", "mbist_mode", "0"): "untestable_tied",
                                                    ("u_quiet", "A", "0"): "untestable_tied"}),
    "shifter": (("test_mode=1",), {("u_se0", "X", "0"): "detected_sim"}),
    "spares": (("test_mode=1",), {("spare_x0y0_dff_0", "Q", "0"): "untestable_tied",
                                  ("spare_x0y0_dff_0", "Q", "1"): "untestable_unused",
                                  ("spare_x0y0_dff_0", "Q_N", "1"): "untestable_tied",
                                  ("spare_x0y0_dff_0", "CLK", "1"): "untestable_unused",
                                  ("spare_x0y0_nand2_0", "Y", "0"): "untestable_tied",
                                  ("spare_x0y0_oai21_0", "B1", "0"): "untestable_unused",
                                  ("spare_x0y0_tielo_1", "L_LO", "1"): "untestable_unused",
                                  ("spare_x0y0_inv_1", "Y", "1"): "detected_sim",
                                  ("u_held", "Q", "0"): "untestable_tied",
                                  ("u_held", "Q", "1"): "detected_sim",
                                  ("u_held", "D", "1"): "untestable_tied"}),
}
SPARE_CAUSE = "unused spare cell"


def generate(tool, case, netlist, out, *extra):
    command = ["python3", str(ROOT / "scripts" / "atpg.py"), "--netlist", str(netlist), "--top", case,
               "--chains", str(CASES / f"{case}_chains.txt"), "--tool", str(tool), "--out", str(out),
               "--threads", "2", *extra]
    for constant in CASES_KNOWN[case][0]:
        command += ["--constant", constant]
    return subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          env=dict(os.environ))


@pytest.mark.parametrize("case", sorted(CASES_KNOWN))
def test_classes_match_exhaustive_simulation(tool, tmp_path, case):
    print(f"generating patterns for {case}", flush=True)
    check_case(tool, tmp_path, case)


@pytest.mark.parametrize("case", ("consensus", "shifter"))
def test_several_pulses_match_simulation(tool, tmp_path, case):
    # Only random core captures of three pulses, so that every detection is credited to one of them
    print(f"generating patterns of three pulses for {case}", flush=True)
    patterns = check_case(tool, tmp_path, case, "--option", "--random-blocks 0 --no-podem --no-sat --pulses 3",
                          known=False)
    several = [pattern for pattern in patterns if pattern.get("captures") == 3]
    assert several and all(pattern["kind"] == "core" for pattern in several)
    assert all(pattern.get("captures") == 3 for pattern in patterns if pattern["kind"] != "chain")


def check_case(tool, tmp_path, case, *extra, known=True):
    result = generate(tool, case, CASES / f"{case}.v", tmp_path, *extra)
    assert result.returncode == 0, result.stdout
    lines = (tmp_path / "patterns.jsonl").read_text().splitlines()
    header = json.loads(lines[0])
    patterns = [json.loads(line) for line in lines[1:]]
    with open(tmp_path / "faults.tsv") as file:
        faults = list(csv.DictReader(file, delimiter="\t"))
    with open(tmp_path / "fault_details.tsv") as file:
        causes = {row["id"]: row["cause"] for row in csv.DictReader(file, delimiter="\t")}
    netlist = Netlist(CASES / f"{case}.v")

    # The fault list has both faults on every pin and port, and nothing else
    sites = sorted(netlist.pins())
    listed = sorted((row["instance"], row["pin"]) for row in faults if row["stuck"] == "0")
    assert listed == sites
    assert len(faults) == 2 * len(sites)

    # Every known expected value matches the fault-free simulation
    print(f"simulating {len(patterns)} patterns fault-free", flush=True)
    failing, disagreements = run_program(netlist, header, patterns)
    assert not disagreements, disagreements[:5]

    print(f"simulating {len(faults)} faults through the whole test", flush=True)
    shown = {}
    for row in faults:
        fault = (row["instance"], row["pin"], int(row["stuck"]))
        shown[row["id"]] = run_program(netlist, header, patterns, fault)[0]

    def shown_from_every_power_up(fault, index):
        flops = sorted(Machine(netlist).flops)
        for values in itertools.product((0, 1), repeat=len(flops)):
            failing = run_program(netlist, header, patterns, fault, dict(zip(flops, values)))[0]
            if not any(number <= index for number in failing):
                return False
        return True

    checked = 0
    conservative = 0
    for row in faults:
        name = f"{row['instance']} {row['pin']} stuck-at {row['stuck']}: {row['class']}"
        fault = (row["instance"], row["pin"], int(row["stuck"]))
        if row["class"] in ("detected_sim", "detected_chain"):
            index = int(row["pattern"])
            if index not in shown[row["id"]]:
                # A flop held at an unknown value shows the fault by this pattern whatever it powered up with
                assert shown_from_every_power_up(fault, index), f"{name}, pattern {index} does not show it"
        elif row["class"].startswith("untestable"):
            assert not shown[row["id"]], f"{name}, but the test shows it"
            assert not capture_detectable(netlist, header, fault), f"{name}, but a capture can show it"
        elif causes[row["id"]].startswith(("scan enable stuck at 0", "changes shifting")):
            # The generator follows these from unknown flops through the chain test and the number of capture
            # patterns that the cause names, so none of those may show the fault here either
            window = re.search(r"chain test and (\d+) capture patterns", causes[row["id"]])
            assert window, f"{name}: cause '{causes[row['id']]}' names no simulated patterns"
            early = [index for index in shown[row["id"]] if index < 2 + int(window.group(1))]
            assert not early, f"{name}, but the test shows it in pattern {min(early)}"
            conservative += bool(shown[row["id"]])
        else:
            assert not shown[row["id"]], f"{name}, but the test shows it"
        checked += 1

    # Equivalent faults behave alike, and the faults known by construction get their class
    for row in faults:
        representative = next(item for item in faults if item["id"] == row["representative"])
        assert bool(shown[row["id"]]) == bool(shown[representative["id"]]), row
    classes = {(row["instance"], row["pin"], row["stuck"]): row["class"] for row in faults}
    for fault, expected in CASES_KNOWN[case][1].items():
        assert classes[fault] == expected or not known, (fault, classes[fault])
    print(f"{checked} faults agree with the simulation, {conservative} shift-affecting faults left undetected "
          f"are shown by later patterns", flush=True)
    return patterns


def read_rows(folder):
    with open(folder / "faults.tsv") as file:
        faults = list(csv.DictReader(file, delimiter="\t"))
    with open(folder / "fault_details.tsv") as file:
        causes = {row["id"]: row["cause"] for row in csv.DictReader(file, delimiter="\t")}
    for row in faults:
        row["cause"] = causes[row["id"]]
    return faults


def test_spare_cells_are_reported_apart(tool, tmp_path):
    print("generating patterns for the spare cluster, and for the same netlist without it", flush=True)
    result = generate(tool, "spares", CASES / "spares.v", tmp_path / "with")
    assert result.returncode == 0, result.stdout
    assert "13 spare cells tied and unused" in result.stdout and "1 named as spares but in use" in result.stdout, \
        result.stdout
    assert "2 registers without scan, each held in reset by a tie" in result.stdout, result.stdout

    # Every fault of an unused spare, and only those, takes the spare cause and a tied or unused class
    faults = read_rows(tmp_path / "with")
    spare = [row for row in faults if row["instance"].startswith("spare_") and row["instance"] != "spare_x0y0_inv_1"]
    netlist = Netlist(CASES / "spares.v")
    pins = sum(len(PINS[cell]) for cell, name, _ in netlist.cells
               if name.startswith("spare_") and name != "spare_x0y0_inv_1")
    assert len(spare) == 2 * pins
    assert all(row["cause"].startswith(SPARE_CAUSE) for row in spare)
    assert all(row["class"] in ("untestable_tied", "untestable_unused") for row in spare)
    assert not [row for row in faults if row not in spare and row["cause"].startswith(SPARE_CAUSE)]

    # The report's spare line counts them uncollapsed and collapsed
    collapsed = sum(row["id"] == row["representative"] for row in spare)
    report = (tmp_path / "with" / "report.txt").read_text()
    line = re.search(r"^unused spare cells\s+(\d+)\s+(\d+)", report, re.M)
    assert line and (int(line.group(1)), int(line.group(2))) == (len(spare), collapsed), report
    print(f"{len(spare)} spare faults, {collapsed} collapsed, reported apart", flush=True)

    # Dropping the unused spares leaves the test coverage and lowers the fault coverage
    text = (CASES / "spares.v").read_text()
    bare = re.sub(r"^ sg13g2_\w+ spare_x0y0_(?!inv_1 )\w+ \(.*?\);\n", "", text, flags=re.S | re.M)
    assert re.findall(r"^ sg13g2_\w+ (spare_\w+)", bare, re.M) == ["spare_x0y0_inv_1"]
    (tmp_path / "bare.v").write_text(bare)
    result = generate(tool, "spares", tmp_path / "bare.v", tmp_path / "without")
    assert result.returncode == 0, result.stdout

    def figures(folder):
        coverage = re.search(r"^fault coverage ([\d.]+)% .*test coverage ([\d.]+)%", (folder / "report.txt").read_text(),
                             re.M)
        return float(coverage.group(1)), float(coverage.group(2))

    with_spares, without_spares = figures(tmp_path / "with"), figures(tmp_path / "without")
    print(f"fault and test coverage {with_spares} with the spares, {without_spares} without", flush=True)
    assert with_spares[1] == without_spares[1]
    assert with_spares[0] < without_spares[0]


def test_register_without_scan_must_be_held(tool, tmp_path):
    print("generating with the spare register's reset on the functional reset", flush=True)
    text = (CASES / "spares.v").read_text()
    loose = text.replace(".RESET_B(spare_x0y0_tielo_0_net),\n    .D(spare_x0y0_tielo_0_net)",
                         ".RESET_B(rst),\n    .D(spare_x0y0_tielo_0_net)")
    assert loose != text
    (tmp_path / "loose.v").write_text(loose)
    result = generate(tool, "spares", tmp_path / "loose.v", tmp_path / "out")
    assert result.returncode != 0
    assert "spare_x0y0_dff_0 (sg13g2_dfrbp_1): register without scan whose reset pin is not tied active" in \
        result.stdout, result.stdout
    assert not (tmp_path / "out" / "patterns.jsonl").exists()


def test_net_named_like_an_instance_fails(tool, tmp_path):
    print("generating from a netlist whose tie net takes its tie cell's name", flush=True)
    text = (CASES / "spares.v").read_text().replace("spare_x0y0_tiehi_0_net", "spare_x0y0_tiehi_0")
    clash = tmp_path / "clash.v"
    clash.write_text(text)
    result = generate(tool, "spares", clash, tmp_path / "out")
    line = text.splitlines().index(" sg13g2_tiehi spare_x0y0_tiehi_0 (.L_HI(spare_x0y0_tiehi_0));") + 1
    assert result.returncode != 0
    assert f"error: {clash}:{line}: spare_x0y0_tiehi_0 names both a net and an instance" in result.stdout, \
        result.stdout
    assert not (tmp_path / "out" / "patterns.jsonl").exists()


def test_open_output_fault_site(tmp_path):
    # The pattern check moves each sampled fault behind a multiplexer; a spare's open output gets a wire of its own
    import sys
    sys.path.insert(0, str(ROOT / "scripts"))
    from atpg_check import FaultedNetlist, cell_pins, kit_models

    print("placing faults on open spare outputs and a tied input", flush=True)
    source = tmp_path / "spares.v"
    source.write_text(re.sub(r"^//[^\n]*\n", "", (CASES / "spares.v").read_text()))
    netlist = FaultedNetlist(source)
    pins = cell_pins(kit_models())
    sites = [("spare_x0y0_dff_0", "Q"), ("spare_x0y0_dff_0", "Q_N"), ("spare_x0y0_nand2_0", "Y"),
             ("spare_x0y0_nand2_0", "A")]
    for number, (instance, pin) in enumerate(sites, 1):
        direction, width = pins[netlist.instances[instance][0]][pin]
        netlist.pin(instance, pin, 0, width, direction, [(number, 1)])
    faulted = tmp_path / "spares_faulted.v"
    netlist.write(faulted)
    text = faulted.read_text()
    assert ".Q(fault_site_1),\n    .Q_N(fault_site_2),\n    .CLK(cclk)" in text
    assert ".Y(fault_site_3),\n    .A(fault_site_4)" in text
    assert not re.search(r"assign \S+ = .*fault_site_[123]\b", text)
    assert "assign fault_site_4 = (fault == 16'd4) ? 1'b1 : spare_x0y0_tiehi_0_net;" in text

    # The copy must still read in Verilator, which the check builds its models with
    models = [path for path in kit_models() if path.name == "sg13g2_stdcell.v"]
    models.insert(0, models[0].with_name("sg13g2_udp.v"))
    result = subprocess.run(["verilator", "--lint-only", "--top-module", "spares", "-DFUNCTIONAL", "-Wno-fatal",
                             "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", *map(str, models), str(faulted)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    assert result.returncode == 0 and "%Error" not in result.stdout, result.stdout


def test_sram_bist_selection_rule(tool, tmp_path):
    # The tiny netlists hold no SRAM, so the rule is checked on a model written by hand
    build = tool.parents[2]
    print("building the SRAM rule check", flush=True)
    subprocess.run(["make", "--no-print-directory", "-f", "flow/atpg.mk", f"BUILD_ROOT={build}", "atpg-rule"],
                   cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(build / "atpg" / "bin" / "memory_rule"), str(tmp_path / "model.txt")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="", flush=True)
    assert result.returncode == 0 and result.stdout.splitlines()[-1] == "PASS", result.stdout


def test_rerun_is_identical(tool, tmp_path):
    print("generating twice with the same seed", flush=True)
    for name in ("first", "second"):
        result = generate(tool, "consensus", CASES / "consensus.v", tmp_path / name)
        assert result.returncode == 0, result.stdout
    for name in ("patterns.jsonl", "faults.tsv"):
        assert (tmp_path / "first" / name).read_bytes() == (tmp_path / "second" / name).read_bytes()


def test_unparsed_line_fails(tool, tmp_path):
    print("generating from a netlist with a line the reader does not know", flush=True)
    text = (CASES / "consensus.v").read_text().replace("endmodule", " always @(*) ;\nendmodule")
    broken = tmp_path / "broken.v"
    broken.write_text(text)
    result = generate(tool, "consensus", broken, tmp_path / "out")
    line = text.splitlines().index(" always @(*) ;") + 1
    assert result.returncode != 0
    assert f"error: {broken}:{line}:" in result.stdout, result.stdout
    assert not (tmp_path / "out" / "patterns.jsonl").exists()
