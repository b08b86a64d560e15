#!/usr/bin/env python3
import argparse
import os
import sys

from power_sim import ROOT, prepare, rtl_defines, rtl_files, simulate

parser = argparse.ArgumentParser(description="Netlist simulation with VDD_SW off: no unknown past the clamps, "
                                             "engines 0 and 1 coding, engines 2 and 3 after power-up.")
parser.add_argument("--netlist", help="synthesized or routed netlist")
parser.add_argument("--def", dest="def_file", help="DEF of a placed netlist; default: the .def beside it")
parser.add_argument("--design", help="run on the RTL of this file list instead of a netlist")
parser.add_argument("--case", default="tests/cases/power")
parser.add_argument("--work", required=True)
args = parser.parse_args()

if args.design:
    kind, sources = "rtl", rtl_files(args.design)
elif not args.netlist:
    sys.exit("power_off_sim: give --netlist or --design")
elif os.path.exists(os.path.join(ROOT, args.netlist)):
    kind, sources = "netlist", [args.netlist]
else:
    sys.exit("power_off_sim: no netlist %s" % args.netlist)
if not os.path.exists(os.path.join(ROOT, args.case, "meta.hex")):
    sys.exit("power_off_sim: no case in %s" % args.case)

layout = None
if kind == "netlist":
    layout = args.def_file or os.path.splitext(args.netlist)[0] + ".def"
    if not os.path.exists(os.path.join(ROOT, layout)):
        if args.def_file:
            sys.exit("power_off_sim: no DEF %s" % args.def_file)
        layout = None

work = os.path.join(args.work, kind)
design = prepare(kind, sources, work, layout, rtl_defines(args.design) if kind == "rtl" else ())
passed, line, details = simulate(design, "tests/power_off_tb.sv", "power_off_tb", work, kind,
                                 ["+case=" + args.case], "POWER OFF PASS")
print(line)
for detail in details:
    print("    " + detail)
if not passed:
    print("POWER OFF FAIL")
    sys.exit(1)
view = "RTL" if kind == "rtl" else " ".join([sources[0]] + ([layout] if layout else []))
print("POWER OFF PASS (%s, %s)" % (view, args.case))
