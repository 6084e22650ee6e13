#!/usr/bin/env python3
# Flat timing across the levels

import argparse
import glob
import os
import re
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "flat_timing.tcl")
EXTRACT = os.path.join(HERE, "flat_timing_extract.tcl")
MERGE = os.path.join(HERE, "merge_spef.py")
PARTITION = "mrr_resolver"
TOP = "mrr_top"
# The flat run times the top's tree into the partitions on their own nets rather than on the abstract's pin,
# which moves the top's registers by a few picoseconds; a larger gap means other registers were averaged.
REFERENCE_TOLERANCE = 0.020
print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def finish(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)
    sys.exit(0 if ok else 1)


def newer(path, than):
    return os.path.isfile(path) and os.path.getmtime(path) >= os.path.getmtime(than)


# Take the netlist and SPEF that a sign-off run wrote for one level
def signoff_views(level, corner, args):
    folder = os.path.join(args.signoff_out, level)
    netlist = os.path.join(folder, "layout", "final.v")
    database = os.path.join(args.build, level, "final.odb")
    found = glob.glob(os.path.join(folder, "parasitics", f"{corner}_*.spef"))
    if len(found) != 1:
        finish(False, f"flat timing can't run: {len(found)} SPEF files of the {corner} corner in {folder}/parasitics")
    spef = found[0]
    for path in (database, netlist):
        if not os.path.isfile(path):
            finish(False, f"flat timing can't run: {path} does not exist")
    for path in (netlist, spef):
        if not newer(path, database):
            finish(False, f"flat timing can't run: {path} is older than {database}; run signoff on {level} again")
    return netlist, spef


# Write a netlist, and with extract a SPEF, from one level's database
def own_views(level, database, extract, args):
    folder = os.path.join(args.out, "extract", os.path.splitext(os.path.basename(database))[0] + "-" + level)
    netlist = os.path.join(folder, "netlist.v")
    spef = os.path.join(folder, "parasitics.spef")
    if not os.path.isfile(database):
        finish(False, f"flat timing can't run: {database} does not exist")
    wanted = [netlist] + ([spef] if extract else [])
    if all(newer(path, database) for path in wanted):
        say(f"Using {', '.join(wanted)}, newer than {database}")
        return netlist, spef if extract else ""
    say(f"Writing the netlist{' and extracting parasitics' if extract else ''} of {database}")
    environment = dict(os.environ, FLAT_DATABASE=database, FLAT_OUT=folder, FLAT_EXTRACT="1" if extract else "0")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "openroad.log"), "w") as log:
        result = subprocess.run(["openroad", "-threads", "2", "-no_init", "-exit", EXTRACT],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not all(os.path.isfile(path) for path in wanted):
        finish(False, f"flat timing can't run: extraction of {database} failed (see {folder}/openroad.log)")
    return netlist, spef if extract else ""


# Find the record of a sign-off timing session, which names the register that its port budgets count from
def signoff_record(level, mode, spef, netlist, args):
    corner_folder = os.path.splitext(os.path.basename(spef))[0]
    record = os.path.join(args.signoff_out, level, "timing", mode, corner_folder, "sta.tsv")
    if not os.path.isfile(record):
        return None, f"{record} does not exist"
    if not newer(record, netlist):
        return None, f"{record} is older than {netlist}; run signoff on {level} again"
    return record, None


# Run one sta session for a mode and a corner
def session(mode, corner, environment, folder):
    os.makedirs(folder, exist_ok=True)
    results = {"slack": None, "crossing": [], "reference": [], "worst": [], "failure": None, "done": False}
    tag = f"[{mode} {corner}]"
    say(f"{tag} starting sta")
    with open(os.path.join(folder, "sta.log"), "w") as log:
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SESSION],
                                   env=dict(environment, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=folder),
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            if line.startswith("RESULT SLACK"):
                results["slack"] = [float(value) for value in line.split()[4:8]]
            elif line.startswith("RESULT CROSSING"):
                fields = line.split()[4:]
                results["crossing"].append([fields[0], " ".join(fields[1:-5]).replace("_", " ")] + fields[-5:])
            elif line.startswith("RESULT WORST"):
                side, slack, role, start, end = line.split()[4:9]
                results["worst"].append((side, float(slack), role.replace("_", " "), start, end))
            elif line.startswith("RESULT REFERENCE"):
                clock, pin, arrival, signoff_pin, signoff_arrival = line.split()[4:9]
                results["reference"].append((clock, pin, float(arrival), signoff_pin, float(signoff_arrival)))
            elif line.startswith("RESULT FAIL"):
                results["failure"] = line[len("RESULT FAIL "):]
            elif line.startswith("RESULT DONE"):
                results["done"] = True
            elif re.match(r"(Reading|Linked|Parasitics|Setup WNS|Endpoints|Crossing|  (u_part|clock|port|worst|setup|hold))",
                          line):
                say(f"{tag} {line.strip()}")
        process.wait()
    if process.returncode != 0 and not results["failure"]:
        results["failure"] = f"sta exited with {process.returncode} (see {folder}/sta.log)"
    if not results["failure"] and (not results["done"] or results["slack"] is None):
        results["failure"] = f"sta stopped before its figures (see {folder}/sta.log)"
    say(f"{tag} {'failed: ' + results['failure'] if results['failure'] else 'done'}")
    return results


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold across the partition and the top, with sta.")
    parser.add_argument("--level", choices=["top", "partition"], default="top",
                        help="top: mrr_top with four partitions; partition: mrr_resolver alone with its own SDC")
    parser.add_argument("--parasitics", choices=["signoff", "own"], default="signoff",
                        help="signoff: layout/final.v and parasitics/CORNER.spef of the sign-off runs; "
                             "own: extract from build/LEVEL/final.odb with the platform's rules, "
                             "one nominal SPEF for both corners")
    parser.add_argument("--dry-run", action="store_true",
                        help="time the top's netlist after the tree, or else placed or synthesized with ideal clocks, "
                             "without the top's parasitics")
    parser.add_argument("--modes", default="func,shift,capture,mbist")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="use another SDC for a mode")
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff-out", default="build/signoff")
    parser.add_argument("--out", default="build/h-sta/flat")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--endpoints", action="store_true",
                        help="also write the slack of every endpoint of the top and of every partition input "
                             "to endpoints.tsv in each session's folder")
    args = parser.parse_args()

    modes = args.modes.split(",")
    corners = args.corners.split(",")
    design = TOP if args.level == "top" else PARTITION
    sdc_files = {mode: f"constraints/{design}.{mode}.sdc" for mode in modes}
    for entry in args.sdc:
        mode, path = entry.split("=", 1)
        sdc_files[mode] = path
    for path in sdc_files.values():
        if not os.path.isfile(path):
            finish(False, f"flat timing can't run: {path} does not exist")
    print(f"Flat timing of {design}, modes {' '.join(modes)}, corners {' '.join(corners)}, "
          f"{'dry run' if args.dry_run else 'parasitics from ' + args.parasitics}", flush=True)

    # Find the netlists and parasitics of each corner
    views = {}
    ideal = False
    for corner in corners:
        if args.parasitics == "signoff":
            partition = signoff_views(PARTITION, corner, args)
        else:
            partition = own_views(PARTITION, os.path.join(args.build, PARTITION, "final.odb"), True, args)
        if design == PARTITION:
            top = partition
        elif args.dry_run:
            databases = [os.path.join(args.build, TOP, f"{stage}.odb") for stage in ("cts", "placed")]
            database = next((path for path in databases if os.path.isfile(path)), None)
            ideal = database is None or database.endswith("placed.odb")
            if database:
                top = own_views(TOP, database, False, args)
            else:
                top = (os.path.join(args.build, TOP, "synth.v"), "")
                if not os.path.isfile(top[0]):
                    finish(False, f"flat timing can't run: no database of the top and no {top[0]}")
        elif args.parasitics == "signoff":
            top = signoff_views(TOP, corner, args)
        else:
            top = own_views(TOP, os.path.join(args.build, TOP, "final.odb"), True, args)
        views[corner] = (top, partition)
        say(f"{corner}: netlist {top[0]}, SPEF {top[1] or 'none'}"
            + (f"; partition netlist {partition[0]}, SPEF {partition[1]}" if design == TOP else ""))

    # Find sign-off's timing record of each mode and corner
    # Only a run on sign-off's own netlists and parasitics is held to sign-off's references.
    compared = args.parasitics == "signoff" and not args.dry_run
    records = {}
    for corner in corners:
        for mode in modes:
            records[(mode, corner)] = ""
            if compared:
                (netlist, spef), _ = views[corner]
                record, problem = signoff_record(design, mode, spef, netlist, args)
                if problem:
                    finish(False, f"flat timing can't run: {problem}")
                records[(mode, corner)] = record
                say(f"{mode} {corner}: port budgets compared with {record}")

    # Join each corner's SPEFs into one flat SPEF
    # Read apart, each net that crosses a partition pin kept only the wires of the level that drives it, so a
    # partition output lost the top's wire and a partition input lost the partition's own.
    flat_spefs = {}
    for corner in corners:
        (netlist, spef), (part_netlist, part_spef) = views[corner]
        if design != TOP or not spef:
            flat_spefs[corner] = (spef, part_spef)
            continue
        joined = os.path.join(args.out, "parasitics", f"{corner}.spef")
        if not (newer(joined, spef) and newer(joined, part_spef)):
            os.makedirs(os.path.dirname(joined), exist_ok=True)
            say(f"{corner}: joining {spef} and {part_spef}")
            result = subprocess.run([sys.executable, MERGE, "--top", spef, "--partition", part_spef, "--output", joined],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            if result.returncode != 0:
                finish(False, f"flat timing can't run: the SPEFs of {corner} could not be joined: "
                              f"{result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.returncode}")
            say(result.stdout.strip().splitlines()[-1])
        flat_spefs[corner] = (joined, "")

    # Time every mode at every corner, one sta session each
    jobs = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in corners:
            (netlist, _), (part_netlist, _) = views[corner]
            spef, part_spef = flat_spefs[corner]
            environment = dict(os.environ, FLAT_DESIGN=design, FLAT_NETLIST=netlist, FLAT_SPEF=spef,
                               FLAT_PART_NETLIST=part_netlist, FLAT_PART_SPEF=part_spef,
                               FLAT_DRY_RUN="1" if args.dry_run else "0", FLAT_IDEAL="1" if ideal else "0",
                               FLAT_ENDPOINTS="1" if args.endpoints else "0")
            for mode in modes:
                folder = os.path.join(args.out, design, f"{mode}_{corner}")
                jobs[(mode, corner)] = pool.submit(session, mode, corner,
                                                   dict(environment, FLAT_SDC=sdc_files[mode],
                                                        FLAT_SIGNOFF_TIMING=records[(mode, corner)]), folder)
    results = {key: job.result() for key, job in jobs.items()}

    # Summarize slack and the crossing paths
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  ns")
    failures = []
    worst = {"setup": None, "hold": None}
    for (mode, corner), result in results.items():
        if result["failure"]:
            failures.append(f"{mode} {corner}: {result['failure']}")
            print(f"{mode:6} {corner:6} {'could not be timed':>43}")
            continue
        setup_wns, setup_tns, hold_wns, hold_tns = result["slack"]
        print(f"{mode:6} {corner:6} {setup_wns:10.3f} {setup_tns:10.3f} {hold_wns:10.3f} {hold_tns:10.3f}")
        for check, slack in (("setup", setup_wns), ("hold", hold_wns)):
            if worst[check] is None or slack < worst[check][0]:
                worst[check] = (slack, mode, corner)
            if slack < 0:
                failures.append(f"{check} {slack:.3f} ns in {mode} at {corner}")
    worst_paths = [(mode, corner, *fields) for (mode, corner), result in results.items() for fields in result["worst"]]
    if worst_paths:
        print("Worst path of each session:")
        print(f"{'mode':6} {'corner':6} {'check':14} {'slack':>8}  start to end")
    for mode, corner, side, slack, role, start, end in worst_paths:
        print(f"{mode:6} {corner:6} {role:14} {slack:8.3f}  {start} to {end}")

    # Compare the port budgets' reference with sign-off's
    references = [(mode, corner, *fields) for (mode, corner), result in results.items() for fields in result["reference"]]
    if references:
        print("Port budgets count from the register nearest the mean clock arrival:")
        print(f"{'mode':6} {'corner':6} {'clock':8} {'arrival':>8} {'sign-off':>8} {'apart':>7}  register (sign-off's register)  ns")
    for mode, corner, clock, pin, arrival, signoff_pin, signoff_arrival in references:
        apart = arrival - signoff_arrival
        same = "same" if pin == signoff_pin else signoff_pin
        print(f"{mode:6} {corner:6} {clock:8} {arrival:8.3f} {signoff_arrival:8.3f} {apart:+7.3f}  {pin} ({same})")
        if compared and not abs(apart) <= REFERENCE_TOLERANCE:
            failures.append(f"port budgets of {clock} in {mode} at {corner} count from {arrival:.3f} ns, "
                            f"sign-off's from {signoff_arrival:.3f} ns")

    crossing = [(mode, corner, *fields) for (mode, corner), result in results.items() for fields in result["crossing"]]
    if crossing:
        print("Worst paths across a partition boundary:")
        print(f"{'mode':6} {'corner':6} {'check':5} {'kind':35} {'paths':>6} {'worst':>8} {'TNS':>9}  start to end")
        for mode, corner, check, kind, count, slack, total, start, end in crossing:
            print(f"{mode:6} {corner:6} {check:5} {kind:35} {count:>6} {float(slack):8.3f} "
                  f"{float(total):9.3f}  {start} to {end}")
    elif design == TOP and not failures:
        failures.append("no path crosses a partition boundary")
    print(f"Reports in {os.path.join(args.out, design)}", flush=True)

    figures = ", ".join(f"{check} WNS {value[0]:+.3f} ns ({value[1]} {value[2]})"
                        for check, value in worst.items() if value)
    label = f"flat timing of {design}" + (
        f" (dry run: top without parasitics{', ideal clocks' if ideal else ''})" if args.dry_run else "")
    if failures:
        for failure in failures:
            print(f"miss: {failure}")
        finish(False, f"{label}: {len(failures)} failed; {figures or 'nothing timed'}")
    if args.dry_run:
        print(f"DRY RUN {label}, not judged: {figures}")
        sys.exit(2)
    finish(True, f"{label}: {figures}, {len(results)} sessions")


if __name__ == "__main__":
    main()
