#!/usr/bin/env python3
# STIL writer for the stuck-at patterns

import argparse
import hashlib
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gate_sim import CheckError, ports, say

TAG = "stil"
FORMAT = "mrr-atpg-patterns 1"
CLOCKS = ["core_clk", "apb_pclk"]
RESETS = ["core_rst_n", "apb_presetn"]
SCAN_ENABLE = "scan_en"
CAPTURE_CLOCK = {"core": "core_clk", "apb": "apb_pclk", "reset": None}
WAVEFORM_TABLE = "tester_cycle"
MOST_CAPTURES = 4

# Tester cycle in ns
PERIOD = 40
INPUT_EDGE = 0
STROBE = 20
CLOCK_PULSE = (25, 35)
RESET_PULSE = (25, 35)


def bits(name, direction, width):
    if width == 1:
        return [(name, direction)]
    return [(f"{name}[{bit}]", direction) for bit in range(width)]


def quoted(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def expect(values, name):
    table = str.maketrans("01Xx", "LHXX")
    if any(value not in "01Xx" for value in values):
        raise CheckError(f"{name} holds a character other than 0, 1 or X")
    return values.translate(table)


def read_patterns(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise CheckError(f"{path} is empty")
    header = json.loads(lines[0])
    if header.get("format") != FORMAT:
        raise CheckError(f"{path} has format {header.get('format')!r}, not {FORMAT!r}")
    patterns = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        try:
            pattern = json.loads(line)
        except json.JSONDecodeError as error:
            raise CheckError(f"{path}:{number}: {error}")
        if pattern.get("index") != len(patterns):
            raise CheckError(f"{path}:{number}: pattern index {pattern.get('index')}, expected {len(patterns)}")
        patterns.append(pattern)
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    return header, patterns, digest


def check_pattern(pattern, header):
    """Stop on a pattern whose strings do not fit the header."""
    index = pattern["index"]
    kind = pattern.get("kind")
    if kind != "chain" and kind not in CAPTURE_CLOCK:
        raise CheckError(f"pattern {index} has kind {kind!r}")
    chains = header["chains"]
    for field in ("load", "unload"):
        strings = pattern.get(field, [])
        if len(strings) != len(chains):
            raise CheckError(f"pattern {index} has {len(strings)} {field} strings for {len(chains)} chains")
        for chain, text in zip(chains, strings):
            if len(text) != chain["length"]:
                raise CheckError(f"pattern {index} chain {chain['index']}: {field} of {len(text)} bits, "
                                 f"chain of {chain['length']}")
    if any(bit not in "01" for text in pattern["load"] for bit in text):
        raise CheckError(f"pattern {index} loads a value other than 0 or 1")
    captures = pattern.get("captures", 1)
    if kind == "chain":
        if pattern.get("inputs") or pattern.get("outputs") or "captures" in pattern:
            raise CheckError(f"chain pattern {index} has capture values")
        return
    if not isinstance(captures, int) or isinstance(captures, bool) or not 1 <= captures <= MOST_CAPTURES:
        raise CheckError(f"pattern {index} asks for {captures!r} capture cycles")
    if len(pattern["inputs"]) != len(header["inputs"]) or any(bit not in "01" for bit in pattern["inputs"]):
        raise CheckError(f"pattern {index}: inputs do not match the header's {len(header['inputs'])} bits")
    if len(pattern["outputs"]) != len(header["outputs"]):
        raise CheckError(f"pattern {index}: outputs do not match the header's {len(header['outputs'])} bits")


def main():
    parser = argparse.ArgumentParser(description="Write the generator's patterns as a STIL file for the tester.")
    parser.add_argument("patterns", help="patterns.jsonl of a flat run")
    parser.add_argument("--netlist", required=True, help="the top's netlist, for its full port list")
    parser.add_argument("--partition-netlist", help="the partition's netlist, named in the header")
    parser.add_argument("--build", default="unnamed", help="name of the build that the patterns came from")
    parser.add_argument("--out", required=True, help="STIL file to write")
    arguments = parser.parse_args()

    try:
        header, patterns, digest = read_patterns(arguments.patterns)
        say(TAG, f"{arguments.patterns}: {len(patterns)} patterns for {header['design']}")
        for pattern in patterns:
            check_pattern(pattern, header)

        # Ports and their roles
        module, found = ports(arguments.netlist)
        if module != header["design"]:
            raise CheckError(f"the netlist holds {module}, the patterns are for {header['design']}")
        signals = []
        for name, (direction, width) in sorted(found.items()):
            if direction == "inout":
                raise CheckError(f"{module} has an inout port {name}")
            signals += bits(name, "In" if direction == "input" else "Out", width)
        directions = dict(signals)
        chains = sorted(header["chains"], key=lambda chain: chain["index"])
        if [chain["index"] for chain in chains] != list(range(len(chains))):
            raise CheckError("the header's chains are not numbered from 0 without a gap")
        scan_in = [chain["scan_in"] for chain in chains]
        scan_out = [chain["scan_out"] for chain in chains]
        constants = header["constants"]
        fixed = set(CLOCKS) | set(RESETS) | {SCAN_ENABLE} | set(scan_in) | set(constants)
        for name in list(fixed) + header["inputs"]:
            if directions.get(name) != "In":
                raise CheckError(f"{name} is not an input of {module}")
        for name in header["outputs"] + scan_out:
            if directions.get(name) != "Out":
                raise CheckError(f"{name} is not an output of {module}")
        overlap = fixed & set(header["inputs"])
        if overlap:
            raise CheckError(f"the pattern inputs include protocol pins {sorted(overlap)}")
        inputs = [name for name, direction in signals if direction == "In"]
        outputs = [name for name, direction in signals if direction == "Out"]
        data_inputs = [name for name in inputs if name not in set(CLOCKS) | set(RESETS)]
        held = [name for name in data_inputs if name not in fixed and name not in set(header["inputs"])]
        shift_cycles = max(chain["length"] for chain in chains)
        if header["shift_cycles"] != shift_cycles:
            raise CheckError(f"the header gives {header['shift_cycles']} shift cycles, its longest chain "
                             f"{shift_cycles} flops")

        out = []
        write = out.append

        # Header
        write("STIL 1.0;")
        write("")
        write(f"// {module} stuck-at patterns, written by scripts/stil.py")
        write(f"// Generator: {header.get('generator', 'scripts/atpg.py')}, {header['format']}, seed {header['seed']}, "
              f"threads {header['threads']}")
        write(f"// Patterns: {Path(arguments.patterns).name}, sha256 {digest}")
        write(f"// Build: {arguments.build}")
        for netlist in [arguments.netlist, arguments.partition_netlist]:
            if netlist:
                netlist_digest = hashlib.sha256(Path(netlist).read_bytes()).hexdigest()
                write(f"// Netlist: {Path(netlist).name}, sha256 {netlist_digest}")
        write(f"// {len(patterns)} patterns: 2 of the chain test, then a load, one or more capture cycles and an "
              "unload each.")
        write("//")
        write("// Scan data: the first character of a chain's data is the first bit shifted. In scan_in data it")
        write(f"// ends farthest from scan_in. Every chain's data is padded to {shift_cycles} characters, the")
        write("// longest chain's length: a shorter chain's scan_in data starts with padding bits (0), and its")
        write("// scan_out data ends with X for the cycles after its last flop has been shifted out. The first")
        write("// scan_out character is the flop next to scan_out, compared before the first shift clock. The")
        write("// unload of each pattern is the load of the next.")
        write("")
        write("Header {")
        write(f'   Title "{module} stuck-at patterns";')
        write(f'   Source "{Path(arguments.patterns).name}";')
        write("}")
        write("")

        # Signals
        write("Signals {")
        for name, direction in signals:
            if direction == "In":
                write(f"   {quoted(name)} In;")
            else:
                write(f"   {quoted(name)} Out;")
        write("}")
        write("")

        write("SignalGroups {")
        write(f'   "_clocks" = {group(CLOCKS)};')
        write(f'   "_resets" = {group(RESETS)};')
        write(f'   "_inputs" = {group(data_inputs)};')
        write(f'   "_outputs" = {group(outputs)};')
        write(f'   "_si" = {group(scan_in)} {{ ScanIn; }}')
        write(f'   "_so" = {group(scan_out)} {{ ScanOut; }}')
        write(f'   "_pi" = {group(header["inputs"])};')
        write(f'   "_po" = {group(header["outputs"])};')
        if held:
            write(f'   "_held" = {group(held)};')
        write("}")
        write("")

        # Chains
        write("ScanStructures {")
        for chain in chains:
            write(f'   ScanChain "chain{chain["index"]}" {{')
            write(f"      ScanLength {chain['length']};")
            write(f"      ScanIn {quoted(chain['scan_in'])};")
            write(f"      ScanOut {quoted(chain['scan_out'])};")
            write(f"      ScanEnable {quoted(SCAN_ENABLE)};")
            write(f"      ScanMasterClock {' '.join(quoted(clock) for clock in CLOCKS)};")
            write("   }")
        write("}")
        write("")

        # Tester cycle
        write("Timing {")
        write(f'   WaveformTable "{WAVEFORM_TABLE}" {{')
        write(f"      Period '{PERIOD}ns';")
        write("      Waveforms {")
        write(f"         \"_inputs\" {{ 01 {{ '{INPUT_EDGE}ns' D/U; }} }}")
        write(f"         \"_clocks\" {{ 0P {{ '0ns' D; '{CLOCK_PULSE[0]}ns' D/U; '{CLOCK_PULSE[1]}ns' D; }} }}")
        write(f"         \"_resets\" {{ 1N {{ '0ns' U; '{RESET_PULSE[0]}ns' U/D; '{RESET_PULSE[1]}ns' U; }} }}")
        write(f"         \"_outputs\" {{ LHX {{ '0ns' X; '{STROBE}ns' L/H/X; }} }}")
        write("      }")
        write("   }")
        write("}")
        write("")

        write('PatternBurst "burst" {')
        write(f'   PatList {{ "{module}_patterns"; }}')
        write("}")
        write("")
        write("PatternExec {")
        write('   PatternBurst "burst";')
        write("}")
        write("")

        # Protocol pins outside the pattern data
        def constant_values():
            values = [f"{quoted(name)} = {constants[name]};" for name in sorted(constants)]
            if held:
                values.append(f'"_held" = \\r{len(held)} 0;')
            return values

        write("Procedures {")
        write('   "load_unload" {')
        write(f'      W "{WAVEFORM_TABLE}";')
        write(f'      C {{ {" ".join(constant_values())} {quoted(SCAN_ENABLE)} = 1; "_clocks" = 00; '
              f'"_resets" = 11; "_pi" = \\r{len(header["inputs"])} 0; "_outputs" = \\r{len(outputs)} X; }}')
        write(f'      Shift {{ V {{ "_si" = \\r{len(scan_in)} #; "_so" = \\r{len(scan_out)} #; "_clocks" = PP; }} }}')
        write("   }")
        for kind, clock in CAPTURE_CLOCK.items():
            write(f'   "capture_{kind}" {{')
            write(f'      W "{WAVEFORM_TABLE}";')
            write(f'      C {{ {" ".join(constant_values())} {quoted(SCAN_ENABLE)} = 0; "_si" = \\r{len(scan_in)} 0; '
                  f'"_clocks" = 00; "_resets" = 11; "_outputs" = \\r{len(outputs)} X; }}')
            pulses = f"{quoted(clock)} = P;" if clock else '"_resets" = NN;'
            write(f'      V {{ "_pi" = \\r{len(header["inputs"])} #; "_po" = \\r{len(header["outputs"])} #; '
                  f"{pulses} }}")
            write("   }")
        write("}")
        write("")

        write("MacroDefs {")
        write('   "test_setup" {')
        write(f'      W "{WAVEFORM_TABLE}";')
        write(f'      V {{ {" ".join(constant_values())} {quoted(SCAN_ENABLE)} = 1; "_clocks" = 00; '
              f'"_resets" = 11; "_si" = \\r{len(scan_in)} 0; "_pi" = \\r{len(header["inputs"])} 0; '
              f'"_outputs" = \\r{len(outputs)} X; }}')
        write("   }")
        write("}")
        write("")

        # Patterns
        def load_unload(label, load, unload):
            write(f'   "{label}": Call "load_unload" {{')
            for chain in chains:
                padding = "0" * (shift_cycles - chain["length"])
                write(f"      {quoted(chain['scan_in'])} = {padding}{load[chain['index']][::-1]};")
            for chain in chains:
                tail = "X" * (shift_cycles - chain["length"])
                data = expect(unload[chain["index"]][::-1], f"unload of chain {chain['index']}") + tail
                write(f"      {quoted(chain['scan_out'])} = {data};")
            write("   }")

        write(f'Pattern "{module}_patterns" {{')
        write(f'   W "{WAVEFORM_TABLE}";')
        write('   Macro "test_setup";')
        unknown = ["X" * chain["length"] for chain in chains]
        previous = unknown
        for pattern in patterns:
            load_unload(f"pattern_{pattern['index']}", pattern["load"], previous)
            if pattern["kind"] != "chain":
                write(f'   Call "capture_{pattern["kind"]}" {{ "_pi" = {pattern["inputs"]}; '
                      f'"_po" = {expect(pattern["outputs"], "outputs")}; }}')

            # Repeat the capture cycle with the same inputs, compared in the first cycle only
            for _ in range(pattern.get("captures", 1) - 1):
                write(f'   Call "capture_{pattern["kind"]}" {{ "_pi" = {pattern["inputs"]}; '
                      f'"_po" = {"X" * len(header["outputs"])}; }}')
            previous = pattern["unload"]
        zeros = ["0" * chain["length"] for chain in chains]
        load_unload("end", zeros, previous)
        write("}")

        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text("\n".join(out) + "\n")
        say(TAG, f"wrote {arguments.out}: {len(signals)} signals, {len(chains)} chains of up to {shift_cycles} "
                 f"flops, {len(patterns)} patterns")
    except (CheckError, KeyError, ValueError) as error:
        say(TAG, f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
