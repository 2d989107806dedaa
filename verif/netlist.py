import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
STATEMENT = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_pins(text):
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_paren = text.index("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        index = open_paren
        while True:
            character = text[index]
            if character == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[pin] = text[open_paren + 1:index].strip()
        position = index + 1


def split_statements(text):
    statement = []
    index = 0
    start = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == ";":
            statement.append(text[start:index])
            start = index + 1
        index += 1
    return statement


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.pins = {}
        self.ports = {}
        for statement in split_statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in match.group(5).split(","):
                    self.ports[clean(name)] = (match.group(1), match.group(3), match.group(4))
                continue
            if words[0] in KEYWORDS:
                continue
            match = STATEMENT.match(statement)
            if not match:
                continue
            instance = clean(match.group(2))
            self.cells[instance] = match.group(1)
            self.pins[instance] = {pin: clean(net) for pin, net in split_pins(match.group(3)).items()}
        self.drivers = {}
        self.loads = {}
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if output_pin(self.cells[instance], pin):
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def instances_of(self, pattern):
        expression = re.compile(pattern)
        return [name for name, cell in self.cells.items() if expression.fullmatch(cell)]


def output_pin(cell, pin):
    if cell.startswith("RM_IHPSG13"):
        return pin.startswith("A_DOUT")
    return pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z")
