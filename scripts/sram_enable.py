#!/usr/bin/env python3
# SRAM enable check

import argparse
import re
import sys
from pathlib import Path

PARTITIONS = 4
PARTITION_SRAMS = ["u_hist_ram0", "u_hist_ram1", "u_list_ram0", "u_list_ram1"]
FIFO_SRAMS = ["u_fifo_west/u_ram", "u_fifo_east/u_ram"]
DISABLED_IN_PARTIAL = [0, 2, 3]
PARTIAL_MIN_CYCLES = 4 * 64 * 128
RUNS = ["workload", "partial", "idle"]


def sram_names():
    names = []
    for p in range(PARTITIONS):
        names += [f"u_part{p}/{sram}" for sram in PARTITION_SRAMS]
    return names + FIFO_SRAMS


def read_edges(path):
    """Return the probe values just before every rising edge of core_clk."""
    codes = {}
    scope = []
    values = {}
    edges = []
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = "/".join(scope[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0] == "$enddefinitions":
                break
        wanted = ["core_clk", "core_rst_n"]
        for p in range(PARTITIONS):
            wanted += [f"u_part{p}/pwr_idle", f"u_part{p}/pwr_clk_en"]
        wanted += [f"{sram}/A_MEN" for sram in sram_names()]
        found = {name for names in codes.values() for name in names}
        missing = [name for name in wanted if name not in found]
        if missing:
            raise ValueError(f"{path}: no signal {missing[0]} ({len(missing)} missing)")
        values = {name: "x" for name in wanted}
        now = 0
        pending = {}

        # Apply the changes of one time step after sampling the edge
        def settle():
            if pending.get("core_clk") == "1" and values["core_clk"] == "0":
                edges.append((now, dict(values)))
            values.update(pending)
            pending.clear()

        for line in vcd:
            line = line.strip()
            if not line or line[0] == "$":
                continue
            if line[0] == "#":
                settle()
                now = int(line[1:])
                continue
            if line[0] in "01xXzZ":
                value, code = line[0].lower(), line[1:]
            elif line[0] in "bB":
                bits, code = line[1:].split()
                value = bits[-1].lower()
            else:
                continue
            for name in codes.get(code, []):
                if name in values:
                    pending[name] = value
        settle()
    return edges


def read_idle_window(log_path):
    text = Path(log_path).read_text()
    start = re.search(r"\[([0-9.]+) ns\] idle window starts", text)
    end = re.search(r"\[([0-9.]+) ns\] idle window ends", text)
    if not start or not end:
        raise ValueError(f"{log_path}: the idle window is not printed")
    return float(start.group(1)) * 1000, float(end.group(1)) * 1000


class Rule:
    def __init__(self, run, text):
        self.run = run
        self.text = text
        self.cycles = 0
        self.violations = []

    def check(self, time, values, srams):
        self.cycles += 1
        for sram in srams:
            if values[f"{sram}/A_MEN"] != "0":
                self.violations.append((time, sram, values[f"{sram}/A_MEN"]))

    def line(self):
        verdict = "ok" if not self.violations else f"{len(self.violations)} violations"
        return f"{self.run:9s} {self.text:58s} {self.cycles:7d} cycles  {verdict}"


def released_spans(run, edges):
    """Split the clock edges into the spans between each release of the core reset and the next assertion."""
    spans = []
    span = None
    for time, values in edges:
        reset = values["core_rst_n"]
        if reset == "1":
            if span is None:
                span = []
                spans.append(span)
            span.append((time, values))
        elif reset == "0":
            span = None
        elif spans:
            raise ValueError(f"{run}: core reset is {reset} at {time / 1000:.1f} ns, after its first release")
    if not spans:
        raise ValueError(f"{run}: the core reset is never released")
    return spans


def check_run(run, edges, idle_window):
    rules = []
    spans = released_spans(run, edges)
    after_reset = [edge for span in spans for edge in span]

    # Check idle partitions and stopped clocks in every run
    for p in range(PARTITIONS):
        srams = [f"u_part{p}/{sram}" for sram in PARTITION_SRAMS]
        idle_rule = Rule(run, f"u_part{p} enables low while pwr_idle is 1")
        gated_rule = Rule(run, f"u_part{p} enables low while pwr_clk_en is 0")
        for time, values in after_reset:
            if values[f"u_part{p}/pwr_idle"] != "0":
                idle_rule.check(time, values, srams)
            if values[f"u_part{p}/pwr_clk_en"] != "1":
                gated_rule.check(time, values, srams)
        rules += [idle_rule, gated_rule]

    # Check every SRAM once all partitions report idle in the idle run
    # Each release of the core reset starts the rule afresh, and the idle window must lie in one span.
    if run == "idle":
        rule = Rule(run, "all 18 enables low once every partition is idle")
        covered = False
        for span in spans:
            start = None
            for time, values in span:
                idle = all(values[f"u_part{p}/pwr_idle"] == "1" for p in range(PARTITIONS))
                if start is None and idle:
                    start = time
                if start is None:
                    continue
                if not idle:
                    rule.violations.append((time, "a partition left idle", "pwr_idle"))
                rule.check(time, values, sram_names())
            if start is not None and start <= idle_window[0] and span[-1][0] >= idle_window[1]:
                covered = True
        if not covered:
            rule.violations.append((idle_window[0], "idle window not covered", "-"))
        rules.append(rule)

    # Check the disabled partitions under partial load
    if run == "partial":
        srams = [f"u_part{p}/{sram}" for p in DISABLED_IN_PARTIAL for sram in PARTITION_SRAMS]
        rule = Rule(run, "u_part0, u_part2, u_part3 enables low throughout")
        for time, values in after_reset:
            rule.check(time, values, srams)
        if rule.cycles < PARTIAL_MIN_CYCLES:
            rule.violations.append((after_reset[-1][0], f"run shorter than {PARTIAL_MIN_CYCLES} cycles", "-"))
        rules.append(rule)
    return rules, [span[0][0] for span in spans]


def main():
    parser = argparse.ArgumentParser(description="Check the SRAM enables in the power runs' probe traces.")
    parser.add_argument("folder", help="folder with RUN.probe.vcd and RUN.log for workload, partial and idle")
    parser.add_argument("--report", help="text file for the results")
    args = parser.parse_args()
    folder = Path(args.folder)

    rules = []
    releases = {}
    try:
        for run in RUNS:
            print(f"sram-enable: reading {folder / (run + '.probe.vcd')}", flush=True)
            edges = read_edges(folder / f"{run}.probe.vcd")
            idle_window = read_idle_window(folder / f"{run}.log") if run == "idle" else None
            run_rules, releases[run] = check_run(run, edges, idle_window)
            print(f"sram-enable: {run}: {len(edges)} clock edges, core reset released at "
                  + ", ".join(f"{time / 1000:.1f}" for time in releases[run]) + " ns", flush=True)
            for rule in run_rules:
                print("  " + rule.line())
                for time, sram, value in rule.violations[:5]:
                    print(f"    at {time / 1000:.1f} ns: {sram} A_MEN {value}")
            rules += run_rules
    except (OSError, ValueError) as error:
        print(f"sram-enable: {error}")
        print("SRAM ENABLE FAIL: the check could not run")
        return 1

    failed = [rule for rule in rules if rule.violations]
    idle_cycles = sum(rule.cycles for rule in rules if rule.run == "idle" and "all 18" in rule.text)
    partial_cycles = sum(rule.cycles for rule in rules if rule.run == "partial" and "throughout" in rule.text)
    summary = (f"{len(rules) - len(failed)} of {len(rules)} rules hold, "
               f"{idle_cycles} idle cycles and {partial_cycles} partial-load cycles checked")
    if args.report:
        with open(args.report, "w") as report:
            report.write(f"SRAM enables, probe traces from {folder}\n\n")
            report.writelines(rule.line() + "\n" for rule in rules)
            report.write("\n")
            report.writelines(f"{run:9s} core reset released at "
                              + ", ".join(f"{time / 1000:.1f}" for time in releases[run]) + " ns\n" for run in RUNS)
            report.write("\n" + summary + "\n")
    if failed:
        print(f"SRAM ENABLE FAIL: {summary}")
        return 1
    print(f"SRAM ENABLE PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
