#!/usr/bin/env python3
# Four-state reset simulation of mrr_top

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gate_sim import CheckError, cell_models, compile_and_run, finish, netlist, say

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "four_state" / "four_state_tb.v"
TAG = "four-state"

# Bit order of the bench's control and data vectors, most significant first
CONTROL = ["hist3_ready", "hist2_ready", "hist1_ready", "hist0_ready", "res_valid",
           "apb_pready", "apb_pslverr", "mbist_done"] + [f"mbist_fail[{bit}]" for bit in reversed(range(18))]
DATA = [("res_data", 64), ("apb_prdata", 32), ("scan_out", 20)]


def read_log(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or len(fields[3]) != len(CONTROL) or len(fields[4]) != sum(width for _, width in DATA):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        rows.append((int(fields[0]), fields[1], fields[2], fields[3], fields[4]))
    if not rows:
        raise CheckError(f"{path} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of mrr_top is unknown after reset.")
    parser.add_argument("top", help="netlist (.v) or OpenROAD database (.odb) of mrr_top")
    parser.add_argument("partition", help="netlist (.v) or OpenROAD database (.odb) of mrr_resolver")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()

    failures = []
    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        sources = [netlist(TAG, arguments.top, work, "top"), netlist(TAG, arguments.partition, work, "partition")]
        output = work / "outputs.txt"
        output.unlink(missing_ok=True)

        # Simulate
        sources = cell_models(work) + sources + [BENCH]
        compile_and_run(TAG, sources, "four_state_tb", work, {}, arguments.timeout, show=r"at core cycle")
        if not output.exists():
            raise CheckError(f"the bench wrote no {output}")
        rows = read_log(output)

        # Find the reset window
        asserted = [cycle for cycle, core, apb, _, _ in rows if core == "0" and apb == "0"]
        if not asserted:
            raise CheckError("the log shows no cycle with both resets asserted")
        start = asserted[0]
        core_release = [cycle for cycle, core, _, _, _ in rows if core == "1" and cycle > start]
        released = [cycle for cycle, core, apb, _, _ in rows if core == "1" and apb == "1" and cycle > start]
        if not released:
            raise CheckError("the log shows no release of both resets")
        say(TAG, f"both resets asserted from core cycle {start}, core reset released at cycle {core_release[0]}, "
                 f"both at {released[0]}, last cycle {rows[-1][0]}")

        # Judge every control output from the first cycle of reset on
        # The bench samples that cycle before the first clock edge, so a register behind a control output that lacks
        # an asynchronous reset shows there as unknown, even where its input is known.
        for bit, name in enumerate(CONTROL):
            values = [(cycle, control[bit]) for cycle, _, _, control, _ in rows]
            unknown = [cycle for cycle, value in values if value not in "01" and cycle >= start]
            known = [cycle for cycle, value in values if value in "01"]
            first = f"known from cycle {known[0]}" if known else "never known"
            if unknown:
                failures.append(f"{name} is unknown in {len(unknown)} cycles from reset on, "
                                f"first at cycle {unknown[0]}, last at {unknown[-1]}")
                say(TAG, f"{name:14} {first}, unknown at cycle {unknown[0]} to {unknown[-1]}")
            else:
                high = sum(value == "1" for cycle, value in values if cycle >= released[0])
                say(TAG, f"{name:14} {first}, high in {high} cycles after release")

        # Report the data outputs, and require a known word whenever res_valid is high
        position = 0
        final = rows[-1][4]
        after = [data for cycle, _, _, _, data in rows if cycle >= released[0]]
        for name, size in DATA:
            ever = sum(any(data[position + index] not in "01" for data in after) for index in range(size))
            last = sum(final[position + index] not in "01" for index in range(size))
            say(TAG, f"{name:14} data, {ever} of {size} bits unknown in some cycle after release, {last} at the end")
            position += size
        valid = CONTROL.index("res_valid")
        words = [(cycle, data[:64]) for cycle, _, _, control, data in rows if control[valid] == "1"]
        unknown = [cycle for cycle, word in words if not set(word) <= set("01")]
        say(TAG, f"res_valid high in {len(words)} cycles, res_data unknown in {len(unknown)} of them")
        if unknown:
            failures.append(f"res_data is unknown while res_valid is high, first at cycle {unknown[0]}")
    except CheckError as error:
        failures.append(str(error))
    return finish(TAG, failures)


if __name__ == "__main__":
    sys.exit(main())
