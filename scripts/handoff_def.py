import re
import sys

# Corner transforms of a shape about its pin's origin, by DEF orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(path, message):
    sys.exit("handoff_def: %s: %s" % (path, message))


def die_area(path):
    """Design name, database units and DIEAREA of a DEF."""
    design = units = area = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(path, "DIEAREA is not a rectangle: %s" % line.strip())
                area = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                        max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if design and units and area:
                return design, units, area
            if words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    fail(path, "no DESIGN, UNITS or DIEAREA ahead of the components")


def orient(box, origin, orientation, path):
    if orientation not in ORIENTATIONS:
        fail(path, "unknown orientation %s" % orientation)
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def pins(path):
    """The PINS section: each pin's use, direction and shapes, each shape as (layer, box) in the die."""
    text = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("PINS "):
                inside = True
                count = int(line.split()[1])
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if not inside:
        fail(path, "no PINS section")
    found = {}
    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            fail(path, "cannot parse pin '%s'" % statement.strip()[:80])
        name = words[1]
        pin = {"use": "SIGNAL", "direction": None, "shapes": []}
        pending = []
        position = 2
        while position < len(words):
            word = words[position]
            following = words[position + 1] if position + 1 < len(words) else None
            if word == "+" and following in ("NET", "DIRECTION", "USE"):
                pin[{"NET": "net", "DIRECTION": "direction", "USE": "use"}[following]] = words[position + 2]
                position += 3
            elif word == "+" and following in ("SPECIAL", "PORT"):
                if pending:
                    fail(path, "pin %s: shapes without a place" % name)
                position += 2
            elif word == "+" and following == "LAYER":
                numbers = words[position + 3:position + 11]
                if numbers[0] != "(" or numbers[3:5] != [")", "("] or numbers[7] != ")":
                    fail(path, "pin %s: cannot parse its layer shape" % name)
                pending.append((words[position + 2], tuple(int(value) for value in numbers[1:3] + numbers[5:7])))
                position += 11
            elif word == "+" and following in ("FIXED", "PLACED", "COVER"):
                origin = (int(words[position + 3]), int(words[position + 4]))
                orientation = words[position + 6]
                pin["shapes"].extend((layer, orient(box, origin, orientation, path)) for layer, box in pending)
                pending = []
                position += 7
            else:
                fail(path, "pin %s: cannot parse '%s'" % (name, " ".join(words[position:position + 4])))
        if pending or not pin["shapes"] or pin["direction"] is None:
            fail(path, "pin %s: no placed shape or no direction" % name)
        found[name] = pin
    if len(found) != count:
        fail(path, "PINS announces %d pins and holds %d" % (count, len(found)))
    return found
