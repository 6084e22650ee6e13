#!/usr/bin/env python3
# Partition timing view from characterization tables

import argparse
import math
import re
import sys

CLOCK = "core_clk"
CHECK_TYPES = {"setup": "setup_rising", "recovery": "recovery_rising", "clock_gating_setup": "setup_rising",
               "hold": "hold_rising", "removal": "removal_rising", "clock_gating_hold": "hold_rising"}


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


# Read one mode's tables
def read_tables(path):
    tables = {"input": {}, "output": {}, "capacitance": {}, "role": {}, "header": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "mode":
                tables["header"].update(zip(fields[0::2], fields[1::2]))
            elif kind in ("area", "library"):
                tables["header"][kind] = fields[1]
            elif kind == "latency":
                tables["header"]["latency"] = (float(fields[1]), float(fields[2]))
            elif kind == "capacitance":
                tables["capacitance"][fields[1]] = float(fields[2])
            elif kind == "role":
                tables["role"][fields[1]] = (fields[2], fields[3])
            elif kind in ("input", "output"):
                pin, index_1, index_2 = fields[1], float(fields[2]), float(fields[3])
                tables[kind].setdefault(pin, {})[(index_1, index_2)] = [float(value) for value in fields[4:]]
            else:
                fail(f"{path}:{number}: unknown line kind {kind!r}")
    for key in ("mode", "corner", "period", "area", "library", "latency"):
        if key not in tables["header"]:
            fail(f"{path}: no {key} line")
    return tables


# Combine the modes: the worst figure of any mode at each point
# Setup, hold and the late delay take the largest, the early delay the smallest. A mode without a path adds nothing.
def combine(values, worst):
    present = [value for value in values if not math.isnan(value)]
    return worst(present) if present else math.nan


def grid(points):
    first = sorted({key[0] for key in points})
    second = sorted({key[1] for key in points})
    if len(first) * len(second) != len(points):
        fail("a table is not a full grid")
    return first, second


def numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table(name, template, first, second, lookup):
    rows = [f'"{numbers(lookup(a, b) for b in second)}"' for a in first]
    return [f"        {name}({template}) {{", f'          index_1("{numbers(first)}");',
            f'          index_2("{numbers(second)}");', f"          values({', '.join(rows)});", "        }"]


def nominal(library):
    found = {}
    with open(library) as file:
        for line in file:
            match = re.match(r"\s*(nom_process|nom_temperature|nom_voltage)\s*:\s*([-0-9.eE+]+)", line)
            if match:
                found[match.group(1)] = match.group(2)
            if len(found) == 3:
                break
    if len(found) != 3:
        fail(f"{library}: nominal process, voltage or temperature missing")
    return found


def bus_of(pin):
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def main():
    parser = argparse.ArgumentParser(description="Write a partition's Liberty view from its characterization tables.")
    parser.add_argument("--tables", nargs="+", required=True, help="one table file for each mode of one corner")
    parser.add_argument("--library-name", required=True)
    parser.add_argument("--cell", default="mrr_resolver")
    parser.add_argument("--output", required=True)
    parser.add_argument("--input-slew-limit", type=float, default=0.20,
                        help="max_transition of the inputs that the top drives")
    parser.add_argument("--wide-inputs", default="west_in_*,east_in_*,west_out_ready,east_out_ready",
                        help="inputs driven across a channel by a neighbor partition, limited only by the tables")
    parser.add_argument("--mode-tolerance", type=float, default=0.001,
                        help="modes whose tables differ by no more than this (ns) share one arc")
    parser.add_argument("--condition", action="append", default=[], metavar="MODE=EXPRESSION",
                        help="the pin states that select a mode, for arcs that differ between modes")
    args = parser.parse_args()
    conditions = dict(entry.split("=", 1) for entry in args.condition)

    modes = [read_tables(path) for path in args.tables]
    corners = {tables["header"]["corner"] for tables in modes}
    if len(corners) != 1:
        fail(f"the tables mix corners {sorted(corners)}")
    corner = corners.pop()
    print(f"View {args.library_name}: modes {', '.join(t['header']['mode'] for t in modes)} at {corner}", flush=True)
    first = modes[0]
    for tables in modes[1:]:
        for kind in ("input", "output", "capacitance"):
            if set(tables[kind]) != set(first[kind]):
                fail(f"mode {tables['header']['mode']} has other {kind} pins than {first['header']['mode']}")

    # Combine the modes at every table point
    # Modes whose tables differ at a pin get arcs of their own, selected by the modes' conditions
    def input_arcs(pin, group):
        points = {key: [tables["input"][pin][key] for tables in group] for key in first["input"][pin]}
        arcs = {}
        for column, check, transition in ((0, "setup", "rise"), (1, "setup", "fall"), (2, "hold", "rise"),
                                          (3, "hold", "fall")):
            merged = {key: combine([row[column] for row in rows], max) for key, rows in points.items()}
            missing = [key for key, value in merged.items() if math.isnan(value)]
            if len(missing) == len(merged):
                continue
            if missing:
                fail(f"{pin} {check} {transition}: figures at only {len(merged) - len(missing)} of {len(merged)} points")
            arcs[(check, transition)] = merged
        return arcs

    # Take two modes' arcs as equal within rounding, since each mode's period enters its slack
    def same_arcs(first_arcs, second_arcs):
        if set(first_arcs) != set(second_arcs):
            return False
        return all(abs(first_arcs[key][point] - second_arcs[key][point]) <= args.mode_tolerance
                   for key in first_arcs for point in first_arcs[key])

    inputs = {}
    modal = 0
    for pin in first["input"]:
        groups = []
        for tables in modes:
            arcs = input_arcs(pin, [tables])
            for group in groups:
                if same_arcs(group[1], arcs):
                    group[0].append(tables)
                    break
            else:
                groups.append(([tables], arcs))
        if len(groups) == 1:
            inputs[pin] = [(None, input_arcs(pin, modes))]
            continue
        modal += 1
        inputs[pin] = []
        for group, arcs in groups:
            names = [tables["header"]["mode"] for tables in group]
            missing = [name for name in names if name not in conditions]
            if missing:
                fail(f"{pin}: arcs differ between modes and mode {missing[0]} has no --condition")
            inputs[pin].append((" | ".join(f"({conditions[name]})" for name in names), arcs))
    outputs = {}
    for pin in first["output"]:
        points = {key: [tables["output"][pin][key] for tables in modes] for key in first["output"][pin]}
        arcs = {}
        for column, side, transition, worst in ((0, "late", "rise", max), (1, "late", "fall", max),
                                                (2, "early", "rise", min), (3, "early", "fall", min)):
            merged = {key: combine([row[column] for row in rows], worst) for key, rows in points.items()}
            missing = [key for key, value in merged.items() if math.isnan(value)]
            if len(missing) == len(merged):
                continue
            if missing:
                fail(f"{pin} {side} {transition}: figures at only {len(merged) - len(missing)} of {len(merged)} points")
            slew_column = {"late": 4, "early": 6}[side] + (transition == "fall")
            slews = {key: (max if side == "late" else min)(row[slew_column] for row in rows)
                     for key, rows in points.items()}
            arcs[(side, transition)] = (merged, slews)
        outputs[pin] = arcs

    # Name each input's check from the worst paths of any mode
    roles = {}
    for pin in inputs:
        found = [tables["role"].get(pin, ("none", "none")) for tables in modes]
        late = {role[0] for role in found} - {"none"}
        early = {role[1] for role in found} - {"none"}
        for label, kinds in (("late", late), ("early", early)):
            if any(kind not in CHECK_TYPES for kind in kinds):
                fail(f"{pin}: check {sorted(kinds)} has no Liberty timing type here")
        roles[pin] = ({CHECK_TYPES[kind] for kind in late}, {CHECK_TYPES[kind] for kind in early})
        if len(roles[pin][0]) > 1 or len(roles[pin][1]) > 1:
            fail(f"{pin}: its worst paths end on different kinds of check in different modes")

    # Write the library
    header = first["header"]
    pvt = nominal(header["library"])
    clock_slews, data_slews = grid(next(iter(first["input"].values())))
    _, loads = grid(next(iter(first["output"].values())))
    earliest = min(tables["header"]["latency"][0] for tables in modes)
    latest = max(tables["header"]["latency"][1] for tables in modes)
    lines = [f"library ({args.library_name}) {{",
             f'  comment : "Timing view of {args.cell}, written by scripts/view_liberty.py from characterization '
             f'of the routed partition";',
             "  delay_model : table_lookup;", "  time_unit : \"1ns\";", "  voltage_unit : \"1V\";",
             "  current_unit : \"1uA\";", "  pulling_resistance_unit : \"1kohm\";", "  leakage_power_unit : \"1pW\";",
             "  capacitive_load_unit (1, pf);"]
    for edge in ("rise", "fall"):
        lines += [f"  input_threshold_pct_{edge} : 50;", f"  output_threshold_pct_{edge} : 50;",
                  f"  slew_lower_threshold_pct_{edge} : 20;", f"  slew_upper_threshold_pct_{edge} : 80;"]
    lines += ["  slew_derate_from_library : 1;"]
    lines += [f"  {key} : {value};" for key, value in pvt.items()]
    lines += ["  lu_table_template (constraint) {", "    variable_1 : related_pin_transition;",
              "    variable_2 : constrained_pin_transition;", f'    index_1("{numbers(clock_slews)}");',
              f'    index_2("{numbers(data_slews)}");', "  }",
              "  lu_table_template (delay) {", "    variable_1 : input_net_transition;",
              "    variable_2 : total_output_net_capacitance;", f'    index_1("{numbers(clock_slews)}");',
              f'    index_2("{numbers(loads)}");', "  }"]

    # Group the pins into buses
    buses = {}
    for pin in list(first["capacitance"]) + list(first["output"]):
        name, bit = bus_of(pin)
        if bit is not None:
            buses.setdefault(name, []).append(bit)
    for name, bits in sorted(buses.items()):
        lines += [f"  type ({name}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {len(bits)};", f"    bit_from : {max(bits)};", f"    bit_to : {min(bits)};", "  }"]

    lines += [f"  cell ({args.cell}) {{", f"    area : {float(header['area']):.3f};", "    is_macro_cell : true;",
              "    interface_timing : true;"]

    # Clock pin with the tree's latency at the registers
    lines += [f"    pin ({CLOCK}) {{", "      direction : input;", "      clock : true;",
              f"      capacitance : {first['capacitance'][CLOCK]:.5f};",
              f"      max_transition : {clock_slews[-1]:.5f};"]
    for kind, value in (("min_clock_tree_path", earliest), ("max_clock_tree_path", latest)):
        lines += ["      timing() {", "        timing_sense : positive_unate;", f"        timing_type : {kind};",
                  f'        cell_rise(scalar) {{', f'          values("{value:.5f}");', "        }", "      }"]
    lines += ["    }"]

    wide = [pattern.strip() for pattern in args.wide_inputs.split(",") if pattern.strip()]

    def wide_input(pin):
        return any(re.fullmatch(pattern.replace("*", ".*"), pin) for pattern in wide)

    def input_pin(pin, indent):
        limit = data_slews[-1] if wide_input(pin) else args.input_slew_limit
        text = [f"{indent}pin ({pin}) {{", f"{indent}  direction : input;",
                f"{indent}  capacitance : {first['capacitance'][pin]:.5f};",
                f"{indent}  max_transition : {limit:.5f};"]
        late_type, early_type = roles[pin]
        for condition, arcs in inputs[pin]:
            for check, types in (("setup", late_type), ("hold", early_type)):
                present = [transition for transition in ("rise", "fall") if (check, transition) in arcs]
                if not present:
                    continue
                if not types:
                    fail(f"{pin}: {check} figures without a check at the end of its paths")
                text += [f"{indent}  timing() {{", f'{indent}    related_pin : "{CLOCK}";',
                         f"{indent}    timing_type : {next(iter(types))};"]
                if condition:
                    text += [f'{indent}    when : "{condition}";']
                for transition in present:
                    values = arcs[(check, transition)]
                    text += [line.replace("        ", indent + "    ", 1)
                             for line in table(f"{transition}_constraint", "constraint", clock_slews, data_slews,
                                               lambda a, b: values[(a, b)])]
                text += [f"{indent}  }}"]
        return text + [f"{indent}}}"]

    # Each output gets a late and an early arc
    # Liberty has no early-only delay arc. The two arcs are told apart by complementary conditions on the clock pin,
    # which no mode holds constant, so that a timer keeps both and takes the later for setup and the earlier for hold.
    def output_pin(pin, indent):
        text = [f"{indent}pin ({pin}) {{", f"{indent}  direction : output;", f"{indent}  capacitance : 0;"]
        arcs = outputs[pin]
        sides = [side for side in ("late", "early") if any((side, t) in arcs for t in ("rise", "fall"))]
        same = all(arcs.get(("late", t)) == arcs.get(("early", t)) for t in ("rise", "fall"))
        if same:
            sides = sides[:1]
        for side in sides:
            text += [f"{indent}  timing() {{", f'{indent}    related_pin : "{CLOCK}";',
                     f"{indent}    timing_type : rising_edge;"]
            if not same:
                text += [f'{indent}    when : "{CLOCK if side == "late" else "!" + CLOCK}";']
            for transition in ("rise", "fall"):
                if (side, transition) not in arcs:
                    continue
                delays, slews = arcs[(side, transition)]
                for name, values in ((f"cell_{transition}", delays), (f"{transition}_transition", slews)):
                    text += [line.replace("        ", indent + "    ", 1)
                             for line in table(name, "delay", clock_slews, loads, lambda a, b: values[(a, b)])]
            text += [f"{indent}  }}"]
        return text + [f"{indent}}}"]

    # Write the pins, bus by bus
    written = set()
    ordered = [pin for pin in first["capacitance"] if pin != CLOCK] + list(first["output"])
    for pin in ordered:
        name, bit = bus_of(pin)
        if name in written:
            continue
        direction = "output" if pin in outputs else "input"
        write = output_pin if direction == "output" else input_pin
        if bit is None:
            lines += write(pin, "    ")
        else:
            written.add(name)
            lines += [f"    bus ({name}) {{", f"      bus_type : {name};", f"      direction : {direction};"]
            for bit_number in sorted(buses[name], reverse=True):
                lines += write(f"{name}[{bit_number}]", "      ")
            lines += ["    }"]
    lines += ["  }", "}"]
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    checked = sum(any(arcs for _, arcs in groups) for groups in inputs.values())
    print(f"View {args.library_name}: {checked} of {len(inputs)} inputs with checks, {modal} of them by mode, "
          f"{len(outputs)} outputs, "
          f"register clock latency {earliest:.3f} to {latest:.3f} ns, written to {args.output}", flush=True)


if __name__ == "__main__":
    main()
