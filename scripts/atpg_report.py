# Coverage report of a test generation run

import csv
import json
from collections import Counter, defaultdict
from pathlib import Path

DETECTED = ("detected_sim", "detected_chain")
UNTESTABLE = ("untestable_redundant", "untestable_tied", "untestable_unused")
CLASSES = ("detected_sim", "detected_chain", "untestable_redundant", "untestable_tied", "untestable_unused",
           "unknown_blocked", "aborted", "undetected")
SPARE_CAUSE = "unused spare cell"


def coverage(counts):
    total = sum(counts.values())
    detected = sum(counts[name] for name in DETECTED)
    untestable = sum(counts[name] for name in UNTESTABLE)
    fault = 100.0 * detected / total if total else 0.0
    test = 100.0 * detected / (total - untestable) if total > untestable else 0.0
    return total, detected, fault, test


def read_faults(folder):
    folder = Path(folder)
    with open(folder / "faults.tsv") as file:
        faults = list(csv.DictReader(file, delimiter="\t"))
    with open(folder / "fault_details.tsv") as file:
        details = {row["id"]: row for row in csv.DictReader(file, delimiter="\t")}
    for row in faults:
        row.update(details[row["id"]])
    return faults


def report(folder, model, seconds, threads):
    """Summarize classes, coverage, remaining faults and the pattern set."""
    summary = json.loads((Path(folder) / "summary.json").read_text())
    faults = read_faults(folder)
    lines = [f"Stuck-at test generation: {summary['design']}", ""]

    by_class = Counter(row["class"] for row in faults)
    collapsed = Counter(row["class"] for row in faults if row["id"] == row["representative"])
    lines.append(f"{'class':24} {'faults':>9} {'collapsed':>10}")
    for name in CLASSES:
        lines.append(f"{name:24} {by_class[name]:9d} {collapsed[name]:10d}")
    total, detected, fault_cov, test_cov = coverage(by_class)
    ctotal, cdetected, cfault_cov, ctest_cov = coverage(collapsed)
    lines.append(f"{'all':24} {total:9d} {ctotal:10d}")

    # Count the unused spare cells' faults apart, inside the two untestable classes that hold them
    spare = [row for row in faults if row["cause"].startswith(SPARE_CAUSE)]
    spare_collapsed = [row for row in spare if row["id"] == row["representative"]]
    split = ", ".join(f"{name} {sum(row['class'] == name for row in spare)} / "
                      f"{sum(row['class'] == name for row in spare_collapsed)}"
                      for name in ("untestable_tied", "untestable_unused"))
    lines.append(f"{'unused spare cells':24} {len(spare):9d} {len(spare_collapsed):10d}  (within {split})")
    lines.append("")
    lines.append(f"fault coverage {fault_cov:.2f}% (collapsed {cfault_cov:.2f}%), "
                 f"test coverage {test_cov:.2f}% (collapsed {ctest_cov:.2f}%)")
    if spare:
        rest = Counter(row["class"] for row in faults if not row["cause"].startswith(SPARE_CAUSE))
        rest_collapsed = Counter(row["class"] for row in faults
                                 if row["id"] == row["representative"] and not row["cause"].startswith(SPARE_CAUSE))
        lines.append(f"without the unused spare cells' faults: fault coverage {coverage(rest)[2]:.2f}% "
                     f"(collapsed {coverage(rest_collapsed)[2]:.2f}%), test coverage {coverage(rest)[3]:.2f}% "
                     f"(collapsed {coverage(rest_collapsed)[3]:.2f}%)")
    masters = ", ".join(f"{count} {name}" for name, count in sorted(model.spare_cells.items())) or "none"
    lines.append(f"unused spare cells: {sum(model.spare_cells.values())} ({masters}); named as spares but in use: "
                 f"{len(model.spares_in_use)}")
    empty = ", ".join(f"{count} {name}" for name, count in sorted(model.empty_cells.items())) or "none"
    lines.append(f"cells without a logic function, carrying no fault: {empty}")
    lines.append("")

    # Coverage of each scope
    scopes = defaultdict(Counter)
    for row in faults:
        scopes[row["scope"]][row["class"]] += 1
    if len(scopes) > 1:
        lines.append(f"{'scope':12} {'faults':>9} {'detected':>9} {'untestable':>11} {'fault cov':>10} {'test cov':>9}")
        for scope in sorted(scopes):
            counts = scopes[scope]
            total, detected, fault_cov, test_cov = coverage(counts)
            untestable = sum(counts[name] for name in UNTESTABLE)
            lines.append(f"{scope:12} {total:9d} {detected:9d} {untestable:11d} {fault_cov:9.2f}% {test_cov:8.2f}%")
        lines.append("")

    # Untestable faults by reason
    untestable = Counter((row["class"], row["cause"]) for row in faults if row["class"] in UNTESTABLE)
    lines.append(f"Proved untestable: {sum(untestable.values())} faults")
    for (name, cause), count in untestable.most_common():
        lines.append(f"  {count:8d}  {name:21} {cause}")
    lines.append("")

    # Faults left, by cause and by unit
    remaining = [row for row in faults if row["class"] not in DETECTED and row["class"] not in UNTESTABLE]
    lines.append(f"Not detected and not proved untestable: {len(remaining)} faults")
    causes = Counter((row["class"], row["cause"]) for row in remaining)
    names = sorted(scopes)
    if len(names) > 1:
        lines.append(f"  {'all':>8}  " + " ".join(f"{name:>8}" for name in names) + "  class and cause")
    for (name, cause), count in causes.most_common():
        split = ""
        if len(names) > 1:
            per = Counter(row["scope"] for row in remaining if row["class"] == name and row["cause"] == cause)
            split = " ".join(f"{per[scope]:8d}" for scope in names) + "  "
        lines.append(f"  {count:8d}  {split}{name:16} {cause}")
    lines.append("")
    units = Counter((row["scope"], row["unit"]) for row in remaining)
    lines.append("Not detected, by unit (cells without a hierarchical name take the unit of the nearest named cell "
                 "downstream)")
    for (scope, unit), count in units.most_common(30):
        lines.append(f"  {count:8d}  {scope:12} {unit}")
    lines.append("")

    length = summary["longest_chain"]
    kinds = ", ".join(f"{count} {name}" for name, count in sorted(summary["pattern_kinds"].items()))
    several = summary.get("several_pulses", {})
    if several:
        kinds += "; core of several pulses: " + ", ".join(f"{count} of {pulses}" for pulses, count in
                                                          sorted(several.items()))
    lines.append(f"patterns: {summary['patterns']} (2 chain, {kinds}), {summary['chains']} chains, longest {length}")
    lines.append(f"tester cycles: {summary['tester_cycles']}, test time at 25 MHz: {summary['test_time_ms']:.2f} ms")
    lines.append(f"run time: {seconds:.0f} s with {threads} threads (generator {summary['seconds']:.0f} s), "
                 f"seed {summary['seed']}")
    if summary["unconfirmed"]:
        lines.append(f"SAT patterns not confirmed by simulation: {summary['unconfirmed']}")
    return "\n".join(lines) + "\n"
