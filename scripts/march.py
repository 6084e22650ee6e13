#!/usr/bin/env python3
# Memory BIST march on the routed netlists

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gate_sim import CheckError, cell_models, compile_and_run, finish, instance, kit_path, netlist, ports, say

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "march" / "march_tb.sv"
TAG = "march"
PARTITIONS = 4
PARTITION_SRAMS = ["u_hist_ram0", "u_hist_ram1", "u_list_ram0", "u_list_ram1"]
TOP_SRAMS = ["u_fifo_west.u_ram", "u_fifo_east.u_ram"]
CORE_MODEL = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
BENCH_PORTS = ["core_clk", "apb_pclk", "core_rst_n", "apb_presetn", "test_mode", "scan_en",
               "mbist_mode", "mbist_start", "mbist_done", "mbist_fail"]

# March C- writes every word five times and reads it five times
ACCESSES = 5

# The largest SRAM has 256 words and takes about 2,560 cycles, so allow half as much again
MAX_CYCLES = 4000


def sram_instances(path):
    """Map each SRAM instance name of a flat netlist to its hierarchical reference and size."""
    found = {}
    pattern = r"^\s*RM_IHPSG13_1P_(\d+)x(\d+)_\w+\s+(\\\S+ |\w+)\s*\("
    for words, bits, name in re.findall(pattern, Path(path).read_text(), re.M):
        plain = name.strip().lstrip("\\").removesuffix(".u_macro")
        found[plain] = (name, int(words), int(bits))
    return found


def sram_table(top, partition):
    """List the 18 SRAMs in the order of their mbist_fail bits."""
    top_text = Path(top).read_text()
    for part in range(PARTITIONS):
        if not re.search(rf"^\s*mrr_resolver\s+u_part{part}\s*\(", top_text, re.M):
            raise CheckError(f"{top} has no partition instance u_part{part}")
    inside_partition = sram_instances(partition)
    inside_top = sram_instances(top)
    table = []
    for part in range(PARTITIONS):
        for sram in PARTITION_SRAMS:
            if sram not in inside_partition:
                raise CheckError(f"{partition} has no SRAM {sram}")
            name, words, bits = inside_partition[sram]
            table.append((f"u_part{part}.{sram}", f"dut.u_part{part}.{name}", words, bits))
    for sram in TOP_SRAMS:
        if sram not in inside_top:
            raise CheckError(f"{top} has no SRAM {sram}")
        name, words, bits = inside_top[sram]
        table.append((sram, f"dut.{name}", words, bits))
    return table


def probes(table):
    lines = []
    for index, (_, path, _, _) in enumerate(table):
        for signal, pin in [("clock", "CLK"), ("mode", "EN"), ("enable", "MEN"), ("write", "WEN"), ("read", "REN")]:
            lines.append(f"  assign bist_{signal}[{index}] = {path}.A_BIST_{pin};")
    return "\n".join(lines) + "\n"


def stuck_core(folder):
    """Write a copy of the kit's SRAM core model in which one cell can be held at a fixed value."""
    text = kit_path("sg13g2_sram", "verilog", CORE_MODEL).read_text()
    merge = "(memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)"
    clocked = "always @(posedge CLK_MUX)"
    if text.count(merge) != 2 or text.count(clocked) != 1:
        raise CheckError(f"the kit's {CORE_MODEL} no longer has the write logic that the stuck cell patches")
    logic = (
        "reg stuck_armed;\n"
        "reg [P_ADDR_WIDTH-1:0] stuck_word;\n"
        "integer stuck_bit;\n"
        "reg stuck_value;\n"
        "integer stuck_hits = 0;\n\n"
        "function [P_DATA_WIDTH-1:0] stuck_cell;\n"
        "    input [P_ADDR_WIDTH-1:0] word;\n"
        "    input [P_DATA_WIDTH-1:0] data;\n"
        "    begin\n"
        "        stuck_cell = data;\n"
        "        if (stuck_armed === 1'b1 && word == stuck_word)\n"
        "            stuck_cell[stuck_bit] = stuck_value;\n"
        "    end\n"
        "endfunction\n\n"
        f"{clocked}\n"
        "    if (stuck_armed === 1'b1 && MEN_MUX === 1'b1 && WEN_MUX === 1'b1 && ADDR_MUX == stuck_word\n"
        "        && BM_MUX[stuck_bit] === 1'b1 && DIN_MUX[stuck_bit] !== stuck_value)\n"
        "        stuck_hits = stuck_hits + 1;\n\n"
    )
    text = text.replace(merge, f"stuck_cell(ADDR_MUX, {merge})").replace(clocked, logic + clocked)
    target = Path(folder, "sram_core_stuck.v")
    target.write_text(text)
    return target


def read_log(log):
    """Read the bench's result lines."""
    text = Path(log).read_text()
    result = {"errors": re.findall(r"^error: (.*)$", text, re.M), "timeout": None, "done": None, "hits": None}
    timeout = re.search(r"^timeout: (.*)$", text, re.M)
    if timeout:
        result["timeout"] = timeout.group(1)
        return result
    done = re.search(r"^cycle \d+: mbist_done high (\d+) cycles after the start, mbist_fail (\S+)$", text, re.M)
    held = re.search(r"^cycle \d+: mbist_done and mbist_fail checked", text, re.M)
    end = re.search(r"^end with (\d+) errors$", text, re.M)
    if not done or not held or not end:
        raise CheckError(f"{log} lacks the bench's result lines")
    result["done"] = (int(done.group(1)), done.group(2))
    result["accesses"] = {int(index): (int(writes), int(reads), int(unknown)) for index, writes, reads, unknown in
                          re.findall(r"^sram (\d+): (\d+) writes, (\d+) reads, (\d+) with unknown strobes$", text, re.M)}
    hits = re.search(r"^stuck cell: (\d+) writes overridden$", text, re.M)
    if hits:
        result["hits"] = int(hits.group(1))
    if int(end.group(1)) != len(result["errors"]):
        raise CheckError(f"{log} counts {end.group(1)} errors but lists {len(result['errors'])}")
    return result


def judge(run, result, table, max_cycles, failing):
    """Return the run's failures against the expected mbist_fail bits."""
    failures = [f"{run} run: {error}" for error in result["errors"]]
    if result["timeout"]:
        return failures + [f"{run} run: {result['timeout']}, bound {max_cycles}"]
    cycles, fail = result["done"]
    if cycles > max_cycles:
        failures.append(f"{run} run: mbist_done after {cycles} cycles, bound {max_cycles}")
    expected = "".join("1" if bit in failing else "0" for bit in reversed(range(len(table))))
    if fail != expected:
        failures.append(f"{run} run: mbist_fail {fail}, expected {expected}")
    complete = True
    for index, (name, _, words, _) in enumerate(table):
        writes, reads, unknown = result["accesses"].get(index, (None, None, None))
        if (writes, reads, unknown) != (ACCESSES * words, ACCESSES * words, 0):
            complete = False
            failures.append(f"{run} run: {name} saw {writes} BIST writes, {reads} reads and {unknown} with unknown "
                            f"strobes, expected {ACCESSES * words} writes and reads")
    if complete:
        say(f"{TAG} {run}", f"all {len(table)} SRAMs took {ACCESSES} BIST writes and {ACCESSES} reads of every word")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Run the memory BIST on the routed netlists, clean and with one "
                                                 "SRAM cell stuck.")
    parser.add_argument("top", help="netlist (.v) or OpenROAD database (.odb) of mrr_top")
    parser.add_argument("partition", help="netlist (.v) or OpenROAD database (.odb) of mrr_resolver")
    parser.add_argument("--work", required=True, help="folder for the runs' files")
    parser.add_argument("--stuck", default="u_part2.u_list_ram1", help="SRAM with the stuck cell")
    parser.add_argument("--word", type=int, default=37, help="word of the stuck cell")
    parser.add_argument("--bit", type=int, default=50, help="bit of the stuck cell")
    parser.add_argument("--value", type=int, choices=[0, 1], default=0, help="value the cell is stuck at")
    parser.add_argument("--max-cycles", type=int, default=MAX_CYCLES, help="cycles from the start to mbist_done")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    arguments = parser.parse_args()

    failures = []
    summary = []
    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        top = netlist(TAG, arguments.top, work, "top")
        partition = netlist(TAG, arguments.partition, work, "partition")

        # Find the SRAMs and check the stuck cell
        table = sram_table(top, partition)
        names = [name for name, _, _, _ in table]
        if arguments.stuck not in names:
            raise CheckError(f"no SRAM {arguments.stuck}, choose one of {', '.join(names)}")
        stuck_bit = names.index(arguments.stuck)
        _, stuck_path, words, bits = table[stuck_bit]
        if not 0 <= arguments.word < words or not 0 <= arguments.bit < bits:
            raise CheckError(f"{arguments.stuck} has {words} words of {bits} bits, "
                             f"no word {arguments.word} bit {arguments.bit}")
        say(TAG, f"{len(table)} SRAMs found in {top} and {partition}")
        stuck = (f"{arguments.stuck} word {arguments.word} bit {arguments.bit} stuck at {arguments.value}, "
                 f"mbist_fail bit {stuck_bit}")

        # Write the bench files and pick the models of each run
        module, found = ports(top)
        missing = [name for name in BENCH_PORTS if name not in found]
        if module != "mrr_top" or missing:
            raise CheckError(f"{top} holds module {module}, missing ports {missing}")
        models = cell_models(work)
        core = [model for model in models if model.name == CORE_MODEL]
        runs = [("clean", models, set(), {}),
                ("stuck", [model for model in models if model not in core] + [stuck_core(work / "models")],
                 {stuck_bit}, {"STUCK_CELL": 1})]

        for run, sources, failing, defines in runs:
            tag = f"{TAG} {run}"
            folder = work / run
            folder.mkdir(exist_ok=True)
            (folder / "sim.log").unlink(missing_ok=True)
            (folder / "dut.vh").write_text(instance(module, found, {name: name for name in BENCH_PORTS}))
            (folder / "srams.vh").write_text(probes(table))
            if run == "stuck":
                say(tag, stuck)
                (folder / "stuck.vh").write_text(
                    f"`define STUCK_CORE {stuck_path}.i_SRAM_1P_behavioral_bm_bist\n"
                    f"`define STUCK_WORD {arguments.word}\n"
                    f"`define STUCK_BIT {arguments.bit}\n"
                    f"`define STUCK_VALUE 1'b{arguments.value}\n")

            # Simulate and judge
            try:
                log = compile_and_run(tag, sources + [top, partition, BENCH], "march_tb", folder,
                                      {"MAX_CYCLES": arguments.max_cycles, **defines}, arguments.timeout,
                                      show=r"^(cycle|timeout|error|stuck)")
                result = read_log(log)
            except CheckError as error:
                failures.append(f"{run} run: {error}")
                summary.append(f"{run} run: no result")
                continue
            run_failures = judge(run, result, table, arguments.max_cycles, failing)
            if run == "stuck" and result["done"] and not result["hits"]:
                run_failures.append("stuck run: the stuck cell overrode no write")
            failures += run_failures
            if result["done"]:
                cycles, fail = result["done"]
                line = f"{run} run: mbist_done after {cycles} cycles, mbist_fail {fail}"
                if run == "stuck":
                    line += f", {stuck}, {result['hits']} writes overridden"
            else:
                line = f"{run} run: {result['timeout']}"
            summary.append(f"{line}, {'pass' if not run_failures else 'fail'}")
            say(tag, summary[-1])
    except CheckError as error:
        failures.append(str(error))

    # Report both runs
    for line in summary:
        say(TAG, line)
    return finish(TAG, failures)


if __name__ == "__main__":
    sys.exit(main())
