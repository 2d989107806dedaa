import re
import sys

from netlist import Netlist, liberty_outputs

DRIVE = re.compile(r"_\d+$")
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|s?dfrbpq|sdfbbp|dfrbp|dllr|dlhq|dfrbpq)")


def register_key(name):
    return name.split("$")[0]


class Cones:
    def __init__(self, path, outputs, ids):
        self.netlist = Netlist(path, outputs)
        self.ids = ids
        self.memo = {}
        self.registers = {}
        for name, (master, pins) in self.netlist.cells.items():
            if self.is_register(master):
                self.registers[register_key(name)] = name

    @staticmethod
    def is_register(master):
        return master.startswith("sg13g2_") and ("dfr" in master or "sdf" in master or "dll" in master)

    @staticmethod
    def is_leaf(master):
        return (Cones.is_register(master) or master.startswith("RM_") or "lgcp" in master)

    def intern(self, item):
        return self.ids.setdefault(item, len(self.ids))

    def net_hash(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                item = ("open", current) if current not in ("1'b0", "1'b1") else ("const", current)
                self.memo[current] = self.intern(item)
                stack.pop()
                continue
            cell, pin = driver
            if cell == "port":
                self.memo[current] = self.intern(("port", pin))
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            family = DRIVE.sub("", master)
            if self.is_register(master):
                self.memo[current] = self.intern(("reg", register_key(cell), pin))
                stack.pop()
                continue
            if master.startswith("RM_"):
                self.memo[current] = self.intern(("macro", cell, pin))
                stack.pop()
                continue
            if "tiehi" in master or "tielo" in master:
                self.memo[current] = self.intern(("const", family))
                stack.pop()
                continue
            inputs = [(name, value) for name, value in sorted(pins.items()) if name != pin]
            missing = [value for name, value in inputs if value not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if family == "sg13g2_buf":
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                self.memo[current] = self.intern((family, pin, tuple((name, self.memo[value]) for name, value in inputs)))
            stack.pop()
        return self.memo[net]

    def register_inputs(self, key):
        master, pins = self.netlist.cells[self.registers[key]]
        return {pin: net for pin, net in pins.items() if pin not in ("Q", "Q_N")}


def compare(old, new):
    changed, added = [], []
    for key in sorted(new.registers):
        if key not in old.registers:
            added.append(key)
            continue
        old_inputs = old.register_inputs(key)
        new_inputs = new.register_inputs(key)
        old_sig = {pin: old_item(old, net) for pin, net in old_inputs.items()}
        new_sig = {pin: old_item(new, net) for pin, net in new_inputs.items()}
        if old_sig != new_sig:
            changed.append((key, sorted(pin for pin in new_sig if old_sig.get(pin) != new_sig[pin])))
    removed = sorted(set(old.registers) - set(new.registers))
    return changed, added, removed


def old_item(cones, net):
    return cones.net_hash(net)


import random

BITS = 1 << 16
MASK = (1 << BITS) - 1


class Simulator:
    def __init__(self, cones, functions):
        self.cones = cones
        self.netlist = cones.netlist
        self.functions = functions
        self.values = {}

    @staticmethod
    def leaf(name):
        return random.Random(name).getrandbits(BITS)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                if current == "1'b0":
                    result = 0
                elif current == "1'b1":
                    result = MASK
                else:
                    result = self.leaf("open " + current)
            elif driver[0] == "port":
                result = self.leaf("port " + driver[1])
            else:
                cell, pin = driver
                master, pins = self.netlist.cells[cell]
                if Cones.is_register(master):
                    result = self.leaf(f"reg {register_key(cell)} {pin}")
                elif master.startswith("RM_") or "lgcp" in master:
                    result = self.leaf(f"leaf {cell} {pin}")
                elif "tiehi" in master:
                    result = MASK
                elif "tielo" in master:
                    result = 0
                else:
                    inputs = {name: value for name, value in pins.items() if name != pin}
                    missing = [value for value in inputs.values() if value not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    env = {name: self.values[value] for name, value in inputs.items()}
                    result = eval(self.functions[(master, pin)], {}, {"v": env}) & MASK
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def clock(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            return ("port", net if driver is None else driver[1])
        cell, pin = driver
        master, pins = self.netlist.cells[cell]
        family = DRIVE.sub("", master)
        if family in ("sg13g2_buf",):
            return self.clock(pins["A"])
        if "lgcp" in master:
            return ("gate", self.value(pins["GATE"]), self.clock(pins["CLK"]))
        return ("cell", family, tuple(self.clock(value) for name, value in sorted(pins.items()) if name != pin))

    def enable(self, clock):
        if clock[0] == "gate":
            inner_root, inner_enable = self.enable(clock[2])
            return inner_root, clock[1] & inner_enable
        return clock, MASK

    def signature(self, key):
        master, pins = self.netlist.cells[self.cones.registers[key]]
        result = {}
        root, enable = self.enable(self.clock(pins["CLK"]))
        for pin, net in pins.items():
            if pin in ("Q", "Q_N", "CLK"):
                continue
            result[pin] = self.value(net)
        held = self.leaf(f"reg {key} Q")
        result["CLK"] = root
        result["D"] = (result["D"] & enable) | (held & ~enable & MASK)
        return result


def compare_functions(old, new, functions):
    old_sim, new_sim = Simulator(old, functions), Simulator(new, functions)
    changed, added = [], []
    for key in sorted(new.registers):
        if key not in old.registers:
            added.append(key)
            continue
        old_sig, new_sig = old_sim.signature(key), new_sim.signature(key)
        pins = sorted(pin for pin in new_sig if old_sig.get(pin) != new_sig[pin])
        if pins:
            changed.append((key, pins))
    removed = sorted(set(old.registers) - set(new.registers))
    return changed, added, removed
