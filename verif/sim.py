import json
import os
import pathlib
import re
import shlex
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# each level's design file, symbol lanes, and the path from a testbench's dut to frx's own logic
LEVELS = {
    "frx": {"design": "design.json", "lanes": 1, "core": "dut"},
    "frx_x2": {"design": "design_x2.json", "lanes": 2, "core": "dut.u_frx"},
}


def level(name=None):
    name = name or os.environ.get("VERIF_LEVEL", "frx")
    if name not in LEVELS:
        raise SystemExit(f"level {name} is not one of {', '.join(LEVELS)}")
    settings = dict(LEVELS[name], name=name)
    settings["top"] = json.loads((ROOT / settings["design"]).read_text())["top"]
    return settings


def design_files(name=None):
    path = os.environ.get("VERIF_DESIGN") if name is None else None
    design = json.loads((ROOT / (path or level(name)["design"])).read_text())
    return [ROOT / file for file in design["files"]]


def level_header(work, name=None):
    """The testbenches' top module and symbol port width for one level."""
    settings = level(name)
    path = pathlib.Path(work) / "level.svh"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"`define DUT {settings['top']}\n"
                    f"`define CORE {settings['core']}\n"
                    f"`define SYM_BITS {20 * settings['lanes']}\n")
    return settings


def cell_models(work):
    # flops get 0.1 ns from clock to Q, so that a zero-delay clock tree can't race the data
    source = (KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
    modules = re.split(r"(?=^`timescale)", source, flags=re.M)
    delayed = []
    for module in modules:
        if "ihp_dff" in module:
            module = module.replace("buf (Q, int_fwire_IQ);", "buf #(0.1) (Q, int_fwire_IQ);")
        delayed.append(module)
    target = pathlib.Path(work) / "cells" / "sg13g2_stdcell.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(delayed))
    return [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", target]


def memory_models():
    folder = KIT / "sg13g2_sram" / "verilog"
    return [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [folder / f"{name}.v" for name in MACROS]


def write_list(path, files, includes=(), defines=("FUNCTIONAL",)):
    lines = [f"+define+{name}" for name in defines]
    lines += [f"+incdir+{folder}" for folder in includes]
    lines += [str(name) for name in files]
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return path


def simulate(variable, top, file_list, log):
    template = os.environ.get(variable)
    if not template:
        print(f"{variable} is not set: give the simulator command with {{top}} and {{files}}")
        return None
    command = shlex.split(template.format(top=top, files=file_list))
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    return status, pathlib.Path(log).read_text(errors="replace")


def verdict(name, passed, reason=""):
    print(f"{name} {'PASS' if passed else 'FAIL'}{': ' + reason if reason and not passed else ''}")
    return 0 if passed else 1


def relative(path):
    path = pathlib.Path(path)
    for base in (ROOT, ROOT.resolve(), (ROOT / "build").resolve()):
        try:
            named = path.relative_to(base)
        except ValueError:
            continue
        return pathlib.Path("build") / named if base == (ROOT / "build").resolve() else named
    return path



def environ_template(variable):
    template = os.environ.get(variable)
    if not template:
        print(f"{variable} is not set: give the simulator command with {{top}} and {{files}}")
    return template
