#!/usr/bin/env python3
# Flow against sign-off timing

import argparse
import glob
import hashlib
import json
import os
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("slow", "fast")
STAGES = ("place", "cts", "groute", "route", "eco_first", "eco_second", "eco")
ROUTED = ("route", "eco_first", "eco_second", "eco")
BOUND = 0.020
OPENROAD = ["openroad", "-threads", "1", "-no_init", "-exit", "flow/scripts/correlate.tcl"]


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def run(command, log, environment=None, allowed=(0,)):
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT,
                                env={**os.environ, "QT_QPA_PLATFORM": "offscreen", **(environment or {})})
    if status.returncode not in allowed:
        sys.exit(f"{' '.join(command[:3])} failed, see {log}")


# Time a routed database with sign-off, once for each database's content
def signoff_timing(level, point, folder, jobs):
    database = f"{args.build}/{level}/{point}.odb"
    stamp = os.path.join(folder, "database.sha256")
    report = os.path.join(folder, "signoff", "report.json")
    if os.path.exists(stamp) and os.path.exists(report) and open(stamp).read() == digest(database):
        return json.load(open(report))
    print(f"{level} {point}: sign-off timing", flush=True)
    os.makedirs(folder, exist_ok=True)
    # A failed check is a figure here, so only a run that wrote no report stops the table
    run(["signoff", "run", f"signoff/{level}.toml", "-D", f"database={point}", "--only", "timing", "-j", str(jobs),
         "--out", os.path.join(folder, "signoff")], os.path.join(folder, "signoff.log"), allowed=(0, 1))
    if not os.path.exists(report):
        sys.exit(f"{level} {point}: sign-off wrote no report, see {folder}/signoff.log")
    with open(stamp, "w") as file:
        file.write(digest(database))
    return json.load(open(report))


def read_slacks(path):
    slacks = {}
    clock = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                values = fields[3].split()
                clock = {values[index]: float(values[index + 1]) for index in range(0, len(values), 2)}
            else:
                side, corner, pin, slack = fields
                slacks[(side, corner, pin)] = float(slack)
    return slacks, clock


# Compare the flow's slack at sign-off's worst endpoints of every mode, corner and side
def compare(level, point, folder, jobs, shared_reference):
    spefs = {corner: glob.glob(f"{folder}/signoff/parasitics/{corner}_*.spef") for corner in CORNERS}
    if not all(len(found) == 1 for found in spefs.values()):
        sys.exit(f"{level} {point}: sign-off wrote no parasitics for every corner in {folder}/signoff")
    database = f"{args.build}/{level}/{point}.odb"
    sessions = []
    for mode in MODES:
        for corner in CORNERS:
            sessions.append(("signoff", mode, corner, {"STYLE": "signoff", "CORNER": corner, "SPEF": spefs[corner][0]}))

    def session(entry):
        style, mode, corner, environment = entry
        name = f"{style}_{mode}_{corner}"
        out = os.path.join(folder, name + ".tsv")
        run(OPENROAD, os.path.join(folder, name + ".log"),
            # A top's session finds the partition's views beside its own folder, under the build root
            {"DESIGN": level, "BUILD": os.path.join(args.build, f"correlate_{level}_{point}_{name}"), "DATABASE": database,
             "MODE": mode,
             "CORRELATE_OUT": out, **environment})
        return out

    with ThreadPoolExecutor(jobs) as pool:
        signoff = dict(zip([(mode, corner) for _, mode, corner, _ in sessions], pool.map(session, sessions)))
    listed = {}
    clocks = {}
    for (mode, corner), path in signoff.items():
        slacks, clock = read_slacks(path)
        if mode == "func":
            clocks[corner] = clock
        for (side, _, pin), slack in slacks.items():
            listed.setdefault((mode, side, corner), {})[pin] = slack
    for (mode, side, corner), pins in listed.items():
        with open(os.path.join(folder, f"endpoints_{mode}.{side}.{corner}"), "w") as file:
            file.write("\n".join(sorted(pins)) + "\n")

    flow_sessions = [("flow", mode, "both", {"STYLE": "flow", "SPEF": f"{args.build}/{level}/reports/{point}.spef",
                                             "ENDPOINTS": os.path.join(folder, f"endpoints_{mode}"),
                                             **({"SHARED_REFERENCE": "1"} if shared_reference else {})})
                     for mode in MODES]
    with ThreadPoolExecutor(jobs) as pool:
        flow = dict(zip(MODES, pool.map(session, flow_sessions)))

    rows = []
    for mode in MODES:
        slacks, _ = read_slacks(flow[mode])
        for corner in CORNERS:
            for side in ("max", "min"):
                theirs = listed.get((mode, side, corner), {})
                differences = []
                missing = 0
                for pin, slack in theirs.items():
                    if (side, corner, pin) in slacks:
                        differences.append(slacks[(side, corner, pin)] - slack)
                    else:
                        missing += 1
                if not theirs or not differences:
                    sys.exit(f"{level} {point}: no endpoints compared in {mode} {side} {corner}")
                worst = max(differences, key=abs)
                rows.append((mode, corner, "setup" if side == "max" else "hold", len(differences), missing,
                             min(theirs.values()), worst, statistics.median(differences)))
    return rows, clocks


def stage_figures(level):
    figures = {}
    for stage in STAGES:
        path = f"{args.build}/{level}/reports/{stage}.figures"
        if os.path.exists(path):
            with open(path) as file:
                figures[stage] = dict(line.rstrip("\n").split("\t") for line in file if line.strip())
    return figures


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule]


def main():
    global args
    parser = argparse.ArgumentParser(description="Correlate the flow's timing with sign-off's at each stage.")
    parser.add_argument("levels", nargs="+", choices=("mrr_resolver", "mrr_top"))
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/correlation")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--points", nargs="+", default=["route", "eco"], help="routed databases compared by endpoint")
    parser.add_argument("--shared-reference", action="store_true",
                        help="count both corners' budgets from one register, as the flow did before")
    args = parser.parse_args()

    failed = False
    lines = []
    for level in args.levels:
        print(f"{level}: stage figures", flush=True)
        figures = stage_figures(level)
        signoff = {}
        for point in ROUTED:
            if point in figures:
                report = signoff_timing(level, point, os.path.join(args.out, level, point), args.jobs)
                signoff[point] = report.get("figures", {})

        # Stage table as the flow read it, and each routed point as sign-off read it
        header = ["stage", "read by", "setup WNS slow", "setup TNS slow", "hold WNS slow", "hold WNS fast",
                  "setup ends", "hold ends", "slew", "cap", "added", "resized", "moved"]
        rows = []
        for stage in STAGES:
            if stage not in figures:
                continue
            values = figures[stage]
            rows.append([stage, "flow", values["setup_wns_slow"], values["setup_tns_slow"], values["hold_wns_slow"],
                         values["hold_wns_fast"], values["setup_violators"], values["hold_violators"],
                         values["slew_violators"], values["capacitance_violators"],
                         values.get("added", ""), values.get("resized", ""), values.get("moved", "")])
            if stage in signoff:
                values = signoff[stage]
                setup = min(value for key, value in values.items() if key.startswith("setup_slack_") and "slow" in key)
                holds = {corner: min(value for key, value in values.items()
                                     if key.startswith("hold_slack_") and corner in key) for corner in CORNERS}
                rows.append([stage, "sign-off", f"{setup:.4f}", "", f"{holds['slow']:.4f}", f"{holds['fast']:.4f}",
                             "", "", "", "", "", "", ""])
        lines += [f"{level}: timing by stage (ns)", ""] + table(header, rows) + [""]

        # Endpoint comparison at the routed points
        for point in args.points:
            if point not in figures:
                sys.exit(f"{level}: no {point} stage to compare")
            print(f"{level} {point}: endpoint sessions", flush=True)
            rows, clocks = compare(level, point, os.path.join(args.out, level, point), args.jobs,
                                   args.shared_reference)
            header = ["mode", "corner", "check", "endpoints", "not found", "sign-off worst", "flow - sign-off worst",
                      "median"]
            body = [[mode, corner, check, count, missing, f"{worst:.4f}", f"{difference:+.4f}", f"{median:+.4f}"]
                    for mode, corner, check, count, missing, worst, difference, median in rows]
            lines += [f"{level} {point}: flow against sign-off at sign-off's worst endpoints (ns)", ""]
            lines += table(header, body) + [""]
            for corner, clock in clocks.items():
                lines.append(f"{level} {point}: core_clk at {corner}, registers from {clock['min']:.3f} to "
                             f"{clock['max']:.3f} ns, mean insertion {clock['mean']:.3f} ns, "
                             f"spread {clock['max'] - clock['min']:.3f} ns")
            lines.append("")
            beyond = [row for row in rows if abs(row[6]) > BOUND or row[4]]
            if point == "route" and beyond:
                failed = True
                lines.append(f"{level} {point}: {len(beyond)} of {len(rows)} rows beyond {BOUND} ns or with "
                             f"endpoints the flow did not time")
                lines.append("")
    text = "\n".join(lines)
    print(text)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "correlation.txt"), "w") as file:
        file.write(text + "\n")
    if failed:
        sys.exit("correlation: the routed flow timing differs from sign-off's by more than the bound")
    print("correlation: the routed flow timing is within the bound of sign-off's")


if __name__ == "__main__":
    main()
