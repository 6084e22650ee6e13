#!/usr/bin/env python3
# Timing view from characterization tables

import argparse
import math
import re
import sys

CHECK_TYPES = {"setup": "setup_rising", "recovery": "recovery_rising", "clock_gating_setup": "setup_rising",
               "hold": "hold_rising", "removal": "removal_rising", "clock_gating_hold": "hold_rising"}


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


# Read one mode's tables
def read_tables(path):
    tables = {"input": {}, "output": {}, "capacitance": {}, "role": {}, "header": {}, "clocks": {}, "latency": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "mode":
                tables["header"].update(zip(fields[0::2], fields[1::2]))
            elif kind in ("area", "library"):
                tables["header"][kind] = fields[1]
            elif kind == "clock":
                tables["clocks"][fields[2]] = (fields[1], float(fields[3]))
            elif kind == "latency":
                tables["latency"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "capacitance":
                tables["capacitance"][fields[1]] = float(fields[2])
            elif kind == "role":
                tables["role"][(fields[1], fields[2])] = (fields[3], fields[4])
            elif kind in ("input", "output"):
                pin, related, index_1, index_2 = fields[1], fields[2], float(fields[3]), float(fields[4])
                points = tables[kind].setdefault(pin, {}).setdefault(related, {})
                points[(index_1, index_2)] = [float(value) for value in fields[5:]]
            else:
                fail(f"{path}:{number}: unknown line kind {kind!r}")
    for key in ("mode", "corner", "period", "area", "library"):
        if key not in tables["header"]:
            fail(f"{path}: no {key} line")
    if not tables["clocks"]:
        fail(f"{path}: no clock line")
    for port in tables["clocks"]:
        if port not in tables["latency"]:
            fail(f"{path}: no latency line for {port}")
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
    parser = argparse.ArgumentParser(description="Write a level's Liberty view from its characterization tables.")
    parser.add_argument("--tables", nargs="+", required=True, help="one table file for each mode of one corner")
    parser.add_argument("--library-name", required=True)
    parser.add_argument("--cell", default="mrr_resolver")
    parser.add_argument("--source", default="routed partition", help="the layout that the tables were taken from")
    parser.add_argument("--output", required=True)
    parser.add_argument("--input-slew-limit", type=float, default=0.20,
                        help="max_transition of the inputs that the top drives")
    parser.add_argument("--wide-inputs", default="west_in_*,east_in_*,west_out_ready,east_out_ready",
                        help="inputs limited only by the tables, such as those a neighbor partition drives across a channel")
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
        if list(tables["clocks"]) != list(first["clocks"]):
            fail(f"mode {tables['header']['mode']} has other clocks than {first['header']['mode']}")
    clocks = list(first["clocks"])

    # List the clock pins that a pin's arcs refer to, in the order of the clocks
    def related_pins(pin, kind, group):
        found = {related for tables in group for related in tables[kind][pin]}
        unknown = found - set(clocks)
        if unknown:
            fail(f"{pin}: arcs related to {sorted(unknown)}, which is no clock")
        return [port for port in clocks if port in found]

    def group_points(pin, kind, related, group):
        present = [tables[kind][pin][related] for tables in group if related in tables[kind][pin]]
        if any(set(table) != set(present[0]) for table in present):
            fail(f"{pin}: the modes' tables toward {related} have other points")
        return {key: [table[key] for table in present] for key in present[0]}

    # Combine the modes at every table point
    # Modes whose tables differ at a pin get arcs of their own, selected by the modes' conditions
    def input_arcs(pin, group):
        arcs = {}
        for related in related_pins(pin, "input", group):
            points = group_points(pin, "input", related, group)
            for column, check, transition in ((0, "setup", "rise"), (1, "setup", "fall"), (2, "hold", "rise"),
                                              (3, "hold", "fall")):
                merged = {key: combine([row[column] for row in rows], max) for key, rows in points.items()}
                missing = [key for key, value in merged.items() if math.isnan(value)]
                if len(missing) == len(merged):
                    continue
                if missing:
                    fail(f"{pin} {check} {transition}: figures at only {len(merged) - len(missing)} of {len(merged)} "
                         f"points")
                arcs[(related, check, transition)] = merged
        return arcs

    def output_arcs(pin, group):
        arcs = {}
        for related in related_pins(pin, "output", group):
            points = group_points(pin, "output", related, group)
            for column, side, transition, worst in ((0, "late", "rise", max), (1, "late", "fall", max),
                                                    (2, "early", "rise", min), (3, "early", "fall", min)):
                merged = {key: combine([row[column] for row in rows], worst) for key, rows in points.items()}
                missing = [key for key, value in merged.items() if math.isnan(value)]
                if len(missing) == len(merged):
                    continue
                if missing:
                    fail(f"{pin} {side} {transition}: figures at only {len(merged) - len(missing)} of {len(merged)} "
                         f"points")
                slew_column = {"late": 4, "early": 6}[side] + (transition == "fall")
                slews = {key: (max if side == "late" else min)(row[slew_column] for row in rows)
                         for key, rows in points.items()}
                arcs[(related, side, transition)] = (merged, slews)
        return arcs

    # Take two modes' arcs as equal within rounding, since each mode's period enters its slack
    def close(first_table, second_table):
        return all(abs(first_table[point] - second_table[point]) <= args.mode_tolerance for point in first_table)

    def same_arcs(first_arcs, second_arcs):
        if set(first_arcs) != set(second_arcs):
            return False
        for key in first_arcs:
            first_value, second_value = first_arcs[key], second_arcs[key]
            pairs = zip(first_value, second_value) if isinstance(first_value, tuple) else [(first_value, second_value)]
            if not all(close(one, other) for one, other in pairs):
                return False
        return True

    # Group the modes whose arcs agree at a pin, each group with the worst of its modes
    def by_mode(pin, arcs_of):
        groups = []
        for tables in modes:
            arcs = arcs_of(pin, [tables])
            for group in groups:
                if same_arcs(group[1], arcs):
                    group[0].append(tables)
                    break
            else:
                groups.append(([tables], arcs))
        if len(groups) == 1:
            return [(None, arcs_of(pin, modes))]
        result = []
        for group, _ in groups:
            names = [tables["header"]["mode"] for tables in group]
            missing = [name for name in names if name not in conditions]
            if missing:
                fail(f"{pin}: arcs differ between modes and mode {missing[0]} has no --condition")
            result.append((names, arcs_of(pin, group)))
        return result

    inputs = {pin: by_mode(pin, input_arcs) for pin in first["input"]}
    outputs = {pin: by_mode(pin, output_arcs) for pin in first["output"]}
    modal = sum(len(groups) > 1 for groups in inputs.values())
    modal_outputs = sum(len(groups) > 1 for groups in outputs.values())

    # Name each input's check toward each clock from the worst paths of any mode
    roles = {}
    for pin in inputs:
        for related in related_pins(pin, "input", modes):
            found = [tables["role"].get((pin, related), ("none", "none")) for tables in modes]
            late = {role[0] for role in found} - {"none"}
            early = {role[1] for role in found} - {"none"}
            for label, kinds in (("late", late), ("early", early)):
                if any(kind not in CHECK_TYPES for kind in kinds):
                    fail(f"{pin}: check {sorted(kinds)} has no Liberty timing type here")
            roles[(pin, related)] = ({CHECK_TYPES[kind] for kind in late}, {CHECK_TYPES[kind] for kind in early})
            if len(roles[(pin, related)][0]) > 1 or len(roles[(pin, related)][1]) > 1:
                fail(f"{pin}: its worst paths end on different kinds of check in different modes")

    # Write the library
    header = first["header"]
    pvt = nominal(header["library"])
    clock_slews, data_slews = grid(next(iter(next(iter(first["input"].values())).values())))
    _, loads = grid(next(iter(next(iter(first["output"].values())).values())))
    lines = [f"library ({args.library_name}) {{",
             f'  comment : "Timing view of {args.cell}, written by scripts/view_liberty.py from characterization '
             f'of the {args.source}";',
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

    # Clock pins with each tree's latency at its registers
    latencies = []
    for clock in clocks:
        earliest = min(tables["latency"][clock][0] for tables in modes)
        latest = max(tables["latency"][clock][1] for tables in modes)
        latencies.append(f"{clock} {earliest:.3f} to {latest:.3f} ns")
        lines += [f"    pin ({clock}) {{", "      direction : input;", "      clock : true;",
                  f"      capacitance : {first['capacitance'][clock]:.5f};",
                  f"      max_transition : {clock_slews[-1]:.5f};"]
        for kind, value in (("min_clock_tree_path", earliest), ("max_clock_tree_path", latest)):
            lines += ["      timing() {", "        timing_sense : positive_unate;", f"        timing_type : {kind};",
                      f'        cell_rise(scalar) {{', f'          values("{value:.5f}");', "        }", "      }"]
        lines += ["    }"]

    wide = [pattern.strip() for pattern in args.wide_inputs.split(",") if pattern.strip()]

    def wide_input(pin):
        return any(re.fullmatch(pattern.replace("*", ".*"), pin) for pattern in wide)

    def arc_condition(names):
        if names is None:
            return None
        return " | ".join(f"({conditions[name]})" for name in names)

    def input_pin(pin, indent):
        limit = data_slews[-1] if wide_input(pin) else args.input_slew_limit
        text = [f"{indent}pin ({pin}) {{", f"{indent}  direction : input;",
                f"{indent}  capacitance : {first['capacitance'][pin]:.5f};",
                f"{indent}  max_transition : {limit:.5f};"]
        for names, arcs in inputs[pin]:
            condition = arc_condition(names)
            for related in [clock for clock in clocks if any(key[0] == clock for key in arcs)]:
                late_type, early_type = roles[(pin, related)]
                for check, types in (("setup", late_type), ("hold", early_type)):
                    present = [transition for transition in ("rise", "fall") if (related, check, transition) in arcs]
                    if not present:
                        continue
                    if not types:
                        fail(f"{pin}: {check} figures toward {related} without a check at the end of its paths")
                    text += [f"{indent}  timing() {{", f'{indent}    related_pin : "{related}";',
                             f"{indent}    timing_type : {next(iter(types))};"]
                    if condition:
                        text += [f'{indent}    when : "{condition}";']
                    for transition in present:
                        values = arcs[(related, check, transition)]
                        text += [line.replace("        ", indent + "    ", 1)
                                 for line in table(f"{transition}_constraint", "constraint", clock_slews, data_slews,
                                                   lambda a, b: values[(a, b)])]
                    text += [f"{indent}  }}"]
        return text + [f"{indent}}}"]

    # Each output gets a late and an early arc
    # Liberty has no early-only delay arc. The two arcs are told apart by complementary conditions on the clock pin,
    # which no mode holds constant, so that a timer keeps both and takes the later for setup and the earlier for hold.
    # Where the modes differ, each arc also carries its modes' condition.
    def output_pin(pin, indent):
        text = [f"{indent}pin ({pin}) {{", f"{indent}  direction : output;", f"{indent}  capacitance : 0;"]
        for names, all_arcs in outputs[pin]:
            mode_condition = None if names is None else (
                conditions[names[0]] if len(names) == 1 else arc_condition(names))
            for related in [clock for clock in clocks if any(key[0] == clock for key in all_arcs)]:
                arcs = {key[1:]: value for key, value in all_arcs.items() if key[0] == related}
                sides = [side for side in ("late", "early") if any((side, t) in arcs for t in ("rise", "fall"))]
                same = all(arcs.get(("late", t)) == arcs.get(("early", t)) for t in ("rise", "fall"))
                if same:
                    sides = sides[:1]
                for side in sides:
                    text += [f"{indent}  timing() {{", f'{indent}    related_pin : "{related}";',
                             f"{indent}    timing_type : rising_edge;"]
                    clock_condition = None if same else (related if side == "late" else "!" + related)
                    if clock_condition and mode_condition:
                        when = f"{clock_condition} & ({mode_condition})"
                    else:
                        when = clock_condition or mode_condition
                    if when:
                        text += [f'{indent}    when : "{when}";']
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
    ordered = [pin for pin in first["capacitance"] if pin not in clocks] + list(first["output"])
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
          f"{len(outputs)} outputs, {modal_outputs} of them by mode, register clock latency {', '.join(latencies)}, "
          f"written to {args.output}", flush=True)


if __name__ == "__main__":
    main()
