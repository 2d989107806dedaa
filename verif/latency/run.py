#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

import sim  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent


def step(command):
    result = subprocess.run([sys.executable] + [str(word) for word in command], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist; the RTL of design.json without it")
    parser.add_argument("--frames", default=str(HERE.parent.parent / "tests" / "cases" / "checks" / "frames.txt"))
    parser.add_argument("--limit", type=int, default=16)
    parser.add_argument("--level", help="frx or frx_x2; VERIF_LEVEL or frx by default")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    level = sim.level_header(work, arguments.level)

    # stimulus from the reference model
    if not step([HERE / "frames.py", arguments.frames, work, "--lanes", level["lanes"]]):
        return sim.verdict("LATENCY", False, "the reference model could not build the frames")
    with open(work / "sizes.svh", "a") as sizes:
        sizes.write(f"localparam int LIMIT = {arguments.limit};\n")
        sizes.write(f'localparam string STIMULUS_FILE = "{work / "sym.hex"}";\n')
        sizes.write(f'localparam string FRAMES_FILE = "{work / "frames.hex"}";\n')

    if arguments.netlist:
        if not pathlib.Path(arguments.netlist).exists():
            return sim.verdict("LATENCY", False, f"no netlist at {arguments.netlist}")
        netlist = work / "netlist.v"
        shutil.copyfile(arguments.netlist, netlist)
        print(f"netlist {arguments.netlist}")
        if not step([HERE / "probes.py", "--netlist", netlist, work / "probes.svh"]):
            return sim.verdict("LATENCY", False, "the lane probes are not in the netlist")
        design = sim.memory_models() + [netlist]
        variable = "VERIF_SIM_GATES"
    else:
        step([HERE / "probes.py", "--core", level["core"], work / "probes.svh"])
        design = sim.memory_models() + sim.design_files(arguments.level)
        variable = "VERIF_SIM_RTL"

    files = sim.cell_models(work) + design + [HERE / "latency_tb.sv"]
    file_list = sim.write_list(work / "files.f", files, includes=[work])
    result = sim.simulate(variable, "latency_tb", file_list, work / "sim.log")
    if result is None:
        return sim.verdict("LATENCY", False, "no simulator")
    status, log = result
    for line in log.splitlines():
        if line.startswith(("fe_sof", "lane stage", "frame ", "FIGURE")):
            print(line)
    passed = status == 0 and "LATENCY PASS" in log and "LATENCY FAIL" not in log
    reason = "" if passed else f"see {sim.relative(work / 'sim.log')} (simulator exit {status})"
    return sim.verdict("LATENCY", passed, reason)


if __name__ == "__main__":
    sys.exit(main())
