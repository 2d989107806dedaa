#!/usr/bin/env python3
"""Write the patch of a functional ECO: the fan-in cones of changed and new registers."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from eco_cones import DRIVE, Cones, Simulator, compare_functions, register_key  # noqa: E402
from netlist import liberty_functions, liberty_outputs  # noqa: E402

SRAM_OUTPUTS = {"A_DOUT"}
TRANSPARENT = ("sg13g2_buf",)


def tcl_list(items):
    return "{" + " ".join(items) + "}"


class Patch:
    def __init__(self, cones, simulator, prefix):
        self.cones = cones
        self.netlist = cones.netlist
        self.simulator = simulator
        self.prefix = prefix
        self.nets = {}
        self.cells = []
        self.copied = {}
        self.renamed = set()

    def reference(self, net):
        """The database reference of a net of the new netlist, copying its driving cone."""
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None:
                if net in ("1'b0", "1'b1"):
                    return self.constant(net == "1'b1")
                raise SystemExit(f"eco: net {net} of the new netlist has no driver")
            if driver[0] == "port":
                return f"{{port {driver[1]}}}"
            cell, pin = driver
            master, pins = self.netlist.cells[cell]
            if DRIVE.sub("", master) in TRANSPARENT:
                net = pins["A"]
                continue
            break
        if Cones.is_register(master):
            return f"{{register {register_key(cell)} {pin}}}"
        if master.startswith("RM_"):
            return f"{{macro {cell} {pin}}}"
        if "lgcp" in master:
            raise SystemExit(f"eco: a cone reaches the clock gate {cell}")
        if "tiehi" in master or "tielo" in master:
            return self.constant("tiehi" in master)
        if net in self.nets:
            return self.nets[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.nets:
                stack.pop()
                continue
            cell, pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[cell]
            inputs = {name: value for name, value in pins.items() if name != pin}
            pending = []
            resolved = {}
            for name, value in sorted(inputs.items()):
                target = self.follow(value)
                if target is None:
                    resolved[name] = self.leaf(value)
                elif target in self.nets:
                    resolved[name] = self.nets[target]
                else:
                    pending.append(target)
            if pending:
                stack.extend(pending)
                continue
            # a register that holds its complement leaves its name on the inverter after it
            new_net = current if current in self.renamed else f"{self.prefix}_net_{len(self.nets)}"
            self.nets[current] = f"{{new {new_net}}}"
            name = f"{self.prefix}_{len(self.cells)}"
            connections = [f"{pin_name} {ref}" for pin_name, ref in sorted(resolved.items())]
            connections.append(f"{pin} {{new {new_net}}}")
            self.cells.append(f"    {{{name} {master} {tcl_list(connections)}}}")
            stack.pop()
        return self.nets[net]

    def follow(self, net):
        """The net whose cone is copied for this input, or None for a leaf."""
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                return None
            cell, pin = driver
            master, pins = self.netlist.cells[cell]
            if DRIVE.sub("", master) in TRANSPARENT:
                net = pins["A"]
                continue
            if Cones.is_register(master) or master.startswith("RM_") or "lgcp" in master \
                    or "tiehi" in master or "tielo" in master:
                return None
            return net

    def leaf(self, net):
        return self.reference(net)

    def constant(self, high):
        name = f"{self.prefix}_tie_{len(self.cells)}"
        master = "sg13g2_tiehi" if high else "sg13g2_tielo"
        pin = "L_HI" if high else "L_LO"
        new_net = f"{self.prefix}_net_tie_{len(self.cells)}"
        self.cells.append(f"    {{{name} {master} {{{pin} {{new {new_net}}}}}}}")
        return f"{{new {new_net}}}"

    def enable(self, clock_net):
        """Clock root and the enable nets of the clock gates on the way to it."""
        enables = []
        net = clock_net
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                return (net if driver is None else driver[1]), enables
            cell, pin = driver
            master, pins = self.netlist.cells[cell]
            if DRIVE.sub("", master) in TRANSPARENT:
                net = pins["A"]
            elif "lgcp" in master:
                enables.append(pins["GATE"])
                net = pins["CLK"]
            else:
                raise SystemExit(f"eco: clock of {clock_net} passes {cell} ({master})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="netlist that the start database was built from")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed design")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    functions = liberty_functions(args.liberty)
    for master in list(outputs):
        pass
    outputs.update({name: SRAM_OUTPUTS for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist",
                                                     "RM_IHPSG13_1P_256x64_c2_bm_bist")})
    ids = {}
    start = Cones(args.start, outputs, ids)
    changed_design = Cones(args.changed, outputs, ids)
    changed, added, removed = compare_functions(start, changed_design, functions)
    if removed:
        raise SystemExit(f"eco: registers removed by the change are not handled: {removed}")

    patch = Patch(changed_design, Simulator(changed_design, functions), args.prefix)
    patch.renamed = set(added)
    rewired = []
    registers = []
    for key, pins in changed:
        if pins != ["D"]:
            raise SystemExit(f"eco: {key} changes on {pins}, only a new D cone is handled")
        start_master, start_pins = start.netlist.cells[start.registers[key]]
        start_root, start_enables = patch.enable.__func__(
            type("view", (), {"netlist": start.netlist})(), start_pins["CLK"])
        if start_enables:
            raise SystemExit(f"eco: {key} is clock gated in the start design")
        master, pins = changed_design.netlist.cells[changed_design.registers[key]]
        root, enables = patch.enable(pins["CLK"])
        data = patch.reference(pins["D"])
        rewired.append(f"    {{{key} {data} {tcl_list(patch.reference(net) for net in enables)}}}")
    for key in added:
        master, pins = changed_design.netlist.cells[changed_design.registers[key]]
        root, enables = patch.enable(pins["CLK"])
        connections = [f"{pin} {patch.reference(net)}" for pin, net in sorted(pins.items())
                       if pin not in ("CLK", "Q", "Q_N")]
        instance = changed_design.registers[key]
        output = pins["Q"] if pins.get("Q") == key else ""
        registers.append(f"    {{{key} {master} {root} {tcl_list(connections)} "
                         f"{tcl_list(patch.reference(net) for net in enables)} {{{instance}}} {{{output}}}}}")

    lines = ["# made by flow/eco_patch.py from the start and changed netlists, do not edit",
             "set eco_cells {", *patch.cells, "}",
             "set eco_rewired {", *rewired, "}",
             "set eco_registers {", *registers, "}", ""]
    Path(args.output).write_text("\n".join(lines))
    report = [f"changed registers {len(changed)}", f"new registers {len(added)}",
              f"cone cells {len(patch.cells)}"]
    report += [f"changed {key}" for key, pins in changed]
    report += [f"new {key}" for key in added]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:3]))


if __name__ == "__main__":
    main()
