# Structural Verilog reader for the test generator

import re
from pathlib import Path


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};:,.=]", re.S)


class Module:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared port or wire, most significant first."""
        if name not in self.widths or self.widths[name] is None:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.connections = {}


def tokenize(text, path):
    result = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith("//") or token.startswith("/*")):
            result.append((token, line))
        line += token.count("\n")
        position = match.end()
    return result


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlists(paths):
    """Read structural Verilog files into {module name: Module}; anything that is not a port, wire, cell or assign fails."""
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.exists():
            raise NetlistError(f"missing netlist {path}")
        stream = tokenize(path.read_text(), path)
        index = 0

        def fail(message):
            line = stream[min(index, len(stream) - 1)][1]
            raise NetlistError(f"{path}:{line}: {message}")

        def take(expected=None):
            nonlocal index
            if index >= len(stream):
                fail("unexpected end of file")
            token = stream[index][0]
            if expected is not None and token != expected:
                fail(f"expected '{expected}', got '{token}'")
            index += 1
            return token

        def peek():
            return stream[index][0] if index < len(stream) else None

        def number():
            token = take()
            if not token.isdigit():
                fail(f"expected a number, got '{token}'")
            return int(token)

        def reference():
            """One expression of a connection: a net, a bit or part select, a constant or a concatenation."""
            token = peek()
            if token == "{":
                take("{")
                items = []
                while True:
                    items.extend(reference())
                    if peek() == ",":
                        take(",")
                        continue
                    take("}")
                    return items
            if token is not None and re.match(r"\d+'", token):
                take()
                width, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                if base != "b" or re.search(r"[^01]", digits):
                    fail(f"constant {token} is not a plain binary value")
                digits = digits.rjust(int(width), "0")[-int(width):]
                return [("const", int(digit)) for digit in digits]
            name = take()
            if not (name.startswith("\\") or re.match(r"[A-Za-z_]", name)):
                fail(f"expected a net, got '{name}'")
            if peek() == "[" and not name.startswith("\\"):
                take("[")
                high = number()
                if peek() == ":":
                    take(":")
                    low = number()
                    take("]")
                    step = -1 if high >= low else 1
                    return [("net", f"{name}[{bit}]") for bit in range(high, low + step, step)]
                take("]")
                return [("net", f"{name}[{high}]")]
            return [("bus", plain(name))]

        while index < len(stream):
            take("module")
            module = Module(plain(take()), stream[index - 1][1])
            if module.name in modules:
                fail(f"module {module.name} defined twice")
            if peek() == "(":
                take("(")
                while peek() != ")":
                    module.port_order.append(plain(take()))
                    if peek() == ",":
                        take(",")
                take(")")
            take(";")
            while True:
                keyword = peek()
                if keyword == "endmodule":
                    take()
                    break
                if keyword in ("input", "output", "inout", "wire"):
                    take()
                    width = None
                    if peek() == "[":
                        take("[")
                        high = number()
                        take(":")
                        low = number()
                        take("]")
                        width = (high, low)
                    while True:
                        name = plain(take())
                        if keyword == "inout":
                            fail(f"inout port {name} is not modeled")
                        if keyword != "wire":
                            module.ports[name] = keyword
                        if name in module.widths and module.widths[name] != width:
                            fail(f"{name} declared with two widths")
                        module.widths[name] = width
                        if peek() == ",":
                            take(",")
                            continue
                        take(";")
                        break
                elif keyword == "assign":
                    take()
                    line = stream[index][1]
                    left = reference()
                    take("=")
                    right = reference()
                    take(";")
                    module.assigns.append((left, right, line))
                elif keyword is not None and (keyword.startswith("\\") or re.match(r"[A-Za-z_]", keyword)):
                    cell = plain(take())
                    line = stream[index][1]
                    if peek() == "#":
                        fail("parameterized instance")
                    instance = Instance(cell, plain(take()), line)
                    take("(")
                    while peek() != ")":
                        take(".")
                        pin = plain(take())
                        take("(")
                        instance.connections[pin] = [] if peek() == ")" else reference()
                        take(")")
                        if peek() == ",":
                            take(",")
                    take(")")
                    take(";")
                    module.instances.append(instance)
                else:
                    fail(f"cannot read statement starting '{keyword}'")
            for name in module.port_order:
                if name not in module.ports:
                    fail(f"port {name} of module {module.name} has no direction")

            # Verilog keeps nets and instances in one name space, and every simulator refuses a name used for both
            for instance in module.instances:
                if instance.name in module.widths:
                    raise NetlistError(f"{path}:{instance.line}: {instance.name} names both a net and an instance")
            modules[module.name] = module
    return modules


def expand(module, items):
    """Turn connection items into bit names (or ('const', v)), whole buses expanded most significant first."""
    bits = []
    for kind, value in items:
        if kind == "const":
            bits.append(("const", value))
        elif kind == "bus":
            bits.extend(("net", bit) for bit in module.bits(value))
        else:
            bits.append((kind, value))
    return bits
