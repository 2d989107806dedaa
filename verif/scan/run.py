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
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", help="frx or frx_x2; VERIF_LEVEL or frx by default")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    sim.level_header(work, arguments.level)

    # a private copy, because the flow may rewrite the netlist during the run
    netlist = work / "netlist.v"
    if not pathlib.Path(arguments.netlist).exists():
        return sim.verdict("SCAN", False, f"no netlist at {arguments.netlist}")
    shutil.copyfile(arguments.netlist, netlist)
    print(f"netlist {arguments.netlist}")

    trace = subprocess.run([sys.executable, str(HERE / "chains.py"), str(netlist), "--include",
                            str(work / "chains.svh")], capture_output=True, text=True)
    print(trace.stdout, end="")
    if trace.returncode != 0:
        print(trace.stderr, end="")
        return sim.verdict("SCAN", False, "the chains could not be traced")

    files = sim.cell_models(work) + sim.memory_models() + [netlist, HERE / "scan_tb.sv"]
    file_list = sim.write_list(work / "files.f", files, includes=[work])
    result = sim.simulate("VERIF_SIM_GATES", "scan_tb", file_list, work / "sim.log")
    if result is None:
        return sim.verdict("SCAN", False, "no simulator")
    status, log = result
    for line in log.splitlines():
        if line.startswith(("chain ", "macro ", "no macro clock", "A_MEN")) or " changes of a macro" in line:
            print(line)
    passed = status == 0 and "SCAN PASS" in log and "SCAN FAIL" not in log
    reason = "" if passed else f"see {sim.relative(work / 'sim.log')} (simulator exit {status})"
    return sim.verdict("SCAN", passed, reason)


if __name__ == "__main__":
    sys.exit(main())
