#!/usr/bin/env python3
"""Prove a placed netlist equal to the RTL with eqcheck, scan outputs removed and scan_en held low."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--wall", type=int, default=1800)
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
    netlist = Path(arguments.netlist).read_text()
    (inputs / "net.v").write_text(without_port(netlist, "scan_out"))
    shutil.copytree(Path(arguments.stages).resolve(), inputs / "st")

    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{arguments.top}'
verilog_design2_top: '{arguments.top}'
liberty_files: [{", ".join(repr(str(library)) for library in LIBRARIES)}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['sym_clk', 'cfg_clk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/st']
threads: 8
budget_wall_s: {arguments.wall}
report_json: report.json
log_file: eqcheck.log
"""
    (work / "job.yaml").write_text(job)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused",
               5: "could not run"}.get(result.returncode, "failed")
    print(f"equivalence: {verdict} (exit {result.returncode}), report in {work / 'report.json'}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
