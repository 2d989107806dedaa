#!/usr/bin/env python3
"""Apply a deliberate mutant to a copy of the RTL, then prove it equal to the original unit with eqcheck,
or show that a unit testbench catches it."""
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

REFS = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
LIBRARIES = [
    REFS / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    REFS / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    REFS / "sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
]

# the mutant's netlist against the original rtl, and against the mutated rtl that it was synthesized from;
# paired registers make the claim strict, each register and output the same function of inputs and registers
JOB = """input_paths:
  - ['in/{golden}.v', 'in/{golden}.v.boxes']
  - ['in/netlist.v', 'in/{golden}.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libraries}]
{claim}
golden_x: free
coarse_cells: true
clock_gates: as_enables
hints: ['in/hints']
clock: [{clocks}]
{more}threads: {threads}
budget_wall_s: {wall}
report_json: {name}.json
log_file: {name}.log
"""

CLAIMS = {"paired": "registers: paired", "free": "mode: replace"}

VERDICTS = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused",
            5: "could not run"}


def mutate(patch, files, copy):
    """Copy the files to the same relative paths below copy and apply the patch there; return the changed files."""
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(name, copy / name)
    changed = re.findall(r"^\+\+\+ b/(\S+)", Path(patch).read_text(), flags=re.M)
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(Path(patch).resolve())],
                             capture_output=True, text=True)
    print(applied.stdout + applied.stderr, end="")
    if applied.returncode != 0 or not changed or any(name not in files for name in changed):
        print(f"mutant: {patch} does not apply to {' '.join(files)}")
        sys.exit(6)
    return changed


def run(command, log, **environment):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=dict(os.environ, **environment))
    if result.returncode != 0:
        print(f"mutant: {command[0]} {command[1]} failed (exit {result.returncode}), see {log}")
        sys.exit(5)


def prove(arguments):
    work = Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    changed = mutate(arguments.patch, arguments.sources, work / "mutant")
    if len(changed) != 1:
        print(f"mutant: {arguments.patch} changes {len(changed)} files, and a proof takes the unit of one")
        sys.exit(6)
    top = re.search(r"^module\s+(\w+)", (work / "mutant" / changed[0]).read_text(), flags=re.M).group(1)
    mutated = [str(work / "mutant" / name) for name in arguments.sources]
    print(f"mutant: {arguments.patch} changes {changed[0]}, unit {top}")

    # references of both rtl versions, and synthesis of the mutant as in the flow
    libraries = [argument for library in LIBRARIES for argument in ("--lib", str(library))]
    for name, sources in (("original", arguments.sources), ("mutated", mutated)):
        run(["gatesyn", "ref", "--top", top, *libraries, "--findings", str(inputs / f"{name}.findings"),
             "-o", str(inputs / f"{name}.v"), *sources], work / f"ref_{name}.log")
    synthesis = work / "synth"
    synthesis.mkdir()
    start = time.time()
    run(["gatesyn", "tools/synth.tcl", top, arguments.sdc, str(synthesis), *mutated], synthesis / "synth.log",
        SYNTH_THREADS=str(arguments.threads))
    print(f"mutant: synthesized {top} in {time.time() - start:.0f} s")
    shutil.copy(synthesis / f"{top}.v", inputs / "netlist.v")
    shutil.copytree(synthesis / "hints", inputs / "hints")

    # only the design's clocks that the unit has
    ports = set(re.findall(r"^\s*input\s+(?:\[[^]]+\]\s*)?(\w+)\s*;", (inputs / "original.v").read_text(), flags=re.M))
    clocks = [clock for clock in arguments.clock if clock in ports]
    more = "control_rule: off\n" if len(clocks) > 1 else ""

    status = 0
    for golden, claim in (("original", "the original RTL"), ("mutated", "the mutated RTL")):
        name = f"{golden}_rtl"
        (work / f"{name}.yaml").write_text(JOB.format(
            golden=golden, top=top, claim=CLAIMS[arguments.registers],
            libraries=", ".join(repr(str(library)) for library in LIBRARIES),
            clocks=", ".join(repr(clock) for clock in clocks), more=more, threads=arguments.threads,
            wall=arguments.wall, name=name))
        start = time.time()
        result = subprocess.run(["eqcheck", "--config", f"{name}.yaml"], cwd=work, capture_output=True, text=True)
        (work / f"{name}.out").write_text(result.stdout + result.stderr)
        verdict = [line.split("] ")[-1] for line in result.stdout.splitlines() if "Verdict:" in line]
        print(f"mutant: netlist of the mutated {top} against {claim}: "
              f"{VERDICTS.get(result.returncode, 'failed')} (exit {result.returncode}) in {time.time() - start:.0f} s, "
              f"report in {work / name}.json")
        for line in verdict:
            print(f"  {line}")
        if result.returncode and not status:
            status = result.returncode
    sys.exit(status)


def catch(arguments):
    work = Path(arguments.work).resolve()
    listing = Path(f"tb/unit/{arguments.bench}.f")
    if Path(f"tb/unit/{arguments.bench}_vectors.py").exists():
        print(f"mutant: unit bench {arguments.bench} reads vectors, which these copies do not make")
        sys.exit(5)
    files = [line.strip() for line in listing.read_text().splitlines()
             if line.strip() and not line.startswith(("+", "-", "$", "#", "/"))]
    top = re.search(r"^module\s+(\w+)", Path(f"tb/unit/{arguments.bench}_tb.sv").read_text(), flags=re.M).group(1)
    command = [*shlex.split(arguments.simulate), "-f", str(listing), "--top", top, "--seed", "1"]

    # the bench must pass on the original copy, and stop on its own check, not on a compile error, on the mutant
    status = {}
    for name in ("original", "mutant"):
        copy = work / name
        if name == "mutant":
            mutate(arguments.patch, [str(listing), *files], copy)
        else:
            shutil.rmtree(copy, ignore_errors=True)
            for file in [str(listing), *files]:
                (copy / file).parent.mkdir(parents=True, exist_ok=True)
                shutil.copy(file, copy / file)
        result = subprocess.run(command, cwd=copy, capture_output=True, text=True)
        log = result.stdout + result.stderr
        (copy / "sim.log").write_text(log)
        stopped = re.search(r"^(FATAL|ERROR):", log, flags=re.M) is not None
        status[name] = (result.returncode, stopped)
        print(f"mutant: unit bench {arguments.bench} on the {name} RTL: "
              f"{'passed' if result.returncode == 0 else 'FAILED'} (exit {result.returncode}), log in {copy / 'sim.log'}")
        print("".join(f"  {line}\n" for line in log.splitlines()[-4:]), end="")
    caught = status["original"][0] == 0 and status["mutant"][0] != 0 and status["mutant"][1]
    print(f"mutant: {arguments.patch} {'caught' if caught else 'NOT caught'} by unit bench {arguments.bench}")
    sys.exit(0 if caught else 1)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    proof = steps.add_parser("prove")
    proof.add_argument("--patch", required=True)
    proof.add_argument("--work", required=True)
    proof.add_argument("--sdc", required=True)
    proof.add_argument("--clock", action="append", default=[])
    proof.add_argument("--registers", choices=sorted(CLAIMS), default="paired")
    proof.add_argument("--threads", type=int, default=4)
    proof.add_argument("--wall", type=int, default=600)
    proof.add_argument("sources", nargs="+")
    testbench = steps.add_parser("catch")
    testbench.add_argument("--patch", required=True)
    testbench.add_argument("--work", required=True)
    testbench.add_argument("--bench", required=True)
    testbench.add_argument("--simulate", required=True)
    arguments = parser.parse_args()
    if arguments.step == "prove":
        prove(arguments)
    else:
        catch(arguments)


if __name__ == "__main__":
    main()
