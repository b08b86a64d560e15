import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ("3_place", "4_cts", "5_route", "6_final")
LAYOUT_SCRIPT = os.path.join(ROOT, "tools/layout_script.sh")
PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
LIBRARY_DATES = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SEQ": "220123.lib",
                 "SIMPLE": "211120.lib.gz"}
SRAM_VIEWS = ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64")


def newest_stage(results, first="3_place"):
    """Name and path of the last stage database that is no older than every earlier one.

    While the flow reruns, a later stage of the previous run is still on disk and older than the stage
    just rewritten, so the search stops there. A folder that starts at a later stage (an ECO's variant holds
    only its final database) starts the search there."""
    found = None
    previous = 0.0
    for stage in STAGES[STAGES.index(first):]:
        path = os.path.join(ROOT, results, stage + ".odb")
        if found is None and not os.path.exists(path):
            continue
        if not os.path.exists(path) or os.path.getmtime(path) < previous:
            break
        found = (stage, path)
        previous = os.path.getmtime(path)
    if found is None:
        sys.exit("no %s.odb or later stage in %s" % (first, results))
    return found


def liberty_files(corner, views):
    """The kit's Liberty of one corner for every threshold voltage that the netlist uses, then the SRAM views of
    the folder views.

    The SRAM views exist at the typical corner only and serve every corner."""
    files = []
    for vt in ("LVT", "SLVT", "RVT"):
        for group, suffix in LIBRARY_DATES.items():
            files.append(os.path.join(PLATFORM_DIR, "lib/NLDM/asap7sc7p5t_%s_%s_%s_nldm_%s"
                                      % (group, vt, CORNERS[corner], suffix)))
    files += [os.path.join(ROOT, views, "%s.lib" % macro) for macro in SRAM_VIEWS]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        sys.exit("missing Liberty files: %s" % " ".join(missing))
    return files


def spef_file(results, stage, odb):
    """The extracted parasitics of the final database, where they are at least as new as it, else none."""
    spef = os.path.join(ROOT, results, "6_final.spef")
    if stage == "6_final" and os.path.exists(spef) and os.path.getmtime(spef) >= os.path.getmtime(odb):
        return spef
    return ""


def bench_period(design):
    """The first clock's period in ns of a design file, at which the testbench runs."""
    try:
        with open(os.path.join(ROOT, design)) as handle:
            period = float(json.load(handle)["clocks"][0]["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        sys.exit("no first clock period in %s (%s)" % (design, error))
    if period <= 0:
        sys.exit("%s gives the first clock a period of %g ns" % (design, period))
    return period


def bench_files(design):
    """The testbench files of a design file, so that a patched copy's own bench is simulated."""
    try:
        with open(os.path.join(ROOT, design)) as handle:
            files = [os.path.join(ROOT, path) for path in json.load(handle)["bench"]["files"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit("no testbench files in %s (%s)" % (design, error))
    missing = [path for path in files if not os.path.exists(path)]
    if not files or missing:
        sys.exit("%s names no testbench or missing files: %s" % (design, " ".join(missing)))
    return files


def logged_period(text):
    """The core_clk period in ns that a testbench run printed, else None."""
    periods = set(re.findall(r"^NOTE test \S+, core_clk period ([\d.]+) ns", text, re.M))
    return float(periods.pop()) if len(periods) == 1 else None


def run_layout_script(script, log, **variables):
    """Run a Tcl script in the layout tool with the given environment variables, and stop on failure."""
    environment = dict(os.environ, **{name: str(value) for name, value in variables.items()})
    status = subprocess.run([LAYOUT_SCRIPT, script, log], cwd=ROOT, env=environment).returncode
    if status != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        sys.exit("%s failed (exit %d), see %s:\n%s" % (os.path.relpath(script, ROOT), status, log, "\n".join(tail)))


def write_netlist(odb, verilog):
    """Write the database's netlist without taps, fillers and decaps."""
    os.makedirs(os.path.dirname(verilog), exist_ok=True)
    if os.path.exists(verilog):
        os.remove(verilog)
    run_layout_script(os.path.join(ROOT, "tools/write_netlist.tcl"), verilog + ".log", ODB_FILE=odb,
                      VERILOG_FILE=verilog)
    if not os.path.exists(verilog):
        sys.exit("no netlist written from %s" % odb)
    return verilog
