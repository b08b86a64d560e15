#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
LIBERTY_VTS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_USE = re.compile(r"^\s*\\?(\w+_ASAP7_75t_(?:L|SL|R))\s+\S", re.M)

# SEQUENTIAL CELLS
# Written by hand from the Liberty ff and statetable groups, which the script checks. A clock edge
# that involves X loads X wherever the new value differs from the held one, so a register behind a
# gate with an unknown enable stays unknown instead of taking its reset value. Every clock is taken
# to be low at time 0, as the testbenches drive it, because no event marks a net's first value.
FLOP = """module {name} ({ports});
{declarations}
  reg state;
  reg clock_last;
  wire next = {next_state};
  initial begin
    state = 1'bx;
    clock_last = 1'b0;
  end
  always @(CLK) begin
    if (clock_last === 1'b0 && CLK === 1'b1)
      state <= next;
    else if (clock_last !== 1'b1 && CLK !== 1'b0 && state !== next)
      state <= 1'bx;
    clock_last = CLK;
  end
  assign QN = state;
endmodule
"""

CLOCK_GATE = """module {name} ({ports});
{declarations}
  reg enable_latched;
  initial enable_latched = 1'bx;
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_latched = ENA | SE;
    else if (CLK !== 1'b1 && enable_latched !== (ENA | SE))
      enable_latched = 1'bx;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""

SEQUENTIAL = {
    r"DFFHQNx\d": ("!D", "~D"),
    r"SDFHx\d": ("(!D * !SE) + (!D * !SI) + (SE * !SI)", "SE ? ~SI : ~D"),
    r"ICGx\d": (None, None),
}


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, keyword):
    for match in re.finditer(r"\b%s\s*\(\s*\"?(\w+)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position]


def pins(body):
    found = []
    for name, pin_body in groups(body, "pin"):
        top_level = re.sub(r"\{[^{}]*\}", "", pin_body)
        while "{" in top_level[:-1]:
            top_level = re.sub(r"\{[^{}]*\}", "", top_level)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", top_level)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top_level)
        found.append((name, direction.group(1) if direction else None, function.group(1) if function else None))
    return found


def verilog_expression(function):
    text = function.strip()
    if re.search(r"[^A-Za-z0-9_ ()!*+^&|]", text):
        raise ValueError("unexpected operator in '%s'" % function)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    text = re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", text)
    return text


def model(name, body):
    cell_pins = [pin for pin in pins(body) if pin[1] in ("input", "output")]
    ports = ", ".join(pin[0] for pin in cell_pins)
    declarations = "\n".join("  %s %s;" % (pin[1], pin[0]) for pin in cell_pins)
    for pattern, (liberty_next, verilog_next) in SEQUENTIAL.items():
        if not re.match(pattern + "_", name):
            continue
        if liberty_next is None:
            if "latch_posedge" not in body or "CLK & IQ" not in body:
                raise ValueError("%s: clock gate is not the expected latch_posedge cell" % name)
            return CLOCK_GATE.format(name=name, ports=ports, declarations=declarations)
        found = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body)
        if not found or found.group(1) != liberty_next or "\"IQN\"" not in body:
            raise ValueError("%s: next state differs from the hand-written model" % name)
        return FLOP.format(name=name, ports=ports, declarations=declarations, next_state=verilog_next)
    if re.search(r"\b(ff|latch|statetable)\s*\(", body):
        raise ValueError("%s: sequential cell without a hand-written model" % name)
    lines = ["module %s (%s);" % (name, ports), declarations]
    for pin, direction, function in cell_pins:
        if direction == "output":
            if function is None:
                raise ValueError("%s: output %s has no function" % (name, pin))
            lines.append("  assign %s = %s;" % (pin, verilog_expression(function)))
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write Verilog simulation models of the ASAP7 cells "
                                                 "that the given netlists or RTL files instantiate.")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = set()
    for path in args.sources:
        with open(path) as handle:
            wanted.update(CELL_USE.findall(handle.read()))
    if not wanted:
        sys.exit("cell_models: no ASAP7 cell found in %s" % " ".join(args.sources))

    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    models = {}
    for suffix in sorted({name.rsplit("_", 1)[1] for name in wanted}):
        for group in LIBERTY_GROUPS:
            files = glob.glob("%s/asap7sc7p5t_%s_%s_SS_nldm_2*.lib*" % (library, group, LIBERTY_VTS[suffix]))
            if not files:
                sys.exit("cell_models: no Liberty file for %s %s in %s" % (group, LIBERTY_VTS[suffix], library))
            for name, body in groups(read_liberty(sorted(files)[-1]), "cell"):
                if name in wanted and name not in models:
                    models[name] = model(name, body)

    missing = sorted(wanted - set(models))
    if missing:
        sys.exit("cell_models: no Liberty cell for %s" % " ".join(missing))
    with open(args.out, "w") as handle:
        handle.write("// generated by scripts/cell_models.py from the kit's Liberty files\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(models):
            handle.write(models[name] + "\n")
    print("cell_models: %d cells written to %s" % (len(models), args.out))


if __name__ == "__main__":
    main()
