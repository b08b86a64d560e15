#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="Write the design.json of a patched copy of the sources, with every "
                                             "path and the bench's case folder pointing into the copy.")
parser.add_argument("design", help="the project's design.json")
parser.add_argument("copy", help="folder of the copy, relative to the project's root")
parser.add_argument("--replace-run", nargs=2, metavar=("OLD", "NEW"), action="append", default=[],
                    help="plusargs entry OLD (such as +test=rows_2160) becomes NEW")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    result = os.path.join(args.copy, path)
    if not os.path.exists(result):
        sys.exit("eco_design: %s is not in the copy" % result)
    return result


# PATHS
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]

# RUNS
# The bench runs from the project's root, so each run is told where the copy's cases lie.
runs = list(bench["plusargs"])
for old, new in args.replace_run:
    if runs.count(old) != 1:
        sys.exit("eco_design: run %s appears %d times in %s" % (old, runs.count(old), args.design))
    runs[runs.index(old)] = new
cases = moved("tests/cases")
bench["plusargs"] = ["%s +cases=%s" % (run, cases) for run in runs]

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
