import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PIN_DIRECTION = re.compile(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)\"?", re.S)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)


def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for number, (start, cell) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            outputs[cell] = {pin for pin, direction in PIN_DIRECTION.findall(body) if direction == "output"}
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.ports = set()
        text = Path(path).read_text()
        module = text.index(");", text.index("module"))
        body = text[module + 2:]
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", body, re.M):
            direction, high, low, name = match.groups()
            names = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit_name in names:
                self.ports.add(bit_name)
                if direction == "input":
                    self.drivers[bit_name] = ("port", bit_name)
                else:
                    self.loads.setdefault(bit_name, []).append(("port", bit_name))
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "wire", "input", "output", "assign", "endmodule"):
                continue
            name = net_name(name)
            connections = {}
            for pin, net in PIN.findall(pins + " "):
                net = net.strip()
                if net.startswith("{"):
                    bits = [net_name(part) for part in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = net_name(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin.split("[")[0] in outputs.get(master, ()):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


FUNCTION = re.compile(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output\"?\s*;[^{}]*?function\s*:\s*\"([^\"]+)\"", re.S)


def liberty_functions(paths):
    functions = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for number, (start, cell) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            for pin, function in FUNCTION.findall(text[start:end]):
                python = function.replace("!", "~").replace("*", "&").replace("+", "|")
                python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
                functions[(cell, pin)] = compile(python, f"{cell}.{pin}", "eval")
    return functions
