import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UPF = "power/cabac_enc.upf"
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.sv")))


def run_step(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        sys.exit("%s failed" % " ".join(command[:2]))


def rtl_files(design):
    with open(os.path.join(ROOT, design)) as handle:
        files = json.load(handle)["files"]
    missing = [path for path in files if not os.path.exists(os.path.join(ROOT, path))]
    if not files or missing:
        sys.exit("%s: RTL files missing: %s" % (design, " ".join(missing)))
    return files


def rtl_defines(design):
    """The design file's defines as file-list lines (the 128-record derivative defines CABAC_SE_DEPTH)."""
    with open(os.path.join(ROOT, design)) as handle:
        defines = json.load(handle).get("defines") or {}
    return ["+define+%s=%s" % item for item in defines.items()]


def prepare(kind, sources, work, layout=None, defines=()):
    """Write the cell models and the power domain include of one design view into work; a placed netlist
    takes its switched cells from its DEF (layout). RTL is read with the design file's defines."""
    os.makedirs(os.path.join(ROOT, work), exist_ok=True)
    cells = os.path.join(work, "cells.v")
    run_step([sys.executable, "scripts/cell_models.py", *sources, "--out", cells])
    include = ["--out", os.path.join(work, "power_domain.svh"), "--upf", UPF]
    if kind == "rtl":
        run_step([sys.executable, "scripts/power_domain.py", "--rtl-module", "rtl/slice_engine.sv", *include])
        design = list(defines) + list(sources)
    else:
        run_step([sys.executable, "scripts/power_domain.py", "--netlist", sources[0], "--models", cells,
                  *MACRO_MODELS, *include, *(["--def", layout] if layout else [])])
        design = [sources[0]]
    return design + MACRO_MODELS + [cells]


def simulate(design, bench, top, work, name, plusargs, pass_line):
    """Run one testbench and return a line of result; a run passes only with exit 0, its pass line
    and no error line."""
    file_list = os.path.join(ROOT, work, name + ".f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(design + [bench]) + "\n")
    log = os.path.join(ROOT, work, name + ".log")
    status = subprocess.run(["tools/simulate.sh", file_list, top, log, work, "tests", *plusargs], cwd=ROOT).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = status == 0 and pass_line in lines and not errors
    verdict = "pass" if passed else "FAIL (exit %d, %d error lines)" % (status, len(errors))
    summary = [line for line in lines if line.startswith(top.replace("_tb", "") + ":")]
    return passed, "%-28s %s  %s" % (name, verdict, os.path.relpath(log, ROOT)), summary + errors[:5]
