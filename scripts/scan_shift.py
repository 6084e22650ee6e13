#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import random
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gate_sim import CheckError, cell_models, compile_and_run, finish, instance, netlist, ports, say

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.v"
TAG = "scan shift"
CLOCKS = {"core_clk", "apb_pclk"}
RESETS = {"core_rst_n", "apb_presetn"}
TEST_PORTS = {"test_mode", "scan_en", "scan_in", "scan_out"}
PARTITIONS = 4
PARTITION_CHAINS = 4

# Bits compared beyond the longest chain, and the fewest that a measured delay must rest on
MARGIN = 200


def chain_lengths(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"missing {path}")
    lengths = Counter()
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: expected 'chain position flop', got '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        if position != lengths[chain]:
            raise CheckError(f"{path}:{number}: chain {chain} skips from position {lengths[chain] - 1} to {position}")
        lengths[chain] += 1
        ends[chain] = fields[2]
    if not lengths:
        raise CheckError(f"{path} lists no chain")
    return dict(lengths), ends


INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def flops(path):
    """Count the scan flops, the unused spare registers and the other flops without a scan input in a netlist.

    A spare register is named as one, has D and RESET_B on low tie cells, its clock pin connected, and no output
    connected, so that it holds 0 and feeds nothing.
    """
    instances = [(cell, name.lstrip("\\"), dict(CONNECTION.findall(body)))
                 for cell, name, body in INSTANCE.findall(Path(path).read_text())]
    low = {pins["L_LO"] for cell, _, pins in instances if cell == "sg13g2_tielo" and pins.get("L_LO")}
    scan = 0
    spare = 0
    plain = []
    for cell, name, pins in instances:
        if cell.startswith("sg13g2_sdf"):
            scan += 1
        elif cell.startswith("sg13g2_df"):
            held = pins.get("D") in low and pins.get("RESET_B") in low and pins.get("CLK")
            open_outputs = not pins.get("Q") and not pins.get("Q_N")
            if name.startswith("spare_") and held and open_outputs:
                spare += 1
            else:
                plain.append(name)
    return scan, spare, plain


def patterns(chains, cycles, seed):
    """Start each chain's pattern with a walking one and a walking zero, then fill it with random bits."""
    generator = random.Random(seed)
    walking = "0" * 16 + "1" + "0" * 16 + "1" * 16 + "0" + "1" * 16
    return [walking + "".join(generator.choice("01") for _ in range(cycles - len(walking))) for _ in range(chains)]


def latency(shifted_out, shifted_in):
    """Return the smallest shift at which the output repeats the input, or None."""
    cycles = len(shifted_in)
    for delay in range(1, cycles - MARGIN + 1):
        if shifted_out[delay:] == shifted_in[: cycles - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("design", help="netlist (.v) or OpenROAD database (.odb) of the level")
    parser.add_argument("chains", help="the level's scan_chains.txt")
    parser.add_argument("--partition", nargs=2, metavar=("DESIGN", "CHAINS"),
                        help="partition netlist or database and its chain file, for the top")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    arguments = parser.parse_args()

    failures = []
    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)

        # Expected lengths
        expected, ends = chain_lengths(arguments.chains)
        sources = [netlist(TAG, arguments.design, work, "design")]
        stitched = [sum(expected.values())]
        if arguments.partition:
            partition_lengths, partition_ends = chain_lengths(arguments.partition[1])
            if sorted(partition_lengths) != list(range(PARTITION_CHAINS)):
                raise CheckError(f"partition chains are {sorted(partition_lengths)}, not 0 to {PARTITION_CHAINS - 1}")
            for part in range(PARTITIONS):
                for chain, length in partition_lengths.items():
                    expected[PARTITION_CHAINS * part + chain] = length
                    ends[PARTITION_CHAINS * part + chain] = f"u_part{part}/{partition_ends[chain]}"
            sources.append(netlist(TAG, arguments.partition[0], work, "partition"))
            stitched.append(sum(partition_lengths.values()))

        # Every flop must be a scan flop on a chain of its own level, or an unused spare register
        for source, total in zip(sources, stitched):
            scan, spare, plain = flops(source)
            say(TAG, f"{source}: {scan} scan flops, {len(plain)} without scan, {spare} spare registers outside the "
                     f"chains, {total} in the chain file")
            if plain:
                failures.append(f"{source} holds {len(plain)} flops without a scan input, first {plain[0]}")
            if scan != total:
                failures.append(f"{source} holds {scan} scan flops, but its chain file lists {total}")

        # Scan ports
        module, found = ports(sources[0])
        if "scan_in" not in found or "scan_out" not in found:
            raise CheckError(f"{module} in {sources[0]} has no scan_in and scan_out ports")
        width = found["scan_in"][1]
        if found["scan_out"][1] != width:
            raise CheckError(f"scan_in has {width} bits but scan_out has {found['scan_out'][1]}")
        if sorted(expected) != list(range(width)):
            raise CheckError(f"{module} has scan ports 0 to {width - 1}, "
                             f"but the chain files give chains {sorted(expected)}")
        for chain in range(width):
            say(TAG, f"chain {chain}: {expected[chain]} flops in the chain file, ending on {ends[chain]}")

        # Bench files
        cycles = 2 * max(expected.values()) + MARGIN
        shifted_in = patterns(width, cycles, arguments.seed)
        with open(work / "pattern.mem", "w") as out:
            for cycle in range(cycles):
                out.write("".join(shifted_in[chain][cycle] for chain in reversed(range(width))) + "\n")
        connections = {name: "clock" for name in CLOCKS} | {name: "reset_n" for name in RESETS}
        connections |= {name: name for name in TEST_PORTS}
        (work / "dut.vh").write_text(instance(module, found, connections))
        output = work / "shift_out.txt"
        output.unlink(missing_ok=True)

        # Simulate
        say(TAG, f"{module}: shifting {cycles} cycles through {width} chains")
        sources = cell_models(work) + sources + [BENCH]
        compile_and_run(TAG, sources, "scan_shift_tb", work, {"CHAINS": width, "CYCLES": cycles},
                        arguments.timeout, show=r"^shift")

        # Compare
        if not output.exists():
            raise CheckError(f"the bench wrote no {output}")
        lines = output.read_text().split()
        if len(lines) != cycles or any(len(line) != width for line in lines):
            raise CheckError(f"{output} holds {len(lines)} lines, expected {cycles} of {width} bits")
        for chain in range(width):
            shifted_out = "".join(line[width - 1 - chain] for line in lines).lower()
            length = expected[chain]
            measured = latency(shifted_out, shifted_in[chain])
            window = shifted_out[length:]
            unknown = sum(bit not in "01" for bit in window)
            wrong = sum(a != b for a, b in zip(window, shifted_in[chain]))
            if measured == length:
                say(TAG, f"chain {chain}: {length} flops, {cycles - length} bits out after exactly {length} cycles, "
                         "all matching")
                continue
            if measured is None:
                failures.append(f"chain {chain}: the output never repeats the input, {wrong} of {len(window)} bits "
                                f"wrong and {unknown} unknown at the expected length {length}")
            else:
                failures.append(f"chain {chain}: the output repeats the input after {measured} cycles, "
                                f"but the chain file gives {length} flops")
    except CheckError as error:
        failures.append(str(error))
    return finish(TAG, failures)


if __name__ == "__main__":
    sys.exit(main())
