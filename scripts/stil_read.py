#!/usr/bin/env python3
# STIL reader for the pattern check

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gate_sim import CheckError

TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|\{\*.*?\*\}|"[^"]*"|'[^']*'|[{};=:]|[^\s{};=:"']+""", re.S)
DRIVES = {"D", "U"}
COMPARES = {"L", "H", "X"}
LABEL = re.compile(r"pattern_(\d+)$")


def tokens(text):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"cannot read the STIL file at character {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("//") or token.startswith("/*") or token.startswith("{*"):
            continue
        found.append(token)
    if position != len(text):
        raise CheckError(f"cannot read the STIL file at character {position}")
    return found


def name(token):
    return token[1:-1] if token.startswith('"') else token


def nanoseconds(token):
    match = re.fullmatch(r"'(\d+(?:\.\d+)?)ns'", token)
    if not match:
        raise CheckError(f"expected a time in ns, got {token}")
    return float(match.group(1))


class Reader:
    """Parse the STIL subset that scripts/stil.py writes and expand its patterns into tester cycles."""

    def __init__(self, text):
        self.tokens = tokens(text)
        self.position = 0
        self.signals = {}
        self.order = []
        self.groups = {}
        self.chains = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.executed = None

    # Token access
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError("the STIL file ends early")
        if expected is not None and token != expected:
            raise CheckError(f"expected {expected} in the STIL file, got {token} (token {self.position})")
        self.position += 1
        return token

    def block(self):
        """Return the tokens of a braced block, without the braces."""
        self.take("{")
        start = self.position
        depth = 1
        while depth:
            token = self.take()
            depth += token == "{"
            depth -= token == "}"
        return self.tokens[start:self.position - 1]

    # Top level
    def parse(self):
        self.take("STIL")
        if self.take() != "1.0":
            raise CheckError("only STIL 1.0 is read")
        self.take(";")
        readers = {"Header": self.header, "Signals": self.read_signals, "SignalGroups": self.read_groups,
                   "ScanStructures": self.read_scan, "Timing": self.read_timing, "PatternBurst": self.read_burst,
                   "PatternExec": self.read_exec, "Procedures": self.read_procedures, "MacroDefs": self.read_macros,
                   "Pattern": self.read_pattern}
        while self.peek() is not None:
            keyword = self.take()
            if keyword not in readers:
                raise CheckError(f"unexpected {keyword} at the top of the STIL file")
            readers[keyword]()
        if self.executed is None or self.executed not in self.bursts:
            raise CheckError("the PatternExec names no PatternBurst of the file")
        names = self.bursts[self.executed]
        if len(names) != 1 or names[0] not in self.patterns:
            raise CheckError("the PatternBurst must list exactly one Pattern block of the file")
        return self.patterns[names[0]]

    def header(self):
        self.block()

    def read_signals(self):
        self.take("{")
        while self.peek() != "}":
            signal = name(self.take())
            direction = self.take()
            if direction not in ("In", "Out"):
                raise CheckError(f"signal {signal} is {direction}, only In and Out are read")
            self.take(";")
            if signal in self.signals:
                raise CheckError(f"signal {signal} is declared twice")
            self.signals[signal] = direction
            self.order.append(signal)
        self.take("}")

    def expression(self, token):
        if not (token.startswith("'") and token.endswith("'")):
            return self.members(name(token))
        members = []
        for part in token[1:-1].split("+"):
            members += self.members(name(part.strip()))
        return members

    def members(self, reference):
        if reference in self.groups:
            return self.groups[reference]
        if reference in self.signals:
            return [reference]
        raise CheckError(f"{reference} is neither a signal nor a group")

    def read_groups(self):
        self.take("{")
        while self.peek() != "}":
            group = name(self.take())
            self.take("=")
            self.groups[group] = self.expression(self.take())
            if self.peek() == "{":
                attributes = self.block()
                if attributes not in (["ScanIn", ";"], ["ScanOut", ";"]):
                    raise CheckError(f"group {group} has attributes {' '.join(attributes)}")
            else:
                self.take(";")
        self.take("}")

    def read_scan(self):
        self.take("{")
        while self.peek() != "}":
            self.take("ScanChain")
            chain = name(self.take())
            fields = self.block()
            values = {}
            index = 0
            while index < len(fields):
                end = fields.index(";", index)
                values[fields[index]] = [name(token) for token in fields[index + 1:end]]
                index = end + 1
            self.chains[chain] = {"length": int(values["ScanLength"][0]), "scan_in": values["ScanIn"][0],
                                  "scan_out": values["ScanOut"][0]}
        self.take("}")

    def read_timing(self):
        self.take("{")
        while self.peek() != "}":
            self.take("WaveformTable")
            table = name(self.take())
            self.take("{")
            self.take("Period")
            period = nanoseconds(self.take())
            self.take(";")
            self.take("Waveforms")
            self.take("{")
            waves = {}
            while self.peek() != "}":
                members = self.expression(self.take())
                self.take("{")
                while self.peek() != "}":
                    characters = self.take()
                    events = []
                    self.take("{")
                    while self.peek() != "}":
                        time = nanoseconds(self.take())
                        choices = self.take().split("/")
                        self.take(";")
                        if len(choices) == 1:
                            choices *= len(characters)
                        if len(choices) != len(characters):
                            raise CheckError(f"table {table}: {len(characters)} characters, {len(choices)} events")
                        if not 0 <= time < period:
                            raise CheckError(f"table {table}: event at {time} ns outside the {period} ns period")
                        events.append((time, choices))
                    self.take("}")
                    for signal in members:
                        for position, character in enumerate(characters):
                            wave = [(time, choices[position]) for time, choices in events]
                            if [time for time, _ in wave] != sorted(time for time, _ in wave):
                                raise CheckError(f"table {table}: events of {character} out of order")
                            waves.setdefault(signal, {})[character] = self.check_wave(signal, character, wave)
                self.take("}")
            self.take("}")
            self.take("}")
            self.tables[table] = {"period": period, "waves": waves}
        self.take("}")

    def check_wave(self, signal, character, wave):
        allowed = DRIVES if self.signals[signal] == "In" else COMPARES
        for _, event in wave:
            if event not in allowed:
                raise CheckError(f"{signal} waveform {character}: event {event} is not read for an "
                                 f"{self.signals[signal]} signal")
        return tuple(wave)

    def read_burst(self):
        burst = name(self.take())
        fields = self.block()
        if fields[:2] != ["PatList", "{"] or fields[-1] != "}":
            raise CheckError(f"PatternBurst {burst} holds more than a PatList")
        self.bursts[burst] = [name(token) for token in fields[2:-1] if token != ";"]

    def read_exec(self):
        fields = self.block()
        if len(fields) != 3 or fields[0] != "PatternBurst" or fields[2] != ";":
            raise CheckError("the PatternExec holds more than a PatternBurst")
        self.executed = name(fields[1])

    def statements(self, until="}"):
        """Read pattern statements up to the closing brace, as tuples."""
        found = []
        while self.peek() != until:
            label = None
            if self.peek(1) == ":":
                label = name(self.take())
                self.take(":")
            keyword = self.take()
            if keyword == "W":
                statement = ("W", name(self.take()))
                self.take(";")
            elif keyword in ("C", "V"):
                statement = (keyword, self.assignments())
            elif keyword == "Shift":
                self.take("{")
                inner = self.statements()
                self.take("}")
                if len(inner) != 1 or inner[0][0] is not None or inner[0][1][0] != "V":
                    raise CheckError("a Shift must hold exactly one V")
                statement = ("Shift", inner[0][1][1])
            elif keyword in ("Call", "Macro"):
                target = name(self.take())
                if self.peek() == "{":
                    statement = (keyword, target, self.assignments())
                else:
                    self.take(";")
                    statement = (keyword, target, [])
            else:
                raise CheckError(f"unexpected {keyword} in a pattern or procedure")
            found.append((label, statement))
        return found

    def assignments(self):
        self.take("{")
        found = []
        while self.peek() != "}":
            members = self.expression(self.take())
            self.take("=")
            data = []
            while self.peek() != ";":
                token = self.take()
                repeat = re.fullmatch(r"\\r(\d+)", token)
                if repeat:
                    data.append(self.take() * int(repeat.group(1)))
                else:
                    data.append(token)
            self.take(";")
            found.append((members, "".join(data)))
        self.take("}")
        return found

    def read_procedures(self):
        self.take("{")
        while self.peek() != "}":
            procedure = name(self.take())
            self.take("{")
            self.procedures[procedure] = self.statements()
            self.take("}")
        self.take("}")

    def read_macros(self):
        self.take("{")
        while self.peek() != "}":
            macro = name(self.take())
            self.take("{")
            self.macros[macro] = self.statements()
            self.take("}")
        self.take("}")

    def read_pattern(self):
        pattern = name(self.take())
        self.take("{")
        self.patterns[pattern] = self.statements()
        self.take("}")


class Expander:
    """Run the Pattern block and write one line per tester cycle, with the changed characters only."""

    def __init__(self, reader, table, out):
        self.reader = reader
        self.out = out
        self.index = {signal: number for number, signal in enumerate(reader.order)}
        waves = reader.tables[table]["waves"]
        self.allowed = [set(waves.get(signal, {})) for signal in reader.order]
        self.strobes = [{character: sum(event in "LH" for _, event in wave)
                         for character, wave in waves.get(signal, {}).items()} for signal in reader.order]
        self.table = None
        self.state = [None] * len(reader.order)
        self.written = [None] * len(reader.order)
        self.dirty = set()
        self.cycles = 0
        self.compares = 0
        self.last = None
        self.started = []
        self.kinds = {}

    def set(self, number, character):
        if character not in self.allowed[number]:
            raise CheckError(f"{self.reader.order[number]}: character {character} has no waveform")
        self.state[number] = character
        self.dirty.add(number)

    def assign(self, members, data, parameters):
        if len(data) != len(members):
            raise CheckError(f"{len(data)} characters for {len(members)} signals")
        for signal, character in zip(members, data):
            if character == "#":
                character = self.parameter(signal, members, parameters)
            self.set(self.index[signal], character)

    def key(self, signal, members, parameters):
        for key in (signal, tuple(members)):
            if key in parameters:
                return key
        raise CheckError(f"no data passed for {signal}")

    def parameter(self, signal, members, parameters):
        entry = parameters[self.key(signal, members, parameters)]
        if entry[1] >= len(entry[0]):
            raise CheckError(f"the data passed for {signal} runs out")
        entry[1] += 1
        return entry[0][entry[1] - 1]

    def flush(self):
        """Return the changes since the last cycle."""
        if self.table is None:
            raise CheckError("a V before any W")
        changes = []
        for number in sorted(self.dirty):
            character = self.state[number]
            if character is None:
                raise CheckError(f"{self.reader.order[number]} has no value in cycle {self.cycles}")
            if self.written[number] != character:
                changes.append(f"{character}{number}")
                self.written[number] = character
        self.dirty = set()
        return changes

    def check_defined(self):
        if None in self.state:
            missing = self.reader.order[self.state.index(None)]
            raise CheckError(f"{missing} has no value in cycle {self.cycles}")

    def strobes_now(self):
        return sum(self.strobes[number][character] for number, character in enumerate(self.state)
                   if self.reader.signals[self.reader.order[number]] == "Out")

    def cycle(self):
        self.check_defined()
        self.out.write("v " + " ".join(self.flush()) + "\n")
        self.compares += self.strobes_now()
        self.cycles += 1

    def run(self, statements, parameters=None, depth=0):
        for label, statement in statements:
            number = self.mark(label) if label is not None else None
            kind = statement[0]
            if kind == "W":
                if statement[1] not in self.reader.tables:
                    raise CheckError(f"no WaveformTable {statement[1]}")
                self.table = statement[1]
            elif kind == "C":
                for members, data in statement[1]:
                    self.assign(members, data, parameters or {})
            elif kind == "V":
                for members, data in statement[1]:
                    self.assign(members, data, parameters or {})
                self.cycle()
            elif kind == "Shift":
                self.shift(statement[1], parameters or {})
            elif kind in ("Call", "Macro"):
                self.call(kind, statement[1], statement[2], depth)
                if depth == 0 and statement[1].startswith("capture_") and self.last is not None:
                    self.kinds[self.last] = statement[1][len("capture_"):]
            if number is not None:
                self.set_owner(number)

    def shift(self, assignments, parameters):
        """Expand a Shift column by column: each # takes the next character of its own data."""
        shifted = []
        for members, data in assignments:
            if len(data) != len(members):
                raise CheckError(f"{len(data)} characters for {len(members)} signals")
            for signal, character in zip(members, data):
                number = self.index[signal]
                if character != "#":
                    self.set(number, character)
                    continue
                key = self.key(signal, members, parameters)
                text, used = parameters[key]
                if not isinstance(key, str):
                    raise CheckError(f"shift data for {signal} must be passed for the signal itself")
                if set(text) - self.allowed[number]:
                    raise CheckError(f"{signal}: shift data holds characters without a waveform")
                shifted.append((number, text[used:]))
                parameters[key][1] = len(text)
        lengths = {len(text) for _, text in shifted}
        if len(lengths) != 1:
            raise CheckError(f"scan data of unequal lengths in a Shift: {sorted(lengths)}")
        count = lengths.pop()
        if count == 0:
            return
        numbers = [number for number, _ in shifted]
        moving = set(numbers)
        self.dirty -= moving
        for number, character in enumerate(self.state):
            if character is None and number not in moving:
                raise CheckError(f"{self.reader.order[number]} has no value in cycle {self.cycles}")
        steady = self.flush()
        still = sum(self.strobes[number][character] for number, character in enumerate(self.state)
                    if number not in moving and self.reader.signals[self.reader.order[number]] == "Out")
        self.compares += still * count
        for number, text in shifted:
            self.compares += sum(text.count(character) * strobes
                                 for character, strobes in self.strobes[number].items() if strobes)
        written = self.written
        write = self.out.write
        for column in zip(*(text for _, text in shifted)):
            changes = steady
            steady = []
            for number, character in zip(numbers, column):
                if written[number] != character:
                    changes.append(f"{character}{number}")
                    written[number] = character
            write("v " + " ".join(changes) + "\n")
        for number, text in shifted:
            self.state[number] = text[-1]
        self.cycles += count

    def call(self, kind, target, assignments, depth):
        known = self.reader.procedures if kind == "Call" else self.reader.macros
        if target not in known:
            raise CheckError(f"{kind} of an unknown {target}")
        if depth > 2:
            raise CheckError(f"{target} nests too deep")
        parameters = {}
        for members, data in assignments:
            key = members[0] if len(members) == 1 else tuple(members)
            parameters[key] = [data, 0]
        saved = self.table
        if kind == "Call":
            # Start every procedure from unknown values, so that it must set each signal that it uses
            self.state = [None] * len(self.state)
            self.dirty = set(range(len(self.state)))
        self.run(known[target], parameters, depth + 1)
        self.table = saved
        for key, (data, used) in parameters.items():
            if used != len(data):
                raise CheckError(f"{target}: {len(data) - used} characters of the data for {key} left unused")

    def mark(self, label):
        """Follow the pattern labels: a labeled load unloads the previous pattern."""
        match = LABEL.fullmatch(label)
        if match:
            number = int(match.group(1))
            expected = 0 if self.last is None else self.last + 1
            if number != expected:
                raise CheckError(f"label {label} follows pattern {self.last}")
            self.out.write(f"start {number}\n")
            self.started.append(number)
            self.set_owner(-1 if self.last is None else self.last)
            self.last = number
            return number
        if label == "end" and self.last is not None:
            self.set_owner(self.last)
            self.last = None
            return None
        raise CheckError(f"unexpected label {label}")

    def set_owner(self, owner):
        self.out.write(f"owner {owner}\n")


def expand(stil, vectors):
    """Write the cycle file for a STIL file and return its signals, patterns, cycles and compares."""
    reader = Reader(Path(stil).read_text())
    statements = reader.parse()
    with open(vectors, "w") as out:
        out.write("mrr-vectors 1\n")
        if len(reader.tables) != 1:
            raise CheckError(f"the STIL file has {len(reader.tables)} waveform tables, one is read")
        table = next(iter(reader.tables.values()))
        out.write(f"period {table['period']}\n")
        for number, signal in enumerate(reader.order):
            out.write(f"signal {number} {signal} {reader.signals[signal].lower()}\n")
            for character, wave in sorted(table["waves"].get(signal, {}).items()):
                events = " ".join(f"{time:g}:{event}" for time, event in wave)
                out.write(f"wave {number} {character} {events}\n")
        expander = Expander(reader, next(iter(reader.tables)), out)
        expander.run(statements)
        if expander.last is not None:
            raise CheckError("the Pattern block does not end with the final unload")
        out.write("finish\n")
    kinds = [expander.kinds.get(number, "chain") for number in expander.started]
    return {"signals": len(reader.order), "patterns": len(expander.started), "cycles": expander.cycles,
            "compares": expander.compares, "chains": reader.chains, "kinds": kinds}
