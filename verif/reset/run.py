#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

import sim  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="a change to a copy of the RTL, to show the check failing")
    parser.add_argument("--netlist", help="a gate-level netlist in place of the RTL")
    parser.add_argument("--level", help="frx or frx_x2; VERIF_LEVEL or frx by default")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    sim.level_header(work, arguments.level)

    design = sim.design_files(arguments.level)
    variable = "VERIF_SIM_RTL"
    if arguments.netlist:
        if not pathlib.Path(arguments.netlist).exists():
            return sim.verdict("RESET", False, f"no netlist at {arguments.netlist}")
        design = [work / "netlist.v"]
        shutil.copyfile(arguments.netlist, design[0])
        print(f"netlist {arguments.netlist}")
        variable = "VERIF_SIM_GATES"
    elif arguments.patch:
        copy = work / "rtl"
        shutil.rmtree(copy, ignore_errors=True)
        copy.mkdir()
        for name in design:
            shutil.copy(name, copy / name.name)
        applied = subprocess.run(["patch", "-p2", "-d", str(copy), "-i", str(pathlib.Path(arguments.patch).resolve())],
                                 capture_output=True, text=True)
        print(applied.stdout, end="")
        if applied.returncode != 0:
            print(applied.stderr, end="")
            return sim.verdict("RESET", False, f"{arguments.patch} does not apply")
        design = [copy / name.name for name in design]

    files = sim.cell_models(work) + sim.memory_models() + design + [HERE / "reset_tb.sv"]
    defines = ("FUNCTIONAL", "NETLIST") if arguments.netlist else ("FUNCTIONAL",)
    file_list = sim.write_list(work / "files.f", files, includes=[work], defines=defines)
    result = sim.simulate(variable, "reset_tb", file_list, work / "sim.log")
    if result is None:
        return sim.verdict("RESET", False, "no simulator")
    status, log = result
    for line in log.splitlines():
        if not line.startswith("RESET "):
            print(line)
    passed = status == 0 and "RESET PASS" in log and "RESET FAIL" not in log
    reason = "" if passed else f"see {sim.relative(work / 'sim.log')} (simulator exit {status})"
    return sim.verdict("RESET", passed, reason)


if __name__ == "__main__":
    sys.exit(main())
