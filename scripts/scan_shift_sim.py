#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import subprocess
import sys

from layout_db import ROOT, newest_stage, write_netlist

CHAINS = 16

parser = argparse.ArgumentParser(description="Four-state scan shift simulation through every chain of the "
                                             "stitched netlist, against the flow's chain table.")
parser.add_argument("--results", required=True, help="flow results folder with the databases and chain files")
parser.add_argument("--netlist", help="simulate this netlist instead of one written from the newest database")
parser.add_argument("--chains", help="chain table (default: scan_chains.csv in the results folder)")
parser.add_argument("--work", required=True)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

work = os.path.join(ROOT, args.work)
os.makedirs(work, exist_ok=True)
chain_file = os.path.join(ROOT, args.chains or os.path.join(args.results, "scan_chains.csv"))
if not os.path.exists(chain_file):
    sys.exit("scan_shift: no chain table %s" % chain_file)

# NETLIST
# The chains are written while the flow passes global placement, so a database older than the table belongs to
# an earlier run.
if args.netlist:
    netlist = os.path.join(ROOT, args.netlist)
    source = args.netlist
else:
    stage, odb = newest_stage(args.results)
    if os.path.getmtime(chain_file) > os.path.getmtime(odb):
        sys.exit("scan_shift: %s is newer than %s, which is then from an earlier run" % (chain_file, odb))
    netlist = write_netlist(odb, os.path.join(work, stage + ".v"))
    source = os.path.relpath(odb, ROOT)

# CHAIN TABLE
table = os.path.join(work, "chains.txt")
flops = 0
with open(chain_file, newline="") as handle, open(table, "w") as out:
    rows = list(csv.DictReader(handle))
    for row in rows:
        index = int(row["chain"])
        if row["scan_in"] != "scan_in[%d]" % index or row["scan_out"] != "scan_out[%d]" % index:
            sys.exit("scan_shift: chain %d is not between scan_in[%d] and scan_out[%d]" % (index, index, index))
        out.write("%d %d %d\n" % (index, int(row["flops"]), int(row["inverting"])))
        flops += int(row["flops"])
if len(rows) != CHAINS:
    sys.exit("scan_shift: %d chains in %s, expected %d" % (len(rows), chain_file, CHAINS))

# SIMULATION
cells = os.path.join(work, "cells.v")
if subprocess.run([sys.executable, "scripts/cell_models.py", netlist, "--out", cells], cwd=ROOT).returncode:
    sys.exit("scan_shift: no cell models for %s" % netlist)
file_list = os.path.join(work, "scan_shift.f")
with open(file_list, "w") as handle:
    handle.write("\n".join([netlist, *sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.sv"))), cells,
                            os.path.join(ROOT, "tests/scan_shift_tb.sv")]) + "\n")
log = os.path.join(work, "scan_shift.log")
status = subprocess.run(["tools/simulate.sh", file_list, "scan_shift_tb", log, "+chains=" + table,
                         "+seed=%d" % args.seed], cwd=ROOT).returncode

with open(log) as handle:
    lines = handle.read().splitlines()
chain_lines = [line for line in lines if re.match(r"scan_shift: chain \d+,", line)]
for line in lines:
    if line.startswith("scan_shift:") or line.startswith("ERROR") or "Error" in line:
        print(line)
passed = status == 0 and len(chain_lines) == CHAINS and "SCAN SHIFT PASS" in lines
print("SCAN SHIFT %s (%s, %d chains, %d flops, log %s)" % ("PASS" if passed else "FAIL", source, len(rows), flops,
                                                        os.path.relpath(log, ROOT)))
sys.exit(0 if passed else 1)
