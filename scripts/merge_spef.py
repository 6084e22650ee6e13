#!/usr/bin/env python3
# Flat SPEF of the top and its partitions

import argparse
import re
import sys
import time

JUNCTION = 900000


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


# Read a SPEF: header lines, name map, ports and nets
# Each net keeps its connections and its capacitors and resistors as (nodes, value).
def read_spef(path):
    header, names, nets = [], {}, []
    section = "header"
    net = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                section = "net"
                net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                nets.append(net)
            elif section == "header":
                header.append(line.rstrip("\n"))
            elif section == "map":
                names[key] = words[1]
            elif section == "net":
                if key in ("*CONN", "*CAP", "*RES"):
                    part = key[1:].lower()
                elif key == "*END":
                    part = None
                elif key in ("*P", "*I"):
                    net["conn"].append(words)
                elif part == "cap":
                    net["cap"].append((words[1:-1], float(words[-1])))
                elif part == "res":
                    net["res"].append((words[1:3], float(words[3])))
                else:
                    fail(f"{path}: unread line {line.strip()!r}")
    units = [line for line in header if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT"))]
    return header, names, nets, units


# Expand the name map in a node, a pin or a net name, under a hierarchy prefix
def expander(names, prefix):
    def expand(text):
        if text.startswith("*"):
            index, _, rest = text.partition(":")
            if index not in names:
                fail(f"name {index} is not in the name map")
            text = names[index] + (":" + rest if rest else "")
        return prefix + text
    return expand


def main():
    parser = argparse.ArgumentParser(description="Join the top's SPEF and its partitions' into one flat SPEF.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--master", default="mrr_resolver")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    start = time.time()

    top_header, top_names, top_nets, top_units = read_spef(args.top)
    part_header, part_names, part_nets, part_units = read_spef(args.partition)
    if top_units != part_units:
        fail(f"the SPEFs have other units: {top_units} and {part_units}")
    print(f"Read {len(top_nets)} top nets and {len(part_nets)} partition nets in {time.time() - start:.0f} s",
          flush=True)

    # Find the partition instances from the top's connections to the partition master
    instances = sorted({top_names[words[1].split(":")[0]] for net in top_nets for words in net["conn"]
                        if words[0] == "*I" and words[-1] == args.master})
    if not instances:
        fail(f"the top's SPEF connects no pin of {args.master}")
    by_port = {}
    for net in part_nets:
        for words in net["conn"]:
            if words[0] == "*P":
                by_port[words[1]] = net

    out = open(args.output, "w")
    for line in top_header:
        out.write(line + "\n")
    out.write("\n")
    written = 0

    # Write a net from its pieces, each piece a net with its own name expansion
    # Pins of the pieces' joins become internal nodes of the joined net, and coupling capacitors are grounded at
    # this net's node, as the timer does by default.
    def write_net(name, pieces, joins):
        nonlocal written
        capacitance = {}
        resistors = []
        connections = []
        for number, (net, expand, own_pins) in enumerate(pieces):
            own = net["name"]

            def node(text, number=number, expand=expand, own=own):
                if text in joins.get(number, {}):
                    return f"{name}:{joins[number][text]}"
                base, _, rest = text.partition(":")
                if base == own and rest:
                    return f"{name}:{number * 100000 + int(rest)}"
                return expand(text)

            members = set()
            for words in net["conn"]:
                if words[1] in joins.get(number, {}):
                    continue
                if words[0] == "*P" and not own_pins:
                    continue
                connections.append([words[0], expand(words[1])] + words[2:])
                members.add(words[1])
            for nodes, value in net["cap"]:
                if len(nodes) == 1:
                    target = nodes[0]
                else:
                    ours = [text for text in nodes if text in members or text in joins.get(number, {})
                            or text.partition(":")[0] == own]
                    target = ours[0] if ours else nodes[0]
                key = node(target)
                capacitance[key] = capacitance.get(key, 0.0) + value
            for (first, second), value in net["res"]:
                resistors.append((node(first), node(second), value))
        total = sum(capacitance.values())
        out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for words in connections:
            out.write(" ".join(words) + "\n")
        out.write("*CAP\n")
        for index, (key, value) in enumerate(capacitance.items(), 1):
            out.write(f"{index} {key} {value:.6g}\n")
        out.write("*RES\n")
        for index, (first, second, value) in enumerate(resistors, 1):
            out.write(f"{index} {first} {second} {value:g}\n")
        out.write("*END\n\n")
        written += 1

    # Write the top's nets, joined with the partition nets behind each partition pin
    joined_ports = {instance: set() for instance in instances}
    for net in top_nets:
        top_expand = expander(top_names, "")
        partition_pins = []
        for words in net["conn"]:
            if words[0] == "*I" and words[-1] == args.master:
                instance_index, _, port = words[1].partition(":")
                partition_pins.append((words[1], top_names[instance_index], port, words[2]))
        if not partition_pins:
            write_net(top_expand(net["name"]), [(net, top_expand, True)], {})
            continue
        pieces = [(net, top_expand, True)]
        joins = {0: {}}
        name = top_expand(net["name"])
        for count, (pin, instance, port, direction) in enumerate(partition_pins):
            junction = JUNCTION + count
            joins[0][pin] = junction
            joined_ports[instance].add(port)
            inner = by_port.get(port)
            if inner is None:
                continue
            joins[len(pieces)] = {port: junction}
            pieces.append((inner, expander(part_names, instance + "/"), False))
        write_net(name, pieces, joins)

    # Write each partition's own nets
    for instance in instances:
        expand = expander(part_names, instance + "/")
        for net in part_nets:
            ports = [words[1] for words in net["conn"] if words[0] == "*P"]
            if any(port in joined_ports[instance] for port in ports):
                continue
            # A pin that the top leaves open ends in an internal node
            write_net(expand(net["name"]), [(net, expand, False)],
                      {0: {port: JUNCTION + count for count, port in enumerate(ports)}})
    out.close()
    print(f"Flat SPEF of {len(instances)} partitions: {written} nets written to {args.output} in "
          f"{time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
