#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal

TOKEN = re.compile(r'"[^"\n]*"|#.*|;|"|[^\s;"#]+')
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")

HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
HEADER_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "MUSTJOIN", "PROPERTY")

# Macro statements, each held to the base, in the order they are reported. FOREIGN is compared with the
# macro's own name taken out.
MACRO_STATEMENTS = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "FOREIGN", "EEQ", "PROPERTY")


class LefError(Exception):
    pass


def number(token, where):
    if not NUMBER.fullmatch(token):
        raise LefError(f"{where}: '{token}' is not a number")
    value = Decimal(token)
    return Decimal(0) if value == 0 else value.normalize()


def canonical(token):
    """A word as it is compared: numbers by value, everything else as written."""
    if NUMBER.fullmatch(token):
        return format(number(token, ""), "f")
    return token


# READING
class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise LefError(f"{path}: {error.strerror}")
        self.tokens = []
        for number_, line in enumerate(lines, 1):
            for match in TOKEN.finditer(line):
                word = match.group()
                if word.startswith("#"):
                    break
                if word == '"':
                    raise LefError(f"{path} line {number_}: string not closed on its line")
                self.tokens.append((word, number_))
        self.at = 0

    def where(self):
        line = self.tokens[min(self.at, len(self.tokens) - 1)][1] if self.tokens else 0
        return f"{self.path} line {line}"

    def line_of_last(self):
        return f"{self.path} line {self.tokens[self.at - 1][1]}"

    def next(self, expected="a statement"):
        if self.at >= len(self.tokens):
            raise LefError(f"{self.path}: file ends where {expected} was expected")
        word = self.tokens[self.at][0]
        self.at += 1
        return word

    def peek(self):
        return self.tokens[self.at][0] if self.at < len(self.tokens) else None

    def statement(self, keyword):
        words = []
        while True:
            word = self.next(f"the ';' of {keyword}")
            if word == ";":
                return words
            words.append(word)

    def close(self, name):
        closing = self.next(f"END {name}")
        if closing != name:
            self.at -= 1
            raise LefError(f"{self.where()}: END {closing} where END {name} was expected")

    def fail(self, message):
        self.at -= 1
        raise LefError(f"{self.where()}: {message}")


def read_lef(path):
    reader = Reader(path)
    lef = {"header": [], "macros": {}}
    ended = False
    while reader.peek() is not None:
        word = reader.next()
        if ended:
            reader.fail(f"'{word}' after END LIBRARY")
        if word == "MACRO":
            name = reader.next("the macro's name")
            if name in lef["macros"]:
                reader.fail(f"MACRO {name} defined twice")
            lef["macros"][name] = read_macro(reader, name)
        elif word == "END":
            if reader.next("END LIBRARY") != "LIBRARY":
                reader.fail("END outside a macro that does not end the library")
            ended = True
        elif word in HEADER_BLOCKS:
            lef["header"].append((word, tuple(read_block_statements(reader, word))))
        elif word in HEADER_STATEMENTS:
            lef["header"].append((word, tuple(map(canonical, reader.statement(word)))))
        else:
            reader.fail(f"unknown statement {word} outside a macro")
    if not ended:
        raise LefError(f"{path}: no END LIBRARY")
    return lef


def read_block_statements(reader, block):
    statements = []
    while reader.peek() != "END":
        keyword = reader.next(f"END {block}")
        statements.append((keyword,) + tuple(map(canonical, reader.statement(keyword))))
    reader.next()
    reader.close(block)
    return statements


def read_macro(reader, name):
    macro = {"statements": {}, "pins": {}, "obs": None}
    while True:
        word = reader.next(f"END {name}")
        if word == "END":
            reader.close(name)
            return macro
        if word == "PIN":
            pin_name = reader.next("the pin's name")
            if pin_name in macro["pins"]:
                reader.fail(f"PIN {pin_name} defined twice in {name}")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            if macro["obs"] is not None:
                reader.fail(f"a second OBS in {name}")
            macro["obs"] = read_geometry(reader, "OBS")
        elif word in MACRO_STATEMENTS:
            macro["statements"].setdefault(word, []).append(macro_statement(reader, word))
        else:
            reader.fail(f"unknown statement {word} in MACRO {name}")


def macro_statement(reader, keyword):
    where = f"{reader.line_of_last()}: {keyword}"
    words = reader.statement(keyword)
    if keyword == "SIZE":
        if len(words) != 3 or words[1] != "BY":
            raise LefError(f"{where} is not 'SIZE width BY height'")
        return (format(number(words[0], where), "f"), "BY", format(number(words[2], where), "f"))
    if keyword == "ORIGIN":
        if len(words) != 2:
            raise LefError(f"{where} is not 'ORIGIN x y'")
        return tuple(format(number(word, where), "f") for word in words)
    if keyword == "SYMMETRY":
        return tuple(sorted(words))
    if not words and keyword != "PROPERTY":
        raise LefError(f"{where} has no value")
    return tuple(map(canonical, words))


def read_pin(reader, name):
    pin = {"statements": {}, "ports": []}
    while True:
        word = reader.next(f"END {name}")
        if word == "END":
            reader.close(name)
            return pin
        if word == "PORT":
            pin["ports"].append(tuple(sorted(read_geometry(reader, "PORT"))))
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            pin["statements"].setdefault(word, []).append(tuple(map(canonical, reader.statement(word))))
        else:
            reader.fail(f"unknown statement {word} in PIN {name}")


def read_geometry(reader, block):
    """Shapes of a PORT or OBS up to its END, each as (kind, layer, layer options, mask, width, numbers)."""
    shapes = []
    layer, options, width = None, (), ""
    while True:
        keyword = reader.next(f"END of {block}")
        if keyword == "END":
            return shapes
        where = f"{reader.line_of_last()}: {keyword}"
        words = reader.statement(keyword)
        if keyword == "LAYER":
            if not words:
                raise LefError(f"{where} names no layer")
            layer, options, width = words[0], tuple(map(canonical, words[1:])), ""
            continue
        if keyword == "WIDTH" and len(words) == 1:
            width = format(number(words[0], where), "f")
            continue
        if keyword == "CLASS" and block == "PORT" and len(words) == 1:
            shapes.append(("CLASS", "", (), "", "", (words[0],)))
            continue
        if keyword not in ("RECT", "POLYGON", "PATH", "VIA"):
            raise LefError(f"{where}: unknown statement in {block}")
        mask = ""
        if words[:1] == ["MASK"]:
            if len(words) < 2:
                raise LefError(f"{where}: MASK without a number")
            mask, words = words[1], words[2:]
        if "ITERATE" in words:
            raise LefError(f"{where}: ITERATE is not read")
        if keyword == "VIA":
            if len(words) != 3:
                raise LefError(f"{where} is not 'VIA x y name'")
            point = tuple(number(word, where) for word in words[:2])
            shapes.append(("VIA", words[2], (), mask, "", point))
            continue
        if layer is None:
            raise LefError(f"{where} before any LAYER")
        values = tuple(number(word, where) for word in words)
        if keyword == "RECT":
            if len(values) != 4:
                raise LefError(f"{where} has {len(values)} numbers, expected 4")
            x1, y1, x2, y2 = values
            values = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        elif len(values) % 2 or len(values) < (6 if keyword == "POLYGON" else 2):
            raise LefError(f"{where} has {len(values)} numbers")
        shapes.append((keyword, layer, options, mask, width if keyword == "PATH" else "", values))


# REPORTING
def text(shape):
    kind, layer, options, mask, width, values = shape
    words = [layer, *options, kind, *(["MASK", mask] if mask else []), *(["WIDTH", width] if width else [])]
    return " ".join([word for word in words if word] + [format(value, "f") if isinstance(value, Decimal) else value
                                                         for value in values])


def shape_difference(base, derived):
    only_base = Counter(base) - Counter(derived)
    only_derived = Counter(derived) - Counter(base)
    parts = []
    if only_base:
        parts.append(f"{sum(only_base.values())} only in the base (first {text(min(only_base))})")
    if only_derived:
        parts.append(f"{sum(only_derived.values())} only in the derived LEF (first {text(min(only_derived))})")
    return ", ".join(parts) or "the same shapes grouped into other ports"


def statement_text(keyword, values):
    return " ".join(f"{keyword} {' '.join(value)}".strip() for value in values) if values else f"no {keyword}"


def summary(label, path, name, macro):
    pins = macro["pins"]
    ports = sum(len(pin["ports"]) for pin in pins.values())
    shapes = sum(len(port) for pin in pins.values() for port in pin["ports"])
    obs = "no OBS" if macro["obs"] is None else f"OBS {len(macro['obs'])} shapes"
    size = statement_text("SIZE", macro["statements"].get("SIZE"))
    print(f"LEF SAME: {label} {path}: MACRO {name}, {size}, {len(pins)} pins in {ports} ports with {shapes} shapes, "
          f"{obs}")


def compare(base_path, derived_path, expected):
    faults = []
    base, derived = read_lef(base_path), read_lef(derived_path)

    if len(base["macros"]) != 1:
        faults.append(f"the base has {len(base['macros'])} macros ({' '.join(base['macros']) or 'none'}), "
                      "expected one")
    if len(derived["macros"]) != 1:
        faults.append(f"the derived LEF has {len(derived['macros'])} macros "
                      f"({' '.join(derived['macros']) or 'none'}), expected one")
    for label, path, lef in (("base", base_path, base), ("derived", derived_path, derived)):
        for name, macro in lef["macros"].items():
            summary(label, path, name, macro)
    if faults:
        return faults, None
    (base_name, base_macro), = base["macros"].items()
    (derived_name, derived_macro), = derived["macros"].items()
    if derived_name != expected:
        faults.append(f"the derived LEF's MACRO is {derived_name}, expected {expected}")

    # HEADER AND MACRO
    if base["header"] != derived["header"]:
        faults.append(f"header statements differ: {base['header']} in the base, {derived['header']} in the "
                      "derived LEF")
    for keyword in ("CLASS", "SIZE"):
        if keyword not in base_macro["statements"]:
            faults.append(f"the base macro {base_name} has no {keyword}")
    for name, macro in ((base_name, base_macro), (derived_name, derived_macro)):
        for foreign in macro["statements"].get("FOREIGN", []):
            if foreign[0] != name:
                faults.append(f"MACRO {name} has FOREIGN {foreign[0]}")
    for keyword in MACRO_STATEMENTS:
        values = [macro["statements"].get(keyword, []) for macro in (base_macro, derived_macro)]
        if keyword == "FOREIGN":
            values = [[foreign[1:] for foreign in value] for value in values]
        if sorted(values[0]) != sorted(values[1]):
            faults.append(f"{statement_text(keyword, values[1])} in {derived_name}, "
                          f"{statement_text(keyword, values[0])} in {base_name}")

    # PINS
    base_pins, derived_pins = base_macro["pins"], derived_macro["pins"]
    if not base_pins:
        faults.append(f"the base macro {base_name} has no pin")
    for name in sorted(set(base_pins) - set(derived_pins)):
        faults.append(f"pin {name} is missing from {derived_name}")
    for name in sorted(set(derived_pins) - set(base_pins)):
        faults.append(f"pin {name} of {derived_name} is not in {base_name}")
    common = sorted(set(base_pins) & set(derived_pins))
    shapes = 0
    for name in common:
        base_pin, derived_pin = base_pins[name], derived_pins[name]
        keywords = sorted(set(base_pin["statements"]) | set(derived_pin["statements"]))
        for keyword in keywords:
            values = [sorted(pin["statements"].get(keyword, [])) for pin in (base_pin, derived_pin)]
            if values[0] != values[1]:
                faults.append(f"pin {name}: {statement_text(keyword, values[1])} against "
                              f"{statement_text(keyword, values[0])} in the base")
        if not base_pin["ports"]:
            faults.append(f"pin {name} has no PORT in the base")
        if sorted(base_pin["ports"]) != sorted(derived_pin["ports"]):
            flat = [[shape for port in pin["ports"] for shape in port] for pin in (base_pin, derived_pin)]
            ports = [len(pin["ports"]) for pin in (base_pin, derived_pin)]
            grouping = f" ({ports[1]} ports against {ports[0]})" if ports[0] != ports[1] else ""
            faults.append(f"pin {name}: port shapes differ{grouping}, {shape_difference(*flat)}")
        shapes += sum(len(port) for port in base_pin["ports"])

    # OBSTRUCTIONS
    # Only these may differ, but each abstract must have some.
    obs = []
    for name, macro in ((base_name, base_macro), (derived_name, derived_macro)):
        if not macro["obs"]:
            faults.append(f"MACRO {name} has {'no OBS' if macro['obs'] is None else 'an empty OBS'}")
        obs.append(len(macro["obs"] or []))
    print(f"LEF SAME: {len(common)} pins compared with {shapes} port shapes in the base; "
          f"CLASS, ORIGIN, SIZE, SYMMETRY, SITE and FOREIGN compared; OBS {obs[0]} shapes in {base_name}, "
          f"{obs[1]} in {derived_name}")
    counts = f"{len(common)} pins and {shapes} port shapes as in {base_name}, OBS {obs[1]} shapes against {obs[0]}"
    return faults, counts


def main():
    parser = argparse.ArgumentParser(description="Hold a derivative's LEF abstract to the base's: one macro "
                                                 "of the given name, the same outline and every pin in the same "
                                                 "place. Only the obstructions may differ.")
    parser.add_argument("--base", required=True, help="LEF of the base block, whose one macro names it")
    parser.add_argument("--derived", required=True)
    parser.add_argument("--name", required=True, help="macro name of the derived LEF")
    args = parser.parse_args()

    try:
        faults, counts = compare(args.base, args.derived, args.name)
    except LefError as error:
        print(f"LEF SAME ERROR: {error}")
        print(f"HANDOFF LEF SAME FAIL {args.name}: a file could not be read")
        sys.exit(2)
    for fault in faults[:20]:
        print(f"LEF SAME FAULT: {fault}")
    if len(faults) > 20:
        print(f"LEF SAME FAULT: and {len(faults) - 20} more")
    if faults:
        print(f"HANDOFF LEF SAME FAIL {args.name} ({len(faults)} faults)")
        sys.exit(1)
    print(f"HANDOFF LEF SAME PASS {args.name}: {counts}")


if __name__ == "__main__":
    main()
