#!/usr/bin/env python3
# Static IR drop maps of the partition and the top

import argparse
import concurrent.futures
import csv
import json
import os
import re
import struct
import subprocess
import sys
import time
import tomllib
import zlib
from pathlib import Path

RUNS = ["workload", "partial", "idle"]
NETS = ["VDD", "VSS"]
BUILD = Path("build/power")
SUPPLY_V = 1.20
SCOPE = "power_tb/u_bench/dut"
PARALLEL = 3
LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
          "TopVia2", "TopMetal2"]
STANDIN_PITCH_UM = 20.0


def libraries(level):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    names = [platform / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    if level == "mrr_resolver":
        names += [platform / f"RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib" for size in ["256x48", "64x64"]]
    else:
        names += [platform / "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
                  Path("build/mrr_resolver/abstract/mrr_resolver_typ.lib")]
    return names


def kit_resistance():
    """Sheet resistance of each routing layer and resistance of one cut, from the technology LEF."""
    path = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    ohms = {}
    layer = None
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        start = re.fullmatch(r"LAYER (\S+)", line)
        value = re.fullmatch(r"RESISTANCE (?:RPERSQ )?([0-9.]+) ;", line)
        if start:
            layer = start.group(1)
        elif layer and line == f"END {layer}":
            layer = None
        elif layer and value:
            ohms[layer] = float(value.group(1))
    missing = [name for name in LAYERS if name not in ohms]
    if missing:
        raise RuntimeError(f"{path} gives no resistance for {', '.join(missing)}")
    return {name: ohms[name] for name in LAYERS}


def limit(path):
    with open(path, "rb") as file:
        return float(tomllib.load(file)["limits"]["ir_drop_pct"])


def write_png(path, rows):
    """Write rows of (r, g, b) tuples as an 8-bit RGB PNG."""
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def colour(fraction):
    # Blue at no drop through green and yellow to red at the worst drop
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * step) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def drop_map(voltage_csv, net, bin_um, out_stem):
    """Bin the worst drop of every pin into squares and write a CSV and a PNG; return the worst pin."""
    nominal = SUPPLY_V if net == "VDD" else 0.0
    bins = {}
    worst_pin = None
    with open(voltage_csv) as file:
        for row in csv.DictReader(file):
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(nominal - float(row["Voltage"]))
            key = (int(x // bin_um), int(y // bin_um))
            bins[key] = max(bins.get(key, 0.0), drop)

            # Prefer a cell that draws power to a filler on the same node
            rank = (drop, not row["Instance"].startswith("FILLER_"))
            if worst_pin is None or rank > worst_pin[0]:
                worst_pin = (rank, {"instance": row["Instance"], "pin": row["Terminal"], "layer": row["Layer"],
                                    "x_um": x, "y_um": y, "drop_mv": drop * 1000})
    if not bins:
        raise RuntimeError(f"{voltage_csv} holds no pin voltages")
    worst = max(bins.values())
    with open(f"{out_stem}.csv", "w") as file:
        file.write("x_um,y_um,drop_mv\n")
        for (i, j), drop in sorted(bins.items()):
            file.write(f"{(i + 0.5) * bin_um:.1f},{(j + 0.5) * bin_um:.1f},{drop * 1000:.3f}\n")
    columns = max(i for i, _ in bins) + 1
    rows = max(j for _, j in bins) + 1
    pixels = [[(255, 255, 255)] * columns for _ in range(rows)]
    for (i, j), drop in bins.items():
        pixels[rows - 1 - j][i] = colour(drop / worst if worst > 0 else 0.0)

    # Enlarge each square to a block of pixels, about 800 pixels across
    scale = max(1, 800 // max(columns, rows))
    pixels = [[pixel for pixel in row for _ in range(scale)] for row in pixels for _ in range(scale)]
    write_png(f"{out_stem}.png", pixels)
    return worst, worst_pin[1]


def solve(level, run, inputs, out):
    out.mkdir(parents=True, exist_ok=True)
    activity = inputs["spef"] is not None
    env = dict(os.environ, IR_OUT=str(out), IR_ODB=str(inputs["odb"]), IR_SDC=inputs["sdc"],
               IR_SPEF=str(inputs["spef"]) if activity else "", IR_VCD=str(inputs["vcd"][run]) if activity else "",
               IR_SCOPE=inputs["scope"][run], IR_LIBERTY=" ".join(str(name) for name in libraries(level)),
               IR_SUPPLY=str(SUPPLY_V),
               IR_RESISTANCE=" ".join(f"{name} {ohms:g}" for name, ohms in kit_resistance().items()),
               IR_INST_POWER=" ".join(f"{inst} {mw:.6f}" for inst, mw in inputs["blocks"][run].items()),
               IR_STANDIN_MW=f"{inputs['standin_mw']:.6f}" if "standin_mw" in inputs else "",
               IR_SRAM_MW=f"{inputs.get('sram_mw', 0.0):.6f}",
               IR_STANDIN_PITCH=str(STANDIN_PITCH_UM), IR_PARTITION="mrr_resolver", QT_QPA_PLATFORM="offscreen")
    log = out / "ir.log"
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit", "scripts/ir_maps.tcl"],
                                stdout=output, stderr=subprocess.STDOUT, env=env)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^\[ERROR", text, re.M):
        raise RuntimeError(f"{level} {run}: OpenROAD failed, see {log}")
    powers = re.findall(r"^Total power\s*:\s*(\S+) W", text, re.M)
    drops = re.findall(r"^Worstcase IR drop:\s*(\S+) V", text, re.M)
    sources = re.findall(r"^Net (\S+) fed from (\d+) pin shapes on (\S+)", text, re.M)
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if len(drops) != len(NETS) or not powers or (inputs["spef"] is not None and not (annotated and unannotated)):
        raise RuntimeError(f"{level} {run}: no IR report in {log}")
    if [net for net, _, _ in sources] != NETS or any(int(count) == 0 for _, count, _ in sources):
        raise RuntimeError(f"{level} {run}: a net was not fed from its pins, see {log}")
    figures = {"power_mw": float(powers[0]) * 1000, "seconds": time.time() - start,
               "sources": {net: int(count) for net, count, _ in sources},
               "source_layer": {net: layer for net, _, layer in sources},
               "annotated_pct": 100.0 * int(annotated.group(1))
               / max(int(annotated.group(1)) + int(unannotated.group(1)), 1) if annotated else 0.0}
    macro_layers = {(inst, pin): layers
                    for inst, pin, layers in re.findall(r"^Macro pin (\S+) (\S+) (\S+)$", text, re.M)}
    for net, drop in zip(NETS, drops):
        worst, point = drop_map(out / f"{net}.voltage.csv", net, inputs["bin_um"], out / f"{net}.drop")
        point["layer"] = macro_layers.get((point["instance"], point["pin"]), point["layer"])
        figures[net] = {"drop_mv": float(drop) * 1000, "drop_pct": 100.0 * float(drop) / SUPPLY_V,
                        "map_mv": worst * 1000, "worst": point, "map": str(out / f"{net}.drop.png")}
    return figures


def grid(odb, top_limit):
    """Solve the top's grid database at full-load power, before anything is placed."""
    try:
        levels = json.loads((BUILD / "power/power.json").read_text())["workload"]["levels"]
        inputs = {"odb": odb, "sdc": "", "spef": None, "bin_um": 25.0, "scope": {"workload": ""},
                  "blocks": {"workload": {name: level["cells_mw"] + level["sram_mw"]
                                          for name, level in levels.items() if name.startswith("u_part")}},
                  "standin_mw": levels["top"]["cells_mw"], "sram_mw": levels["top"]["sram_mw"]}
        if len(inputs["blocks"]["workload"]) != 4:
            raise RuntimeError("the workload's power gives no figure for each of the four partitions")
        missing = [name for name in [odb] + libraries("mrr_top") if not Path(name).exists()]
        if missing:
            raise RuntimeError(f"{missing[0]} is missing")
        print(f"ir-grid: solving {odb} at full load, logs in {BUILD / 'ir' / 'grid'}", flush=True)
        figures = solve("mrr_top", "workload", inputs, BUILD / "ir" / "grid")
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"ir-grid: {error}")
        print("IR GRID FAIL: the analysis could not run")
        return 1

    worst = max(figures[net]["drop_pct"] for net in NETS)
    lines = [f"Static IR drop of the top's grid before placement, typical corner {SUPPLY_V:.2f} V, full-load power",
             "",
             f"{'power mW':>9s} {'VDD mV':>8s} {'VDD %':>7s} {'VSS mV':>8s} {'VSS %':>7s} {'limit %':>8s} "
             f"{'sources':>8s}",
             f"{figures['power_mw']:9.2f} {figures['VDD']['drop_mv']:8.2f} {figures['VDD']['drop_pct']:7.3f} "
             f"{figures['VSS']['drop_mv']:8.2f} {figures['VSS']['drop_pct']:7.3f} {top_limit:8.2f} "
             f"{figures['sources']['VDD']:4d}/{figures['sources']['VSS']:<3d}",
             "",
             f"Partitions {', '.join(f'{name} {mw:.2f} mW' for name, mw in inputs['blocks']['workload'].items())}, "
             f"FIFO SRAMs {inputs['sram_mw']:.2f} mW, the top's own cells {inputs['standin_mw']:.2f} mW spread over "
             "the rows south of the partitions.",
             "Maps: ir/grid/NET.drop.png and .csv, worst drop per square."]
    (BUILD / "ir_grid.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    figures = f"{odb} VDD {figures['VDD']['drop_pct']:.3f}%, VSS {figures['VSS']['drop_pct']:.3f}% (max {top_limit:g})"
    if worst > top_limit:
        print(f"IR GRID FAIL: {figures}")
        return 1
    print(f"IR GRID PASS: {figures}")
    return 0


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="IR drop maps of both levels for the workload, partial and idle runs.")
    parser.add_argument("--build", default=str(BUILD), help="folder for the power flow's files")
    parser.add_argument("--partition-limits", default="signoff/mrr_resolver.limits.toml")
    parser.add_argument("--top-limits", default="signoff/mrr_top.limits.toml")
    parser.add_argument("--grid", help="solve only this grid database of the top at full-load power")
    parser.add_argument("--partition-odb", default="build/mrr_resolver/final.odb", help="routed partition database")
    parser.add_argument("--top-odb", default="build/mrr_top/final.odb", help="routed top database")
    args = parser.parse_args()
    BUILD = Path(args.build)
    if args.grid:
        try:
            top_limit = limit(args.top_limits)
        except (OSError, KeyError, ValueError) as error:
            print(f"ir-grid: {error}")
            print("IR GRID FAIL: the analysis could not run")
            return 1
        return grid(Path(args.grid), top_limit)
    sim = BUILD / "sim/gate"
    netlists = BUILD / "netlist"

    results = {}
    misses = []
    try:
        power_json = BUILD / "power/power.json"
        traces = {run: sim / f"{run}.trace.vcd" for run in RUNS}
        if any(power_json.stat().st_mtime < trace.stat().st_mtime for trace in traces.values()):
            raise RuntimeError(f"{power_json} is older than the traces, run the power script first")
        power = json.loads(power_json.read_text())
        limits = {"mrr_resolver": limit(args.partition_limits), "mrr_top": limit(args.top_limits)}

        # Feed the partition the activity of its busiest copy
        busiest = {}
        for run in RUNS:
            levels = power[run]["levels"]
            partitions = [name for name in levels if name.startswith("u_part")]
            busiest[run] = max(partitions, key=lambda name: levels[name]["cells_mw"] + levels[name]["sram_mw"])
        levels = {
            "mrr_resolver": {"odb": Path(args.partition_odb), "sdc": "constraints/mrr_resolver.func.sdc",
                             "spef": netlists / "mrr_resolver.spef", "vcd": traces, "bin_um": 10.0,
                             "scope": {run: f"{SCOPE}/{busiest[run]}" for run in RUNS},
                             "blocks": {run: {} for run in RUNS}},
            "mrr_top": {"odb": Path(args.top_odb), "sdc": "constraints/mrr_top.func.sdc",
                        "spef": netlists / "mrr_top.spef", "vcd": traces, "bin_um": 25.0,
                        "scope": {run: SCOPE for run in RUNS},
                        "blocks": {run: {name: level["cells_mw"] + level["sram_mw"]
                                         for name, level in power[run]["levels"].items() if name.startswith("u_part")}
                                   for run in RUNS}},
        }
        jobs = []
        for level, inputs in levels.items():
            missing = [name for name in [inputs["odb"], inputs["spef"]] + list(traces.values()) + libraries(level)
                       if not Path(name).exists()]
            if missing:
                misses.append(f"{level} not analysed, {missing[0]} is missing")
                print(f"ir-maps: {level}: {missing[0]} is missing, level left out", flush=True)
                continue
            jobs += [(level, run) for run in RUNS]
        for run in RUNS:
            print(f"ir-maps: {run}: partition activity from {busiest[run]}", flush=True)

        # Solve every level and run, three sessions at a time
        with concurrent.futures.ThreadPoolExecutor(PARALLEL) as pool:
            futures = {pool.submit(solve, level, run, levels[level], BUILD / "ir" / level / run): (level, run)
                       for level, run in jobs}
            print(f"ir-maps: {len(jobs)} OpenROAD sessions started, logs in {BUILD / 'ir'}", flush=True)
            for future in concurrent.futures.as_completed(futures):
                level, run = futures[future]
                try:
                    figures = future.result()
                except (RuntimeError, OSError, KeyError, ValueError) as error:
                    misses.append(f"{level} {run}: no map, " + str(error).removeprefix(f"{level} {run}: "))
                    print(f"ir-maps: {misses[-1]}", flush=True)
                    continue
                results.setdefault(level, {})[run] = figures
                print(f"ir-maps: {level} {run}: {figures['power_mw']:.2f} mW, VDD {figures['VDD']['drop_pct']:.3f}%, "
                      f"VSS {figures['VSS']['drop_pct']:.3f}% in {figures['seconds']:.0f} s", flush=True)
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"ir-maps: {error}")
        print("IR MAPS FAIL: the analysis could not run")
        return 1

    # Show the full-load drop of each net beside its level's share
    # The sign-off command judges the full-load drop; these maps are the hand-off figures for all three runs.
    over = []
    lines = [f"Static IR drop, typical corner {SUPPLY_V:.2f} V, activity of each run's window", ""]
    lines.append(f"{'level':13s} {'run':9s} {'power mW':>9s} {'VDD mV':>8s} {'VDD %':>7s} {'VSS mV':>8s} "
                 f"{'VSS %':>7s} {'limit %':>8s} {'sources':>8s}")
    for level in levels:
        for run in RUNS:
            figures = results.get(level, {}).get(run)
            if not figures:
                lines.append(f"{level:13s} {run:9s} no map")
                continue
            verdict = ""
            if run == "workload":
                worst = max(figures[net]["drop_pct"] for net in NETS)
                if worst > limits[level]:
                    over.append(f"{level} {worst:.3f}% over {limits[level]:g}%")
                    verdict = "  over"
            lines.append(f"{level:13s} {run:9s} {figures['power_mw']:9.2f} {figures['VDD']['drop_mv']:8.2f} "
                         f"{figures['VDD']['drop_pct']:7.3f} {figures['VSS']['drop_mv']:8.2f} "
                         f"{figures['VSS']['drop_pct']:7.3f} {limits[level]:8.2f} "
                         f"{figures['sources']['VDD']:4d}/{figures['sources']['VSS']:<3d}{verdict}")
    lines.append("")
    lines.append("The limits apply to the workload run, where the sign-off command judges them. "
                 "Maps: ir/LEVEL/RUN/NET.drop.png and .csv, worst drop per square.")

    # Name the worst pin of each map
    lines.append("")
    lines.append("Worst point of each map (instance pin with the largest drop, its pin layer and location)")
    lines.append(f"{'level':13s} {'run':9s} {'net':4s} {'drop mV':>8s} {'x um':>9s} {'y um':>9s} {'layer':10s} "
                 "instance pin")
    for level in levels:
        for run in RUNS:
            for net in NETS if run in results.get(level, {}) else []:
                point = results[level][run][net]["worst"]
                lines.append(f"{level:13s} {run:9s} {net:4s} {point['drop_mv']:8.3f} {point['x_um']:9.2f} "
                             f"{point['y_um']:9.2f} {point['layer']:10s} {point['instance']} {point['pin']}")
    lines.append("")
    lines += [f"note: {item}" for item in over]
    for level in levels:
        for run in RUNS:
            if run in results.get(level, {}):
                lines.append(f"{level} {run}: {results[level][run]['annotated_pct']:.1f}% of pins annotated"
                             + (f", activity of {busiest[run]}" if level == "mrr_resolver" else ""))
    lines.append(f"Databases: {levels['mrr_resolver']['odb']} and {levels['mrr_top']['odb']}")
    lines += [f"note: {miss}" for miss in misses]
    (BUILD / "ir").mkdir(parents=True, exist_ok=True)
    (BUILD / "ir.txt").write_text("\n".join(lines) + "\n")
    (BUILD / "ir" / "ir.json").write_text(json.dumps(results, indent=1) + "\n")
    print("\n".join(lines))

    worst = {level: max(results[level]["workload"][net]["drop_pct"] for net in NETS)
             for level in results if "workload" in results[level]}
    figures = ", ".join(f"{level} {worst[level]:.3f}% (max {limits[level]:g})" for level in worst)
    figures = f"full load {figures or 'nothing analysed'}"
    if misses:
        print(f"IR MAPS FAIL: {figures}; " + "; ".join(misses))
        return 1
    if over:
        figures += "; " + "; ".join(over)
    print(f"IR MAPS PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
