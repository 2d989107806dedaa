import itertools
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name):
        return self.attributes.get(name)


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    words = tokens(text)
    position = 0

    def arguments():
        nonlocal position
        values, current = [], ""
        position += 1
        while position < len(words) and words[position] != ")":
            if words[position] == ",":
                values.append(current)
                current = ""
            else:
                current += words[position]
            position += 1
        if position >= len(words):
            raise LibertyError("unclosed argument list")
        position += 1
        values.append(current)
        return [unquote(value) for value in values if value != ""]

    def body(group):
        nonlocal position
        while position < len(words):
            word = words[position]
            if word == "}":
                position += 1
                return group
            if word == ";":
                position += 1
                continue
            name = word
            position += 1
            if position < len(words) and words[position] == ":":
                # one value: some kit files leave out the semicolon after it
                position += 1
                group.attributes[name] = unquote(words[position])
                position += 1
            elif position < len(words) and words[position] == "(":
                values = arguments()
                if position < len(words) and words[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, values)))
                else:
                    group.attributes[name] = values
            else:
                raise LibertyError(f"cannot read the statement at '{name}'")
        if group.kind != "file":
            raise LibertyError(f"group {group.kind}({','.join(group.arguments)}) is not closed")
        return group

    return body(Group("file", []))


def bits(name, types, bus_type=None):
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if found:
        high, low = int(found.group(2)), int(found.group(3))
        step = 1 if high >= low else -1
        return [f"{found.group(1)}[{bit}]" for bit in range(low, high + step, step)]
    if bus_type is not None:
        width = types.get(bus_type)
        if width is None:
            raise LibertyError(f"bus {name} has the unknown type {bus_type}")
        return [f"{name}[{bit}]" for bit in range(width[1], width[0] + 1)]
    return [name]


def energy(table, kind, where):
    values = table.attribute("values")
    if not values:
        raise LibertyError(f"{where}: {kind} has no values")
    numbers = [float(number) for value in values for number in value.split(",") if number.strip()]
    if table.arguments[:1] != ["scalar"] or len(numbers) != 1:
        raise LibertyError(f"{where}: {kind} is a table of {len(numbers)} values over slew or load, "
                           "which this estimate does not interpolate")
    return numbers[0]


class Cell:
    """Internal power of each pin of one cell, as lists of (condition, rise energy, fall energy)."""

    def __init__(self, path, name):
        try:
            library = parse(open(path).read())
        except OSError as error:
            raise LibertyError(f"{path}: {error.strerror}")
        libraries = library.children("library")
        if not libraries:
            raise LibertyError(f"{path}: no library group")
        library = libraries[0]
        self.path = path
        self.name = name
        self.energy_unit = self.unit_of_energy(library)
        self.leakage_unit = self.unit_of_leakage(library)
        types = {}
        for kind in library.children("type"):
            types[kind.arguments[0]] = (int(kind.attribute("bit_from")), int(kind.attribute("bit_to")))
        cells = [cell for cell in library.children("cell") if cell.arguments == [name]]
        if not cells:
            raise LibertyError(f"{path}: no cell {name}")
        cell = cells[0]
        leakage = cell.attribute("cell_leakage_power")
        if leakage is None:
            raise LibertyError(f"{path}: {name} has no cell_leakage_power")
        self.leakage_w = float(leakage) * self.leakage_unit
        self.pins = {}
        self.directions = {}
        for group in cell.groups:
            if group.kind == "bus":
                for pin in group.children("pin"):
                    self.add_pin(pin, types, group)
                self.add_pin(group, types, group)
            elif group.kind == "pin":
                self.add_pin(group, types, None)

    @staticmethod
    def unit_of_energy(library):
        load = library.attribute("capacitive_load_unit")
        voltage = library.attribute("voltage_unit")
        scales = {"ff": 1e-15, "pf": 1e-12}
        if not load or len(load) != 2 or load[1].lower() not in scales or voltage not in ("1V", "1v"):
            raise LibertyError(f"units of internal power not understood ({load}, {voltage})")
        return float(load[0]) * scales[load[1].lower()]

    @staticmethod
    def unit_of_leakage(library):
        scales = {"1nW": 1e-9, "1uW": 1e-6, "1pW": 1e-12, "1mW": 1e-3}
        unit = library.attribute("leakage_power_unit")
        if unit not in scales:
            raise LibertyError(f"leakage unit {unit} not understood")
        return scales[unit]

    def add_pin(self, group, types, bus):
        direction = group.attribute("direction") or (bus.attribute("direction") if bus else None)
        bus_type = bus.attribute("bus_type") if group is bus else None
        names = []
        for argument in group.arguments:
            names += bits(argument, types, bus_type)
        for name in names:
            self.pins.setdefault(name, [])
            if direction:
                self.directions[name] = direction
        for power in group.children("internal_power"):
            if power.attribute("related_pin"):
                raise LibertyError(f"{self.path}: {names[0]} has internal power related to another pin")
            where = f"{self.path}: {self.name} pin {group.arguments[0]}"
            rises = power.children("rise_power")
            falls = power.children("fall_power")
            entry = (power.attribute("when"),
                     energy(rises[0], "rise_power", where) * self.energy_unit if rises else None,
                     energy(falls[0], "fall_power", where) * self.energy_unit if falls else None)
            for name in names:
                self.pins[name].append(entry)


def evaluate(expression, state):
    """A Liberty condition (!, &, |, parentheses) on the pin values in state."""
    words = re.findall(r"[A-Za-z_]\w*|[!&|()*+']|\S", expression)
    position = 0

    def either():
        nonlocal position
        value = both()
        while position < len(words) and words[position] in ("|", "+"):
            position += 1
            value = both() | value
        return value

    def both():
        nonlocal position
        value = negation()
        while position < len(words) and words[position] in ("&", "*"):
            position += 1
            value = negation() & value
        return value

    def negation():
        nonlocal position
        if position < len(words) and words[position] == "!":
            position += 1
            return not negation()
        return atom()

    def atom():
        nonlocal position
        if position >= len(words):
            raise LibertyError(f"condition '{expression}' ends early")
        word = words[position]
        position += 1
        if word == "(":
            value = either()
            if position >= len(words) or words[position] != ")":
                raise LibertyError(f"condition '{expression}' has an unclosed parenthesis")
            position += 1
            return value
        if word in ("0", "1"):
            return word == "1"
        if word not in state:
            raise LibertyError(f"condition '{expression}' reads {word}, which the count does not record")
        return state[word]

    value = either()
    if position != len(words):
        raise LibertyError(f"condition '{expression}' not understood")
    return bool(value)


def completions(state):
    """Every pin assignment that a state with unknown (x) values stands for."""
    names = list(state)
    choices = [[False, True] if state[name] is None else [state[name]] for name in names]
    return [dict(zip(names, values)) for values in itertools.product(*choices)]


def event_energy(entries, edge, state, where):
    """Energy of one edge of a pin in a state, in J; the largest and smallest over unknown pins."""
    found = []
    for assignment in completions(state):
        matches = [entry for entry in entries if entry[0] is not None and evaluate(entry[0], assignment)]
        if not matches:
            matches = [entry for entry in entries if entry[0] is None]
        if len(matches) != 1:
            raise LibertyError(f"{where}: {len(matches)} internal power groups fit {edge} in {assignment}")
        value = matches[0][1] if edge == "rise" else matches[0][2]
        if value is None:
            raise LibertyError(f"{where}: no {edge}_power for {assignment}")
        found.append(value)
    return max(found), min(found)
