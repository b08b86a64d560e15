#!/usr/bin/env python3
"""Turn an output port of a flat Verilog netlist into an internal wire."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("port")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
port = re.escape(arguments.port)

# PORT LIST
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit("no module header in %s" % arguments.netlist)
names = [name.strip() for name in header.group(1).split(",")]
if arguments.port not in names:
    sys.exit("port %s is not in the module header" % arguments.port)
kept = ",\n    ".join(name for name in names if name != arguments.port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# DECLARATION
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + port + r"\s*;", r"wire\1 " + arguments.port + ";", text, 1)
if count != 1:
    sys.exit("no output declaration of %s" % arguments.port)

open(arguments.output, "w").write(text)
