#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from netlist import Netlist  # noqa: E402

SOF = "u_lane_0.sof_q[0]"
MODCOD = "u_lane_0.modcod_q[0][{bit}]"


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def flop_output(netlist, register):
    found = []
    for name in netlist.cells:
        # the two-lane macro holds the lanes one level down, in u_frx
        own = re.sub(r"^u_frx\.", "", name)
        if (own == register or own.startswith(register + "$")) and "Q" in netlist.pins[name]:
            found.append(name)
    if len(found) != 1:
        raise SystemExit(f"{register}: {len(found)} flops in the netlist")
    return reference(netlist.pins[found[0]]["Q"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--core", default="dut", help="path from the testbench to frx's own logic")
    parser.add_argument("out")
    arguments = parser.parse_args()

    if arguments.netlist:
        netlist = Netlist(arguments.netlist)
        sof = flop_output(netlist, SOF)
        modcod = [flop_output(netlist, MODCOD.format(bit=bit)) for bit in range(4, -1, -1)]
        lines = [f"`define LANE_SOF {sof}", "`define LANE_MODCOD {" + ", ".join(modcod) + "}"]
    else:
        lines = ["`define PROBE_FRONT_END", f"`define LANE_SOF {arguments.core}.{SOF}",
                 f"`define LANE_MODCOD {arguments.core}.u_lane_0.modcod_q[0]"]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)


if __name__ == "__main__":
    main()
