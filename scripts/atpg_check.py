#!/usr/bin/env python3
# Stuck-at pattern check on the routed netlists

import argparse
import csv
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gate_sim import SRAMS, CheckError, kit_path, ports
from stil_read import expand

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "atpg_check"
TAG = "atpg check"
SPARE_CAUSE = "unused spare cell"
FAULT_WIDTH = 16
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(")


def say(tag, text):
    # Write each line in one call, since the two model builds report from their own threads
    sys.stdout.write(f"{tag}: {text}\n")
    sys.stdout.flush()


RUNNING = []
RUNNING_LOCK = threading.Lock()
STOPPING = threading.Event()


def stop(process):
    """Kill a tool with the compiler and make processes that it started."""
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


def run(tag, command, log, timeout, show=None, cwd=None):
    """Run a tool, keep its output in log and echo the lines that show matches."""
    start = time.time()
    with RUNNING_LOCK:
        if STOPPING.is_set():
            raise CheckError(f"{command[0]} not started after a failure")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True, cwd=cwd)
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
        RUNNING.append(process)
    watchdog = threading.Timer(timeout, stop, [process])
    watchdog.start()
    with open(log, "w") as out:
        for line in process.stdout:
            out.write(line)
            if show and re.search(show, line):
                say(tag, line.rstrip())
    process.wait()
    watchdog.cancel()
    with RUNNING_LOCK:
        RUNNING.remove(process)
    seconds = time.time() - start
    if seconds >= timeout:
        raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if process.returncode != 0:
        raise CheckError(f"{command[0]} ended with code {process.returncode}, see {log}")
    return seconds


def kit_models():
    folder = kit_path("sg13g2_stdcell", "verilog")
    return [folder / "sg13g2_stdcell.v"] + [kit_path("sg13g2_sram", "verilog", f"{name}.v") for name in SRAMS]


SEQUENTIAL = re.compile(r"^\s*(ihp_\w+)\s*\(([^;]*)\);", re.M)
COMBINATIONAL = {"ihp_mux2", "ihp_mux4", "ihp_mux8"}


def register(primitive, pins):
    """Return an edge-triggered model of one of the kit's sequential primitives."""
    if primitive == "ihp_dff_r":
        q, _, clock, data, reset, _ = pins
        return (f"reg {q}_state;\n"
                f"\talways @(posedge {clock} or posedge {reset})\n"
                f"\t\tif ({reset}) {q}_state <= 1'b0;\n"
                f"\t\telse {q}_state <= {data};\n"
                f"\tassign {q} = {q}_state;")
    if primitive == "ihp_latch":
        q, _, enable, data = pins
        return (f"reg {q}_state;\n"
                f"\talways_latch if ({enable}) {q}_state = {data};\n"
                f"\tassign {q} = {q}_state;")
    return None


def cell_models(work, used):
    """Copy the kit's cell models into work in a form that Verilator orders correctly."""
    folder = kit_path("sg13g2_stdcell", "verilog")
    target = Path(work, "models")
    target.mkdir(parents=True, exist_ok=True)
    text = (folder / "sg13g2_stdcell.v").read_text()
    changed = 0

    def convert(module):
        nonlocal changed
        body = module.group(0)
        name = module.group(1)
        # Verilator ignores specify blocks, so the delayed copies that $setuphold would drive are left undriven.
        delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", body)))
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
        body = body.replace("\tspecify", assigns + "\tspecify", 1) if delayed else body

        # Verilator evaluates a sequential table on any change of its clock, and a register behind a later clock
        # buffer then takes its source's new value. Model the kit's registers with edges and nonblocking updates.
        def replace(match):
            nonlocal changed
            model = register(match.group(1), [pin.strip() for pin in match.group(2).split(",")])
            if model is None:
                if match.group(1) not in COMBINATIONAL and name in used:
                    raise CheckError(f"{name} uses primitive {match.group(1)}, which the check does not model")
                return match.group(0)
            changed += 1
            return "\t" + model

        return SEQUENTIAL.sub(replace, body)

    text = re.sub(r"^module\s+(\w+).*?endmodule", convert, text, flags=re.S | re.M)
    if changed < 8:
        raise CheckError(f"found only {changed} registers in the kit's cell models")
    cells = target / "sg13g2_stdcell.v"
    cells.write_text(text)
    primitives = target / "sg13g2_udp.v"
    primitives.write_text((folder / "sg13g2_udp.v").read_text())
    memories = [kit_path("sg13g2_sram", "verilog", f"{name}.v") for name in SRAMS]
    memories.append(kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return [primitives, cells] + memories


def used_cells(netlists):
    used = set()
    for netlist in netlists:
        if not Path(netlist).exists():
            raise CheckError(f"missing {netlist}")
        used |= set(re.findall(r"^\s*(sg13g2_\w+)\s", Path(netlist).read_text(), re.M))
    return used


MODULE = re.compile(r"^\s*module\s+(\w+).*?^\s*endmodule", re.M | re.S)
BREAKS = {
    "reset": (re.compile(r"or posedge (\w+)\)(\s*)if \(\1\)"), r"or negedge \1)\2if (!\1)"),
    "latch": (re.compile(r"always_latch if \((\w+)\)"), r"always_latch if (!\1)"),
}


def cell_stimulus(inputs, steps, generator):
    """Return a timing-clean random sequence of input values, one dictionary per step."""
    clock = "CLK" if "CLK" in inputs else "GATE"
    if clock not in inputs:
        raise CheckError(f"no clock pin among {', '.join(inputs)}")
    resets = [pin for pin in inputs if pin.endswith("_B")]
    data = [pin for pin in inputs if pin != clock and pin not in resets]
    values = {pin: generator.randint(0, 1) for pin in data}
    values[clock] = 0

    # Assert the resets in the second step, not from the start. The converted register clears on the reset's
    # edge, so a reset held from time zero leaves its random start value until the first clock edge.
    values.update({pin: 1 for pin in resets})
    sequence = []
    for step in range(steps):
        if step:
            if generator.random() < 0.6:
                values[clock] ^= 1
            for pin in resets:
                if step < 5:
                    values[pin] = 0
                elif values[pin] and generator.random() < 0.02:
                    values[pin] = 0
                elif not values[pin] and generator.random() < 0.25:
                    values[pin] = 1
            for pin in data:
                if generator.random() < 0.5:
                    values[pin] = generator.randint(0, 1)
        sequence.append(dict(values))
    return clock, resets, sequence


def read_trace(log, steps, width):
    samples = {}
    for line in Path(log).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "step" and len(fields[3]) == width:
            samples[(int(fields[1]), fields[2])] = fields[3]
    if len(samples) != 2 * steps:
        raise CheckError(f"{log} holds {len(samples)} samples, expected {2 * steps}")
    return samples


def compare_models(tag, work, netlists, report, seed, timeout, steps=4000, broken=None):
    """Compare every converted cell that the netlists use with the kit's own model, in a random clean sequence."""
    started = time.time()
    work = Path(work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    used = used_cells(netlists)
    models = cell_models(work, used)
    kit_folder = kit_path("sg13g2_stdcell", "verilog")
    kit_text = (kit_folder / "sg13g2_stdcell.v").read_text()
    converted_text = models[1].read_text()

    # Break the converted registers on request, to show that the comparison fails
    if broken:
        pattern, replacement = BREAKS[broken]
        converted_text, count = pattern.subn(replacement, converted_text)
        if not count:
            raise CheckError(f"found no converted model to break with {broken}")
        models[1].write_text(converted_text)
        say(tag, f"broke {count} converted models ({broken}), the comparison must fail")

    # Find the used cells that the conversion changed
    kit_modules = {match.group(1): match.group(0) for match in MODULE.finditer(kit_text)}
    converted_modules = {match.group(1): match.group(0) for match in MODULE.finditer(converted_text)}
    cells = sorted(name for name in used if kit_modules.get(name) != converted_modules.get(name))
    for name in sorted(used):
        if name in kit_modules and re.search(r"\bihp_(dff_r|latch)\s*\(", kit_modules[name]) and name not in cells:
            raise CheckError(f"{name} holds a replaced primitive but its converted model is unchanged")
    if not cells:
        raise CheckError("the netlists use no cell that the conversion changes")
    say(tag, f"comparing {len(cells)} converted cells with the kit's models: {', '.join(cells)}")

    # Lay out the cells' pins on one input and one output vector
    pins = cell_pins([kit_folder / "sg13g2_stdcell.v"])
    instances = []
    layout = []
    input_bits = 0
    output_bits = 0
    clocks = 0
    for number, cell in enumerate(cells):
        inputs = [pin for pin, (direction, _) in pins[cell].items() if direction == "input"]
        outputs = [pin for pin, (direction, _) in pins[cell].items() if direction == "output"]
        clock, resets, sequence = cell_stimulus(inputs, steps, random.Random(f"{seed} {cell}"))
        input_index = {pin: input_bits + index for index, pin in enumerate(inputs)}
        output_index = {pin: output_bits + index for index, pin in enumerate(outputs)}
        input_bits += len(inputs)
        output_bits += len(outputs)
        clocks |= 1 << input_index[clock]
        connections = [f".{pin}(outputs[{index}])" for pin, index in output_index.items()]
        connections += [f".{pin}(inputs[{index}])" for pin, index in input_index.items()]
        instances.append(f"  {cell} cell_{number} ({', '.join(connections)});\n")
        layout.append((cell, clock, resets, sequence, input_index, output_index))
    (work / "cells.svh").write_text("".join(instances))
    lines = []
    for step in range(steps):
        word = 0
        for _, _, _, sequence, input_index, _ in layout:
            for pin, index in input_index.items():
                word |= sequence[step][pin] << index
        lines.append(format(word, f"0{input_bits}b"))
    (work / "stimulus.txt").write_text("\n".join(lines) + "\n")
    defines = [f"-DINPUT_BITS={input_bits}", f"-DOUTPUT_BITS={output_bits}", f"-DSTEPS={steps}",
               f"-DCLOCKS={input_bits}'b{clocks:0{input_bits}b}"]
    bench = BENCH / "cell_bench.sv"

    # Run the kit's unmodified models in Icarus
    image = work / "kit.vvp"
    run(tag, ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "cell_bench", "-o", str(image), "-I", str(work)]
        + defines + [str(bench), str(kit_folder / "sg13g2_udp.v"), str(kit_folder / "sg13g2_stdcell.v")],
        work / "kit_compile.log", timeout, show=r"\berror\b|syntax")
    run(tag, ["vvp", "-n", str(image)], work / "kit.log", timeout, cwd=work)
    say(tag, "ran the kit's models in Icarus")

    # Run the converted models in Verilator, from random register values
    objects = work / "obj"
    run(tag, ["verilator", "--binary", "--timing", "-j", "2", "--Mdir", str(objects), "-o", "cell_bench",
              "--top-module", "cell_bench", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
              "-Wno-SPECIFYIGN", "--x-assign", "unique", "--x-initial", "unique", "-I" + str(work),
              "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"] + defines + [str(bench)] + [str(path) for path in models[:2]],
        work / "converted_build.log", timeout, show=r"%Error")
    run(tag, [str(objects / "cell_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        work / "converted.log", timeout, cwd=work)
    say(tag, "ran the converted models in Verilator")

    # Compare every output after every step
    kit = read_trace(work / "kit.log", steps, output_bits)
    converted = read_trace(work / "converted.log", steps, output_bits)
    problems = []
    for cell, clock, resets, sequence, input_index, output_index in layout:
        compares = 0
        unknown = 0
        starting = 0
        known = (1, "level") if resets else (0, "edge")
        mismatches = []
        seen = {pin: set() for pin in output_index}
        changes = 0
        previous = None
        for step in range(steps):
            for phase in ("edge", "level"):
                for pin, index in output_index.items():
                    expected = kit[(step, phase)][output_bits - 1 - index]
                    actual = converted[(step, phase)][output_bits - 1 - index]
                    if expected not in "01" and (step, phase) < known:
                        starting += 1
                        continue
                    if expected not in "01":
                        unknown += 1
                        continue
                    compares += 1
                    seen[pin].add(expected)
                    if actual != expected:
                        mismatches.append(f"step {step} {phase} {pin}: kit {expected}, converted {actual}")
                sample = "".join(kit[(step, phase)][output_bits - 1 - index] for index in output_index.values())
                changes += previous is not None and sample != previous
                previous = sample
        edges = sum(1 for step in range(1, steps) if sequence[step][clock] and not sequence[step - 1][clock])
        stimulus_text = f"{edges} rising {clock} edges"
        for pin in resets:
            pulses = sum(1 for step in range(1, steps) if not sequence[step][pin] and sequence[step - 1][pin])
            stimulus_text += f", {pulses} {pin} pulses"
        report.append(f"cell model {cell}: {steps} steps ({stimulus_text}), {compares} compares, "
                      f"{len(mismatches)} mismatches, {changes} output changes, {starting} start-up samples "
                      f"unknown in the kit's model")
        say(tag, report[-1])
        for detail in mismatches[:5]:
            report.append(f"  {detail}")
            say(tag, report[-1])

        # Require every input other than the clock to move in both clock phases
        for pin in input_index:
            for level in (0, 1):
                if pin != clock and not any(sequence[step][pin] != sequence[step - 1][pin]
                                            and sequence[step][clock] == level for step in range(1, steps)):
                    problems.append(f"{cell}: {pin} never changes while {clock} is {level}")
        if mismatches:
            problems.append(f"{cell}: {len(mismatches)} mismatches")
        if unknown:
            problems.append(f"{cell}: the kit's model gave {unknown} unknown outputs after its start")
        for pin, values in seen.items():
            if len(values) < 2:
                problems.append(f"{cell}: {pin} never changed in the kit's model")
    report.append(f"cell models compared in {time.time() - started:.0f} s")
    say(tag, report[-1])
    if problems:
        raise CheckError("converted cell models differ from the kit's: " + "; ".join(problems))


def port_header(netlist, path, faulted):
    """Write the port list of the top for the harness."""
    module, found = ports(netlist)
    if module != "mrr_top":
        raise CheckError(f"{netlist} holds {module}, not mrr_top")
    entries = []
    for name, (direction, width) in sorted(found.items()):
        if name == "fault":
            continue
        entries.append(f"X({name}, {width})")
    lines = ["// Ports of the model", "#define MRR_PORTS(X) " + " ".join(entries)]
    if faulted:
        lines.append("#define MRR_FAULT_PORT 1")
    Path(path).write_text("\n".join(lines) + "\n")


def build(tag, work, netlists, faulted, threads, timeout):
    """Verilate the netlists with the kit's models and the harness."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    port_header(netlists[0], work / "ports.h", faulted)
    models = cell_models(work, used_cells(netlists))
    objects = work / "obj"
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(threads), "--Mdir", str(objects),
               "-o", "harness", "--top-module", "mrr_top", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "-CFLAGS", f"-I{work.resolve()}",
               str(BENCH / "config.vlt")]
    command += [str(path) for path in models]
    command += [str(path) for path in netlists]
    command.append(str(BENCH / "harness.cpp"))

    # Reuse a model built from the same files by the same command and Verilator
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest = hashlib.sha256("\0".join(command + [version]).encode())
    for path in models + [Path(netlist) for netlist in netlists] + [BENCH / "config.vlt", BENCH / "harness.cpp",
                                                                    work / "ports.h"]:
        digest.update(Path(path).read_bytes())
    stamp = work / "build.sha256"
    binary = objects / "harness"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        say(tag, f"reusing {binary}, built from the same files")
        return binary, 0.0
    stamp.unlink(missing_ok=True)
    shutil.rmtree(objects, ignore_errors=True)
    say(tag, f"verilating {len(netlists)} netlists with the kit's models")
    seconds = run(tag, command, work / "build.log", timeout, show=r"%Error")
    binary = objects / "harness"
    if not binary.exists():
        raise CheckError(f"Verilator wrote no {binary}, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    say(tag, f"built {binary} in {seconds:.0f} s")
    return binary, seconds


def play(tag, binary, vectors, jobs, threads, log, timeout):
    """Run jobs (name, fault, first, last, stop) on a model and return each job's result."""
    job_file = Path(log).with_suffix(".jobs")
    job_file.write_text("".join(f"{name} {fault} {first} {last} {int(stop)}\n"
                                for name, fault, first, last, stop in jobs))
    results = {}
    mismatches = defaultdict(list)
    start = time.time()
    try:
        process = subprocess.Popen([str(binary), str(vectors), str(job_file), str(threads)],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise CheckError(f"cannot start {binary}: {error}")
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    with open(log, "w") as out:
        for line in process.stdout:
            out.write(line)
            fields = line.split()
            if fields[:1] == ["job"]:
                values = dict(field.split("=", 1) for field in fields[1:])
                name = values.pop("name")
                results[name] = {key: float(value) if key == "seconds" else int(value)
                                 for key, value in values.items()}
                done = len(results)
                if done == len(jobs) or done % max(1, len(jobs) // 10) == 0:
                    rate = sum(result["cycles"] for result in results.values()) / max(time.time() - start, 1e-3)
                    say(tag, f"{done} of {len(jobs)} jobs done, {rate:.0f} cycles/s")
            elif fields[:1] == ["mismatch"]:
                mismatches[fields[1]].append(" ".join(fields[2:]))
            elif fields[:1] == ["harness"]:
                say(tag, line.rstrip())
    process.wait()
    watchdog.cancel()
    seconds = time.time() - start
    if seconds >= timeout:
        raise CheckError(f"{binary.name} ran past {timeout} s, see {log}")
    if process.returncode != 0:
        raise CheckError(f"{binary.name} ended with code {process.returncode}, see {log}")
    missing = [name for name, *_ in jobs if name not in results]
    if missing:
        raise CheckError(f"{len(missing)} jobs gave no result, first {missing[0]}, see {log}")
    for name in results:
        results[name]["details"] = mismatches.get(name, [])
    return results, seconds


def cell_pins(models):
    """Return each kit cell's pin directions, read from its model."""
    pins = {}
    for path in models:
        text = Path(path).read_text()
        for module in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
            directions = {}
            for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                          module.group(3), re.M):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for name in names.split(","):
                    directions[name.strip()] = (direction, width)
            pins[module.group(1)] = directions
    return pins


def split_concatenation(expression):
    expression = expression.strip()
    if not (expression.startswith("{") and expression.endswith("}")):
        return None
    return [part.strip() for part in expression[1:-1].split(",")]


def closing(text, start):
    """Return the index of the parenthesis that closes the one before start."""
    depth = 1
    index = start
    while depth:
        character = text[index]
        if character == "\\":
            while not text[index].isspace():
                index += 1
            continue
        depth += character == "("
        depth -= character == ")"
        index += 1
    return index - 1


class FaultedNetlist:
    """A netlist copy in which each fault site's pin is moved to a new wire behind a mux on the fault number."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.module = re.match(r"\s*module\s+(\w+)", self.text).group(1)
        self.index()
        self.edits = []
        self.lines = []
        self.wires = 0

    def index(self):
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            if match.group(1) == "module":
                continue
            name = match.group(2)
            name = name[1:] if name.startswith("\\") else name
            self.instances[name] = (match.group(1), match.start(3), match.end(3))
        self.body = min(start for _, start, _ in self.instances.values())

    def wire(self):
        self.wires += 1
        return f"fault_site_{self.wires}"

    @staticmethod
    def select(choices, otherwise):
        expression = otherwise
        for number, value in reversed(choices):
            expression = f"(fault == {FAULT_WIDTH}'d{number}) ? 1'b{value} : {expression}"
        return expression

    def connection(self, instance, pin):
        """Return the span of a pin's connection expression in the instance, or None for a pin left out."""
        if instance not in self.instances:
            raise CheckError(f"{self.module} has no instance {instance}")
        _, start, end = self.instances[instance]
        for match in PIN.finditer(self.text, start, end):
            if match.group(1) == pin:
                stop = closing(self.text, match.end())
                return match.end(), stop
        return None

    def pin(self, instance, pin, bit, width, direction, choices):
        span = self.connection(instance, pin)

        # Give an open output a wire of its own, which nothing reads, so that its fault can change nothing
        if span is None:
            if direction != "output" or width != 1:
                raise CheckError(f"{self.module}: instance {instance} has no pin {pin} connected")
            name = self.wire()
            self.lines.append(f" wire {name};")
            start = self.instances[instance][1]
            self.edits.append((start, start, f".{pin}({name}),\n    "))
            return
        start, stop = span
        expression = self.text[start:stop].strip()
        if width > 1:
            parts = split_concatenation(expression)
            if parts is None or len(parts) != width:
                raise CheckError(f"{self.module}: {instance}.{pin} is not connected bit by bit")
            offset = start + self.text[start:stop].index("{") + 1
            spans = []
            for part in self.text[offset:stop - 1 if self.text[stop - 1] == "}" else stop].split(","):
                spans.append((offset, offset + len(part)))
                offset += len(part) + 1
            start, stop = spans[width - 1 - bit]
            expression = self.text[start:stop].strip()
        if expression.startswith("\\"):
            expression += " "
        name = self.wire()
        self.lines.append(f" wire {name};")
        if not expression:
            raise CheckError(f"{self.module}: {instance}.{pin} is not connected")
        if direction == "input":
            self.lines.append(f" assign {name} = {self.select(choices, expression)};")
        elif re.fullmatch(r"\d+'[bdh]\w+", expression):
            raise CheckError(f"{self.module}: {instance}.{pin} drives no net")
        else:
            self.lines.append(f" assign {expression} = {self.select(choices, name)};")
        self.edits.append((start, stop, name))

    def port(self, name, direction, choices):
        """Move every use of a port bit inside the module to a new wire, before any pin is moved."""
        if self.edits:
            raise CheckError("ports must be moved before pins")
        if "[" in name:
            reference = re.escape(name)
        else:
            reference = re.escape(name) + r"(?![\w$\[])"
        pattern = re.compile(r"(?<![\w\\$.\[])" + reference)
        wire = self.wire()
        body, found = pattern.subn(wire, self.text[self.body:])
        if not found:
            raise CheckError(f"{self.module}: port {name} is not used")
        self.text = self.text[:self.body] + body
        self.index()
        self.lines.append(f" wire {wire};")
        if direction == "input":
            self.lines.append(f" assign {wire} = {self.select(choices, name)};")
        else:
            self.lines.append(f" assign {name} = {self.select(choices, wire)};")

    def write(self, path, extra_ports=""):
        text = self.text
        for start, stop, replacement in sorted(self.edits, reverse=True):
            text = text[:start] + replacement + text[stop:]
        header = re.match(r"\s*module\s+\w+\s*\(", text)
        text = text[:header.end()] + "fault,\n    " + text[header.end():]
        declaration = text.index(";", header.end()) + 1
        text = (text[:declaration] + f"\n input [{FAULT_WIDTH - 1}:0] fault;" + extra_ports + text[declaration:])
        end = text.rindex("endmodule")
        text = text[:end] + "\n".join(self.lines) + "\n" + text[end:]
        Path(path).write_text(text)


def read_faults(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    needed = {"id", "scope", "instance", "pin", "stuck", "class", "pattern", "representative"}
    if not rows or not needed <= set(rows[0]):
        raise CheckError(f"{path} lacks the columns {sorted(needed)}")
    return rows


def read_causes(faults):
    """Return each fault's cause from the fault_details.tsv beside faults.tsv."""
    path = Path(faults).with_name("fault_details.tsv")
    if not path.exists():
        raise CheckError(f"missing {path}")
    with open(path, newline="") as handle:
        return {row["id"]: row["cause"] for row in csv.DictReader(handle, delimiter="\t")}


def draw(rows, counts, generator):
    """Draw a fixed number of faults from each class, in the order of the file before shuffling."""
    sample = []
    for name, count in counts:
        pool = [row for row in rows if row["class"] == name]
        sample += generator.sample(pool, min(count, len(pool)))
    return sample


def write_faulted(top, partition, faults, work):
    """Write copies of both netlists with a mux at every sampled fault site, selected by the fault number."""
    top_netlist = FaultedNetlist(top)
    partition_netlist = FaultedNetlist(partition)
    pins = cell_pins(kit_models())
    _, partition_ports = ports(partition)
    _, top_ports = ports(top)
    partitions = sorted(name for name, (cell, _, _) in top_netlist.instances.items() if cell == "mrr_resolver")

    def bit(name):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        return (match.group(1), int(match.group(2))) if match else (name, 0)

    # Group the faults by site
    groups = defaultdict(list)
    for number, fault in faults:
        scope, instance, pin, value = fault["scope"], fault["instance"], fault["pin"], fault["stuck"]
        if scope != "top" and scope not in partitions:
            raise CheckError(f"fault {fault['id']}: unknown scope {scope}")
        if instance == "-":
            kind = "top port" if scope == "top" else "partition port"
            key = (kind, scope if scope != "top" else "", pin)
        else:
            kind = "top pin" if scope == "top" else "partition pin"
            key = (kind, instance, pin)
        groups[key].append((number, value))

    # Ports first, since they rename every use of the port
    for (kind, where, pin), choices in sorted(groups.items()):
        if kind != "top port":
            continue
        name, _ = bit(pin)
        if name not in top_ports:
            raise CheckError(f"mrr_top has no port {pin}")
        top_netlist.port(pin, top_ports[name][0], choices)

    for (kind, where, pin), choices in sorted(groups.items()):
        name, index = bit(pin)
        if kind == "partition port":
            if name not in partition_ports:
                raise CheckError(f"mrr_resolver has no port {pin}")
            direction, width = partition_ports[name]
            top_netlist.pin(where, name, index, width, direction, choices)
        elif kind in ("top pin", "partition pin"):
            netlist = top_netlist if kind == "top pin" else partition_netlist
            if where not in netlist.instances:
                raise CheckError(f"{netlist.module} has no instance {where}")
            cell = netlist.instances[where][0]
            if cell not in pins or name not in pins[cell]:
                raise CheckError(f"{where} ({cell}) has no pin {pin} in the kit's models")
            direction, width = pins[cell][name]
            netlist.pin(where, name, index, width, direction, choices)

    # Hand each partition instance only its own fault numbers
    selects = []
    for name in partitions:
        numbers = [str(number) for number, fault in faults if fault["scope"] == name and fault["instance"] != "-"]
        condition = " || ".join(f"fault == {FAULT_WIDTH}'d{number}" for number in numbers) or "1'b0"
        selects.append(f" wire [{FAULT_WIDTH - 1}:0] fault_{name} = ({condition}) ? fault : {FAULT_WIDTH}'d0;")
        start = top_netlist.instances[name][1]
        top_netlist.edits.append((start, start, f".fault(fault_{name}),\n    "))
    top_netlist.lines = selects + top_netlist.lines
    top_path = Path(work, "mrr_top.v")
    partition_path = Path(work, "mrr_resolver.v")
    top_netlist.write(top_path)
    partition_netlist.write(partition_path)
    return [top_path, partition_path], len(groups)


def ranges(numbers):
    """Split sorted pattern numbers into runs of consecutive numbers."""
    runs = []
    for number in numbers:
        if runs and runs[-1][1] == number - 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return [tuple(run) for run in runs]


def chunks(first, last, size):
    start = first
    while start <= last:
        yield start, min(start + size - 1, last)
        start += size


def flip_bit(stil, target, generator):
    """Copy the STIL file with one compared scan_out bit of a capture pattern inverted."""
    lines = Path(stil).read_text().split("\n")
    label = re.compile(r'^\s*"pattern_(\d+)": Call "load_unload"')
    data = re.compile(r'^(\s*"scan_out\[(\d+)\]" = )([LHX]+);$')
    candidates = []
    current = None
    for number, line in enumerate(lines):
        match = label.match(line)
        if match:
            current = int(match.group(1))
            continue
        match = data.match(line)
        if match and current is not None and current >= 3 and re.search("[LH]", match.group(3)):
            candidates.append((number, current - 1, int(match.group(2))))
    if not candidates:
        raise CheckError("no compared scan_out bit in a capture pattern's unload to flip")
    number, pattern, chain = generator.choice(candidates)
    prefix, characters = data.match(lines[number]).group(1), list(data.match(lines[number]).group(3))
    position = generator.choice([index for index, character in enumerate(characters) if character in "LH"])
    characters[position] = "L" if characters[position] == "H" else "H"
    lines[number] = prefix + "".join(characters) + ";"
    Path(target).write_text("\n".join(lines))
    return pattern, chain, position


def check_models(arguments):
    report = []
    failures = []
    try:
        compare_models(f"{TAG} models", Path(arguments.work) / "cell_models", [arguments.top, arguments.partition],
                       report, arguments.seed, min(arguments.timeout, 300), broken=arguments.break_model)
    except CheckError as error:
        failures.append(str(error))
    verdict = "FAIL" if failures else "PASS"
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join([f"{TAG}: cell models"] + report + failures + [verdict]) + "\n")
    for failure in failures:
        say(TAG, failure)
    print(f"{TAG}: models {verdict}", flush=True)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Apply the STIL patterns to the routed netlists, clean and with "
                                                 "sampled faults.")
    parser.add_argument("stil", nargs="?", help="STIL file of the flat patterns")
    parser.add_argument("--top", required=True, help="routed netlist of mrr_top")
    parser.add_argument("--partition", required=True, help="routed netlist of mrr_resolver")
    parser.add_argument("--faults", help="faults.tsv of the same run")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--report", help="report to write")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--detected-sim", type=int, default=150, help="faults drawn from detected_sim")
    parser.add_argument("--detected-chain", type=int, default=50, help="faults drawn from detected_chain")
    parser.add_argument("--untestable", type=int, default=10, help="faults drawn from each untestable class")
    parser.add_argument("--spare", type=int, default=10, help="faults drawn from the unused spare cells")
    parser.add_argument("--untestable-window", type=int, default=6,
                        help="patterns of each capture kind that each untestable fault runs, after the chain test")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    parser.add_argument("--models-only", action="store_true",
                        help="compare the converted cell models with the kit's and stop")
    parser.add_argument("--break-model", choices=sorted(BREAKS),
                        help="test only: break the converted models, so that their comparison must fail")
    arguments = parser.parse_args()
    if arguments.models_only:
        return check_models(arguments)
    if not (arguments.stil and arguments.faults and arguments.report):
        parser.error("the STIL file, --faults and --report are needed unless --models-only is given")

    failures = []
    report = []
    builders = []
    started = time.time()
    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        generator = random.Random(arguments.seed)

        # Stop at once on a missing input
        for path in (arguments.stil, arguments.faults, arguments.top, arguments.partition):
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")

        # Compare the converted cell models with the kit's before anything is built on them
        compare_models(f"{TAG} models", work / "cell_models", [arguments.top, arguments.partition], report,
                       arguments.seed, min(arguments.timeout, 300), broken=arguments.break_model)

        # Start the clean model's build, which needs the netlists alone
        results = {}
        errors = []

        def build_one(name, netlists, faulted):
            try:
                results[name] = build(f"{TAG} {name}", work / name, netlists, faulted,
                                      max(1, arguments.threads // 2), arguments.timeout)
            except CheckError as error:
                errors.append(str(error))

        builders.append(threading.Thread(target=build_one, args=("clean", [arguments.top, arguments.partition], False)))
        builders[0].start()

        # Expand the STIL file
        say(TAG, f"reading {arguments.stil}")
        vectors = work / "vectors.txt"
        summary = expand(arguments.stil, vectors)
        patterns = summary["patterns"]
        say(TAG, f"{patterns} patterns, {summary['cycles']} tester cycles, {summary['compares']} compares, "
                 f"{summary['signals']} signals")
        if patterns < 3:
            raise CheckError(f"the STIL file holds only {patterns} patterns")

        # Draw the fault samples
        rows = read_faults(arguments.faults)
        causes = read_causes(arguments.faults)
        counts = defaultdict(int)
        for row in rows:
            counts[row["class"]] += 1
        say(TAG, f"{len(rows)} faults: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
        detected = draw(rows, [("detected_chain", arguments.detected_chain)], generator)
        detected += draw(rows, [("detected_sim", arguments.detected_sim + arguments.detected_chain - len(detected))],
                         generator)

        # Draw the spare cells' faults as a class of their own, apart from the other untestable faults
        spare_rows = [row for row in rows if causes.get(row["id"], "").startswith(SPARE_CAUSE)]
        for row in spare_rows:
            row["class"] = "spare"
        untestable_classes = sorted(name for name in counts if name.startswith("untestable_"))
        untestable = draw(rows, [(name, arguments.untestable) for name in untestable_classes], generator)
        untestable += draw(spare_rows, [("spare", arguments.spare)], generator)
        say(TAG, f"{len(spare_rows)} faults of unused spare cells, on "
                 f"{len({(row['scope'], row['instance']) for row in spare_rows})} cells")
        if len(detected) < 200:
            raise CheckError(f"only {len(detected)} detected faults to sample, at least 200 are needed")
        for row in detected:
            if not row["pattern"].isdigit() or int(row["pattern"]) >= patterns:
                raise CheckError(f"fault {row['id']} ({row['class']}) names pattern {row['pattern']}")
        numbered = list(enumerate(detected + untestable, 1))
        say(TAG, f"sampled {len(detected)} detected and {len(untestable)} untestable faults with seed "
                 f"{arguments.seed}")

        # Build the faulted model beside the clean one
        faulted_sources, sites = write_faulted(arguments.top, arguments.partition, numbered, work)
        say(TAG, f"wrote netlist copies with {sites} fault sites")
        builders.append(threading.Thread(target=build_one, args=("faulted", faulted_sources, True)))
        builders[-1].start()
        for builder in builders:
            builder.join()
        if errors:
            raise CheckError("; ".join(errors))
        clean, clean_seconds = results["clean"]
        faulted, faulted_seconds = results["faulted"]

        # Every pattern on the clean netlists
        size = max(1, -(-patterns // (arguments.threads * 8)))
        jobs = [(f"clean_{first}", 0, first, last, False) for first, last in chunks(0, patterns - 1, size)]
        say(TAG, f"clean run: {patterns} patterns in {len(jobs)} ranges on {arguments.threads} threads")
        clean_results, seconds = play(TAG, clean, vectors, jobs, arguments.threads, work / "clean.log",
                                      arguments.timeout)
        cycles = sum(result["cycles"] for result in clean_results.values())
        compares = sum(result["compares"] for result in clean_results.values())
        mismatches = sum(result["mismatches"] for result in clean_results.values())
        failing = sum(result["failing"] for result in clean_results.values())
        rate = cycles / seconds
        report.append(f"clean run: {patterns} patterns, {cycles} cycles, {compares} compares, {mismatches} mismatches "
                      f"in {failing} patterns, {seconds:.0f} s, {rate:.0f} cycles/s on {arguments.threads} threads")
        say(TAG, report[-1])
        if mismatches:
            failures.append(f"{mismatches} mismatches in {failing} patterns on the clean netlists")
            for name, result in clean_results.items():
                for detail in result["details"][:5]:
                    failures.append(f"  {detail}")
        if compares != summary["compares"]:
            failures.append(f"the clean run made {compares} compares, the STIL file holds {summary['compares']}")

        # One expected bit inverted
        flipped = work / "flipped.stil"
        pattern, chain, position = flip_bit(arguments.stil, flipped, generator)
        flipped_vectors = work / "flipped_vectors.txt"
        expand(flipped, flipped_vectors)
        flipped_results, _ = play(TAG, clean, flipped_vectors, [("flipped", 0, pattern, pattern, False)], 1,
                                  work / "flipped.log", arguments.timeout)
        result = flipped_results["flipped"]
        report.append(f"flipped bit: scan_out[{chain}] unload character {position} of pattern {pattern}, "
                      f"{result['mismatches']} mismatch in pattern {result['first_failing']}")
        say(TAG, report[-1])
        for detail in result["details"]:
            report.append(f"  {detail}")
        if result["mismatches"] != 1 or result["first_failing"] != pattern:
            failures.append(f"the flipped bit gave {result['mismatches']} mismatches, expected exactly 1 in "
                            f"pattern {pattern}")

        # Detected faults, first on the pattern that the generator names, then from the start through it
        jobs = []
        for number, row in numbered[:len(detected)]:
            named = int(row["pattern"])
            jobs.append((f"fault_{number}", number, named, named, True))
        say(TAG, f"injecting {len(jobs)} detected faults, each on its named pattern")
        fault_results, fault_seconds = play(TAG, faulted, vectors, jobs, arguments.threads, work / "detected.log",
                                            arguments.timeout)
        missed = [(number, row) for number, row in numbered[:len(detected)]
                  if not fault_results[f"fault_{number}"]["mismatches"]]
        if missed:
            jobs = [(f"again_{number}", number, 0, int(row["pattern"]), True) for number, row in missed]
            say(TAG, f"{len(missed)} faults passed their named pattern, running each from pattern 0")
            again, more_seconds = play(TAG, faulted, vectors, jobs, arguments.threads, work / "detected_again.log",
                                       arguments.timeout)
            fault_seconds += more_seconds
            for number, row in missed:
                fault_results[f"fault_{number}"] = again[f"again_{number}"]
        caught = 0
        for number, row in numbered[:len(detected)]:
            result = fault_results[f"fault_{number}"]
            if result["mismatches"]:
                caught += 1
                continue
            failures.append(f"fault {row['id']} ({row['class']}, {row['scope']} {row['instance']} {row['pin']} "
                            f"stuck-at-{row['stuck']}, pattern {row['pattern']}) passed every pattern through "
                            f"{result['last']}")
        by_class = defaultdict(lambda: [0, 0])
        for number, row in numbered[:len(detected)]:
            by_class[row["class"]][0] += 1
            by_class[row["class"]][1] += bool(fault_results[f"fault_{number}"]["mismatches"])
        report.append(f"detected sample: {len(detected)} faults (seed {arguments.seed}, stratified: "
                      + ", ".join(f"{name} {total}" for name, (total, _) in sorted(by_class.items()))
                      + f"), {caught} failed a pattern, {len(detected) - caught} did not, {fault_seconds:.0f} s")
        say(TAG, report[-1])

        # Untestable faults through the chain test and a window of patterns of each capture kind
        by_kind = defaultdict(list)
        for number, kind in enumerate(summary["kinds"]):
            if kind != "chain":
                by_kind[kind].append(number)
        jobs = []
        for number, row in numbered[len(detected):]:
            jobs.append((f"untestable_{number}_chain", number, 0, 1, False))
            for kind, members in sorted(by_kind.items()):
                start = generator.randrange(max(1, len(members) - arguments.untestable_window + 1))
                window = members[start:start + arguments.untestable_window]
                for first, last in ranges(window):
                    jobs.append((f"untestable_{number}_{kind}_{first}", number, first, last, False))
        untestable_seconds = 0
        flagged = []
        window_text = ", ".join(f"up to {arguments.untestable_window} {kind}" for kind in sorted(by_kind))
        if jobs:
            say(TAG, f"injecting {len(untestable)} untestable faults, each through the chain test and "
                     f"{window_text} captures")
            untestable_results, untestable_seconds = play(TAG, faulted, vectors, jobs, arguments.threads,
                                                          work / "untestable.log", arguments.timeout)
            for number, row in numbered[len(detected):]:
                failed = sorted(result["first_failing"] for name, result in untestable_results.items()
                                if name.startswith(f"untestable_{number}_") and result["mismatches"])
                if failed:
                    flagged.append(f"fault {row['id']} ({row['class']}, {row['scope']} {row['instance']} "
                                   f"{row['pin']} stuck-at-{row['stuck']}) fails pattern {failed[0]}")

                    # A spare cell's output drives nothing, so a failing pattern means the netlist is not what the
                    # generator read
                    if row["class"] == "spare":
                        failures.append(flagged[-1])
        classes = defaultdict(int)
        for row in untestable:
            classes[row["class"]] += 1
        report.append(f"untestable sample: {len(untestable)} faults ("
                      + ", ".join(f"{name} {count}" for name, count in sorted(classes.items()))
                      + f"), each through the chain test and {window_text} captures, "
                      f"{len(untestable) - len(flagged)} passed, {len(flagged)} failed, {untestable_seconds:.0f} s")
        say(TAG, report[-1])
        report += [f"  {line}" for line in flagged]
        for line in flagged:
            say(TAG, line)
        built = [f"{seconds:.0f} s ({name})" if seconds else f"reused ({name})"
                 for name, seconds in (("clean", clean_seconds), ("faulted", faulted_seconds))]
        report.append(f"models: {built[0]} and {built[1]}, built side by side")
    except CheckError as error:
        failures.append(str(error))

    # Stop a build that is still running after a failure
    with RUNNING_LOCK:
        STOPPING.set()
        for process in RUNNING:
            stop(process)
    for builder in builders:
        builder.join()

    report.append(f"total {time.time() - started:.0f} s on {arguments.threads} threads")
    verdict = "FAIL" if failures else "PASS"
    text = [f"{TAG}: {arguments.stil}"] + report + failures + [verdict]
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(text) + "\n")
    for failure in failures:
        say(TAG, failure)
    print(f"{TAG}: {verdict}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
