#!/usr/bin/env python3
"""Prove a placed netlist equal to the RTL with eqcheck in two steps, through the synthesized netlist."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REFS = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
LIBRARIES = [
    REFS / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    REFS / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    REFS / "sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
]


def without_port(text, port):
    text = re.sub(rf"^\s*{port},\s*$\n", "", text, flags=re.M)
    text = re.sub(rf",(\s*){port}(\s*\))", r"\1\2", text)
    text = re.sub(rf"^(\s*)output(\s+\[[^]]+\])?\s+{port}\s*;", r"\1wire\2 " + port + ";", text, flags=re.M)
    return text


COMMON = f"""verilog_design1_top: '{{top}}'
verilog_design2_top: '{{top}}'
liberty_files: [{", ".join(repr(str(library)) for library in LIBRARIES)}]
clock: ['sym_clk', 'cfg_clk']
control_rule: off
constants: {{{{scan_en: 0}}}}
threads: {{threads}}
budget_wall_s: {{wall}}
report_json: {{name}}.json
log_file: {{name}}.log
"""

# the rtl against the synthesized netlist, guided by the synthesis hints, which also name the inferred clock gates
SYNTHESIS_JOB = """input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
mode: replace
clock_gates: as_enables
golden_x: free
coarse_cells: true
hints: ['in/hints']
"""

# the synthesized netlist against the placed one, where every register keeps its name
LAYOUT_JOB = """input_paths:
  - ['in/synth.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
registers: paired
"""

VERDICTS = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused",
            5: "could not run"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    sources = [str(Path(source).resolve()) for source in arguments.sources]
    libraries = [argument for library in LIBRARIES for argument in ("--lib", str(library))]
    subprocess.run(["gatesyn", "ref", "--top", arguments.top, *libraries, "--remove-port", "scan_out",
                    "--findings", str(inputs / "findings.txt"), "-o", str(inputs / "ref.v"), *sources],
                   check=True, stdout=open(work / "ref.log", "w"), stderr=subprocess.STDOUT)
    (inputs / "synth.v").write_text(without_port(Path(arguments.synth).read_text(), "scan_out"))
    (inputs / "placed.v").write_text(without_port(Path(arguments.netlist).read_text(), "scan_out"))
    shutil.copytree(Path(arguments.hints).resolve(), inputs / "hints")

    status = 0
    for name, job in (("synthesis", SYNTHESIS_JOB), ("layout", LAYOUT_JOB)):
        (work / f"{name}.yaml").write_text(job + COMMON.format(top=arguments.top, wall=arguments.wall, threads=arguments.threads, name=name))
        result = subprocess.run(["eqcheck", "--config", f"{name}.yaml"], cwd=work)
        print(f"equivalence of {name}: {VERDICTS.get(result.returncode, 'failed')} (exit {result.returncode}), "
              f"report in {work / name}.json")
        if result.returncode and not status:
            status = result.returncode
    sys.exit(status)


if __name__ == "__main__":
    main()
