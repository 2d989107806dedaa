#!/usr/bin/env python3
"""Find the nets that the LDPC_STALL change connects to, by their logic function in the routed netlist."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "verif"))

from netlist import Netlist  # noqa: E402

SEQUENTIAL = ("sdf", "dfr", "dll", "dlh", "lgcp")
REPEATS = 4


def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            expression = match.group(1).replace("+", "|").replace("*", "&").replace("!", "~")
            functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


class Cone:
    def __init__(self, netlist, functions, roots):
        self.netlist = netlist
        self.functions = functions
        self.order = []
        seen = set()
        stack = [(root, False) for root in roots]
        while stack:
            net, finished = stack.pop()
            if finished:
                self.order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            if not self.is_source(net):
                instance, output = netlist.drivers[net]
                for pin, other in netlist.pins[instance].items():
                    if pin != output and other not in seen:
                        stack.append((other, False))
        self.sources = [net for net in self.order if self.is_source(net)]

    def is_source(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return True
        cell = self.netlist.cells[driver[0]]
        return cell.startswith("RM_") or any(kind in cell for kind in SEQUENTIAL) or "tie" in cell

    def simulate(self, variables, seed):
        count = 1 << len(variables)
        index = np.arange(count, dtype=np.uint32)
        random = np.random.default_rng(seed)
        values = {}
        for bit, name in enumerate(variables):
            values[self.source_net(name)] = ((index >> bit) & 1).astype(bool)
        for net in self.sources:
            if net in values:
                continue
            driver = self.netlist.drivers.get(net)
            cell = self.netlist.cells[driver[0]] if driver else ""
            if "tiehi" in cell:
                values[net] = np.ones(count, dtype=bool)
            elif "tielo" in cell:
                values[net] = np.zeros(count, dtype=bool)
            else:
                values[net] = random.integers(0, 2, count).astype(bool)
        for net in self.order:
            if net in values:
                continue
            instance, output = self.netlist.drivers[net]
            inputs = {pin: values[other] for pin, other in self.netlist.pins[instance].items() if pin != output}
            values[net] = eval(self.functions[self.netlist.cells[instance]][output], {}, inputs)
        return values

    def source_net(self, name):
        """A register's output net or a port, as the variables of a target name them."""
        if name in self.netlist.ports:
            return name
        for instance, cell in self.netlist.cells.items():
            if any(kind in cell for kind in SEQUENTIAL) and instance.split("$")[0] == name:
                return self.netlist.pins[instance]["Q"]
        raise SystemExit(f"eco nets: no register or port {name}")


def register(netlist, name):
    matches = [instance for instance, cell in netlist.cells.items()
               if instance.split("$")[0] == name and any(kind in cell for kind in SEQUENTIAL)]
    if len(matches) != 1:
        raise SystemExit(f"eco nets: {len(matches)} registers named {name}")
    return matches[0]


def bits(prefix, width):
    return [f"{prefix}[{index}]" for index in range(width)]


# each group names the registers whose inputs are searched, the variables taken through every value, and
# the functions wanted, over a dict of those variables
GROUPS = [
    {
        "roots": [("u_regs.rdata_q[0]", "D"), ("u_regs.rdata_q[1]", "D"), ("u_regs.rdata_q[2]", "D")],
        "variables": bits("u_regs.addr_q", 8) + ["u_regs.state_q[0]", "u_regs.state_q[1]", "u_regs.req_q",
                                                 "u_regs.write_q", "cfg_rst_n", "test_mode",
                                                 "u_rst_cfg.stage2_q", "u_rst_cfg.stage3_q"],
        "targets": {
            "id_select": ("read address 0x00", lambda v: ~np.any([v[name] for name in bits("u_regs.addr_q", 8)], axis=0)),
            "idle": ("access state idle", lambda v: ~v["u_regs.state_q[0]"] & ~v["u_regs.state_q[1]"]),
            "request": ("request register", lambda v: v["u_regs.req_q"]),
            "write": ("write register", lambda v: v["u_regs.write_q"]),
            "cfg_port_reset": ("cfg port registers' reset, active high",
                               lambda v: ~np.where(v["test_mode"], v["cfg_rst_n"],
                                                   v["u_rst_cfg.stage2_q"] & v["u_rst_cfg.stage3_q"])),
        },
    },
    {
        "roots": [("u_regs.sym_rdata_q[5]", "D"), ("u_regs.count_q[0]", "D")],
        "variables": bits("u_regs.sym_index_q", 5) + ["u_regs.u_sync_sym_req.stage2_q", "u_regs.sym_ack_q",
                                                       "u_regs.sym_clear_q"],
        "targets": {
            "start_n": ("no read or clear starts in sym_clk",
                        lambda v: ~(v["u_regs.u_sync_sym_req.stage2_q"] & ~v["u_regs.sym_ack_q"])),
            "clear": ("the counters' clear",
                      lambda v: v["u_regs.u_sync_sym_req.stage2_q"] & ~v["u_regs.sym_ack_q"] & v["u_regs.sym_clear_q"]),
            "index_high": ("read index bit 4", lambda v: v["u_regs.sym_index_q[4]"]),
            "index_low_ones": ("read index bits 3 to 0 all ones",
                               lambda v: np.all([v[name] for name in bits("u_regs.sym_index_q", 4)], axis=0)),
        },
    },
    {
        "roots": [("u_dint_rd.skid_full", "D"), ("u_dint_rd.skid_full", "RESET_B"), ("u_dint_rd.skid_full", "SCE"),
                  ("u_dint_rd.ldpc_llr_valid", "D")],
        "variables": ["u_dint_rd.ldpc_llr_valid", "ldpc_llr_ready", "sym_rst_n", "test_mode", "u_rst_sym.stage3_q",
                      "scan_en"],
        "targets": {
            "valid": ("the ldpc_llr_valid port register", lambda v: v["u_dint_rd.ldpc_llr_valid"]),
            "ready": ("the ldpc_llr_ready pin", lambda v: v["ldpc_llr_ready"]),
            "sym_reset_n": ("sym_clk domain reset, active low",
                            lambda v: np.where(v["test_mode"], v["sym_rst_n"], v["u_rst_sym.stage3_q"])),
            "scan_enable": ("scan enable", lambda v: v["scan_en"]),
        },
    },
]

# reset and scan-enable nets are looked up over the whole block, since the flag may sit beside any of them
WHOLE_BLOCK = {"sym_reset_n": "RESET_B", "scan_enable": "SCE"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    functions = liberty_functions(arguments.liberty)
    lines = []
    for group in GROUPS:
        roots = []
        for name, pin in group["roots"]:
            roots.append(netlist.pins[register(netlist, name)][pin])
        for target, pin in WHOLE_BLOCK.items():
            if target in group["targets"]:
                roots += sorted({pins[pin] for instance, pins in netlist.pins.items()
                                 if pin in pins and not instance.startswith("spare_")})
        cone = Cone(netlist, functions, roots)
        found = {target: [] for target in group["targets"]}
        runs = [cone.simulate(group["variables"], seed) for seed in range(REPEATS)]
        named = [{name: run[cone.source_net(name)] for name in group["variables"]} for run in runs]
        for target, (description, function) in group["targets"].items():
            expected = np.concatenate([function(values) for values in named])
            for net in cone.order:
                value = np.concatenate([run[net] for run in runs])
                if np.array_equal(value, expected):
                    found[target].append(net)
            print(f"eco nets: {target} ({description}): {len(found[target])} nets over "
                  f"{len(expected)} patterns, {len(group['variables'])} inputs through every value")
            if not found[target]:
                raise SystemExit(f"eco nets: no net carries {target}")
            entries = " ".join("{%s %d}" % (net, len(netlist.loads.get(net, []))) for net in found[target])
            lines.append(f"dict set eco_nets {target} {{{entries}}}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
