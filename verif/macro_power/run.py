#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))

import sim  # noqa: E402
from liberty import Cell, LibertyError, event_energy  # noqa: E402

# the pins that macro_monitor.sv counts
COUNTED = {"A_CLK", "A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DLY", "A_BM", "A_BIST_CLK", "A_BIST_EN",
           "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM"}
CLOCKS = ("A_CLK", "A_BIST_CLK")
WRITE = "A_MEN=1,A_WEN=1,A_REN=0"
READ = "A_MEN=1,A_WEN=0,A_REN=1"
BOTH = "A_MEN=1,A_WEN=1,A_REN=1"


class CountError(Exception):
    pass


def grade(config):
    settings = tomllib.loads((sim.ROOT / config).read_text())
    design = json.loads((sim.ROOT / settings["design"]).read_text())
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "sym_clk")
    return pathlib.Path(config).stem, period, design


def bench_module(bench):
    found = re.search(r"^\s*module\s+(\w+)", pathlib.Path(bench).read_text(), re.M)
    if not found:
        raise CountError(f"no module in {bench}")
    return found.group(1)


def simulate(name, period, design, top, arguments, work):
    scope = work / f"{name}_scope.sv"
    scope.write_text(f"bind {top} macro_scope u_macro_scope ();\n")
    files = sim.memory_models() + [sim.ROOT / file for file in design["files"]]
    bench = pathlib.Path(arguments.bench or sim.ROOT / design["bench"]["files"][0]).resolve()
    files += [bench, HERE / "macro_monitor.sv", HERE / "binds.sv", scope]
    file_list = sim.write_list(work / f"{name}.f", sim.cell_models(work) + files)
    template = sim.environ_template("VERIF_SIM_RTL")
    if template is None:
        raise CountError("no simulator")
    command = shlex.split(template.format(top=bench_module(bench), files=file_list))
    command += arguments.plusarg + [f"+period_ns={period}"]
    log = work / f"{name}.log"
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=sim.ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CountError(f"the workload run at {period} ns ended with exit {status}, see {sim.relative(log)}")
    return log


def read_counts(log):
    text = pathlib.Path(log).read_text(errors="replace")
    if not re.search(r"^BENCH PASS", text, re.M):
        raise CountError(f"{log}: the bench did not pass")
    scopes = re.findall(r"^macro_scope (\S+)\.u_macro_scope$", text, re.M)
    if len(scopes) != 1:
        raise CountError(f"{log}: the design's top was found {len(scopes)} times")
    prefix = scopes[0] + "."
    macros = collections.defaultdict(lambda: {"counts": collections.Counter()})
    for path, rest in re.findall(r"^macro_power (\S+)\.u_macro_monitor (.*)$", text, re.M):
        if not path.startswith(prefix):
            raise CountError(f"{log}: {path} lies outside the design's top {scopes[0]}")
        macro = macros[path[len(prefix):] + ".u_macro"]
        words = rest.split()
        if words[0] == "cell":
            macro["cell"] = words[1]
        elif words[0] == "cycles":
            macro["cycles"] = int(words[1])
            macro["time_ns"] = float(words[3])
        elif len(words) == 4 and words[0] in COUNTED and words[1] in ("rise", "fall"):
            macro["counts"][(words[0], words[1], words[2])] += int(words[3])
        else:
            raise CountError(f"{log}: cannot read '{rest}'")
    if not macros:
        raise CountError(f"{log}: no macro counts")
    for instance, macro in macros.items():
        if "cell" not in macro or "time_ns" not in macro:
            raise CountError(f"{log}: {instance} has no cell or no run time")
    return macros


def read_signoff(path):
    if not path.exists():
        raise CountError(f"no sign-off power list at {path}")
    macros = {}
    total = 0.0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CountError(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            total += float(fields[5])
            if fields[1].startswith("RM_IHPSG13_"):
                macros[fields[0]] = (fields[1], float(fields[5]))
    return macros, total


def state_of(label):
    state = {}
    for item in label.split(","):
        pin, value = item.split("=")
        state[pin] = {"0": False, "1": True}.get(value)
    return state


def order(item):
    pin = item[0][0]
    return CLOCKS.index(pin) if pin in CLOCKS else len(CLOCKS)


def macro_power(macro, cell, unknown):
    """Energy of one macro's counts in J, split into accesses and pins, and the share resting on unknown pins."""
    energies = {"accesses": 0.0, "pins": 0.0, "unknown": 0.0}
    for (pin, edge, label), count in sorted(macro["counts"].items(), key=order):
        bits = sorted(name for name in cell.pins if re.fullmatch(rf"{pin}(\[\d+\])?", name))
        if not bits:
            raise LibertyError(f"{cell.path}: no pin {pin} in {cell.name}")
        entries = cell.pins[bits[0]]
        if not entries:
            raise LibertyError(f"{cell.path}: {cell.name} pin {bits[0]} has no internal power table")
        if any(cell.pins[bit] != entries for bit in bits):
            raise LibertyError(f"{cell.path}: the bits of {pin} differ in internal power, which the count does not split")
        state = state_of(label)
        most, least = event_energy(entries, edge, state, f"{cell.name} {pin}")
        energies["accesses" if pin in CLOCKS else "pins"] += count * most
        if most != least:
            energies["unknown"] += count * (most - least)
            unknown.update(name for name, value in state.items() if value is None)
    return energies


def check_uncounted(cell):
    for name, entries in cell.pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if base in COUNTED:
            continue
        if any(value for entry in entries for value in entry[1:] if value):
            raise LibertyError(f"{cell.path}: {cell.name} pin {name} draws internal power that the count does not see")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def row(label, values):
    return [label] + [f"{values[key]:,}" for key in ("writes", "reads", "both", "other", "din", "addr")] + \
        [f"{values[key]:.3f}" for key in ("accesses", "pins")] + [f"{values['leakage']:.4f}"] + \
        [f"{values[key]:.3f}" for key in ("estimate", "signoff")]


def report(name, period, macros, signoff, block_total, arguments):
    missing = sorted(set(signoff) - set(macros))
    if missing:
        raise CountError(f"no count for {', '.join(missing)} in the workload run")
    extra = sorted(set(macros) - set(signoff))
    if extra:
        raise CountError(f"{', '.join(extra)} counted but not in sign-off's power list")

    cells = {}
    unknown = set()
    rows = []
    totals = collections.Counter()
    times = {macro["time_ns"] for macro in macros.values()}
    cycles = {macro["cycles"] for macro in macros.values()}
    if len(times) != 1 or len(cycles) != 1:
        raise CountError("the macros' monitors disagree on the run's length")
    time_ns = times.pop()
    for instance in sorted(macros):
        macro = macros[instance]
        master = macro["cell"]
        if signoff[instance][0] != master:
            raise CountError(f"{instance} is {master} in the count and {signoff[instance][0]} in sign-off's list")
        if master not in cells:
            path = arguments.liberty.get(master, sim.KIT / "sg13g2_sram" / "lib" / f"{master}_{arguments.corner}.lib")
            cells[master] = Cell(path, master)
            check_uncounted(cells[master])
        cell = cells[master]
        energies = macro_power(macro, cell, unknown)
        counts = macro["counts"]
        clock_rises = sum(count for (pin, edge, _), count in counts.items() if pin == "A_CLK" and edge == "rise")
        values = {
            "writes": counts[("A_CLK", "rise", WRITE)],
            "reads": counts[("A_CLK", "rise", READ)],
            "both": counts[("A_CLK", "rise", BOTH)],
            "din": sum(count for (pin, _, _), count in counts.items() if pin == "A_DIN"),
            "addr": sum(count for (pin, _, _), count in counts.items() if pin == "A_ADDR"),
            # pJ over ns is mW
            "accesses": energies["accesses"] * 1e12 / time_ns,
            "pins": energies["pins"] * 1e12 / time_ns,
            "leakage": cell.leakage_w * 1e3,
            "unknown": energies["unknown"] * 1e12 / time_ns,
            "signoff": signoff[instance][1] * 1e3,
        }
        values["other"] = clock_rises - values["writes"] - values["reads"] - values["both"]
        values["estimate"] = values["accesses"] + values["pins"] + values["leakage"]
        totals.update(values)
        rows.append(row(instance, values))
    rows.append(row("total", totals))

    block_signoff = block_total * 1e3
    block_estimate = block_signoff - totals["signoff"] + totals["estimate"]
    print(f"macro power {name}: {period} ns, {cycles.pop():,} cycles in {time_ns:,.1f} ns, "
          f"Liberty {arguments.corner}, estimate beside sign-off's power list")
    print(table(["macro", "writes", "reads", "read+write", "other edges", "A_DIN toggles", "A_ADDR toggles",
                 "accesses mW", "pins mW", "leakage mW", "estimate mW", "sign-off mW"], rows))
    for master, cell in sorted(cells.items()):
        print(f"liberty {master}: {cell.path}")
    print(f"macro power {name}: macros {totals['estimate']:.3f} mW (sign-off {totals['signoff']:.3f} mW); "
          f"block {block_estimate:.2f} mW with the accesses counted in full (sign-off {block_signoff:.2f} mW)")
    if unknown:
        print(f"macro power {name}: {totals['unknown']:.3f} mW of the estimate rests on {', '.join(sorted(unknown))}, "
              "unknown in the run and taken at their largest energy")
    print(f"FIGURE macro_power_mw_{name} {totals['estimate']:.3f}")
    print(f"FIGURE block_power_full_access_mw_{name} {block_estimate:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", action="append", required=True, help="sign-off configuration of a grade")
    parser.add_argument("--bench", help="the bench of the grade's design file by default")
    parser.add_argument("--top", help="the design's top module; design file's own by default")
    parser.add_argument("--plusarg", action="append", help="bench plusarg, +test=workload by default")
    parser.add_argument("--signoff", required=True, help="sign-off folder with GRADE/power/instances.tsv")
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--liberty", action="append", default=[], help="CELL=PATH instead of the kit's file")
    parser.add_argument("--counts", action="append", default=[], help="GRADE=LOG of an earlier run instead of a new one")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    arguments.plusarg = arguments.plusarg or ["+test=workload"]
    arguments.liberty = dict(item.split("=", 1) for item in arguments.liberty)
    reused = dict(item.split("=", 1) for item in arguments.counts)
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    passed = True
    for config in arguments.config:
        name, period, design = grade(config)
        try:
            log = reused.get(name) or simulate(name, period, design, arguments.top or design["top"], arguments, work)
            macros = read_counts(log)
            signoff, block_total = read_signoff(pathlib.Path(arguments.signoff) / name / "power" / "instances.tsv")
            report(name, period, macros, signoff, block_total, arguments)
        except (CountError, LibertyError) as error:
            print(f"macro power {name}: {error}")
            passed = False
    return sim.verdict("MACRO POWER", passed, "" if passed else "a count or a Liberty table could not be read")


if __name__ == "__main__":
    sys.exit(main())
