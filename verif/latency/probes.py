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
    found = [name for name in netlist.cells
             if (name == register or name.startswith(register + "$")) and "Q" in netlist.pins[name]]
    if len(found) != 1:
        raise SystemExit(f"{register}: {len(found)} flops in the netlist")
    return reference(netlist.pins[found[0]]["Q"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    if arguments.netlist:
        netlist = Netlist(arguments.netlist)
        sof = flop_output(netlist, SOF)
        modcod = [flop_output(netlist, MODCOD.format(bit=bit)) for bit in range(4, -1, -1)]
        lines = [f"`define LANE_SOF {sof}", "`define LANE_MODCOD {" + ", ".join(modcod) + "}"]
    else:
        lines = ["`define PROBE_FRONT_END", "`define LANE_SOF dut.u_lane_0.sof_q[0]",
                 "`define LANE_MODCOD dut.u_lane_0.modcod_q[0]"]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)


if __name__ == "__main__":
    main()
