#!/usr/bin/env python3
# Gate-level simulation with the kit's models

import os
import re
import subprocess
import threading
import time
from pathlib import Path

SRAMS = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]

# Give every flop and latch output this delay, in ns. The kit's models switch Q in zero time, and a register
# whose clock edge arrives a delta later behind a tree buffer or clock gate can then capture its source's new value.
Q_DELAY = 0.1


class CheckError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    path = Path(root, "ihp-sg13g2", "libs.ref", *parts)
    if not path.exists():
        raise CheckError(f"missing kit file {path}")
    return path


def cell_models(work):
    """Copy the kit's cell models into work, with a delay on every register output."""
    folder = kit_path("sg13g2_stdcell", "verilog")
    target = Path(work, "models")
    target.mkdir(parents=True, exist_ok=True)
    text = (folder / "sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"\bbuf \((Q|Q_N),", rf"buf #({Q_DELAY}) (\1,", text)
    if count < 20:
        raise CheckError(f"found only {count} register outputs in the kit's cell models")
    cells = target / "sg13g2_stdcell.v"
    cells.write_text(text)
    primitives = target / "sg13g2_udp.v"
    primitives.write_text((folder / "sg13g2_udp.v").read_text())
    memories = [kit_path("sg13g2_sram", "verilog", f"{name}.v") for name in SRAMS]
    memories.append(kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return [primitives, cells] + memories


def run(tag, command, log, timeout, show=None, cwd=None):
    """Run a tool, keep its output in log and echo the lines that show matches."""
    start = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd)
    except OSError as error:
        raise CheckError(f"cannot start {command[0]}: {error}")
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    with open(log, "w") as out:
        for line in process.stdout:
            out.write(line)
            if show and re.search(show, line):
                say(tag, line.rstrip())
    process.wait()
    watchdog.cancel()
    seconds = time.time() - start
    if seconds >= timeout:
        raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if process.returncode != 0:
        raise CheckError(f"{command[0]} ended with code {process.returncode}, see {log}")
    return seconds


def netlist(tag, source, work, name):
    """Return a Verilog netlist, written from an OpenROAD database when source is one."""
    source = Path(source)
    if not source.exists():
        raise CheckError(f"missing {source}")
    if source.suffix == ".v":
        return source
    if source.suffix != ".odb":
        raise CheckError(f"{source} is neither a .v netlist nor an .odb database")
    target = Path(work, f"{name}.v")
    target.unlink(missing_ok=True)
    script = Path(work, f"{name}_write.tcl")
    script.write_text(f"read_db {source}\nwrite_verilog {target}\n")
    say(tag, f"writing {target} from {source}")
    run(tag, ["openroad", "-threads", "1", "-no_init", "-exit", str(script)], Path(work, f"{name}_write.log"), 600)
    if not target.exists():
        raise CheckError(f"OpenROAD wrote no {target}")
    return target


def ports(path):
    """Return the name and ports of the first module in a netlist."""
    text = Path(path).read_text()
    header = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not header:
        raise CheckError(f"no module in {path}")
    declarations = text[header.end():text.find("endmodule", header.end())]
    found = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\b\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  declarations, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            found[name.strip()] = (direction, width)
    return header.group(1), found


def instance(module, found, connections):
    """Instantiate a netlist as dut with the named ports connected, its other inputs tied low and outputs open."""
    lines = []
    for name, (direction, width) in sorted(found.items()):
        if name in connections:
            signal = connections[name]
        elif direction == "input":
            signal = f"{width}'d0"
        else:
            signal = ""
        lines.append(f"    .{name}({signal})")
    return f"  {module} dut (\n" + ",\n".join(lines) + "\n  );\n"


def compile_and_run(tag, sources, top, work, defines, timeout, show):
    """Compile with Icarus and simulate in work, where the bench finds its files."""
    image = Path(work, "sim.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(image), "-I", str(work)]
    command += [f"-D{key}={value}" for key, value in defines.items()]
    command += [str(source) for source in sources]
    say(tag, f"compiling {len(sources)} files")
    seconds = run(tag, command, Path(work, "compile.log"), timeout, show=r"\berror\b|syntax")
    say(tag, f"compiled in {seconds:.0f} s, simulating")
    log = Path(work, "sim.log")
    seconds = run(tag, ["vvp", "-n", image.name], log, timeout, show=show, cwd=work)
    say(tag, f"simulated in {seconds:.0f} s")
    return log


def finish(tag, failures):
    if failures:
        for failure in failures:
            say(tag, failure)
        print(f"{tag}: FAIL", flush=True)
        return 1
    print(f"{tag}: PASS", flush=True)
    return 0
