#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

# CLOCK STATES
# Each rising edge of A_CLK is sorted by A_MEN, A_WEN and A_REN as they stood just before the edge. The Liberty gives
# A_CLK one internal_power group for each of their eight combinations, and an edge takes the rise_power of the one
# group whose 'when' holds:
#   read      A_MEN & !A_WEN & A_REN
#   write     A_MEN & A_WEN & !A_REN
#   both      A_MEN & A_WEN & A_REN, which the design never drives
#   idle      A_MEN & !A_WEN & !A_REN
#   disabled  the four groups with !A_MEN, each at its own energy, which is not zero with A_WEN or A_REN high
# Every other input bit takes its rise_power or fall_power at each change, from the group whose 'when' (A_MEN or
# !A_MEN) holds just before it. A state that no group or two groups cover fails, as does any table that is not a
# single energy.
ENABLE_PINS = ("A_MEN", "A_WEN", "A_REN")
STATE_NAMES = {
    (1, 0, 1): "read",
    (1, 1, 0): "write",
    (1, 1, 1): "both",
    (1, 0, 0): "idle",
    (0, 0, 0): "disabled",
    (0, 1, 0): "disabled",
    (0, 0, 1): "disabled",
    (0, 1, 1): "disabled",
}
STATE_ORDER = ("read", "write", "both", "idle", "disabled")

# A VCD scope that carries at least this share of a macro's pins must carry all of them
NEAR_MATCH = 0.5
PERIOD_TOLERANCE = 0.01


class InputError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


NAME = re.compile(r"[A-Za-z_][\w.\-]*")
SPACE = re.compile(r"\s*")
BARE_VALUE = re.compile(r"[^;\n}]*")


class LibertyParser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.text = re.sub(r"\\[ \t]*\r?\n", " ", text)
        self.path = path
        self.position = 0

    def error(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        raise InputError(f"{self.path}:{line}: {message}")

    def skip(self):
        self.position = SPACE.match(self.text, self.position).end()

    def parse(self):
        top = Group("file", [])
        self.statements(top, closing=False)
        return top

    def statements(self, group, closing):
        text = self.text
        while True:
            self.skip()
            if self.position >= len(text):
                if closing:
                    self.error(f"the file ends inside {group.kind}({', '.join(group.arguments)})")
                return
            char = text[self.position]
            if char == "}":
                if not closing:
                    self.error("'}' outside a group")
                self.position += 1
                return
            if char == ";":
                self.position += 1
                continue
            match = NAME.match(text, self.position)
            if not match:
                self.error(f"unexpected text '{text[self.position:self.position + 30]}'")
            name = match.group()
            self.position = match.end()
            self.skip()
            char = text[self.position:self.position + 1]
            if char == ":":
                self.position += 1
                group.attributes[name] = self.value()
            elif char == "(":
                arguments = self.arguments()
                self.skip()
                if text.startswith("{", self.position):
                    self.position += 1
                    child = Group(name, arguments)
                    self.statements(child, closing=True)
                    group.groups.append(child)
                else:
                    if text.startswith(";", self.position):
                        self.position += 1
                    group.complex[name].append(arguments)
            else:
                self.error(f"'{name}' is followed by neither ':' nor '('")

    def value(self):
        self.skip()
        text = self.text
        if text.startswith('"', self.position):
            end = text.find('"', self.position + 1)
            if end < 0:
                self.error("a string that never ends")
            value = text[self.position + 1:end]
            self.position = end + 1
        else:
            match = BARE_VALUE.match(text, self.position)
            value = match.group().strip()
            self.position = match.end()
        self.skip()
        if text.startswith(";", self.position):
            self.position += 1
        return value

    def arguments(self):
        text = self.text
        start = self.position + 1
        position = self.position
        depth = 0
        quoted = False
        while position < len(text):
            char = text[position]
            if quoted:
                quoted = char != '"'
            elif char == '"':
                quoted = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        else:
            self.error("a '(' that is never closed")
        raw = text[start:position]
        self.position = position + 1
        items = re.findall(r'\s*("[^"]*"|[^,"]*)\s*(?:,|$)', raw)
        return [item.strip('"').strip() for item in items if item.strip()]


# WHEN CONDITIONS
# Liberty's Boolean syntax: ! and a trailing ' negate, ^ is exclusive or, & and * and a plain space are and, | and +
# are or. Values are 0, 1 or None for an unknown pin.
class Condition:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*(?:\[\d+\])?)|([01])\b|([!'&*|+^()]))")

    def __init__(self, text, where):
        self.text = text
        self.where = where
        self.tokens = []
        position = 0
        while position < len(text):
            if not text[position:].strip():
                break
            match = self.TOKEN.match(text, position)
            if not match:
                raise InputError(f"{where}: 'when' condition '{text}' not understood at '{text[position:]}'")
            self.tokens.append(match.group(1) or match.group(2) or match.group(3))
            position = match.end()
        self.index = 0
        self.tree = self.either()
        if self.index != len(self.tokens):
            raise InputError(f"{where}: 'when' condition '{text}' has text left after '{self.tokens[self.index - 1]}'")
        self.pins = sorted(set(self.names(self.tree)))

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise InputError(f"{self.where}: 'when' condition '{self.text}' ends too early")
        self.index += 1
        return token

    def either(self):
        terms = [self.both()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.both())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def both(self):
        terms = [self.exclusive()]
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
            elif token is None or token in ("|", "+", ")", "^", "'"):
                break
            terms.append(self.exclusive())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def exclusive(self):
        terms = [self.negation()]
        while self.peek() == "^":
            self.take()
            terms.append(self.negation())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def negation(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.negation()])
        node = self.primary()
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def primary(self):
        token = self.take()
        if token == "(":
            node = self.either()
            if self.take() != ")":
                raise InputError(f"{self.where}: 'when' condition '{self.text}' has an unclosed '('")
            return node
        if token in ("0", "1"):
            return ("constant", int(token))
        if re.fullmatch(r"[A-Za-z_]\w*(?:\[\d+\])?", token):
            return ("pin", token)
        raise InputError(f"{self.where}: 'when' condition '{self.text}' has '{token}' where a pin is expected")

    def names(self, node):
        kind, value = node
        if kind == "pin":
            yield value
        elif kind != "constant":
            for child in value:
                yield from self.names(child)

    def evaluate(self, values, node=None):
        kind, value = node or self.tree
        if kind == "pin":
            return values[value]
        if kind == "constant":
            return value
        results = [self.evaluate(values, child) for child in value]
        if kind == "not":
            return None if results[0] is None else 1 - results[0]
        if kind == "and":
            if 0 in results:
                return 0
            return None if None in results else 1
        if kind == "or":
            if 1 in results:
                return 1
            return None if None in results else 0
        if None in results:
            return None
        parity = 0
        for result in results:
            parity ^= result
        return parity


# MACRO MODEL
class Arc:
    def __init__(self, when, rise, fall):
        self.when = when
        self.rise = rise
        self.fall = fall


class Pin:
    def __init__(self, name, bits, direction, clock):
        self.name = name
        self.bits = bits
        self.direction = direction
        self.clock = clock
        self.arcs = {bit: [] for bit in bits}


class Macro:
    """A cell of an SRAM Liberty: its pins, the internal energy of each pin event and the leakage."""

    def __init__(self, path, cell_name):
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
        with open(path, errors="replace") as handle:
            top = LibertyParser(handle.read(), path).parse()
        libraries = top.children("library")
        if len(libraries) != 1:
            raise InputError(f"{path}: {len(libraries)} library groups where one is expected")
        library = libraries[0]
        cells = [cell for cell in library.children("cell") if cell.arguments[:1] == [cell_name]]
        if len(cells) != 1:
            raise InputError(f"{path}: {len(cells)} cells named {cell_name}")
        cell = cells[0]
        self.path = path
        self.name = cell_name
        self.corner = library.attributes.get("default_operating_conditions", "")
        self.energy_unit = energy_unit(library, path)
        types = {group.arguments[0]: group for group in library.children("type") + cell.children("type")
                 if group.arguments}

        # Leakage
        if cell.children("leakage_power"):
            raise InputError(f"{path}: {cell_name} has leakage_power groups by state, which are not read")
        if "cell_leakage_power" not in cell.attributes:
            raise InputError(f"{path}: {cell_name} has no cell_leakage_power")
        self.leakage_w = number(cell.attributes["cell_leakage_power"], path, "cell_leakage_power") \
            * power_unit(library, path)

        # Pins and buses
        self.pins = {}
        for group in cell.children("pin"):
            for name in group.arguments:
                self.add_pin(group, name, None)
        for bus in cell.children("bus"):
            if not bus.arguments:
                raise InputError(f"{path}: {cell_name} has a bus without a name")
            self.add_bus(bus, types)
        if cell.children("bundle"):
            raise InputError(f"{path}: {cell_name} has bundles, which are not read")
        if not self.pins:
            raise InputError(f"{path}: {cell_name} has no pins")
        for pin in self.pins.values():
            for bit in pin.bits:
                self.check_arcs(pin, bit)
        if "A_CLK" not in self.pins or not self.pins["A_CLK"].clock:
            raise InputError(f"{path}: {cell_name} has no clock pin A_CLK")
        clock = self.pins["A_CLK"]
        if not any(arc.when for arc in clock.arcs[None]):
            raise InputError(f"{path}: {cell_name} has no internal_power group of A_CLK with a 'when' condition")
        for pin in ENABLE_PINS:
            if pin not in self.pins or self.pins[pin].bits != [None]:
                raise InputError(f"{path}: {cell_name} has no single-bit pin {pin}")

        # Energy of each clock state, from the groups that hold in it
        self.state_energy = {}
        for state in STATE_NAMES:
            values = collections.defaultdict(lambda: None, zip(ENABLE_PINS, state))
            arc = self.select(clock, None, values)
            if arc is None:
                raise InputError(f"{path}: A_CLK of {cell_name} has a 'when' condition on pins other than "
                                 + ", ".join(ENABLE_PINS))
            self.state_energy[state] = arc.rise

    def where(self, pin, bit=None):
        return f"{self.path}: {self.name} pin {pin}{'' if bit is None else f'[{bit}]'}"

    def add_pin(self, group, name, bus):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", name)
        if not match:
            raise InputError(f"{self.path}: {self.name} has a pin named '{name}', which is not understood")
        base, first, last = match.groups()
        if bus is None and first is not None:
            raise InputError(f"{self.path}: {self.name} has pin {name} outside a bus")
        if bus is not None:
            if base != bus.name:
                raise InputError(f"{self.path}: pin {name} in bus {bus.name} of {self.name}")
            if first is None:
                bits = list(bus.bits)
            else:
                low, high = sorted((int(first), int(last if last is not None else first)))
                bits = list(range(low, high + 1))
                if not set(bits) <= set(bus.bits):
                    raise InputError(f"{self.path}: pin {name} lies outside bus {bus.name} of {self.name}")
            pin = bus
        else:
            bits = [None]
            pin = Pin(name, bits, group.attributes.get("direction", ""),
                      group.attributes.get("clock", "false").lower() == "true")
            if name in self.pins:
                raise InputError(f"{self.path}: {self.name} declares pin {name} twice")
            self.pins[name] = pin
        if bus is not None:
            if "direction" in group.attributes:
                pin.direction = group.attributes["direction"]
            if group.attributes.get("clock", "false").lower() == "true":
                pin.clock = True
        for power in group.children("internal_power"):
            arc = self.read_arc(power, pin)
            for bit in bits:
                pin.arcs[bit].append(arc)

    def add_bus(self, bus_group, types):
        name = bus_group.arguments[0]
        type_name = bus_group.attributes.get("bus_type")
        if type_name not in types:
            raise InputError(f"{self.path}: bus {name} of {self.name} has no type '{type_name}'")
        type_group = types[type_name]
        try:
            first = int(type_group.attributes["bit_from"])
            last = int(type_group.attributes["bit_to"])
        except (KeyError, ValueError):
            raise InputError(f"{self.path}: type {type_name} has no bit_from and bit_to") from None
        low, high = sorted((first, last))
        bus = Pin(name, list(range(low, high + 1)), bus_group.attributes.get("direction", ""),
                  bus_group.attributes.get("clock", "false").lower() == "true")
        if name in self.pins:
            raise InputError(f"{self.path}: {self.name} declares pin {name} twice")
        self.pins[name] = bus
        for power in bus_group.children("internal_power"):
            arc = self.read_arc(power, bus)
            for bit in bus.bits:
                bus.arcs[bit].append(arc)
        for group in bus_group.children("pin"):
            for pin_name in group.arguments:
                self.add_pin(group, pin_name, bus)

    def read_arc(self, group, pin):
        where = self.where(pin.name)
        if "related_pin" in group.attributes and pin.direction == "input":
            raise InputError(f"{where}: an internal_power group of an input with a related_pin, which is not read")
        energies = {}
        for kind in ("rise_power", "fall_power", "power"):
            tables = group.children(kind)
            if len(tables) > 1:
                raise InputError(f"{where}: {len(tables)} {kind} tables in one internal_power group")
            if tables:
                energies[kind] = self.scalar(tables[0], where, kind)
        if not energies:
            raise InputError(f"{where}: an internal_power group without rise_power, fall_power or power")
        if "power" in energies and len(energies) > 1:
            raise InputError(f"{where}: an internal_power group with power beside rise_power or fall_power")
        rise = energies.get("rise_power", energies.get("power", 0.0))
        fall = energies.get("fall_power", energies.get("power", 0.0))
        when = group.attributes.get("when")
        return Arc(Condition(when, where) if when else None, rise * self.energy_unit, fall * self.energy_unit)

    def scalar(self, table, where, kind):
        rows = table.complex.get("values")
        if not rows or len(rows) != 1:
            raise InputError(f"{where}: {kind} has no single values attribute")
        numbers = [number(item, self.path, f"{kind} of {where}") for text in rows[0]
                   for item in re.split(r"[\s,]+", text.strip()) if item]
        if len(numbers) != 1:
            raise InputError(f"{where}: {kind} is a table of {len(numbers)} entries (template "
                             f"{table.arguments[0] if table.arguments else '?'}); only a single energy is read")
        return numbers[0]

    def check_arcs(self, pin, bit):
        arcs = pin.arcs[bit]
        for arc in arcs:
            for name in arc.when.pins if arc.when else []:
                base, _, index = name.partition("[")
                if base not in self.pins or (index and int(index[:-1]) not in self.pins[base].bits) \
                        or (not index and self.pins[base].bits != [None]):
                    raise InputError(f"{self.where(pin.name, bit)}: 'when' condition '{arc.when.text}' names "
                                     f"{name}, which is no single-bit pin of the cell")
        if pin.direction == "output":
            if any(arc.rise or arc.fall for arc in arcs):
                raise InputError(f"{self.where(pin.name, bit)}: internal power on an output, which is not read")
            pin.arcs[bit] = []
            return
        if pin.direction != "input":
            raise InputError(f"{self.where(pin.name, bit)}: direction '{pin.direction}' is not read")
        if sum(1 for arc in arcs if arc.when is None) > 1:
            raise InputError(f"{self.where(pin.name, bit)}: more than one internal_power group without 'when'")

    def select(self, pin, bit, values):
        """The one group that applies in a state: the conditional group that holds, else the one without a
        condition. None when a pin of a condition is unknown."""
        arcs = pin.arcs[bit]
        holding = []
        for arc in arcs:
            if arc.when is None:
                continue
            result = arc.when.evaluate(values)
            if result is None:
                return None
            if result:
                holding.append(arc)
        if len(holding) > 1:
            raise InputError(f"{self.where(pin.name, bit)}: groups '{holding[0].when.text}' and "
                             f"'{holding[1].when.text}' both hold in {state_text(values)}")
        if holding:
            return holding[0]
        default = [arc for arc in arcs if arc.when is None]
        if default:
            return default[0]
        raise InputError(f"{self.where(pin.name, bit)}: no internal_power group covers {state_text(values)}")


def state_text(values):
    return " ".join(f"{name}={'x' if value is None else value}" for name, value in sorted(values.items()))


def number(text, path, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise InputError(f"{path}: {what} '{text}' is not a number") from None


def scaled_unit(text, units, path, what):
    match = re.fullmatch(r"\s*([\d.eE+\-]*)\s*([A-Za-z]+)\s*", text or "")
    if not match or match.group(2).lower() not in units:
        raise InputError(f"{path}: {what} '{text}' not understood")
    return float(match.group(1) or 1) * units[match.group(2).lower()]


def energy_unit(library, path):
    """Internal energy is in capacitive_load_unit times voltage_unit squared."""
    loads = library.complex.get("capacitive_load_unit")
    if not loads or len(loads[0]) != 2:
        raise InputError(f"{path}: no capacitive_load_unit")
    farads = number(loads[0][0], path, "capacitive_load_unit") \
        * scaled_unit("1" + loads[0][1], {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}, path, "capacitive_load_unit")
    volts = scaled_unit(library.attributes.get("voltage_unit"), {"v": 1.0, "mv": 1e-3}, path, "voltage_unit")
    return farads * volts * volts


def power_unit(library, path):
    units = {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12, "fw": 1e-15}
    return scaled_unit(library.attributes.get("leakage_power_unit"), units, path, "leakage_power_unit")


# VCD
class Variable:
    def __init__(self, code, width, first, last):
        self.code = code
        self.width = width
        self.first = first
        self.last = last

    def bit_position(self, bit):
        """Index from the right of the value string, so that int(value, 2) >> position gives the bit."""
        if bit is None:
            return 0
        index = self.first - bit if self.first >= self.last else bit - self.first
        return self.width - 1 - index

    def bits(self):
        if self.width == 1 and self.first == self.last == 0:
            return [None]
        low, high = sorted((self.first, self.last))
        return list(range(low, high + 1))


class Vcd:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
        self.path = path
        self.scopes = collections.defaultdict(dict)
        self.widths = {}
        self.scale_ps = None
        words = []
        with open(path, errors="replace") as handle:
            for number_, line in enumerate(handle, start=1):
                words.extend(line.split())
                if "$enddefinitions" in line:
                    self.body_line = number_
                    break
            else:
                raise InputError(f"{path}: no $enddefinitions")
        scope = []
        position = 0
        while position < len(words):
            word = words[position]
            if word == "$timescale":
                end = words.index("$end", position)
                self.scale_ps = timescale_ps("".join(words[position + 1:end]), path)
                position = end
            elif word == "$scope":
                scope.append(words[position + 2])
                self.scopes[tuple(scope)]
                position += 3
                continue
            elif word == "$upscope":
                if not scope:
                    raise InputError(f"{path}: $upscope outside a scope")
                scope.pop()
            elif word == "$var":
                end = words.index("$end", position)
                fields = words[position + 1:end]
                if len(fields) < 4:
                    raise InputError(f"{path}: $var {' '.join(fields)} not understood")
                width, code = int(fields[1]), fields[2]
                match = re.fullmatch(r"(\S+?)(?:\[(-?\d+)(?::(-?\d+))?\])?", "".join(fields[3:]))
                if not match:
                    raise InputError(f"{path}: $var {' '.join(fields)} not understood")
                name, first, last = match.groups()
                if first is None:
                    first, last = width - 1, 0
                else:
                    first = int(first)
                    last = int(last) if last is not None else first
                if abs(first - last) + 1 != width:
                    raise InputError(f"{path}: $var {' '.join(fields)} has a range of another width")
                self.scopes[tuple(scope)][name] = Variable(code, width, first, last)
                self.widths[code] = width
                position = end
            position += 1
        if self.scale_ps is None:
            raise InputError(f"{path}: no $timescale")

    def find(self, dotted):
        scope, _, name = dotted.rpartition(".")
        return self.scopes.get(tuple(scope.split(".")) if scope else (), {}).get(name)


def timescale_ps(text, path):
    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        raise InputError(f"{path}: timescale '{text}' not understood")
    return int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]


def find_instances(vcd, macros):
    """Scopes that carry every pin of a macro with its bits, outermost first. The kit's behavioral model repeats the
    ports one level down, so a scope inside a match is no further instance. A scope that carries most of a macro's
    pins but not all of them fails."""
    found = []
    for scope in sorted(vcd.scopes, key=len):
        if any(scope[:len(outer)] == outer for outer, _ in found):
            continue
        variables = vcd.scopes[scope]
        matches = []
        for macro in macros:
            wrong = []
            for name, pin in macro.pins.items():
                if name not in variables:
                    wrong.append(f"{name} missing")
                elif variables[name].bits() != pin.bits:
                    wrong.append(f"{name} with {variables[name].width} bits")
            matches.append((len(wrong), macro, wrong))
        full = [macro for count, macro, _ in matches if count == 0]
        if len(full) > 1:
            raise InputError(f"{vcd.path}: scope {'.'.join(scope)} has the pins of both {full[0].name} and "
                             f"{full[1].name}")
        if full:
            found.append((scope, full[0]))
            continue
        count, macro, wrong = min(matches, key=lambda match: match[0])
        if len(macro.pins) - count >= NEAR_MATCH * len(macro.pins):
            raise InputError(f"{vcd.path}: scope {'.'.join(scope)} has {len(macro.pins) - count} of the "
                             f"{len(macro.pins)} pins of {macro.name} ({', '.join(wrong)})")
    return found


# PIN EVENTS
class Instance:
    def __init__(self, scope, macro, label, variables):
        self.scope = scope
        self.name = ".".join(scope)
        self.macro = macro
        self.label = label
        self.variables = variables
        self.energy = collections.Counter()
        self.states = collections.Counter()
        self.unknown = collections.Counter()


class Watch:
    """Bits of one VCD code that feed one pin of one instance with the same groups."""

    def __init__(self, instance, pin, bits, positions):
        self.instance = instance
        self.pin = pin
        self.bits = bits
        self.mask = 0
        for position in positions:
            self.mask |= 1 << position
        self.positions = positions
        self.names = sorted({name for arc in pin.arcs[bits[0]] if arc.when for name in arc.when.pins})
        self.cache = {}
        self.counts_states = pin.name == "A_CLK"


def bit_value(value, position):
    char = value[len(value) - 1 - position]
    return 1 if char == "1" else 0 if char == "0" else None


def expand(value, width):
    value = value.lower()
    if len(value) >= width:
        return value[-width:]
    pad = value[0] if value[0] in "xz" else "0"
    return value.rjust(width, pad)


def measure(vcd_path, macros, labels, clock_path):
    vcd = Vcd(vcd_path)
    clock = vcd.find(clock_path)
    if clock is None or clock.width != 1:
        raise InputError(f"{vcd_path}: no single-bit clock {clock_path}")
    instances = []
    for scope, macro in find_instances(vcd, macros):
        instances.append(Instance(scope, macro, labels[macro.name], vcd.scopes[scope]))

    # Watches, grouped by code and by the groups that each bit has
    watches = collections.defaultdict(list)
    for instance in instances:
        for pin in instance.macro.pins.values():
            variable = instance.variables[pin.name]
            by_arcs = collections.defaultdict(list)
            for bit in pin.bits:
                if pin.arcs[bit]:
                    by_arcs[tuple(id(arc) for arc in pin.arcs[bit])].append(bit)
            for bits in by_arcs.values():
                positions = [variable.bit_position(bit) for bit in bits]
                watches[variable.code].append(Watch(instance, pin, bits, positions))

    values = {code: "x" * vcd.widths[code] for code in watches}
    values.setdefault(clock.code, "x")
    watched = set(values)

    def pin_values(instance, names):
        result = {}
        for name in names:
            base, _, index = name.partition("[")
            variable = instance.variables[base]
            bit = int(index[:-1]) if index else None
            result[name] = bit_value(values[variable.code], variable.bit_position(bit))
        return result

    edges = 0
    first_edge = last_edge = None
    time = 0
    pending = {}

    def close_block():
        nonlocal edges, first_edge, last_edge
        new_clock = pending.get(clock.code)
        if new_clock == "1" and values[clock.code] == "0":
            edges += 1
            first_edge = time if first_edge is None else first_edge
            last_edge = time
        for code, new in pending.items():
            old = values[code]
            if old == new or code not in watches:
                continue
            pure = not old.strip("01") and not new.strip("01")
            if pure:
                old_bits, new_bits = int(old, 2), int(new, 2)
            for watch in watches[code]:
                if pure:
                    rises = (new_bits & ~old_bits & watch.mask).bit_count()
                    falls = (old_bits & ~new_bits & watch.mask).bit_count()
                else:
                    rises = falls = 0
                    for position in watch.positions:
                        before, after = bit_value(old, position), bit_value(new, position)
                        rises += before == 0 and after == 1
                        falls += before == 1 and after == 0
                if not rises and not falls:
                    continue
                instance = watch.instance
                state = pin_values(instance, watch.names)
                key = tuple(state[name] for name in watch.names)
                if key not in watch.cache:
                    watch.cache[key] = instance.macro.select(watch.pin, watch.bits[0], state)
                arc = watch.cache[key]
                if arc is None:
                    instance.unknown[watch.pin.name] += rises + falls
                    continue
                instance.energy[watch.pin.name] += rises * arc.rise + falls * arc.fall
                if watch.counts_states and rises:
                    enables = tuple(bit_value(values[instance.variables[name].code], 0) for name in ENABLE_PINS)
                    instance.states[enables] += rises
        for code, new in pending.items():
            values[code] = new
        pending.clear()

    with open(vcd_path, errors="replace") as handle:
        for number_, line in enumerate(handle, start=1):
            if number_ <= vcd.body_line:
                continue
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                close_block()
                try:
                    time = int(line[1:])
                except ValueError:
                    raise InputError(f"{vcd_path}:{number_}: time '{line}' not understood") from None
            elif head in "01xXzZ":
                code = line[1:]
                if code in watched:
                    pending[code] = head.lower()
            elif head in "bB":
                value, _, code = line[1:].partition(" ")
                code = code.strip()
                if code in watched:
                    pending[code] = expand(value, vcd.widths[code])
            elif head in "rRsS":
                code = line.split()[-1]
                if code in watched:
                    raise InputError(f"{vcd_path}:{number_}: a real or string value for an SRAM pin or the clock")
            elif head == "$":
                keyword = line.split()[0]
                if keyword in ("$dumpoff", "$dumpon"):
                    raise InputError(f"{vcd_path}:{number_}: {keyword}, which leaves a gap in the activity")
            else:
                raise InputError(f"{vcd_path}:{number_}: value change '{line[:80]}' not understood")
        close_block()
    if edges < 2:
        raise InputError(f"{vcd_path}: fewer than two rising edges of {clock_path}")
    return {
        "instances": instances,
        "edges": edges,
        "period_ps": (last_edge - first_edge) * vcd.scale_ps / (edges - 1),
        "duration_ps": time * vcd.scale_ps,
    }


# SIGN-OFF POWER RUN
def signoff_run(folder, cells):
    """The SRAM Liberty files that the power check read, its corner and workload, and its power of each macro."""
    report_path = os.path.join(folder, "report.json")
    script_path = os.path.join(folder, "power", "power.tcl")
    table_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, script_path, table_path):
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file, so {folder} holds no sign-off power run")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        check = report["checks"]["power"]
        macro_mw = float(report["figures"]["macro_power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{report_path}: no power check or macro_power_mw ({error})") from None
    if check.get("status") != "pass":
        raise InputError(f"{report_path}: the power check did not pass ({check.get('status')})")
    total = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    match = re.search(r"on the run (.*), mode (\S+), corner (\S+)$", total[0]) if total else None
    if not match:
        raise InputError(f"{report_path}: the power check's total item names no run, mode and corner")
    workload, mode, corner = match.groups()

    with open(script_path) as handle:
        script = handle.read()
    match = re.search(r"set ::so::libs \[list ((?:\"[^\"]*\"\s*)+)\]", script)
    if not match:
        raise InputError(f"{script_path}: no list of Liberty files (::so::libs)")
    libraries = re.findall(r"\"([^\"]*)\"", match.group(1))
    liberty = {}
    for path in libraries:
        if not os.path.isfile(path):
            raise InputError(f"{script_path}: Liberty file {path} is gone")
        with open(path, errors="replace") as handle:
            text = handle.read()
        for cell in cells:
            if re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text):
                if cell in liberty:
                    raise InputError(f"{script_path}: {cell} is in both {liberty[cell]} and {path}")
                liberty[cell] = path
    missing = [cell for cell in cells if cell not in liberty]
    if missing:
        raise InputError(f"{script_path}: no Liberty file of {', '.join(missing)}")

    power = {}
    with open(table_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        try:
            columns = [header.index(name) for name in ("instance", "cell", "internal_w", "switching_w",
                                                        "leakage_w", "total_w")]
        except ValueError:
            raise InputError(f"{table_path}: header '{' '.join(header)}' lacks a column") from None
        for number_, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{table_path}:{number_}: {len(fields)} fields where the header has {len(header)}")
            instance, cell = fields[columns[0]], fields[columns[1]]
            if cell in cells:
                try:
                    power[instance] = (cell,) + tuple(float(fields[index]) for index in columns[2:])
                except ValueError:
                    raise InputError(f"{table_path}:{number_}: a power that is not a number") from None
    summed = sum(entry[4] for entry in power.values()) * 1e3
    if abs(summed - macro_mw) > 1e-3 + 1e-3 * macro_mw:
        raise InputError(f"{table_path}: the SRAMs add up to {summed:.3f} mW, the report's macro_power_mw is "
                         f"{macro_mw:.3f} mW")
    return {"folder": folder, "workload": workload, "mode": mode, "corner": corner, "liberty": liberty,
            "instances": power, "macro_mw": macro_mw}


# MEASURE
def parse_macros(items):
    macros = []
    for item in items:
        match = re.fullmatch(r"(\w+)=(\w+):(\d+)", item)
        if not match:
            raise InputError(f"--macro takes LABEL=CELL:COUNT, not '{item}'")
        macros.append((match.group(1), match.group(2), int(match.group(3))))
    return macros


def run_measure(arguments):
    groups = parse_macros(arguments.macro)
    cells = [cell for _, cell, _ in groups]
    signoff = signoff_run(arguments.signoff, cells) if arguments.signoff else None
    liberty = {}
    for item in arguments.liberty:
        cell, separator, path = item.partition("=")
        if not separator:
            raise InputError(f"--liberty takes CELL=FILE, not '{item}'")
        liberty[cell] = path
    if signoff:
        if liberty:
            raise InputError("give either --signoff or --liberty, not both")
        liberty = signoff["liberty"]
    missing = [cell for cell in cells if cell not in liberty]
    if missing:
        raise InputError(f"no Liberty file for {', '.join(missing)}")
    macros = [Macro(liberty[cell], cell) for cell in cells]
    if signoff:
        for macro in macros:
            if macro.corner != signoff["corner"]:
                raise InputError(f"{macro.path}: operating conditions {macro.corner}, while sign-off's power check "
                                 f"ran at {signoff['corner']}")
    labels = {cell: label for label, cell, _ in groups}

    run = measure(arguments.vcd, macros, labels, arguments.clock)
    period_ps = arguments.period_ns * 1e3
    if abs(run["period_ps"] - period_ps) > PERIOD_TOLERANCE * period_ps:
        raise InputError(f"{arguments.vcd}: {arguments.clock} runs at {run['period_ps'] / 1e3:.3f} ns, not at "
                         f"{arguments.period_ns} ns")
    counts = collections.Counter(instance.macro.name for instance in run["instances"])
    for label, cell, count in groups:
        if counts[cell] != count:
            raise InputError(f"{arguments.vcd}: {counts[cell]} instances of {cell} where {label} has {count}")

    # Power of each macro
    # The simulator rounds the half period (8.340 ns for 8.333 ns), so the run's time is taken in its own cycles and
    # each cycle at the revision's period.
    duration = run["duration_ps"] / run["period_ps"] * arguments.period_ns * 1e-9
    rows = []
    for instance in sorted(run["instances"], key=lambda item: (item.label, item.name)):
        if sum(instance.unknown.values()):
            raise InputError(f"{arguments.vcd}: {instance.name} has pin events in an unknown state: "
                             + ", ".join(f"{pin} {count}" for pin, count in sorted(instance.unknown.items())))
        macro = instance.macro
        clock_j = instance.energy["A_CLK"]
        pins_j = sum(energy for pin, energy in instance.energy.items() if pin != "A_CLK")
        name = instance.name
        if arguments.scope and name.startswith(arguments.scope + "."):
            name = name[len(arguments.scope) + 1:]
        states = collections.Counter()
        for enables, count in instance.states.items():
            if None in enables:
                raise InputError(f"{arguments.vcd}: {instance.name} has {count} clock edges with "
                                 + ", ".join(ENABLE_PINS) + " unknown")
            states[STATE_NAMES[enables]] += count
        entry = {
            "instance": name,
            "cell": macro.name,
            "label": instance.label,
            "edges": sum(instance.states.values()),
            "states": {state: states[state] for state in STATE_ORDER},
            "clock_mw": clock_j / duration * 1e3,
            "pins_mw": pins_j / duration * 1e3,
            "leakage_mw": macro.leakage_w * 1e3,
        }
        entry["power_mw"] = entry["clock_mw"] + entry["pins_mw"] + entry["leakage_mw"]
        if signoff:
            if name not in signoff["instances"]:
                raise InputError(f"{arguments.vcd}: {name} is not among the sign-off run's SRAMs")
            entry["signoff_mw"] = signoff["instances"][name][4] * 1e3
        rows.append(entry)

    totals = {}
    for label, cell, count in groups:
        members = [row for row in rows if row["label"] == label]
        total = {key: sum(row[key] for row in members) for key in ("clock_mw", "pins_mw", "leakage_mw", "power_mw")}
        total["cell"] = cell
        total["count"] = count
        edges = sum(row["edges"] for row in members)
        total["duty"] = {state: sum(row["states"][state] for row in members) / edges if edges else 0.0
                         for state in STATE_ORDER}
        if signoff:
            entries = [entry for entry in signoff["instances"].values() if entry[0] == cell]
            total["signoff_mw"] = sum(entry[4] for entry in entries) * 1e3
            total["signoff_switching_mw"] = sum(entry[2] for entry in entries) * 1e3
        totals[label] = total
    state_energy = {macro.name: {" ".join(f"{pin}={value}" for pin, value in zip(ENABLE_PINS, enables)):
                                 energy * 1e12 for enables, energy in macro.state_energy.items()} for macro in macros}
    result = {
        "revision": arguments.revision,
        "rate": arguments.rate,
        "simulation": arguments.simulation,
        "signoff_workload": arguments.signoff_workload,
        "vcd": arguments.vcd,
        "period_ns": arguments.period_ns,
        "measured_period_ns": run["period_ps"] / 1e3,
        "cycles": run["edges"],
        "duration_ns": run["duration_ps"] / 1e3,
        "liberty": {macro.name: macro.path for macro in macros},
        "corner": macros[0].corner,
        "state_energy_pj": state_energy,
        "macros": rows,
        "totals": totals,
        "signoff": {key: signoff[key] for key in ("folder", "workload", "mode", "corner", "macro_mw")}
        if signoff else None,
    }
    print_measure(result)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")
    return 0


def print_measure(result):
    print(f"{result['vcd']}: {result['cycles']} cycles of {result['measured_period_ns']:.3f} ns, "
          f"{result['duration_ns']:.1f} ns, Liberty at {result['corner']}")
    for cell, energies in result["state_energy_pj"].items():
        print(f"{cell} A_CLK energy by state (pJ): "
              + ", ".join(f"{state} {energy:g}" for state, energy in energies.items()))
    header = ("instance", "read %", "write %", "idle %", "off %", "clock mW", "pins mW", "leak mW", "total mW",
              "sign-off mW")
    print("\t".join(header))
    for row in result["macros"]:
        edges = row["edges"] or 1
        print("\t".join([row["instance"]] + [f"{100.0 * row['states'][state] / edges:.1f}"
                                              for state in ("read", "write", "idle", "disabled")]
                        + [f"{row[key]:.3f}" for key in ("clock_mw", "pins_mw", "leakage_mw", "power_mw")]
                        + [f"{row['signoff_mw']:.3f}" if "signoff_mw" in row else "-"]))
        if row["states"]["both"]:
            print(f"  {row['instance']}: {row['states']['both']} edges with A_WEN and A_REN together")
    for label, total in result["totals"].items():
        signoff = f", sign-off {total['signoff_mw']:.2f} mW" if "signoff_mw" in total else ""
        print(f"TOTAL {label} ({total['count']} x {total['cell']}): {total['power_mw']:.2f} mW from the pin states "
              f"(clock {total['clock_mw']:.2f}, pins {total['pins_mw']:.2f}, leakage {total['leakage_mw']:.3f})"
              f"{signoff}")


# TABLE
def run_table(arguments):
    results = []
    for path in arguments.results:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
        with open(path) as handle:
            try:
                result = json.load(handle)
            except ValueError as error:
                raise InputError(f"{path}: {error}") from None
        if not result.get("signoff"):
            raise InputError(f"{path}: a result without a sign-off run")
        for label in ("banks", "neighbor"):
            if label not in result["totals"]:
                raise InputError(f"{path}: no {label} total")
        results.append(result)
    if not results:
        raise InputError("no results")

    first_of = {}
    lines = ["SRAM power", "==========", "",
             "Sign-off's power check weights each Liberty power state of a macro by the product of the duties of "
             "``A_MEN``, ``A_WEN`` and ``A_REN``, as if they were independent. The pin-state figures count the "
             "macros' clock edges by state in an RTL simulation of the same workload and add the Liberty energy of "
             "each input pin change and the leakage, at the same corner "
             f"({', '.join(sorted({result['corner'] for result in results}))}). Both are in mW at the revision's "
             "clock period. Sign-off's figure also holds the switching power of the ``A_DOUT`` nets, at most "
             f"{max(result['totals']['banks']['signoff_switching_mw'] for result in results):.2f} mW over the twelve "
             "banks.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    header = ("Revision", "Cycles per CTU", "Period", "Sign-off workload", "Banks, sign-off", "Banks, pin states",
              "Neighbor SRAM, sign-off", "Neighbor SRAM, pin states", "Pin states from")
    rows = [header]
    for result in results:
        banks, neighbor = result["totals"]["banks"], result["totals"]["neighbor"]
        key = (result["simulation"], result["period_ns"])
        shared = first_of.setdefault(key, result["revision"])
        source = result["simulation"] if shared == result["revision"] else f"{result['simulation']}, as {shared}"
        rows.append((result["revision"], str(result["rate"]), f"{result['period_ns']} ns",
                     "yes" if result["signoff_workload"] else "no",
                     f"{banks['signoff_mw']:.2f} mW", f"{banks['power_mw']:.2f} mW",
                     f"{neighbor['signoff_mw']:.3f} mW", f"{neighbor['power_mw']:.3f} mW", source))
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines += ["", "Duties of the twelve banks' clock edges by state, from the pin states:", "",
              ".. list-table::", "   :header-rows: 1", ""]
    rows = [("Revision", "Cycles per CTU", "Read", "Write", "Enabled, neither", "Disabled",
             "Banks: clock, pins, leakage")]
    for result in results:
        banks = result["totals"]["banks"]
        duty = banks["duty"]
        rows.append((result["revision"], str(result["rate"]), f"{100 * duty['read']:.1f} %",
                     f"{100 * duty['write']:.1f} %", f"{100 * duty['idle']:.1f} %", f"{100 * duty['disabled']:.1f} %",
                     f"{banks['clock_mw']:.2f}, {banks['pins_mw']:.2f}, {banks['leakage_mw']:.3f} mW"))
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    text = "\n".join(lines)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0


def main():
    parser = argparse.ArgumentParser(description="SRAM power from the pin states of an RTL simulation, beside "
                                                 "sign-off's estimate.")
    commands = parser.add_subparsers(dest="command", required=True)
    measure_parser = commands.add_parser("measure", help="power of each SRAM macro from a VCD of every signal")
    measure_parser.add_argument("--vcd", required=True, help="VCD of the RTL run")
    measure_parser.add_argument("--signoff", help="out folder of a sign-off power run, whose Liberty files and "
                                                  "corner are read and whose SRAM power is set beside")
    measure_parser.add_argument("--liberty", action="append", default=[], metavar="CELL=FILE",
                                help="Liberty file of a macro, in place of --signoff")
    measure_parser.add_argument("--macro", action="append", required=True, metavar="LABEL=CELL:COUNT",
                                help="a group of macros and how many instances the VCD must hold")
    measure_parser.add_argument("--period-ns", type=float, required=True, help="clock period of the revision")
    measure_parser.add_argument("--clock", default="sultana_mdu_tb.clk", help="clock whose edges count the cycles")
    measure_parser.add_argument("--scope", default="sultana_mdu_tb.dut", help="scope of the design in the VCD")
    measure_parser.add_argument("--revision", default="", help="revision name for the table")
    measure_parser.add_argument("--rate", default="", help="cycles per CTU of the workload")
    measure_parser.add_argument("--simulation", default="", help="which RTL run the VCD is")
    measure_parser.add_argument("--signoff-workload", action="store_true", help="the workload is sign-off's")
    measure_parser.add_argument("--json", help="result file")
    table_parser = commands.add_parser("table", help="reStructuredText table of measure results")
    table_parser.add_argument("results", nargs="+", help="JSON files of measure")
    table_parser.add_argument("--output", help="file to write")
    arguments = parser.parse_args()
    try:
        if arguments.command == "measure":
            return run_measure(arguments)
        return run_table(arguments)
    except InputError as error:
        print(f"sram_power: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
