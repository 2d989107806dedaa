#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

import sim  # noqa: E402

FIGURE = "bench_throughput_msym_s"


def grade(config):
    """Symbol clock period and throughput minimum of one sign-off configuration."""
    path = sim.ROOT / config
    settings = tomllib.loads(path.read_text())
    design = json.loads((sim.ROOT / settings["design"]).read_text())
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "sym_clk")
    minimum = None
    for name in settings.get("include", []):
        for goal in tomllib.loads((sim.ROOT / name).read_text()).get("goal", []):
            if goal.get("figure") == FIGURE:
                minimum = goal["min"]
    if minimum is None:
        raise SystemExit(f"throughput: {config} sets no minimum for {FIGURE}")
    return path.stem, period, minimum


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", action="append", required=True, help="sign-off configuration of a grade")
    parser.add_argument("--bench", help="the level's own testbench by default")
    parser.add_argument("--period", type=float, help="run at this period instead of the grade's")
    parser.add_argument("--level", help="frx or frx_x2; VERIF_LEVEL or frx by default")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    bench = json.loads((sim.ROOT / sim.level(arguments.level)["design"]).read_text())["bench"]
    bench_file = pathlib.Path(arguments.bench or sim.ROOT / bench["files"][0])
    bench_top = re.search(r"^\s*module\s+(\w+)", bench_file.read_text(), re.M).group(1)
    files = sim.memory_models() + sim.design_files(arguments.level) + [bench_file]
    file_list = sim.write_list(work / "files.f", sim.cell_models(work) + files)
    template = sim.environ_template("VERIF_SIM_RTL")
    if template is None:
        return sim.verdict("THROUGHPUT", False, "no simulator")

    passed = True
    for config in arguments.config:
        name, period, minimum = grade(config)
        if arguments.period:
            period = arguments.period
        log = work / f"{name}.log"
        command = shlex.split(template.format(top=bench_top, files=file_list))
        command += ["+test=workload", f"+period_ns={period}"]
        with open(log, "w") as output:
            status = subprocess.run(command, cwd=sim.ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
        text = log.read_text(errors="replace")
        found = re.search(r"^FIGURE throughput_msym_s ([0-9.]+)", text, re.M)
        bench_passed = status == 0 and re.search(r"^BENCH PASS", text, re.M) is not None
        if not found or not bench_passed:
            print(f"throughput {name}: workload at {period} ns did not pass, see {sim.relative(log)}")
            passed = False
            continue
        value = float(found.group(1))
        verdict = "meets" if value >= minimum else "misses"
        print(f"throughput {name}: {value:.2f} Msym/s at {period} ns {verdict} the minimum of {minimum} Msym/s")
        print(f"FIGURE throughput_msym_s_{name} {value:.2f}")
        passed = passed and value >= minimum
    return sim.verdict("THROUGHPUT", passed, "" if passed else "a grade misses its throughput")


if __name__ == "__main__":
    sys.exit(main())
