#!/usr/bin/env python3
import argparse
import os
import sys

from power_sim import ROOT, prepare, rtl_defines, rtl_files, simulate

parser = argparse.ArgumentParser(description="Four-state check that no control output is unknown after reset, "
                                             "with VDD_SW on and off, on the RTL and the netlist.")
parser.add_argument("--design", required=True, help="file list of the RTL")
parser.add_argument("--netlist")
parser.add_argument("--work", required=True)
parser.add_argument("--rtl-only", action="store_true", help="leave the netlist out")
args = parser.parse_args()

views = [("rtl", rtl_files(args.design))]
if not args.rtl_only:
    if not args.netlist or not os.path.exists(os.path.join(ROOT, args.netlist)):
        sys.exit("reset_xcheck: no netlist %s (give --rtl-only to leave it out)" % args.netlist)
    views.append(("netlist", [args.netlist]))

results = []
for kind, sources in views:
    work = os.path.join(args.work, kind)
    design = prepare(kind, sources, work, defines=rtl_defines(args.design) if kind == "rtl" else ())
    for domain in ("on", "off"):
        results.append(simulate(design, "tests/reset_xcheck_tb.sv", "reset_xcheck_tb", work,
                                "%s_vdd_sw_%s" % (kind, domain), ["+domain=" + domain], "RESET XCHECK PASS"))

for passed, line, details in results:
    print(line)
    for detail in details:
        print("    " + detail)
if not all(passed for passed, _, _ in results):
    print("RESET XCHECK FAIL")
    sys.exit(1)
print("RESET XCHECK PASS (%s)" % ", ".join(kind for kind, _ in views))
