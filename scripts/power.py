#!/usr/bin/env python3
# Standard-cell power of the routed design

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

RUNS = ["workload", "partial", "idle"]
BUILD = Path("build/power")
SCOPE = "power_tb/u_bench/dut"
MIN_ANNOTATED = 0.95

SESSION = """
foreach library {{{libraries}}} {{
  read_liberty $library
}}
{netlists}
link_design mrr_top
{constraints}
{parasitics}

# Annotate the window's activity
set start [clock seconds]
read_vcd -scope {scope} {trace}
puts "RESULT vcd_seconds [expr {{[clock seconds] - $start}}]"
report_activity_annotation

# Count annotated register outputs
set registers 0
set annotated 0
foreach inst [get_cells -hierarchical *] {{
  if {{![regexp {{^sg13g2_(s?df|dll)}} [get_property $inst ref_name]]}} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {{
    incr registers
    if {{[lindex [get_property $pin activity] 2] eq "vcd"}} {{
      incr annotated
    }}
  }}
}}
puts "RESULT register_outputs $registers"
puts "RESULT register_outputs_annotated $annotated"

# Sum the power by level and kind
array set sums {{}}
foreach inst [get_cells -hierarchical *] {{
  if {{[get_property $inst is_hierarchical]}} continue
  set name [get_full_name $inst]
  set level top
  regexp {{^(u_part[0-3])/}} $name -> level
  set kind [expr {{[string match RM_IHPSG13* [get_property $inst ref_name]] ? "sram" : "cells"}}]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  foreach key [list $level.$kind.internal $level.$kind.switching $level.$kind.leakage $level.$kind.total] \\
          value [list $internal $switching $leakage $total] {{
    if {{![info exists sums($key)]}} {{
      set sums($key) 0.0
    }}
    set sums($key) [expr {{$sums($key) + $value}}]
  }}
}}
foreach key [lsort [array names sums]] {{
  puts "RESULT $key $sums($key)"
}}
report_power
"""


def netlist_source(sim):
    lines = dict(line.split(" ", 1) for line in (sim / "netlists.txt").read_text().splitlines())
    return lines["partition"], lines["top"]


def session(run, sim, partition, top, top_spef, partition_spef, libraries):
    if top == "RTL":
        # A shell that only places the four partitions, for lack of a top netlist
        shell = BUILD / "power/shell.v"
        text = "module mrr_top ();\n" + "".join(f"  mrr_resolver u_part{p} ();\n" for p in range(4)) + "endmodule\n"
        if not shell.exists() or shell.read_text() != text:
            shell.parent.mkdir(parents=True, exist_ok=True)
            shell.write_text(text)
        netlists = f"read_verilog {partition}\nread_verilog {shell}"
        constraints = "create_clock -name core_clk -period 7.2727 [get_pins u_part*/core_clk]"
    else:
        netlists = f"read_verilog {partition}\nread_verilog {top}"
        constraints = "read_sdc constraints/mrr_top.func.sdc"
    parasitics = "\n".join([f"read_spef -path u_part{p} {partition_spef}" for p in range(4)]
                           + ([f"read_spef {top_spef}"] if top_spef else []))
    return SESSION.format(libraries=" ".join(str(name) for name in libraries), netlists=netlists,
                          constraints=constraints, parasitics=parasitics, scope=SCOPE,
                          trace=sim / f"{run}.trace.vcd")


def analyse(run, script, folder):
    tcl = folder / f"{run}.tcl"
    tcl.write_text(script)
    log = folder / f"{run}.log"
    print(f"power: {run}: OpenSTA, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(tcl)],
                                stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        raise RuntimeError(f"{run}: OpenSTA failed, see {log}")
    figures = {key: float(value) for key, value in re.findall(r"^RESULT (\S+) (\S+)$", text, re.M)}
    vcd = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not vcd or not unannotated:
        raise RuntimeError(f"{run}: no activity annotation report in {log}")
    figures["pins_annotated"] = int(vcd.group(1))
    figures["pins"] = int(vcd.group(1)) + int(unannotated.group(1))
    print(f"power: {run}: done in {time.time() - start:.0f} s", flush=True)
    return figures


def summarise(figures):
    levels = sorted({key.split(".")[0] for key in figures if "." in key})
    summary = {"levels": {}}
    for level in levels:
        cells = figures.get(f"{level}.cells.total", 0.0) * 1e3
        sram = figures.get(f"{level}.sram.total", 0.0) * 1e3
        summary["levels"][level] = {"cells_mw": cells, "sram_mw": sram}
    summary["cells_mw"] = sum(level["cells_mw"] for level in summary["levels"].values())
    summary["sram_mw"] = sum(level["sram_mw"] for level in summary["levels"].values())
    summary["total_mw"] = summary["cells_mw"] + summary["sram_mw"]
    summary["pins_annotated_pct"] = 100.0 * figures["pins_annotated"] / figures["pins"]
    summary["registers_annotated_pct"] = (100.0 * figures["register_outputs_annotated"]
                                          / max(figures["register_outputs"], 1))
    return summary


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Standard-cell power of the workload, partial and idle runs.")
    parser.add_argument("--build", default=str(BUILD), help="folder for the power flow's files")
    parser.add_argument("--sim", help="folder of the traced netlist runs, BUILD/sim/gate by default")
    parser.add_argument("--idle-max", type=float, required=True, help="idle over full load, percent")
    parser.add_argument("--partial-max", type=float, required=True, help="partial over full load, percent")
    args = parser.parse_args()
    BUILD = Path(args.build)
    sim = Path(args.sim) if args.sim else BUILD / "sim/gate"
    netlists = BUILD / "netlist"
    folder = BUILD / "power"
    folder.mkdir(parents=True, exist_ok=True)

    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    libraries = [platform / "sg13g2_stdcell_typ_1p20V_25C.lib"] + [
        platform / f"RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib" for size in ["256x48", "64x64", "256x64"]]

    results = {}
    notes = []
    try:
        partition, top = netlist_source(sim)
        partition_spef = netlists / "mrr_resolver.spef"
        top_spef = netlists / "mrr_top.spef"
        if Path(partition).resolve() != (netlists / "mrr_resolver.v").resolve():
            notes.append(f"the partition netlist {partition} is not the routed one")
        if top == "RTL":
            top_spef = None
            notes.append("no top netlist: the figures cover the four partitions alone")
        elif Path(top).resolve() != (netlists / "mrr_top.v").resolve():
            top_spef = None
            notes.append(f"the top netlist {top} is not the routed one and has no parasitics")
        for name in [partition_spef, top_spef] + libraries:
            if name and not Path(name).exists():
                raise RuntimeError(f"{name} is missing")
        windows = json.loads((BUILD / "sim/rtl/windows.json").read_text())

        # Analyse the three runs side by side
        with concurrent.futures.ThreadPoolExecutor(len(RUNS)) as pool:
            futures = {run: pool.submit(analyse, run, session(run, sim, partition, top, top_spef, partition_spef,
                                                              libraries), folder) for run in RUNS}
            figures = {run: future.result() for run, future in futures.items()}
        for run in RUNS:
            results[run] = summarise(figures[run])
            results[run]["window_ns"] = windows[run]
            summary = results[run]
            print(f"power: {run}: total {summary['total_mw']:.3f} mW, cells {summary['cells_mw']:.3f} mW, "
                  f"SRAMs {summary['sram_mw']:.3f} mW, {summary['pins_annotated_pct']:.1f}% of pins and "
                  f"{summary['registers_annotated_pct']:.1f}% of register outputs annotated", flush=True)
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"power: {error}")
        print("POWER FAIL: the analysis could not run")
        return 1

    # Judge the ratios on standard-cell power
    full = results["workload"]["cells_mw"]
    idle_pct = 100.0 * results["idle"]["cells_mw"] / full
    partial_pct = 100.0 * results["partial"]["cells_mw"] / full
    misses = []
    if idle_pct > args.idle_max:
        misses.append(f"idle {idle_pct:.1f}% over {args.idle_max:g}%")
    if partial_pct > args.partial_max:
        misses.append(f"partial {partial_pct:.1f}% over {args.partial_max:g}%")
    for run in RUNS:
        if results[run]["pins_annotated_pct"] < 100.0 * MIN_ANNOTATED:
            misses.append(f"{run}: only {results[run]['pins_annotated_pct']:.1f}% of pins annotated")
    if notes:
        misses += notes

    # Write the figures
    lines = ["Standard-cell power, typical corner 1.20 V 25 C, core_clk 7.2727 ns",
             f"Activity: gate-level simulation of {partition} and {top}, read by OpenSTA read_vcd", ""]
    lines.append(f"{'run':9s} {'window (ns)':>22s} {'total mW':>9s} {'SRAM mW':>8s} {'cells mW':>9s} "
                 f"{'pins':>6s} {'regs':>6s}")
    for run in RUNS:
        summary = results[run]
        start, end, _ = summary["window_ns"]
        lines.append(f"{run:9s} {start:10.1f} {end:11.1f} {summary['total_mw']:9.3f} {summary['sram_mw']:8.3f} "
                     f"{summary['cells_mw']:9.3f} {summary['pins_annotated_pct']:5.1f}% "
                     f"{summary['registers_annotated_pct']:5.1f}%")
    for kind, title in [("cells_mw", "Standard cells by level"), ("sram_mw", "SRAMs by level")]:
        lines.append("")
        lines.append(title)
        lines.append(f"{'run':9s} " + " ".join(f"{level + ' mW':>12s}" for level in results["workload"]["levels"]))
        for run in RUNS:
            lines.append(f"{run:9s} " + " ".join(f"{results[run]['levels'][level][kind]:12.3f}"
                                                 for level in results["workload"]["levels"]))
    lines.append("")
    lines.append(f"idle / full load    {idle_pct:5.1f}%  (at most {args.idle_max:g}%)")
    lines.append(f"partial / full load {partial_pct:5.1f}%  (at most {args.partial_max:g}%)")
    for run in RUNS:
        lines.append(f"{run} window: {results[run]['window_ns'][2]}")
    for note in notes:
        lines.append(f"note: {note}")
    (BUILD / "power.txt").write_text("\n".join(lines) + "\n")
    (folder / "power.json").write_text(json.dumps(results, indent=1) + "\n")
    print("\n".join(lines))

    figures = (f"full {full:.2f} mW, idle {idle_pct:.1f}% (max {args.idle_max:g}), "
               f"partial {partial_pct:.1f}% (max {args.partial_max:g})")
    if misses:
        print(f"POWER FAIL: {figures}; " + "; ".join(misses))
        return 1
    print(f"POWER PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
