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
    "sg13g2_nand2_1": (("A", "B"), "Y", lambda p: not_(and_(p["A"], p["B"]))),
    "sg13g2_nor2_1": (("A", "B"), "Y", lambda p: not_(or_(p["A"], p["B"]))),
    "sg13g2_xor2_1": (("A", "B"), "X", lambda p: xor_(p["A"], p["B"])),
    "sg13g2_mux2_1": (("A0", "A1", "S"), "X", lambda p: mux_(p["S"], p["A0"], p["A1"])),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), "Y", lambda p: not_(or_(and_(p["A1"], p["A2"]), p["B1"]))),
    "sg13g2_tiehi": ((), "L_HI", lambda p: 1),
}
FLOP = "sg13g2_sdfrbpq_1"
GATE = "sg13g2_slgcp_1"
FLOP_INPUTS = ("D", "SCD", "SCE", "CLK", "RESET_B")
GATE_INPUTS = ("GATE", "SCE", "CLK")
NO_FUNCTION = {"sg13g2_antennanp"}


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
            sites.extend((name, pin) for pin in pins)
        return sites


class Machine:
    """Cycle-based three-valued simulation of the netlist with one optional stuck-at fault."""

    def __init__(self, netlist, fault=None):
        self.netlist = netlist
        self.fault = fault
        self.flops = {name: X for cell, name, _ in netlist.cells if cell == FLOP}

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
        pending = [item for item in self.netlist.cells if item[0] in CELLS or item[0] == GATE]
        while pending:
            waiting = []
            for cell, name, pins in pending:
                inputs = CELLS[cell][0] if cell in CELLS else GATE_INPUTS
                if any(pins[pin] not in nets and pins[pin] not in self.netlist.aliases for pin in inputs):
                    waiting.append((cell, name, pins))
                    continue
                values = {pin: self.pin_value(name, pin, self.net(nets, pins[pin])) for pin in inputs}
                if cell == GATE:
                    output, value = "GCLK", and_(values["CLK"], or_(values["GATE"], values["SCE"]))
                else:
                    output, value = CELLS[cell][1], CELLS[cell][2](values)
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

    def flop_pins(self, nets, name, pins):
        return {pin: self.pin_value(name, pin, self.net(nets, pins[pin])) for pin in FLOP_INPUTS}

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
            if cell != FLOP:
                continue
            before = self.flop_pins(low, name, pins)
            during = self.flop_pins(high, name, pins)
            state = self.flops[name]
            if reset_pulse:
                reset = during["RESET_B"]
                following[name] = 0 if reset == 0 else (state if reset == 1 else merge(0, state))
                continue
            edge = X
            if before["CLK"] == 0 and during["CLK"] == 1:
                edge = 1
            elif before["CLK"] is not X and before["CLK"] == during["CLK"]:
                edge = 0
            taken = mux_(before["SCE"], before["D"], before["SCD"])
            value = taken if edge == 1 else state if edge == 0 else merge(taken, state)
            reset = before["RESET_B"]
            following[name] = value if reset == 1 else 0 if reset == 0 else merge(0, value)
        self.flops.update(following)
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
}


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
