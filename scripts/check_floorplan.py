#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : holds the placed block to its floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_cells  # noqa: E402

CHECKS = ("die", "utilization", "macros", "keepouts", "pins", "chains", "layers", "outline")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF)")
ROW_HEIGHT = 0.27


class CheckError(Exception):
    pass


# ============================================================================
# Settings
# ============================================================================

def tcl_words(text):
    """Splits Tcl source into commands of words, braces kept as one word."""
    commands, words, word = [], [], ""
    depth, index = 0, 0
    while index < len(text):
        char = text[index]
        if depth == 0 and char == "#" and not words and not word:
            index = text.find("\n", index)
            index = len(text) if index < 0 else index
            continue
        if depth == 0 and char == ";" and text.startswith(";#", index):
            index = text.find("\n", index)
            index = len(text) if index < 0 else index
            continue
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise CheckError("settings: unbalanced braces")
            if depth > 0:
                word += char
        elif depth == 0 and char in " \t":
            if word:
                words.append(word)
                word = ""
        elif depth == 0 and char == "\n":
            if word:
                words.append(word)
                word = ""
            if words:
                commands.append(words)
                words = []
        elif depth == 0 and char == "\\" and text.startswith("\\\n", index):
            index += 1
        else:
            word += char
        index += 1
    if depth != 0:
        raise CheckError("settings: unbalanced braces")
    if word:
        words.append(word)
    if words:
        commands.append(words)
    return commands


def read_settings(path):
    settings = {}
    for words in tcl_words(Path(path).read_text()):
        if words[0] != "set":
            raise CheckError(f"settings: unexpected command '{' '.join(words)}'")
        if len(words) != 3:
            raise CheckError(f"settings: cannot read '{' '.join(words)}'")
        settings[words[1]] = words[2]
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"settings: {name} is not set")
    value = settings[name]
    if kind is float:
        return float(value)
    if kind is list:
        return value.split()
    return value


def macro_roles(settings):
    roles = []
    for line in tcl_words(setting(settings, "macro_roles")):
        if len(line) != 4:
            raise CheckError(f"settings: macro role line '{' '.join(line)}' has not 4 fields")
        role, master, pattern, count = line
        roles.append((role, master, pattern.replace("\\M", r"\b"), int(count)))
    if not roles:
        raise CheckError("settings: macro_roles is empty")
    return roles


# ============================================================================
# LEF and DEF
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.width = self.height = 0.0
        self.kind = ""
        self.pins = {}
        self.signal_x = []


def read_lefs(paths):
    masters = {}
    for path in paths:
        master, pin, in_port = None, None, False
        for raw in Path(path).read_text().splitlines():
            line = raw.strip()
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                master.pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                master.pins[pin]["use"] = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "RECT" and master.pins[pin]["use"] == "SIGNAL":
                xs = (float(words[1]), float(words[3]))
                master.signal_x.extend(xs)
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin, in_port = None, False
    return masters


class Tech:
    def __init__(self):
        self.widths = {}
        self.vias = {}


def read_tech(paths):
    """Default wire widths of the routing layers and the extent of each fixed via, in um."""
    tech = Tech()
    for path in paths:
        layer, via, kind = None, None, ""
        for raw in Path(path).read_text().splitlines():
            words = raw.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer, kind = words[1], ""
            elif words[0] == "TYPE" and layer:
                kind = words[1]
            elif words[0] == "WIDTH" and layer and kind == "ROUTING" and layer not in tech.widths:
                tech.widths[layer] = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via, layer = words[1], None
                tech.vias[via] = None
            elif via and words[0] == "RECT":
                box = [float(value) for value in words[1:5]]
                tech.vias[via] = union(tech.vias[via], (min(box[0], box[2]), min(box[1], box[3]),
                                                        max(box[0], box[2]), max(box[1], box[3])))
            elif words[0] == "END" and len(words) > 1 and (words[1] == via or words[1] == layer):
                via, layer = None, None
            elif words[0] == "MACRO":
                break
    tech.vias = {name: box for name, box in tech.vias.items() if box is not None}
    return tech


def union(a, b):
    if a is None:
        return b
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.wire_layers = set()
        self.vias = {}
        self.half_widths = {}
        self.outside = []


STATEMENT_END = re.compile(r";\s*$")


def statements(lines):
    """Joins DEF lines up to each semicolon."""
    buffer = []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("#") and not buffer:
            yield stripped
            continue
        buffer.append(stripped)
        if STATEMENT_END.search(stripped) or stripped.startswith("END ") or stripped == "END":
            yield " ".join(buffer)
            buffer = []
    if buffer:
        raise CheckError("def: file ends inside a statement")


def read_def(path, tech=None):
    """Reads a DEF. With a Tech, every drawn shape outside the die is also kept."""
    layout = Layout()
    section = None
    with open(path) as handle:
        for text in statements(handle):
            if text.startswith("#"):
                continue
            words = text.replace("(", " ( ").replace(")", " ) ").split()
            head = words[0]
            if section is None:
                if head == "UNITS":
                    layout.units = float(words[3])
                elif head == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    if len(numbers) != 4:
                        raise CheckError("def: only a rectangular die is read")
                    layout.die = [n / layout.units for n in numbers]
                elif head == "ROW":
                    x, y = float(words[3]) / layout.units, float(words[4]) / layout.units
                    count = int(words[7])
                    step = float(words[11]) / layout.units
                    layout.rows.append((x, y, x + count * step))
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                elif head in ("VIAS", "NONDEFAULTRULES", "FILLS") and tech is not None:
                    section = head
                    if head == "NONDEFAULTRULES":
                        layout.half_widths = {layer: width * layout.units / 2
                                              for layer, width in tech.widths.items()}
                elif head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS",
                              "GCELLGRID", "VIAS", "END", "PROPERTYDEFINITIONS", "NONDEFAULTRULES",
                              "BLOCKAGES", "REGIONS", "GROUPS", "FILLS"):
                    if head in ("VIAS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "BLOCKAGES",
                                "REGIONS", "GROUPS", "FILLS"):
                        section = "SKIP " + head
                else:
                    raise CheckError(f"def: unread statement '{text[:60]}'")
                continue
            if head == "END":
                section = None
                continue
            if section.startswith("SKIP"):
                continue
            if section == "COMPONENTS":
                read_component(layout, words)
            elif section == "PINS":
                read_pin(layout, words)
                if tech is not None:
                    pin_shapes(layout, words)
            elif section == "NETS":
                read_net(layout, words)
                if tech is not None:
                    wiring(layout, tech, words, special=False)
            elif section == "SPECIALNETS":
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                        layout.special_layers.add(words[index + 1])
                if tech is not None:
                    wiring(layout, tech, words, special=True)
            elif section == "VIAS":
                read_via(layout, words)
            elif section == "NONDEFAULTRULES":
                for index, word in enumerate(words[:-2]):
                    if word == "LAYER" and words[index + 2] == "WIDTH":
                        half = float(words[index + 3]) / 2
                        layout.half_widths[words[index + 1]] = max(
                            half, layout.half_widths.get(words[index + 1], 0.0))
            elif section == "FILLS":
                for index, word in enumerate(words):
                    if word == "LAYER":
                        layer = words[index + 1]
                    elif word == "RECT":
                        x0, y0, x1, y1 = (float(v) for v in points(words, index + 1, 2, flat=True))
                        outside(layout, "fill", "fill", layer, (x0, y0, x1, y1))
    if layout.die is None:
        raise CheckError("def: no DIEAREA")
    return layout


# ============================================================================
# Shapes outside the die
# ============================================================================

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, -1, 1, 0), "W": (0, 1, -1, 0),
              "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD")


def turned(box, orient):
    a, b, c, d = ORIENTATIONS.get(orient, ORIENTATIONS["N"])
    xs = [a * x + b * y for x in (box[0], box[2]) for y in (box[1], box[3])]
    ys = [c * x + d * y for x in (box[0], box[2]) for y in (box[1], box[3])]
    return (min(xs), min(ys), max(xs), max(ys))


def points(words, index, count, flat=False):
    """Numbers of the next count bracketed points from index."""
    values = []
    while len(values) < 2 * count:
        if words[index] == "(":
            values.extend(words[index + 1:index + 3])
            index += 3
            while words[index] != ")":
                index += 1
        index += 1
    return values if flat else [(float(values[i]), float(values[i + 1])) for i in range(0, len(values), 2)]


def outside(layout, kind, owner, layer, box):
    x0, y0, x1, y1 = (value * layout.units for value in layout.die)
    past = max(x0 - box[0], y0 - box[1], box[2] - x1, box[3] - y1)
    if past > 0.5:
        sides = [side for side, beyond in (("west", x0 - box[0]), ("south", y0 - box[1]),
                                           ("east", box[2] - x1), ("north", box[3] - y1))
                 if beyond > 0.5]
        layout.outside.append((kind, owner, layer, "/".join(sides), past / layout.units,
                               ((box[0] + box[2]) / 2 / layout.units, (box[1] + box[3]) / 2 / layout.units)))


def read_via(layout, words):
    """Extent of a via of the VIAS section, from its rectangles or its generating rule."""
    name, box, rule = words[1], None, {}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "RECT":
            corners = points(words, index + 2, 2)
            box = union(box, (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                              max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1])))
        elif word == "POLYGON":
            end = words.index("+", index) if "+" in words[index:] else len(words) - 1
            corners = [(float(words[i + 1]), float(words[i + 2])) for i in range(index, end)
                       if words[i] == "(" and words[i + 2] != "*"]
            box = union(box, (min(c[0] for c in corners), min(c[1] for c in corners),
                              max(c[0] for c in corners), max(c[1] for c in corners)))
        elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            rule[word] = [float(v) for v in words[index + 1:index + 3]]
        elif word in ("ENCLOSURE", "OFFSET"):
            rule[word] = [float(v) for v in words[index + 1:index + 5]]
        index += 1
    if "CUTSIZE" in rule:
        rows, columns = rule.get("ROWCOL", [1, 1])
        cut_w, cut_h = rule["CUTSIZE"]
        space_x, space_y = rule.get("CUTSPACING", [0, 0])
        width = columns * cut_w + (columns - 1) * space_x
        height = rows * cut_h + (rows - 1) * space_y
        origin_x, origin_y = rule.get("ORIGIN", [0, 0])
        enclosure = rule.get("ENCLOSURE", [0, 0, 0, 0])
        offset = rule.get("OFFSET", [0, 0, 0, 0])
        for enclose_x, enclose_y, shift_x, shift_y in ((0, 0, 0, 0),
                                                       (enclosure[0], enclosure[1], offset[0], offset[1]),
                                                       (enclosure[2], enclosure[3], offset[2], offset[3])):
            half_w, half_h = width / 2 + enclose_x, height / 2 + enclose_y
            centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
            box = union(box, (centre_x - half_w, centre_y - half_h, centre_x + half_w, centre_y + half_h))
    if box is not None:
        layout.vias[name] = box


def via_box(layout, tech, name, orient, x, y):
    box = layout.vias.get(name)
    if box is None:
        lef = tech.vias.get(name)
        if lef is None:
            raise CheckError(f"def: via {name} is neither in the DEF nor in the LEF")
        box = tuple(value * layout.units for value in lef)
    box = turned(box, orient)
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def pin_shapes(layout, words):
    """Each port's shapes are placed by the PLACED or FIXED that ends it."""
    name = unescape(words[1])
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            corners = points(words, index + 2, 2)
            shapes.append((layer, (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                                   max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))))
        elif word == "POLYGON":
            layer = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            corners = [(float(words[i + 1]), float(words[i + 2])) for i in range(index + 2, end)
                       if words[i] == "("]
            shapes.append((layer, (min(c[0] for c in corners), min(c[1] for c in corners),
                                   max(c[0] for c in corners), max(c[1] for c in corners))))
        elif word in ("PLACED", "FIXED", "COVER"):
            (x, y), = points(words, index + 1, 1)
            orient = words[words.index(")", index + 1) + 1]
            for layer, box in shapes:
                box = turned(box, orient)
                outside(layout, "pin", name, layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
            shapes = []
        index += 1


def wiring(layout, tech, words, special):
    """Boxes of every wire, patch and via of one NETS or SPECIALNETS statement."""
    owner = unescape(words[1])
    kind = "special wire" if special else "wire"
    index = 2
    count = len(words)
    while index < count:
        word = words[index]
        if word == "+" and index + 1 < count and words[index + 1] in ("RECT", "POLYGON") and special:
            layer = words[index + 2]
            if words[index + 1] == "RECT":
                corners = points(words, index + 3, 2)
            else:
                end = index + 3
                while end < count and words[end] not in ("+", ";"):
                    end += 1
                corners = [(float(words[i + 1]), float(words[i + 2])) for i in range(index + 3, end)
                           if words[i] == "("]
            outside(layout, kind, owner, layer, (min(c[0] for c in corners), min(c[1] for c in corners),
                                                 max(c[0] for c in corners), max(c[1] for c in corners)))
            index += 3
            continue
        if word not in ROUTE_KEYS:
            index += 1
            continue
        index += 1
        if word == "SHIELD":
            index += 1
        layer = words[index]
        index += 1
        if special:
            half = float(words[index]) / 2
            index += 1
        else:
            half = layout.half_widths.get(layer, tech.widths.get(layer, 0.0) * layout.units / 2)
        previous = None
        while index < count and words[index] not in ("NEW", ";") and not (
                words[index] == "+" and index + 1 < count and words[index + 1] not in ("SHAPE", "MASK", "STYLE")):
            token = words[index]
            if token == "+":
                index += 3
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif token == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else float(values[0])
                y = previous[1] if values[1] == "*" else float(values[1])
                extension = float(values[2]) if len(values) > 2 else (0.0 if special else half)
                if previous is not None:
                    along = (extension, previous[2])
                    if previous[0] == x:
                        low, high = sorted((previous[1], y))
                        box = (x - half, low - max(along), x + half, high + max(along))
                    else:
                        low, high = sorted((previous[0], x))
                        box = (low - max(along), y - half, high + max(along), y + half)
                    outside(layout, kind, owner, layer, box)
                previous = (x, y, extension)
                index = close + 1
            elif token == "RECT":
                offsets = [float(v) for v in words[index + 2:index + 6]]
                outside(layout, kind, owner, layer, (previous[0] + offsets[0], previous[1] + offsets[1],
                                                     previous[0] + offsets[2], previous[1] + offsets[3]))
                index += 7
            elif token == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                previous = (previous[0] if values[0] == "*" else float(values[0]),
                            previous[1] if values[1] == "*" else float(values[1]), 0.0)
                index = close + 1
            else:
                orient = "N"
                if index + 1 < count and words[index + 1] in ORIENTATIONS:
                    orient = words[index + 1]
                    index += 1
                outside(layout, "via", owner, token, via_box(layout, tech, token, orient,
                                                             previous[0], previous[1]))
                index += 1


def read_component(layout, words):
    name, master = unescape(words[1]), words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x = float(words[index + 2]) / layout.units
            y = float(words[index + 3]) / layout.units
            place = (word, x, y, words[index + 5])
    layout.components[name] = {"master": master, "place": place}


def read_pin(layout, words):
    pin = {"name": unescape(words[1]), "net": "", "direction": "", "use": "SIGNAL",
           "shapes": [], "place": None}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = unescape(words[index + 1])
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            numbers = [float(w) / layout.units for w in words[index + 2:index + 12]
                       if re.fullmatch(r"-?\d+", w)][:4]
            pin["shapes"].append((words[index + 1], numbers))
        elif word in ("PLACED", "FIXED"):
            pin["place"] = (float(words[index + 2]) / layout.units,
                            float(words[index + 3]) / layout.units, words[index + 5])
        index += 1
    layout.pins[pin["name"]] = pin


def read_net(layout, words):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    for position, word in enumerate(words):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
            layout.wire_layers.add(words[position + 1])
    layout.nets[name] = connections


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# Geometry
# ============================================================================

def box_of(layout, masters, name):
    component = layout.components[name]
    master = masters.get(component["master"])
    if master is None:
        raise CheckError(f"lef: no cell {component['master']}")
    if component["place"] is None:
        raise CheckError(f"def: {name} is not placed")
    _, x, y, orient = component["place"]
    width, height = master.width, master.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_edge(master, orient):
    """Edge that carries a macro's signal pins in this orientation: west or east."""
    if not master.signal_x:
        raise CheckError(f"lef: {master.name} has no signal pins")
    low, high = min(master.signal_x), max(master.signal_x)
    if high <= 0.1:
        west = True
    elif low >= master.width - 0.1:
        west = False
    else:
        raise CheckError(f"lef: the pins of {master.name} are not on one vertical edge")
    if orient in ("FN", "S"):
        west = not west
    elif orient not in ("N", "FS"):
        raise CheckError(f"orientation {orient} is not read")
    return "west" if west else "east"


DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270",
              "FE": "MX90", "FW": "MY90"}


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = defaultdict(list)
        self.notes = []

    def fail(self, check, message):
        self.failures[check].append(message)

    def note(self, message):
        self.notes.append(message)


def cell_area(layout, masters, physical):
    area = 0.0
    for name, component in layout.components.items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"lef: no cell {component['master']}")
        if master.kind.startswith("BLOCK"):
            continue
        if bool(PHYSICAL.match(master.name)) != physical:
            continue
        area += master.width * master.height
    return area


def macro_area(layout, masters):
    return sum(masters[c["master"]].width * masters[c["master"]].height
               for c in layout.components.values()
               if masters[c["master"]].kind.startswith("BLOCK"))


def check_die(report, layouts, settings):
    # The outline is reserved at chip level, so the die must match it exactly
    # rather than a utilization target
    width, height = (float(value) for value in setting(settings, "floorplan(die)", list))
    for label, layout in layouts:
        x0, y0, x1, y1 = layout.die
        report.note(f"{label}: die {x1 - x0:.3f} x {y1 - y0:.3f} um")
        if (abs(x0) > 5e-4 or abs(y0) > 5e-4 or abs(x1 - x0 - width) > 5e-4
                or abs(y1 - y0 - height) > 5e-4):
            report.fail("die", f"{label}: die ({x0:.3f} {y0:.3f}) to ({x1:.3f} {y1:.3f}) is not the "
                               f"reserved outline of {width:.3f} x {height:.3f} um at the origin")


def check_utilization(report, layout, masters, settings, floorplan):
    x0, y0, x1, y1 = layout.die
    core = (x1 - x0) * (y1 - y0)
    macros = macro_area(layout, masters)
    placed = (cell_area(layout, masters, False) + cell_area(layout, masters, True) + macros) / core
    limit = setting(settings, "place(max_utilization)", float)
    report.note(f"placed utilization {100 * placed:.2f} % (cells, taps and macros)")
    areas = {name: master.width * master.height for name, master in masters.items()}
    spares = spare_cells.tally(((name, c["master"]) for name, c in layout.components.items()), areas)
    report.note(f"{spare_cells.line(spares)}, counted in the placed utilization")
    if placed > limit:
        report.fail("utilization", f"placed utilization {100 * placed:.2f} % is over {100 * limit:.0f} %")
    if floorplan is not None:
        first = (cell_area(floorplan, masters, False) + macro_area(floorplan, masters)) / core
        report.note(f"first floorplan utilization {100 * first:.2f} % (synthesized cells and macros)")


def find_roles(layout, masters, settings):
    roles = {}
    claimed = set()
    blocks = [name for name, c in layout.components.items()
              if masters[c["master"]].kind.startswith("BLOCK")]
    for role, master, pattern, count in macro_roles(settings):
        found = []
        for name in blocks:
            if layout.components[name]["master"] != master:
                continue
            if not re.search(pattern, name, re.I):
                continue
            numbers = re.findall(r"\d+", name)
            found.append((int(numbers[-1]) if numbers else -1, name))
            claimed.add(name)
        if len(found) != count:
            raise CheckError(f"macro role {role}: {count} expected, {len(found)} found")
        found.sort()
        if [index for index, _ in found] != list(range(count)):
            raise CheckError(f"macro role {role}: indices are not 0 to {count - 1}")
        roles[role] = [name for _, name in found]
    unclaimed = set(blocks) - claimed
    if unclaimed:
        raise CheckError(f"macros without a role: {sorted(unclaimed)}")
    return roles


def check_macros(report, layout, masters, settings, roles):
    x0, y0, x1, y1 = layout.die
    width = x1 - x0
    channel = setting(settings, "floorplan(channel)", float)
    allowed = {setting(settings, "macro_pins_west"), setting(settings, "macro_pins_east")}
    boxes, edges = {}, {}
    for names in roles.values():
        for name in names:
            component = layout.components[name]
            kind, _, _, orient = component["place"]
            master = masters[component["master"]]
            boxes[name] = box_of(layout, masters, name)
            if kind not in ("FIXED", "COVER"):
                report.fail("macros", f"{name} is {kind}, not FIXED")
            if DEF_ORIENT.get(orient, orient) not in allowed:
                report.fail("macros", f"{name} is turned {DEF_ORIENT.get(orient, orient)}; "
                                      f"only {sorted(allowed)} keep its pins on their tracks")
                continue
            edges[name] = pin_edge(master, orient)

    for name, box in boxes.items():
        if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
            report.fail("macros", f"{name} lies outside the die")
        if not any(abs(a - b) < 1e-6 for a, b in ((box[0], x0), (box[1], y0), (box[2], x1), (box[3], y1))):
            report.fail("macros", f"{name} is not flush with a die edge")
        for other, other_box in boxes.items():
            if other > name and overlaps(box, other_box):
                report.fail("macros", f"{name} and {other} overlap")

    def pin_x(name):
        box = boxes[name]
        return box[0] if edges[name] == "west" else box[2]

    def faces_core(name):
        if name not in edges:
            return
        x = pin_x(name)
        if abs(x - x0) < 1e-6 or abs(x - x1) < 1e-6:
            report.fail("macros", f"{name} faces its pins to the die edge")

    def pair(west, east):
        if west not in edges or east not in edges:
            return
        a, b = boxes[west], boxes[east]
        if edges[west] != "east" or edges[east] != "west":
            report.fail("macros", f"{west} and {east} do not face their pins into one channel")
            return
        gap = b[0] - a[2]
        if abs(gap - channel) > 1e-3:
            report.fail("macros", f"channel of {west} and {east} is {gap:.3f} um, not {channel}")
        if abs(a[1] - b[1]) > 1e-6 or abs(a[3] - b[3]) > 1e-6:
            report.fail("macros", f"{west} and {east} are not side by side")
        mouth_low = (a[2], a[1] - channel, b[0], a[1])
        mouth_high = (a[2], a[3], b[0], a[3] + channel)
        open_ends = 0
        for mouth in (mouth_low, mouth_high):
            inside = mouth[1] >= y0 - 1e-6 and mouth[3] <= y1 + 1e-6
            if inside and not any(overlaps(mouth, other) for other in boxes.values()):
                open_ends += 1
        if open_ends == 0:
            report.fail("macros", f"channel of {west} and {east} does not open toward the core")

    grid_a, grid_b = roles["grid_a"], roles["grid_b"]
    for west, east in ((0, 1), (4, 5), (6, 7)):
        pair(grid_a[west], grid_a[east])
        pair(grid_b[east], grid_b[west])
    pair(roles["influence"][0], roles["influence"][1])
    pair(roles["influence"][2], roles["influence"][3])
    pair(roles["particle"][0], roles["particle"][1])
    for name in boxes:
        faces_core(name)

    for index, (a_name, b_name) in enumerate(zip(grid_a, grid_b)):
        a, b = boxes[a_name], boxes[b_name]
        if (a[0] + a[2]) / 2 > width / 2:
            report.fail("macros", f"grid A bank {index} is not on the west side")
        if abs((x1 - a[2]) - (b[0] - x0)) > 1e-3 or abs(a[1] - b[1]) > 1e-3:
            report.fail("macros", f"grid B bank {index} does not mirror grid A bank {index}")
        if a_name in edges and b_name in edges and edges[a_name] == edges[b_name]:
            report.fail("macros", f"grid B bank {index} faces the same way as grid A bank {index}")
    for name in grid_a[2:4] + grid_b[2:4]:
        if name in edges:
            box = boxes[name]
            reach = (box[2], box[1], box[2] + channel, box[3]) if edges[name] == "east" \
                else (box[0] - channel, box[1], box[0], box[3])
            if any(overlaps(reach, other) for other in boxes.values()):
                report.fail("macros", f"{name} has no channel in front of its pins")
    for name in roles["influence"]:
        if abs(boxes[name][1] - y0) > 1e-6:
            report.fail("macros", f"{name} is not on the south edge")
    centre = []
    for name in roles["particle"]:
        if abs(boxes[name][3] - y1) > 1e-6:
            report.fail("macros", f"{name} is not on the north edge")
        centre.extend((boxes[name][0], boxes[name][2]))
    if abs((min(centre) + max(centre)) / 2 - width / 2) > 0.06:
        report.fail("macros", "the particle buffers are not at north centre")


def check_keepouts(report, layout, masters, settings, roles):
    halo_x = setting(settings, "floorplan(halo_x)", float)
    halo_y = setting(settings, "floorplan(halo_y)", float)
    min_row = setting(settings, "floorplan(min_row)", float)
    keepouts = []
    for names in roles.values():
        for name in names:
            box = box_of(layout, masters, name)
            keepouts.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    for x_low, y, x_high in layout.rows:
        row = (x_low, y, x_high, y + ROW_HEIGHT)
        for name, keepout in keepouts:
            if overlaps(row, keepout):
                report.fail("keepouts", f"row at y {y:.3f} from {x_low:.3f} enters the keep-out of {name}")
                break
        if x_high - x_low < min_row - 1e-6:
            report.fail("keepouts", f"row at y {y:.3f} from {x_low:.3f} is {x_high - x_low:.3f} um, "
                                    f"too short for taps")
    for name, component in layout.components.items():
        master = masters[component["master"]]
        if master.kind.startswith("BLOCK") or component["place"] is None:
            continue
        box = box_of(layout, masters, name)
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                report.fail("keepouts", f"{name} lies in the keep-out of {macro}")
                break


def check_pins(report, layout, masters, settings, roles):
    x0, y0, x1, y1 = layout.die
    layers = set(setting(settings, "pins(ver_layers)", list))
    supply_layer = setting(settings, "pdn(pin_layer)")

    def span(name):
        return box_of(layout, masters, name)

    south = (span(roles["influence"][1])[2], span(roles["influence"][2])[0])
    net_in = (span(roles["grid_a"][7])[2], span(roles["particle"][0])[0])
    net_out = (span(roles["particle"][1])[2], span(roles["grid_b"][7])[0])
    north = (net_in[0], net_out[1])
    core_clocks = setting(settings, "pins(core_clocks)", list)
    net_clocks = setting(settings, "pins(net_clocks)", list)
    scan_ports = [setting(settings, "scan(enable)"), setting(settings, "scan(in)"),
                  setting(settings, "scan(out)")]

    def zone(name):
        base = re.sub(r"\[\d+\]$", "", name)
        if base.startswith("fft_") or base in core_clocks or base in scan_ports:
            return "south", south
        if base.startswith("net_in_"):
            return "north", net_in
        if base.startswith("net_out_"):
            return "north", net_out
        if base in net_clocks:
            return "north", north
        return None, None

    signals = 0
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            bad = sorted({layer for layer, _ in pin["shapes"]} - {supply_layer})
            if bad or not pin["shapes"]:
                report.fail("pins", f"supply pin {name} is on {bad or 'no layer'}, not only {supply_layer}")
            continue
        signals += 1
        if pin["place"] is None or not pin["shapes"]:
            report.fail("pins", f"{name} is not placed")
            continue
        x, y, _ = pin["place"]
        for layer, _ in pin["shapes"]:
            if layer not in layers:
                report.fail("pins", f"{name} is on {layer}, not on {sorted(layers)}")
        edge, limits = zone(name)
        if edge is None:
            report.fail("pins", f"{name} belongs to no pin zone")
            continue
        on_edge = abs(y - y0) < 0.5 if edge == "south" else abs(y - y1) < 0.5
        if not on_edge:
            report.fail("pins", f"{name} is not on the {edge} edge (y {y:.3f})")
        elif not limits[0] <= x <= limits[1]:
            report.fail("pins", f"{name} at x {x:.3f} is outside its zone {limits[0]:.3f} to {limits[1]:.3f}")
    report.note(f"{signals} signal pins")


def drivers_and_loads(layout, masters):
    """Net of each instance pin, and the driver of each net."""
    pin_net, driver = {}, {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                port = layout.pins.get(pin)
                if port and port["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            component = layout.components.get(instance)
            if component is None:
                raise CheckError(f"def: net {net} names a missing instance {instance}")
            master = masters[component["master"]]
            if master.pins.get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (instance, pin)
    return pin_net, driver


def trace_back(layout, masters, pin_net, driver, net, through):
    """Follows a net back through single-input cells and clock gates to a port."""
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return None
        instance, pin = source
        if instance == "PIN":
            return pin
        master = masters[layout.components[instance]["master"]]
        if not through(master):
            return None
        if "CLK" in master.pins and master.pins.get("GCLK"):
            net = pin_net.get((instance, "CLK"))
            continue
        inputs = [name for name, info in master.pins.items()
                  if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
        if len(inputs) != 1:
            return None
        net = pin_net.get((instance, inputs[0]))
    return None


def check_chains(report, layout, masters, settings, chain_path):
    if chain_path is None:
        raise CheckError("chains: no chain list given")
    with open(chain_path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows:
        raise CheckError(f"chains: {chain_path} is empty")
    chains = defaultdict(list)
    for row in rows:
        chains[int(row["chain"])].append(row)
    core_count = int(setting(settings, "scan(core_chains)"))
    net_chain = int(setting(settings, "scan(net_chain)"))
    core_clock = setting(settings, "scan(core_clock)")
    net_clock = setting(settings, "scan(net_clock)")
    expected = {index: core_clock for index in range(core_count)}
    expected[net_chain] = net_clock
    if sorted(chains) != sorted(expected):
        report.fail("chains", f"chains {sorted(chains)} are not {sorted(expected)}")

    flops = {name for name, c in layout.components.items() if FLOP.match(c["master"])}
    listed = [row["instance"] for row in rows]
    missing = flops - set(listed)
    if missing:
        report.fail("chains", f"{len(missing)} flops on no chain, such as {sorted(missing)[0]}")
    if len(listed) != len(set(listed)):
        report.fail("chains", "a flop is listed twice")
    unknown = set(listed) - flops
    if unknown:
        report.fail("chains", f"{len(unknown)} listed instances are no flops, such as {sorted(unknown)[0]}")

    lengths = [len(chains[index]) for index in range(core_count) if index in chains]
    if lengths and max(lengths) - min(lengths) > 2:
        report.fail("chains", f"core chains are not balanced: {lengths}")
    report.note(f"chain lengths {[len(chains[index]) for index in sorted(chains)]}")
    spares = [sum(1 for row in chains[index] if spare_cells.group_of(row["instance"])) for index in sorted(chains)]
    report.note(f"spare flops on the chains {spares}, counted in the lengths")

    first = re.compile(r"[./]" + re.escape(setting(settings, "scan(sync_first)")) + r"([^./0-9][^./]*)?$")
    pin_net, driver = drivers_and_loads(layout, masters)
    single = lambda master: len([p for p, i in master.pins.items()
                                 if i["direction"] == "INPUT" and i["use"] == "SIGNAL"]) == 1
    clocking = lambda master: single(master) or "GCLK" in master.pins
    scan_in, scan_out = setting(settings, "scan(in)"), setting(settings, "scan(out)")
    enable = setting(settings, "scan(enable)")

    for index, members in sorted(chains.items()):
        if first.search(members[-1]["instance"]):
            report.fail("chains", f"chain {index} ends on a synchronizer's first stage "
                                  f"{members[-1]['instance']}")
        previous = pin_net.get(("PIN", f"{scan_in}[{index}]"))
        for position, row in enumerate(members):
            name = row["instance"]
            if name not in layout.components:
                continue
            if row["clock"] != expected.get(index):
                report.fail("chains", f"chain {index} lists {name} on {row['clock']}")
            clock = trace_back(layout, masters, pin_net, driver, pin_net.get((name, "CLK")), clocking)
            if clock != expected.get(index):
                report.fail("chains", f"{name} on chain {index} is clocked from {clock}")
            scan_net = pin_net.get((name, "SI"))
            if previous is None or scan_net is None or not (
                    scan_net == previous or
                    trace_back_to_net(layout, masters, pin_net, driver, scan_net, previous)):
                report.fail("chains", f"chain {index} is broken before {name} (position {position})")
            source = trace_back(layout, masters, pin_net, driver, pin_net.get((name, "SE")), single)
            if source != enable:
                report.fail("chains", f"{name} takes its scan enable from {source}")
            previous = pin_net.get((name, "QN"))
        out_net = pin_net.get(("PIN", f"{scan_out}[{index}]"))
        reached = out_net is not None and (out_net == previous or
                                           trace_back_to_net(layout, masters, pin_net, driver, out_net, previous))
        if not reached:
            report.fail("chains", f"chain {index} does not reach {scan_out}[{index}]")


def trace_back_to_net(layout, masters, pin_net, driver, net, target):
    """Whether net carries target behind buffers or pairs of inverters."""
    inversions = 0
    for _ in range(64):
        source = driver.get(net)
        if source is None or source[0] == "PIN":
            return False
        master = masters[layout.components[source[0]]["master"]]
        inputs = [p for p, i in master.pins.items() if i["direction"] == "INPUT" and i["use"] == "SIGNAL"]
        if len(inputs) != 1:
            return False
        inversions += "INV" in master.name
        net = pin_net.get((source[0], inputs[0]))
        if net == target:
            return inversions % 2 == 0
    return False


def check_outline(report, layouts, masters):
    """Cells, pins, wires and vias of each DEF lie inside its die."""
    for label, layout in layouts:
        x0, y0, x1, y1 = layout.die
        faults = list(layout.outside)
        for name, component in layout.components.items():
            if component["place"] is None:
                continue
            box = box_of(layout, masters, name)
            past = max(x0 - box[0], y0 - box[1], box[2] - x1, box[3] - y1)
            if past > 0.5 / layout.units:
                sides = [side for side, beyond in (("west", x0 - box[0]), ("south", y0 - box[1]),
                                                   ("east", box[2] - x1), ("north", box[3] - y1))
                         if beyond > 0.5 / layout.units]
                faults.append(("cell", name, component["master"], "/".join(sides), past,
                               ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))
        groups = defaultdict(list)
        for kind, owner, layer, sides, past, centre in faults:
            groups[(kind, owner if kind != "cell" else "", layer, sides)].append((past, centre))
        for (kind, owner, layer, sides), found in sorted(groups.items()):
            past, centre = max(found)
            if kind == "cell":
                what = f"{layer} cell"
            elif kind == "via":
                what = f"via {layer} of {owner}"
            else:
                what = f"{kind} of {owner} on {layer}"
            shapes = "1 shape" if len(found) == 1 else f"{len(found)} shapes"
            report.fail("outline", f"{label}: {what} passes the {sides} edge by {1000 * past:.0f} nm "
                                   f"({shapes}, the farthest at {centre[0]:.3f} {centre[1]:.3f})")
        report.note(f"{label}: {len(faults)} shapes outside the die")


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def check_layers(report, layout, settings, limits):
    routing = limits.get("routing", {})
    top = routing.get("top_layer")
    top_supply = routing.get("top_supply_layer")
    if top is None or top_supply is None:
        raise CheckError("limits: [routing] lacks top_layer or top_supply_layer")
    for name in ("route(signal)", "route(clock)"):
        low, high = setting(settings, name).split("-")
        if layer_index(high) > layer_index(top):
            report.fail("layers", f"{name} reaches {high}, above {top}")
    for layer in setting(settings, "pins(ver_layers)", list) + setting(settings, "pins(hor_layers)", list):
        if layer_index(layer) > layer_index(top):
            report.fail("layers", f"pin layer {layer} is above {top}")
    straps = tcl_words(setting(settings, "pdn(straps)"))
    for line in straps:
        if layer_index(line[0]) > layer_index(top_supply):
            report.fail("layers", f"strap layer {line[0]} is above {top_supply}")
    if layer_index(setting(settings, "pdn(pin_layer)")) != layer_index(top_supply):
        report.fail("layers", f"supply pins are not on {top_supply}")
    for layer in layout.wire_layers:
        if layer.startswith("M") and layer_index(layer) > layer_index(top):
            report.fail("layers", f"a signal wire runs on {layer}, above {top}")
    for layer in layout.special_layers:
        if layer.startswith("M") and layer_index(layer) > layer_index(top_supply):
            report.fail("layers", f"a supply wire runs on {layer}, above {top_supply}")
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in pin["shapes"]:
            if layer_index(layer) > layer_index(top):
                report.fail("layers", f"pin {name} is on {layer}, above {top}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed design")
    parser.add_argument("--floorplan-def", help="first floorplan, for its die and utilization")
    parser.add_argument("--chains", help="chain list of the scan stage")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--only", nargs="+", choices=CHECKS, help="run these checks alone")
    args = parser.parse_args()

    report = Report()
    checks = args.only or list(CHECKS)
    try:
        settings = read_settings(args.settings)
        limits = tomllib.loads(Path(args.limits).read_text())
        masters = read_lefs(args.lef)
        tech = read_tech(args.lef) if "outline" in checks else None
        layout = read_def(args.def_path, tech)
        floorplan = read_def(args.floorplan_def, tech) if args.floorplan_def else None
        roles = find_roles(layout, masters, settings)
        for check in checks:
            if check == "die":
                layouts = [(Path(args.def_path).name, layout)]
                if floorplan is not None:
                    layouts.append((Path(args.floorplan_def).name, floorplan))
                check_die(report, layouts, settings)
            elif check == "utilization":
                check_utilization(report, layout, masters, settings, floorplan)
            elif check == "macros":
                check_macros(report, layout, masters, settings, roles)
            elif check == "keepouts":
                check_keepouts(report, layout, masters, settings, roles)
            elif check == "pins":
                check_pins(report, layout, masters, settings, roles)
            elif check == "chains":
                check_chains(report, layout, masters, settings, args.chains)
            elif check == "layers":
                check_layers(report, layout, settings, limits)
            elif check == "outline":
                layouts = [(Path(args.def_path).name, layout)]
                if floorplan is not None:
                    layouts.append((Path(args.floorplan_def).name, floorplan))
                check_outline(report, layouts, masters)
    except (CheckError, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL could not check: {error}")
        return 1

    for note in report.notes:
        print(f"note: {note}")
    for check in checks:
        messages = report.failures.get(check, [])
        for message in messages[:20]:
            print(f"FAIL {check}: {message}")
        if len(messages) > 20:
            print(f"FAIL {check}: and {len(messages) - 20} more")
        if not messages:
            print(f"pass {check}")
    failed = sum(1 for check in checks if report.failures.get(check))
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
