#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from netlist import Netlist, output_pin  # noqa: E402

SCAN_FLOP = r"sg13g2_sdfrbpq_\d+"
# cells that pass a scan link on, and whether they invert it
PASS_CELLS = {r"sg13g2_buf_\d+": False, r"sg13g2_inv_\d+": True, r"sg13g2_dlygate4sd\d_\d+": False}


def pass_cell(cell):
    for pattern, inverts in PASS_CELLS.items():
        if re.fullmatch(pattern, cell):
            return inverts
    return None


def source(netlist, net):
    inverted = False
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return net, None, inverted
        instance, _ = driver
        inverts = pass_cell(netlist.cells[instance])
        if inverts is None:
            return net, instance, inverted
        inverted ^= inverts
        net = netlist.pins[instance]["A"]


def clock_port(netlist, net):
    for _ in range(32):
        driver = netlist.drivers.get(net)
        if driver is None:
            return net
        instance, _ = driver
        pins = netlist.pins[instance]
        net = pins.get("CLK", pins.get("A"))
        if net is None:
            return None
    return None


def used_spares(netlist, prefix):
    """Spares that an ECO took: any input off its group's ties, or for a flip-flop its clock."""
    used = set()
    for name, cell in netlist.cells.items():
        match = re.match(rf"{re.escape(prefix)}(\d+)_([a-z0-9]+)_", name)
        if not match:
            continue
        group = f"{prefix}{match.group(1)}_"
        pins = netlist.pins[name]
        inputs = ["CLK"] if match.group(2) == "flop" else [pin for pin in pins if not output_pin(cell, pin)]
        for pin in inputs:
            driver = netlist.drivers.get(pins.get(pin))
            if driver is None or not driver[0].startswith(group) or not netlist.cells[driver[0]].startswith("sg13g2_tie"):
                used.add(name)
    return used


def trace(netlist, chains):
    result = []
    for chain in range(chains):
        net, instance, inverted = source(netlist, f"scan_out[{chain}]")
        flops = []
        clocks = set()
        while instance is not None:
            if not re.fullmatch(SCAN_FLOP, netlist.cells[instance]):
                raise SystemExit(f"chain {chain}: {instance} ({netlist.cells[instance]}) breaks the chain")
            if instance in flops:
                raise SystemExit(f"chain {chain}: loop at {instance}")
            flops.append(instance)
            clocks.add(clock_port(netlist, netlist.pins[instance]["CLK"]))
            net, instance, flip = source(netlist, netlist.pins[instance]["SCD"])
            inverted ^= flip
        if net != f"scan_in[{chain}]":
            raise SystemExit(f"chain {chain}: starts at net {net}, not at scan_in[{chain}]")
        flops.reverse()
        result.append({"chain": chain, "flops": flops, "clocks": sorted(str(clock) for clock in clocks),
                       "inverted": inverted})
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--include", help="write the chain lengths and macro paths for the testbench")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    arguments = parser.parse_args()

    # a used spare flip-flop is a design flop and must be on a chain, an unused one on none
    netlist = Netlist(arguments.netlist)
    chains = trace(netlist, arguments.chains)
    prefix = arguments.spare_prefix
    spare_cells = [name for name in netlist.cells if re.match(rf"{re.escape(prefix)}\d+_", name)]
    used = used_spares(netlist, prefix)
    spares = {name for name in netlist.instances_of(SCAN_FLOP) if name.startswith(prefix) and name not in used}
    flops = [name for name in netlist.instances_of(SCAN_FLOP) if name not in spares]
    chained = {name for chain in chains for name in chain["flops"]}
    on_chain = {chain["chain"]: [name for name in chain["flops"] if name in spares] for chain in chains}
    spares_stitched = sum(len(names) for names in on_chain.values())
    used_flops = sorted(name for name in flops if name in used)
    for chain in chains:
        print(f"chain {chain['chain']}: {len(chain['flops'])} flops, clock {' '.join(chain['clocks'])}"
              f"{', inverting' if chain['inverted'] else ''}")
    print(f"chains hold {len(chained) - spares_stitched} of {len(flops)} scan flops")
    print(f"spare cells: {len(used)} used, {len(spare_cells) - len(used)} unused")
    print(f"spare flops: {len(used_flops)} used, {len(spares)} unused, {spares_stitched} of the unused on a chain")
    delays = [name for name in spare_cells if re.fullmatch(r"sg13g2_dlygate4sd\d_\d+", netlist.cells[name])]
    print(f"spare delay cells: {sum(name in used for name in delays)} used, {sum(name not in used for name in delays)} unused")
    macros = sorted(netlist.instances_of(r"RM_IHPSG13_\w+"))

    if arguments.include:
        lines = [f"localparam int CHAINS = {len(chains)};",
                 "localparam int CHAIN_LENGTH [CHAINS] = '{"
                 + ", ".join(str(len(chain["flops"])) for chain in chains) + "};",
                 "localparam bit CHAIN_INVERTED [CHAINS] = '{"
                 + ", ".join(str(int(chain["inverted"])) for chain in chains) + "};",
                 "localparam bit CHAIN_ON_CFG [CHAINS] = '{"
                 + ", ".join(str(int(chain["clocks"] == ["cfg_clk"])) for chain in chains) + "};",
                 f"localparam int MACROS = {len(macros)};",
                 "`define MACRO_CLOCKS {" + ", ".join(
                     f"dut.\\{name} .A_CLK, dut.\\{name} .A_BIST_CLK" for name in macros) + "}",
                 "`define MACRO_ENABLES {" + ", ".join(
                     f"dut.\\{name} .A_MEN, dut.\\{name} .A_BIST_MEN" for name in macros) + "}"]
        pathlib.Path(arguments.include).write_text("\n".join(lines) + "\n")

    problems = []
    for chain, names in on_chain.items():
        if names:
            problems.append(f"chain {chain} holds spare flops {', '.join(names)}")
    for name in used_flops:
        if name not in chained:
            problems.append(f"used spare flop {name} is on no chain")
    unchained = [name for name in flops if name not in chained and name not in used]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain")
    for chain in chains:
        if len(chain["clocks"]) != 1:
            problems.append(f"chain {chain['chain']} mixes clocks {chain['clocks']}")
    for problem in problems:
        print(problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
