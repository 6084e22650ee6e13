# Liberty reader for the test generator

import re
from pathlib import Path


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    line = 1
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        token = match.group(0)
        if not token.isspace() and not token.startswith("/*") and not token.startswith("//") and token != "\\\n":
            if token.startswith('"'):
                result.append((("string", token[1:-1].replace("\\\n", "")), line))
            else:
                result.append((token, line))
        line += token.count("\n")
        position = match.end()
    return result


def value_text(token):
    return token[1] if isinstance(token, tuple) else token


def parse(path):
    """Read a Liberty file into its group tree; any statement outside the grammar is an error."""
    path = Path(path)
    if not path.exists():
        raise LibertyError(f"missing Liberty file {path}")
    stream = tokens(path.read_text(), path)
    index = 0

    def fail(message):
        line = stream[min(index, len(stream) - 1)][1] if stream else 0
        raise LibertyError(f"{path}:{line}: {message}")

    def peek(offset=0):
        return stream[index + offset][0] if index + offset < len(stream) else None

    def arguments():
        nonlocal index
        values = []
        current = ""
        index += 1
        while True:
            token = peek()
            if token is None:
                fail("unterminated argument list")
            index += 1
            if token == ")":
                break
            if token == ",":
                values.append(current)
                current = ""
            elif token in ("{", "}", ";"):
                fail(f"unexpected '{token}' in argument list")
            else:
                current += value_text(token)
        if current or values:
            values.append(current)
        return values

    def body(group):
        nonlocal index
        while True:
            token = peek()
            if token is None:
                fail(f"group {group.kind} not closed")
            if token == "}":
                index += 1
                return
            name = token
            if isinstance(name, tuple) or name in "{}();:,":
                fail(f"expected a name, got '{value_text(name)}'")
            line = stream[index][1]
            index += 1
            following = peek()
            if following == ":":
                index += 1
                parts = []
                while peek() not in (";", "}", None):
                    if stream[index][1] != line and parts:
                        break
                    parts.append(value_text(peek()))
                    index += 1
                if not parts:
                    fail(f"attribute {name} has no value")
                if peek() == ";":
                    index += 1
                group.attributes[name] = " ".join(parts)
            elif following == "(":
                values = arguments()
                if peek() == "{":
                    index += 1
                    child = Group(name, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        index += 1
                    group.complex.append((name, values))
            else:
                fail(f"cannot read statement starting '{name}'")

    if peek() != "library" or peek(1) != "(":
        fail("file does not start with a library group")
    index += 1
    root = Group("library", arguments(), 1)
    if peek() != "{":
        fail("library group has no body")
    index += 1
    body(root)
    if index != len(stream):
        fail("text after the library group")
    return root


# Boolean functions

def parse_function(text, where):
    """Parse a Liberty function string into a tree of ('var', name), ('const', v), ('not', a), (op, a, b)."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&|+^()]|\s+", text)
    if "".join(items) != text:
        raise LibertyError(f"{where}: cannot read function '{text}'")
    stream = [item for item in items if not item.isspace()]
    position = 0

    def peek():
        return stream[position] if position < len(stream) else None

    def primary():
        nonlocal position
        token = peek()
        if token is None:
            raise LibertyError(f"{where}: function '{text}' ends early")
        position += 1
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = alternatives()
            if peek() != ")":
                raise LibertyError(f"{where}: unbalanced '(' in '{text}'")
            position += 1
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise LibertyError(f"{where}: unexpected '{token}' in '{text}'")
        while peek() == "'":
            position += 1
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            nonlocal position
            position += 1
            node = ("xor", node, primary())
        return node

    def product():
        nonlocal position
        node = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                position += 1
                node = ("and", node, exclusive())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, exclusive())
            else:
                return node

    def alternatives():
        nonlocal position
        node = product()
        while peek() in ("+", "|"):
            position += 1
            node = ("or", node, product())
        return node

    tree = alternatives()
    if position != len(stream):
        raise LibertyError(f"{where}: cannot read function '{text}'")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.functions = {}
        self.flop = None
        self.clock_gate = None
        self.macro = False
        self.unsupported = None
        self.pin_attributes = {}

    @property
    def logic(self):
        return bool(self.functions) or self.flop is not None or self.clock_gate is not None or self.macro


def bus_range(library, group, where):
    type_name = group.attributes.get("bus_type")
    for definition in library.find("type"):
        if definition.arguments and definition.arguments[0] == type_name:
            high = int(definition.attributes["bit_from"])
            low = int(definition.attributes["bit_to"])
            return high, low
    raise LibertyError(f"{where}: bus type {type_name} not defined")


def read_flop(cell, group, where):
    if len(group.arguments) != 2:
        raise LibertyError(f"{where}: ff group needs two state names")
    state, inverse = group.arguments
    clocked = group.attributes.get("clocked_on")
    following = group.attributes.get("next_state")
    if clocked is None or following is None:
        raise LibertyError(f"{where}: ff group without clocked_on or next_state")
    clock = parse_function(clocked, where)
    if clock[0] != "var":
        raise LibertyError(f"{where}: clocked_on '{clocked}' is not a single rising clock pin")
    flop = {"state": state, "inverse": inverse, "clock": clock[1],
            "next": parse_function(following, where),
            "clear": parse_function(group.attributes["clear"], where) if "clear" in group.attributes else None,
            "preset": parse_function(group.attributes["preset"], where) if "preset" in group.attributes else None}
    if flop["clear"] is not None and flop["preset"] is not None:
        cell.unsupported = f"{where}: clear and preset together are not modeled"
    cell.flop = flop


def read_clock_gate(cell, group, where):
    """Take the enable latch from the statetable: transparent while the clock is low, holding while it is high."""
    header = [name.split() for name in group.arguments]
    if len(header) != 2 or len(header[1]) != 1:
        raise LibertyError(f"{where}: statetable with more than one internal node")
    inputs, node = header[0], header[1][0]
    table = group.attributes.get("table")
    if table is None:
        raise LibertyError(f"{where}: statetable without a table")
    clock = cell.clock_gate_pins.get("clock")
    if clock not in inputs:
        raise LibertyError(f"{where}: statetable does not read the clock pin")
    enables = [name for name in inputs if name != clock]
    transparent = {}
    for row in table.split(","):
        fields = row.replace("\\", " ").split(":")
        if len(fields) != 3:
            raise LibertyError(f"{where}: cannot read statetable row '{row.strip()}'")
        levels = fields[0].split()
        result = fields[2].strip()
        if len(levels) != len(inputs):
            raise LibertyError(f"{where}: statetable row '{row.strip()}' has the wrong width")
        by_name = dict(zip(inputs, levels))
        if by_name[clock] == "H":
            if result != "N":
                raise LibertyError(f"{where}: latch does not hold while the clock is high")
            continue
        if by_name[clock] != "L" or result not in ("L", "H"):
            raise LibertyError(f"{where}: cannot read statetable row '{row.strip()}'")
        key = tuple(by_name[name] for name in enables)
        transparent[key] = 1 if result == "H" else 0
    terms = []
    for key, level in sorted(transparent.items()):
        if any(value not in ("L", "H") for value in key):
            raise LibertyError(f"{where}: statetable row with a don't-care input while transparent")
        if level:
            term = None
            for name, value in zip(enables, key):
                literal = ("var", name) if value == "H" else ("not", ("var", name))
                term = literal if term is None else ("and", term, literal)
            terms.append(term)
    if len(transparent) != 2 ** len(enables):
        raise LibertyError(f"{where}: statetable does not cover every enable value")
    expression = ("const", 0)
    for term in terms:
        expression = term if expression == ("const", 0) else ("or", expression, term)
    cell.clock_gate = {"clock": clock, "node": node, "enable": expression}


def read_library(path, macros=False):
    """Return {cell name: Cell} with pin directions, output functions, flip-flops and clock gates."""
    library = parse(path)
    cells = {}
    for group in library.find("cell"):
        if len(group.arguments) != 1:
            raise LibertyError(f"{path}:{group.line}: cell group without a name")
        cell = Cell(group.arguments[0])
        where = f"{path}:{group.line}: cell {cell.name}"
        cell.macro = macros
        cell.clock_gate_pins = {}
        members = [(pin, None) for pin in group.find("pin")]
        for bus in group.find("bus"):
            members.append((bus, bus_range(library, bus, where)))
        for pin, width in members:
            name = pin.arguments[0]
            direction = pin.attributes.get("direction")
            if direction == "internal":
                continue
            if direction not in ("input", "output"):
                cell.unsupported = f"{where}: pin {name} has direction {direction}"
                continue
            if "three_state" in pin.attributes:
                cell.unsupported = f"{where}: pin {name} is three-state"
            cell.pin_attributes[name] = pin.attributes
            if width is not None:
                cell.buses[name] = width
            (cell.inputs if direction == "input" else cell.outputs).append(name)
            if "function" in pin.attributes and not macros:
                cell.functions[name] = parse_function(pin.attributes["function"], f"{where} pin {name}")
            if "state_function" in pin.attributes:
                cell.functions[name] = parse_function(pin.attributes["state_function"], f"{where} pin {name}")
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                cell.clock_gate_pins["clock"] = name
            if pin.attributes.get("clock_gate_out_pin") == "true":
                cell.clock_gate_pins["output"] = name
        for flop in group.find("ff"):
            if cell.flop is not None:
                raise LibertyError(f"{where}: more than one ff group")
            read_flop(cell, flop, where)
        if group.find("latch"):
            cell.unsupported = f"{where}: latches are not modeled"
        for table in group.find("statetable"):
            if "clock_gating_integrated_cell" not in group.attributes:
                raise LibertyError(f"{where}: statetable outside a clock gate")
            read_clock_gate(cell, table, where)
        if "clock_gating_integrated_cell" in group.attributes and cell.clock_gate is None:
            raise LibertyError(f"{where}: clock gate without a statetable")
        cells[cell.name] = cell
    return cells
