#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from netlist import Netlist  # noqa: E402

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

    netlist = Netlist(arguments.netlist)
    chains = trace(netlist, arguments.chains)
    spares = {name for name in netlist.instances_of(SCAN_FLOP) if name.startswith(arguments.spare_prefix)}
    flops = [name for name in netlist.instances_of(SCAN_FLOP) if name not in spares]
    stitched = sum(len(chain["flops"]) for chain in chains)
    on_chain = {chain["chain"]: [name for name in chain["flops"] if name in spares] for chain in chains}
    spares_stitched = sum(len(names) for names in on_chain.values())
    for chain in chains:
        print(f"chain {chain['chain']}: {len(chain['flops'])} flops, clock {' '.join(chain['clocks'])}"
              f"{', inverting' if chain['inverted'] else ''}")
    print(f"chains hold {stitched - spares_stitched} of {len(flops)} scan flops")
    print(f"spare flops: {len(spares)}, {spares_stitched} of them on a chain")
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
    if stitched - spares_stitched != len(flops):
        problems.append(f"{len(flops) - stitched + spares_stitched} scan flops are on no chain")
    for chain in chains:
        if len(chain["clocks"]) != 1:
            problems.append(f"chain {chain['chain']} mixes clocks {chain['clocks']}")
    for problem in problems:
        print(problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
