#!/usr/bin/env python3
# Run record tables from sign-off reports

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
FIGURES = [
    ("placed cells", "placed_cells", "{:,.0f}"),
    ("die, um2", "die_area_um2", "{:,.0f}"),
    ("cell area, um2", "cell_area_um2", "{:,.0f}"),
    ("wire, um", "wire_length_um", "{:,.0f}"),
    ("power, mW", "power_mw", "{:.2f}"),
    ("IR drop, %", "ir_drop_pct", "{:.3f}"),
    ("setup slack, ns", "setup_slack_ns", "{:+.3f}"),
    ("hold slack, ns", "hold_slack_ns", "{:+.3f}"),
]


def load(folder):
    path = Path(folder) / "report.json"
    if not path.exists():
        sys.exit(f"run_tables: missing {path}")
    return json.loads(path.read_text())


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def figure(report, key, style):
    value = report["figures"].get(key)
    if value is None:
        sys.exit(f"run_tables: {report['name']} has no figure {key}")
    return style.format(value)


def worst_path(folder, mode, corner, check):
    path = Path(folder) / "timing" / mode / corner / f"{check}.rpt"
    if not path.exists():
        sys.exit(f"run_tables: missing {path}")
    worst = None
    for block in path.read_text().split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].split(" (")[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not end or not slack:
            sys.exit(f"run_tables: unparsed path in {path}")
        if worst is None or float(slack.group(1)) < worst[2]:
            worst = (start, end.group(1), float(slack.group(1)))
    if worst is None:
        sys.exit(f"run_tables: no path in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="sign-off output folders, one for each level")
    args = parser.parse_args()
    reports = [load(folder) for folder in args.folders]

    # Print the verdicts and main figures
    print(table(["Figure"] + [report["name"] for report in reports],
                [["verdict"] + [report["verdict"] for report in reports]] +
                [[label] + [figure(report, key, style) for report in reports] for label, key, style in FIGURES]))
    print()

    # Print setup and hold slack by mode and corner
    rows = []
    for mode in MODES:
        for corner, name in CORNERS:
            row = [mode, corner]
            for report in reports:
                row.append(figure(report, f"setup_slack_{mode}_{name}_ns", "{:+.3f}"))
                row.append(figure(report, f"hold_slack_{mode}_{name}_ns", "{:+.3f}"))
            rows.append(row)
    header = ["Mode", "Corner"]
    for report in reports:
        header += [f"{report['name']} setup, ns", f"{report['name']} hold, ns"]
    print(table(header, rows))
    print()

    # Print the worst setup path at slow and hold path at fast of each level and mode
    rows = []
    for folder, report in zip(args.folders, reports):
        for mode in MODES:
            for check, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")):
                start, end, slack = worst_path(folder, mode, corner, check)
                rows.append([report["name"], mode, check, f"``{start}``", f"``{end}``", f"{slack:+.3f}"])
    print(table(["Level", "Mode", "Check", "Startpoint", "Endpoint", "Slack, ns"], rows))


if __name__ == "__main__":
    main()
