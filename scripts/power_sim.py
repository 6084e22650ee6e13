#!/usr/bin/env python3
# Power runs of the testbench

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

RUNS = ["workload", "partial", "idle"]
PERIOD_NS = 7.2727
ROW_BEATS = 64 * 128
BUILD = Path("build/power")
JOBS = 3


def kit_files():
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    srams = [platform / f"verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ["256x48", "64x64", "256x64"]]
    core = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    return srams + [core]


def cell_models():
    liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    models = BUILD / "cells/sg13g2_stdcell.v"
    if not models.exists() or models.stat().st_mtime < liberty.stat().st_mtime:
        print(f"power-sim: cell models from {liberty.name}", flush=True)
        models.parent.mkdir(parents=True, exist_ok=True)
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; "
                        f"write_verilog -noattr {models}"], check=True)
    return models


def sources(partition, top):
    rtl = json.loads(Path("designs/mrr_top.json").read_text())["files"]
    defines = []
    files = kit_files() + [Path("tests/power/clock_gate_cells.v")]
    if partition or top:
        files.append(cell_models())
    if partition:
        rtl.remove("rtl/mrr_resolver.sv")
        files.append(Path(partition))
        defines.append("-DPARTITION_NETLIST")
    if top:
        rtl.remove("rtl/mrr_top.sv")
        files.append(Path(top))
        defines.append("-DTOP_NETLIST")
    files += [Path(name) for name in rtl]
    files += [Path("tb/mrr_top_tb.sv"), Path("tests/power/power_tb.sv")]
    return files, defines


def build(folder, partition, top, trace):
    files, defines = sources(partition, top)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", *defines,
               "--Mdir", str(folder / "obj"), "--top-module", "power_tb", "-o", "sim", "-j", str(JOBS)]
    # Trace names that begin with an underscore too, because the netlists name most cells and nets so.
    if trace:
        command += ["--trace-vcd", "--trace-underscore", "tests/power/power.vlt"]
    command += [str(name) for name in files]

    # Skip the build while the command and the sources are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for name in files + [Path("tests/power/power.vlt")]:
        digest.update(name.read_bytes())
    stamp = folder / "build.sha256"
    binary = folder / "obj/sim"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"power-sim: {binary} is up to date", flush=True)
        return binary

    folder.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    print(f"power-sim: building {binary} from {len(files)} files, log in {folder / 'build.log'}", flush=True)
    start = time.time()
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError(f"Verilator build failed, see {folder / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"power-sim: built in {time.time() - start:.0f} s", flush=True)
    return binary


def simulate(binary, run, log_path, plusargs):
    command = [str(binary), f"+test={run}", f"+period_ns={PERIOD_NS}", *plusargs]
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    text = Path(log_path).read_text()
    print(f"power-sim: {run} ran in {time.time() - start:.0f} s, log in {log_path}", flush=True)
    if result.returncode != 0:
        raise RuntimeError(f"{run}: the simulation stopped with code {result.returncode}")
    return text


def bench_passed(text):
    lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    return bool(lines) and lines[-1] == "BENCH PASS" and "ERROR" not in text


def window(run, text):
    """Find the run's activity window in its log, in ns."""
    if run == "idle":
        start = re.search(r"\[([0-9.]+) ns\] idle window starts", text)
        end = re.search(r"\[([0-9.]+) ns\] idle window ends", text)
        if start and end:
            return float(start.group(1)), float(end.group(1)), "idle window printed by the testbench"
    else:
        marks = {int(beat): float(at) for beat, at in re.findall(r"POWER quarter 1 beat (\d+) at ([0-9.]+) ns", text)}
        if ROW_BEATS in marks and 3 * ROW_BEATS in marks:
            return marks[ROW_BEATS], marks[3 * ROW_BEATS], "rows 1 and 2 of quarter 1's first frame"
    raise RuntimeError(f"{run}: no activity window in the log")


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Run the workload, partial and idle tests for power and SRAM enables.")
    parser.add_argument("kind", choices=["rtl", "gate"])
    parser.add_argument("--partition", help="partition netlist (gate runs)")
    parser.add_argument("--top", help="top netlist (gate runs); the top's RTL when left out")
    parser.add_argument("--build", default=str(BUILD), help="folder for the power flow's files")
    args = parser.parse_args()

    BUILD = Path(args.build)
    folder = BUILD / "sim" / args.kind
    try:
        if args.kind == "rtl":
            binary = build(folder, None, None, trace=False)
            windows = {}
            for run in RUNS:
                text = simulate(binary, run, folder / f"{run}.log", [f"+probe_vcd={folder / run}.probe.vcd"])
                if not bench_passed(text):
                    raise RuntimeError(f"{run}: the testbench failed on the RTL")
                windows[run] = window(run, text)
                print(f"power-sim: {run} window {windows[run][0]:.1f} to {windows[run][1]:.1f} ns, "
                      f"{windows[run][2]}", flush=True)
            (folder / "windows.json").write_text(json.dumps(windows, indent=1) + "\n")
            print(f"POWER SIM PASS: RTL runs pass, windows in {folder / 'windows.json'}")
            return 0

        if not args.partition:
            raise RuntimeError("gate runs need --partition")
        windows = json.loads((BUILD / "sim/rtl/windows.json").read_text())

        # Drop the traces of earlier netlists before building
        for stale in list(folder.glob("*.trace.vcd")) + [folder / "netlists.txt"]:
            stale.unlink(missing_ok=True)
        binary = build(folder, args.partition, args.top, trace=True)
        (folder / "netlists.txt").write_text(f"partition {args.partition}\ntop {args.top or 'RTL'}\n")

        # Check the whole run without a trace
        for run in RUNS:
            text = simulate(binary, run, folder / f"{run}.log", [f"+probe_vcd={folder / run}.probe.vcd"])
            if not bench_passed(text):
                raise RuntimeError(f"{run}: the testbench failed on the netlist, see {folder / run}.log")
            if window(run, text)[:2] != tuple(windows[run][:2]):
                raise RuntimeError(f"{run}: the window moved between RTL and netlist")

        # Trace the window alone
        for run in RUNS:
            start, end, _ = windows[run]
            trace = folder / f"{run}.trace.vcd"
            text = simulate(binary, run, folder / f"{run}.trace.log",
                            [f"+trace_vcd={trace}", f"+window_from_ns={start}", f"+window_to_ns={end}", "+window_stop"])
            stop = re.search(r"POWER trace stops at ([0-9.]+) ns with (\d+) bench errors", text)
            if not stop or int(stop.group(2)) != 0 or "ERROR" in text:
                raise RuntimeError(f"{run}: the traced run did not reach the window's end cleanly")
            print(f"power-sim: {run} traced from {start:.1f} to {end:.1f} ns, {trace.stat().st_size / 1e6:.0f} MB",
                  flush=True)
        print(f"POWER SIM PASS: netlist runs pass, traces in {folder}")
        return 0
    except (RuntimeError, OSError, KeyError, subprocess.CalledProcessError) as error:
        print(f"power-sim: {error}")
        print("POWER SIM FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
