#!/usr/bin/env python3
# Stuck-at test generation on a routed netlist

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from atpg_liberty import LibertyError, read_library
from atpg_model import (ModelError, assign_units, attach_chains, build, fanouts, find_spares, mark_clocks, port_roles,
                        write)
from atpg_netlist import NetlistError, read_netlists
from atpg_report import report

STANDARD_CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBRARIES = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
CLOCKS = {"core_clk": "core", "apb_pclk": "apb"}
RESETS = {"core_rst_n", "apb_presetn"}
RESULTS = ("model.txt", "patterns.jsonl", "faults.tsv", "fault_details.tsv", "summary.json", "report.txt")


def say(message):
    print(f"atpg: {message}", flush=True)


def library(pdk_root, netlists):
    """Standard cells, plus the SRAM macros that the netlists instantiate."""
    root = Path(pdk_root)
    cells = read_library(root / STANDARD_CELLS)
    macros = sorted({instance.cell for module in netlists.values() for instance in module.instances
                     if instance.cell.startswith("RM_IHPSG13")})
    for macro in macros:
        cells.update(read_library(root / SRAM_LIBRARIES / f"{macro}_typ_1p20V_25C.lib", macros=True))
    return cells


def constants(items):
    result = {}
    for item in items:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise ModelError(f"constant '{item}' is not NAME=0 or NAME=1")
        result[name] = int(value)
    return result


def main():
    parser = argparse.ArgumentParser(description="Generate stuck-at scan patterns for a routed netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="Verilog netlist, repeat for sub-modules")
    parser.add_argument("--top", required=True, help="module to test")
    parser.add_argument("--scope", help="name of the top module's own cells in the fault list (default: the module)")
    parser.add_argument("--chains", action="append", required=True, metavar="FILE[:SCOPE:FIRST]",
                        help="chain file; SCOPE is the instance that it describes and FIRST its first chain index")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="port held at a value in every cycle")
    parser.add_argument("--tool", required=True, help="test generator binary")
    parser.add_argument("--out", required=True, help="folder for the results")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=1500, help="seconds for the generator")
    parser.add_argument("--option", action="append", default=[], help="option passed to the generator")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    arguments = parser.parse_args()

    start = time.time()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Remove an earlier run's results, so that a failed run leaves none behind
    for name in RESULTS:
        (out / name).unlink(missing_ok=True)
    try:
        if not arguments.pdk_root:
            raise ModelError("PDK_ROOT is not set")
        if not Path(arguments.tool).exists():
            raise ModelError(f"missing test generator {arguments.tool}")
        say(f"reading {', '.join(arguments.netlist)}")
        netlists = read_netlists(arguments.netlist)
        cells = library(arguments.pdk_root, netlists)
        say(f"building the flat model of {arguments.top}")
        scope = arguments.scope or arguments.top
        model = build(netlists, arguments.top, cells, scope_name=scope)

        chain_files = []
        for item in arguments.chains:
            path, _, rest = item.partition(":")
            owner, _, first = rest.partition(":")
            chain_files.append((path, owner or scope, int(first or 0)))
        attach_chains(model, chain_files)

        held = constants(arguments.constant)
        roots = [node for name, node in model.inputs if name in CLOCKS]
        if not roots:
            raise ModelError("no clock port found")
        clocked = mark_clocks(model, roots, cells)
        loads = fanouts(model)
        spares = find_spares(model, loads)
        assign_units(model, loads)
        roles = port_roles(model, CLOCKS, RESETS, held, "scan_en")
        for name in held:
            if not any(port == name or port.split("[")[0] == name for port, _ in model.inputs):
                raise ModelError(f"constant port {name} not found")
        model_path = out / "model.txt"
        write(model, model_path, roles)
        empty = ", ".join(f"{count} {name}" for name, count in sorted(model.empty_cells.items())) or "none"
        say(f"{len(model.nodes)} nodes, {len(model.flops)} scan flops ({len(clocked)} clocked), "
            f"{len(model.chains)} chains; cells without a function: {empty}")
        if model.registers:
            say(f"{len(model.registers)} registers without scan, each held in reset by a tie")
        if spares or model.spares_in_use:
            masters = ", ".join(f"{count} {name}" for name, count in sorted(model.spare_cells.items()))
            say(f"{spares} spare cells tied and unused ({masters or 'none'}), "
                f"{len(model.spares_in_use)} named as spares but in use")
        if model.unconnected:
            say(f"{model.unconnected} unconnected cell inputs read as unknown")
    except (LibertyError, NetlistError, ModelError) as error:
        print(f"atpg: error: {error}", file=sys.stderr)
        return 1

    command = [arguments.tool, "--model", str(model_path), "--out", str(out), "--seed", str(arguments.seed),
               "--threads", str(arguments.threads), "--time-limit", str(arguments.time_limit)]
    for option in arguments.option:
        command.extend(option.split())
    say(" ".join(command))
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"atpg: error: the generator exited with {result.returncode}", file=sys.stderr)
        return 1
    text = report(out, model, time.time() - start, arguments.threads)
    (out / "report.txt").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
