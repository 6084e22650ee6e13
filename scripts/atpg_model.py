# Flat capture model for the test generator

import re
from collections import deque
from pathlib import Path

from atpg_liberty import variables
from atpg_netlist import NetlistError, expand

FORMAT = "mrr-atpg-model 1"
FLOP_PINS = ("D", "SCD", "SCE", "CLK", "RESET")
REGISTER_PINS = ("D", "CLK", "RESET")
SPARE_PREFIX = "spare_"


class ModelError(Exception):
    pass


class Node:
    __slots__ = ("kind", "function", "scope", "unit", "instance", "pin", "inputs", "clock", "cell")

    def __init__(self, kind, function, scope, instance, pin, inputs, unit=None, cell=None):
        self.kind = kind
        self.function = function
        self.scope = scope
        self.unit = unit
        self.instance = instance
        self.pin = pin
        self.inputs = inputs
        self.clock = False
        self.cell = cell


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    a = evaluate(tree[1], values)
    b = evaluate(tree[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


def rpn(tree, order):
    """Postfix program of a function as the sum of all its prime implicants.

    Every prime implicant is kept, because such a sum gives a known output under unknown inputs whenever
    the function itself does, so that three-valued simulation of one cell is exact.
    """
    for name in variables(tree):
        if name not in order:
            raise ModelError(f"function refers to unknown pin {name}")
    width = len(order)
    ones = set()
    for vector in range(1 << width):
        values = {name: (vector >> index) & 1 for index, name in enumerate(order)}
        if evaluate(tree, values):
            ones.add(vector)
    if not ones:
        return ["0"]
    if len(ones) == 1 << width:
        return ["1"]

    # Cubes as (care mask, value); an implicant covers only true vectors
    implicants = []
    for code in range(3 ** width):
        care = 0
        value = 0
        rest = code
        for index in range(width):
            digit = rest % 3
            rest //= 3
            if digit < 2:
                care |= 1 << index
                value |= digit << index
        free = [index for index in range(width) if not (care >> index) & 1]
        covered = True
        for subset in range(1 << len(free)):
            vector = value
            for position, index in enumerate(free):
                if (subset >> position) & 1:
                    vector |= 1 << index
            if vector not in ones:
                covered = False
                break
        if covered:
            implicants.append((care, value))
    primes = [(care, value) for care, value in implicants
              if not any(other != care and (other & care) == other and (value & other) == other_value
                         for other, other_value in implicants)]
    program = []
    for term, (care, value) in enumerate(sorted(primes, key=lambda cube: (bin(cube[0]).count("1"), cube))):
        literals = 0
        for index in range(width):
            if (care >> index) & 1:
                program.append(f"i{index}")
                if not (value >> index) & 1:
                    program.append("!")
                literals += 1
                if literals > 1:
                    program.append("&")
        if term:
            program.append("|")
    return program


def substitute(tree, name, replacement):
    if tree[0] == "var":
        return replacement if tree[1] == name else tree
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(substitute(child, name, replacement) for child in tree[1:])


class Model:
    def __init__(self, design):
        self.design = design
        self.nodes = []
        self.functions = {}
        self.scopes = []
        self.inputs = []
        self.outputs = []
        self.chains = []
        self.flops = {}
        self.empty_cells = {}
        self.unconnected = 0
        self.registers = {}
        self.spares = set()
        self.spare_cells = {}
        self.spares_in_use = []

    def function(self, name, inputs, program):
        if callable(program):
            if name in self.functions:
                return name
            program = program()
        known = self.functions.get(name)
        if known is not None and known != (inputs, program):
            raise ModelError(f"function {name} defined twice")
        self.functions[name] = (inputs, program)
        return name

    def add(self, node):
        self.nodes.append(node)
        return len(self.nodes) - 1


def flop_function(cell, model):
    """Capture function over D, SCD, SCE, CLK, reset pin and the loaded value."""
    flop = cell.flop
    roles = {}
    for pin in cell.inputs:
        kind = cell.pin_attributes[pin].get("nextstate_type")
        if kind == "scan_in":
            roles["SCD"] = pin
        elif kind == "scan_enable":
            roles["SCE"] = pin
    roles["CLK"] = flop["clock"]
    levels = [tree for tree in (flop["clear"], flop["preset"]) if tree is not None]
    if len(levels) != 1 or len(variables(levels[0])) != 1:
        raise ModelError(f"cell {cell.name}: a flop needs exactly one clear or preset pin")
    roles["RESET"] = next(iter(variables(levels[0])))
    data = variables(flop["next"]) - {roles.get("SCD"), roles.get("SCE")}
    if len(data) != 1 or "SCD" not in roles or "SCE" not in roles:
        raise ModelError(f"cell {cell.name}: not a mux-scan flop with one data pin")
    roles["D"] = next(iter(data))
    order = [roles[name] for name in FLOP_PINS] + [flop["state"]]
    if sorted(order[:5]) != sorted(cell.inputs):
        raise ModelError(f"cell {cell.name}: flop pins {cell.inputs} do not match its function")
    clock = ("var", roles["CLK"])
    state = ("var", flop["state"])
    follow = ("or", ("and", clock, flop["next"]), ("and", ("not", clock), state))
    if flop["clear"] is not None:
        tree = ("and", ("not", flop["clear"]), follow)
    else:
        tree = ("or", flop["preset"], follow)
    outputs = {}
    for pin in cell.outputs:
        function = cell.functions.get(pin)
        if function == ("var", flop["state"]):
            outputs[pin] = False
        elif function in (("var", flop["inverse"]), ("not", ("var", flop["state"]))):
            outputs[pin] = True
        else:
            raise ModelError(f"cell {cell.name}: output {pin} is not the flop state")
    name = model.function(f"capture_{cell.name}", 6, lambda: rpn(tree, order))
    return roles, name, outputs


def scan_flop(cell):
    return any(cell.pin_attributes[pin].get("nextstate_type") == "scan_in" for pin in cell.inputs)


def register_function(cell, model):
    """Output function of a register without scan, over D, CLK, its reset pin and the value that it holds.

    Such a register is neither loaded nor unloaded, so its value is unknown unless its reset pin holds it.
    """
    flop = cell.flop
    levels = [tree for tree in (flop["clear"], flop["preset"]) if tree is not None]
    if len(levels) != 1 or len(variables(levels[0])) != 1:
        raise ModelError(f"cell {cell.name}: a register needs exactly one clear or preset pin")
    reset = next(iter(variables(levels[0])))
    data = variables(flop["next"])
    if len(data) != 1:
        raise ModelError(f"cell {cell.name}: a register without scan needs one data pin")
    roles = {"D": next(iter(data)), "CLK": flop["clock"], "RESET": reset}
    order = [roles[name] for name in REGISTER_PINS] + [flop["state"]]
    if sorted(order[:3]) != sorted(cell.inputs):
        raise ModelError(f"cell {cell.name}: register pins {cell.inputs} do not match its function")
    state = ("var", flop["state"])
    if flop["clear"] is not None:
        tree = ("and", ("not", flop["clear"]), state)
    else:
        tree = ("or", flop["preset"], state)
    active = 0 if evaluate(levels[0], {reset: 0}) else 1
    outputs = {}
    for pin in cell.outputs:
        function = cell.functions.get(pin)
        if function == ("var", flop["state"]):
            outputs[pin] = False
        elif function in (("var", flop["inverse"]), ("not", ("var", flop["state"]))):
            outputs[pin] = True
        else:
            raise ModelError(f"cell {cell.name}: output {pin} is not the register state")
    name = model.function(f"hold_{cell.name}", 4, lambda: rpn(tree, order))
    return roles, name, outputs, active


def build(modules, top, library, design=None, scope_name=None):
    """Flatten the top module and its sub-modules into capture-model nodes."""
    if top not in modules:
        raise ModelError(f"top module {top} not found")
    model = Model(design or top)
    drivers = {}
    aliases = {}
    pending = []

    def drive(net, node):
        if net in drivers:
            raise ModelError(f"net {net} has two drivers")
        drivers[net] = node

    def flatten(module, prefix, scope):
        model.scopes.append(scope)
        for left, right, line in module.assigns:
            targets = expand(module, left)
            sources = expand(module, right)
            if len(targets) != len(sources):
                raise ModelError(f"{module.name}:{line}: assign widths differ")
            for target, source in zip(targets, sources):
                if target[0] != "net":
                    raise ModelError(f"{module.name}:{line}: assign to a constant")
                aliases[prefix + target[1]] = source if source[0] == "const" else ("net", prefix + source[1])

        for instance in module.instances:
            where = f"{module.name}:{instance.line}: {instance.name}"
            if instance.cell in modules:
                inner = modules[instance.cell]
                inner_prefix = f"{prefix}{instance.name}/"
                inner_scope = instance.name if not prefix else f"{scope}/{instance.name}"
                for pin, items in instance.connections.items():
                    if pin not in inner.ports:
                        raise ModelError(f"{where}: module {inner.name} has no port {pin}")
                    bits = expand(module, items)
                    ports = inner.bits(pin)
                    if len(bits) != len(ports):
                        raise ModelError(f"{where}: port {pin} has {len(ports)} bits, connected to {len(bits)}")
                    model.function("buf", 1, ["i0"])
                    for outside, port in zip(bits, ports):
                        outside_net = outside if outside[0] == "const" else ("net", prefix + outside[1])
                        inside_net = ("net", inner_prefix + port)
                        if inner.ports[pin] == "input":
                            node = model.add(Node("port", "buf", inner_scope, "-", port, [(outside_net, None)], unit="ports"))
                            drive(inside_net[1], node)
                        else:
                            if outside[0] == "const":
                                raise ModelError(f"{where}: output port {pin} tied to a constant")
                            node = model.add(Node("port", "buf", inner_scope, "-", port, [(inside_net, None)], unit="ports"))
                            drive(outside_net[1], node)
                for pin in inner.port_order:
                    if pin not in instance.connections:
                        raise ModelError(f"{where}: port {pin} left unconnected")
                flatten(inner, inner_prefix, inner_scope)
                continue

            cell = library.get(instance.cell)
            if cell is None:
                raise ModelError(f"{where}: unknown cell {instance.cell}")
            if cell.unsupported:
                raise ModelError(f"{where}: {cell.unsupported}")
            if not cell.logic:
                model.empty_cells[cell.name] = model.empty_cells.get(cell.name, 0) + 1
                continue
            unit = instance.name.split(".")[0] if "." in instance.name else None
            pins = {}
            for pin, items in instance.connections.items():
                width = cell.buses.get(pin)
                bits = expand(module, items)
                names = [pin] if width is None else [f"{pin}[{index}]" for index in
                                                      range(width[0], width[1] + (-1 if width[0] >= width[1] else 1),
                                                            -1 if width[0] >= width[1] else 1)]
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise ModelError(f"{where}: cell {cell.name} has no pin {pin}")
                if bits and len(bits) != len(names):
                    raise ModelError(f"{where}: pin {pin} has {len(names)} bits, connected to {len(bits)}")
                for name, bit in zip(names, bits):
                    pins[name] = bit if bit[0] == "const" else ("net", prefix + bit[1])

            def source(pin):
                if pin in pins:
                    return pins[pin]
                model.unconnected += 1
                return ("open", f"{prefix}{instance.name}/{pin}")

            if cell.macro:
                inputs = []
                for pin in cell.inputs:
                    width = cell.buses.get(pin)
                    names = [pin] if width is None else [f"{pin}[{index}]" for index in
                                                          range(width[0], width[1] - 1, -1)]
                    inputs.extend((source(name), name) for name in names)
                model.add(Node("msink", "-", scope, instance.name, "-", inputs, unit, cell.name))
                for pin in cell.outputs:
                    width = cell.buses.get(pin)
                    names = [pin] if width is None else [f"{pin}[{index}]" for index in
                                                          range(width[0], width[1] - 1, -1)]
                    for name in names:
                        node = model.add(Node("xsrc", "-", scope, instance.name, name, [], unit))
                        if name in pins:
                            drive(pins[name][1], node)
                continue

            if cell.flop is not None and not scan_flop(cell):
                roles, function, outputs, active = register_function(cell, model)
                value = model.add(Node("xsrc", "-", scope, instance.name, "-", [], unit))
                state_pin = next((pin for pin, inverted in outputs.items() if not inverted), "-")
                register = model.add(Node("gate", function, scope, instance.name, state_pin,
                                          [(source(roles[role]), roles[role]) for role in REGISTER_PINS]
                                          + [(("node", value), None)], unit, cell.name))
                model.registers[register] = (f"{where} ({cell.name})", active)
                if state_pin in pins:
                    drive(pins[state_pin][1], register)
                for pin, inverted in outputs.items():
                    if inverted:
                        name = model.function("not", 1, ["i0", "!"])
                        node = model.add(Node("gate", name, scope, instance.name, pin, [(("node", register), None)],
                                              unit))
                        if pin in pins:
                            drive(pins[pin][1], node)
                continue

            if cell.flop is not None:
                roles, function, outputs = flop_function(cell, model)
                state = model.add(Node("ppi", "-", scope, instance.name, "-", [], unit))
                capture = Node("cap", function, scope, instance.name, "-",
                               [(source(roles[role]), roles[role]) for role in FLOP_PINS] + [(("node", state), None)],
                               unit)
                capture_id = model.add(capture)
                model.flops[(scope, instance.name)] = capture_id
                for pin, inverted in outputs.items():
                    if not inverted:
                        model.nodes[state].pin = pin
                        if pin in pins:
                            drive(pins[pin][1], state)
                    else:
                        name = model.function("not", 1, ["i0", "!"])
                        node = model.add(Node("gate", name, scope, instance.name, pin, [(("node", state), None)], unit))
                        if pin in pins:
                            drive(pins[pin][1], node)
                continue

            if cell.clock_gate is not None:
                gate = cell.clock_gate
                output = cell.clock_gate_pins.get("output")
                tree = substitute(cell.functions[output], gate["node"], gate["enable"])
                function = model.function(cell.name, len(cell.inputs), lambda: rpn(tree, cell.inputs))
                node = model.add(Node("gate", function, scope, instance.name, output,
                                      [(source(pin), pin) for pin in cell.inputs], unit, cell.name))
                if output in pins:
                    drive(pins[output][1], node)
                continue

            if len(cell.outputs) != 1:
                raise ModelError(f"{where}: cell {cell.name} with {len(cell.outputs)} outputs is not modeled")
            output = cell.outputs[0]
            tree = cell.functions.get(output)
            if tree is None:
                raise ModelError(f"{where}: cell {cell.name} output {output} has no function")
            if not cell.inputs:
                if tree[0] != "const":
                    raise ModelError(f"{where}: cell {cell.name} has no input and no constant function")
                function = model.function(f"const{tree[1]}", 0, [str(tree[1])])
                node = model.add(Node("tie", function, scope, instance.name, output, [], unit, cell.name))
            else:
                function = model.function(cell.name, len(cell.inputs), lambda: rpn(tree, cell.inputs))
                node = model.add(Node("gate", function, scope, instance.name, output,
                                      [(source(pin), pin) for pin in cell.inputs], unit, cell.name))
            if output in pins:
                drive(pins[output][1], node)

    top_module = modules[top]
    scope = scope_name or top
    for port in top_module.port_order:
        if top_module.ports[port] != "input":
            continue
        for bit in top_module.bits(port):
            node = model.add(Node("pi", "-", scope, "-", bit, [], unit="ports"))
            drive(bit, node)
            model.inputs.append((bit, node))
    flatten(top_module, "", scope)
    for port in top_module.port_order:
        if top_module.ports[port] != "output":
            continue
        for bit in top_module.bits(port):
            node = model.add(Node("po", "-", scope, "-", "-", [(("net", bit), bit)], unit="ports"))
            model.outputs.append((bit, node))

    # Resolve nets to driving nodes
    constants = {}
    opens = {}

    def constant(value):
        if value not in constants:
            constants[value] = model.add(Node("const", model.function(f"const{value}", 0, [str(value)]),
                                              scope, "-", "-", [], unit="ports"))
        return constants[value]

    def resolve(reference, seen=0):
        kind, value = reference
        if kind == "node":
            return value
        if kind == "const":
            return constant(value)
        if kind == "open":
            if value not in opens:
                opens[value] = model.add(Node("xsrc", "-", scope, "-", "-", [], unit="ports"))
            return opens[value]
        if value in drivers:
            return drivers[value]
        if value in aliases and seen < 64:
            return resolve(aliases[value], seen + 1)
        raise ModelError(f"net {value.replace('/', '.')} has no driver")

    for node in model.nodes:
        node.inputs = [(resolve(reference), pin) for reference, pin in node.inputs]
    model.open_inputs = len(opens)

    # A register without scan must be held in reset by a tie, since no load or unload reaches it
    for register, (where, active) in model.registers.items():
        driver = model.nodes[model.nodes[register].inputs[REGISTER_PINS.index("RESET")][0]]
        if driver.kind not in ("tie", "const") or model.functions[driver.function][1] != [str(active)]:
            raise ModelError(f"{where}: register without scan whose reset pin is not tied active, so that it is "
                             "neither loaded nor held")
    return model


def attach_chains(model, chain_files):
    """Read chain files as (path, scope, first chain index) and check every scan flop is in exactly one chain."""
    seen = set()
    for path, scope, offset in chain_files:
        path = Path(path)
        if not path.exists():
            raise ModelError(f"missing chain file {path}")
        chains = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ModelError(f"{path}:{number}: expected 'chain position flop', got '{line}'")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise ModelError(f"{path}:{number}: chain {chain} position {position} out of order")
            key = (scope, name)
            if key not in model.flops:
                raise ModelError(f"{path}:{number}: no flop {name} in {scope}")
            if key in seen:
                raise ModelError(f"{path}:{number}: flop {name} in two chains")
            seen.add(key)
            members.append(model.flops[key])
        for chain in sorted(chains):
            model.chains.append((chain + offset, scope, chains[chain]))
    missing = [name for name in model.flops if name not in seen]
    if missing:
        raise ModelError(f"{len(missing)} flops in no chain, first {missing[0][0]} {missing[0][1]}")


def fanouts(model):
    result = [[] for _ in model.nodes]
    for index, node in enumerate(model.nodes):
        for position, (source, _) in enumerate(node.inputs):
            result[source].append((index, position))
    return result


def mark_clocks(model, roots, library):
    """Follow each clock port through buffers, inverters and clock gates to flop and SRAM clock pins."""
    loads = fanouts(model)
    functions = model.functions
    pulse = model.function("pulse", 1, ["i0"])
    clocked = set()
    queue = deque(roots)
    seen = set(roots)
    for root in roots:
        model.nodes[root].clock = True
    while queue:
        node = queue.popleft()
        for load, position in loads[node]:
            target = model.nodes[load]
            pin = target.inputs[position][1]
            where = f"clock net from {model.nodes[node].instance} {model.nodes[node].pin} reaches"
            if target.kind == "cap":
                if position != FLOP_PINS.index("CLK"):
                    raise ModelError(f"{where} pin {pin} of flop {target.instance}")
                clocked.add(load)
                continue
            if load in model.registers:
                if position != REGISTER_PINS.index("CLK"):
                    raise ModelError(f"{where} pin {pin} of register {target.instance}")
                continue
            if target.kind == "msink":
                cell = library.get(target.cell)
                if cell is None or cell.pin_attributes.get(pin.split("[")[0], {}).get("clock") != "true":
                    raise ModelError(f"{where} non-clock pin {pin} of {target.instance}")
                continue
            if target.kind == "port":
                pass
            elif target.kind == "gate":
                cell = library.get(target.cell)
                program = functions[target.function][1]
                if cell.clock_gate is not None:
                    if pin != cell.clock_gate["clock"]:
                        raise ModelError(f"{where} enable pin {pin} of clock gate {target.instance}")
                elif program in (["i0"], ["i0", "!"]) and len(target.inputs) == 1:
                    target.function = pulse
                else:
                    raise ModelError(f"{where} pin {pin} of {target.instance} ({cell.name}), which is not a buffer, "
                                     f"inverter or clock gate")
            else:
                raise ModelError(f"{where} a {target.kind} node {target.instance} {pin}")
            target.clock = True
            if load not in seen:
                seen.add(load)
                queue.append(load)
    return clocked


def find_spares(model, loads):
    """Mark the cells named as spares that are tied and unused.

    A spare's every input must come from a tie cell, apart from a register's clock pin on a clock net, and its
    outputs must drive nothing outside the cell. A spare tie cell counts when every load is such a spare. A cell
    named as a spare that fails this has been put to use, and is modeled like any other cell.
    """
    cells = {}
    for index, node in enumerate(model.nodes):
        if node.instance.startswith(SPARE_PREFIX) and node.kind not in ("pi", "po", "port"):
            cells.setdefault((node.scope, node.instance), []).append(index)

    # Check the logic cells, then the tie cells that feed them
    unused = set()
    ties = []
    for key, members in cells.items():
        if any(model.nodes[index].kind == "tie" for index in members):
            ties.append(key)
            continue
        inside = set(members)
        tied = True
        for index in members:
            node = model.nodes[index]
            for position, (source, pin) in enumerate(node.inputs):
                driver = model.nodes[source]
                if source in inside or driver.kind in ("tie", "const"):
                    continue
                if index in model.registers and position == REGISTER_PINS.index("CLK") and driver.clock:
                    continue
                tied = False
            if any(load not in inside for load, _ in loads[index]):
                tied = False
        if tied:
            unused.add(key)
        else:
            model.spares_in_use.append(key)
    for key in ties:
        members = cells[key]
        if all(model.nodes[load].instance.startswith(SPARE_PREFIX) and (model.nodes[load].scope,
                                                                         model.nodes[load].instance) in unused
               for index in members for load, _ in loads[index]):
            unused.add(key)
        else:
            model.spares_in_use.append(key)
    for key in unused:
        model.spares.update(cells[key])
        master = next(model.nodes[index].cell for index in cells[key] if model.nodes[index].cell)
        model.spare_cells[master] = model.spare_cells.get(master, 0) + 1
    model.spares_in_use.sort()
    return len(unused)


def assign_units(model, loads):
    """Name each node's unit after its instance, or after the nearest named node downstream, else upstream."""
    labels = [None if node.kind in ("pi", "po", "port", "const") else node.unit for node in model.nodes]
    queue = deque(index for index, label in enumerate(labels) if label is not None)
    while queue:
        node = queue.popleft()
        for source, _ in model.nodes[node].inputs:
            if labels[source] is None:
                labels[source] = labels[node]
                queue.append(source)
    queue = deque(index for index, label in enumerate(labels) if label is not None)
    while queue:
        node = queue.popleft()
        for load, _ in loads[node]:
            if labels[load] is None:
                labels[load] = labels[node]
                queue.append(load)
    for node, label in zip(model.nodes, labels):
        node.unit = "ports" if node.kind in ("pi", "po", "port") else label or "other"


def write(model, path, roles):
    """Write the model file read by the engine."""
    units = sorted({node.unit for node in model.nodes})
    unit_index = {unit: index for index, unit in enumerate(units)}
    scope_index = {scope: index for index, scope in enumerate(model.scopes)}
    names = sorted(model.functions)
    function_index = {name: index for index, name in enumerate(names)}
    lines = [FORMAT, f"design {model.design}", f"scopes {len(model.scopes)} " + " ".join(model.scopes),
             f"units {len(units)} " + " ".join(units)]
    for name in names:
        inputs, program = model.functions[name]
        lines.append(f"function {name} {inputs} {len(program)} " + " ".join(program))
    lines.append(f"nodes {len(model.nodes)}")
    for node in model.nodes:
        fields = [node.kind, str(function_index[node.function]) if node.function != "-" else "-",
                  str(scope_index[node.scope]), str(unit_index[node.unit]), node.instance, node.pin or "-",
                  "1" if node.clock else "0", str(len(node.inputs))]
        for source, pin in node.inputs:
            fields.append(str(source))
            fields.append(pin or "-")
        lines.append(" ".join(fields))
    for name, node in model.inputs:
        lines.append(f"input {node} {roles.get(name, 'free')} {name}")
    for name, node in model.outputs:
        lines.append(f"output {node} {roles.get(name, 'compare')} {name}")
    for chain, scope, members in sorted(model.chains):
        lines.append(f"chain {chain} {len(members)} " + " ".join(str(member) for member in members))
    if model.spares:
        lines.append(f"spare {len(model.spares)} " + " ".join(str(node) for node in sorted(model.spares)))
    Path(path).write_text("\n".join(lines) + "\n")


def port_roles(model, clocks, resets, constants, scan_enable):
    """Protocol role of every port bit: clocks, resets, scan ports, constants, or free."""
    roles = {}
    for name, _ in model.inputs:
        base = name.split("[")[0]
        index = re.search(r"\[(\d+)\]$", name)
        if base in clocks:
            roles[name] = f"clock:{clocks[base]}"
        elif base in resets:
            roles[name] = "reset"
        elif base == scan_enable:
            roles[name] = "scan_enable"
        elif base == "scan_in":
            roles[name] = f"scan_in:{index.group(1) if index else 0}"
        elif name in constants:
            roles[name] = f"const:{constants[name]}"
        elif base in constants:
            roles[name] = f"const:{constants[base]}"
    for name, _ in model.outputs:
        index = re.search(r"\[(\d+)\]$", name)
        if name.split("[")[0] == "scan_out":
            roles[name] = f"scan_out:{index.group(1) if index else 0}"
    return roles


__all__ = ["ModelError", "NetlistError", "build", "attach_chains", "mark_clocks", "find_spares", "assign_units",
           "write", "port_roles", "fanouts"]
