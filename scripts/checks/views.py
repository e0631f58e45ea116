#!/usr/bin/env python3
# ============================================================================
# views.py : hand-off views read back and compared
# ============================================================================
import argparse
import os
import re
import subprocess
import sys

PARTS = ("files", "ports", "shapes", "order", "timing")
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("north", "south", "west", "east")
ROUTING_LAYERS = ["M%d" % layer for layer in range(1, 10)]
GRID = 0.0005


class Unparsed(Exception):
    pass


def unparsed(path, number, text):
    raise Unparsed("%s:%d: unparsed: %s" % (path, number, text.strip()[:120]))


def bit_name(name):
    """Bus name and bit of NAME[i], or NAME and None."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def on_grid(a, b):
    return abs(a - b) < GRID


# ----------------------------------------------------------------------------
# DEF: die, units and pins
# ----------------------------------------------------------------------------
# Only the header and the PINS section are read; the sections between them
# are passed over whole, and reading stops at the end of PINS.
DEF_SKIPPED = ("PROPERTYDEFINITIONS", "VIAS", "COMPONENTS", "NONDEFAULTRULES", "REGIONS",
               "STYLES", "GROUPS", "BLOCKAGES", "FILLS", "SPECIALNETS")
DEF_HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "ROW",
              "TRACKS", "GCELLGRID", "HISTORY")


def def_pin(path, number, statement, units):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        unparsed(path, number, statement)
    pin = {"name": tokens[1], "direction": None, "use": None, "layer": None, "rect": None}
    place = None
    position = 2
    while tokens[position] != ";":
        if tokens[position] != "+":
            unparsed(path, number, statement)
        keyword = tokens[position + 1]
        values = tokens[position + 2:]
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[{"NET": "net", "DIRECTION": "direction", "USE": "use"}[keyword]] = values[0]
            position += 3
        elif keyword in ("SPECIAL", "PORT"):
            position += 2
        elif keyword == "LAYER" and values[1] == "(" and values[4] == ")" and values[5] == "(" and values[8] == ")":
            if pin["layer"] is not None:
                unparsed(path, number, "second LAYER in " + statement)
            pin["layer"] = values[0]
            pin["rect"] = [int(values[i]) for i in (2, 3, 6, 7)]
            position += 11
        elif keyword in ("FIXED", "PLACED", "COVER") and values[0] == "(" and values[3] == ")":
            place = (int(values[1]), int(values[2]), values[4])
            position += 7
        else:
            unparsed(path, number, statement)
    if place is None or pin["rect"] is None:
        unparsed(path, number, "pin without a placed shape: " + statement)
    x, y, orient = place
    if orient != "N":
        unparsed(path, number, "orientation %s: %s" % (orient, statement))
    x0, y0, x1, y1 = pin["rect"]
    pin["rect"] = tuple(value / units for value in (x + x0, y + y0, x + x1, y + y1))
    pin["direction"] = (pin["direction"] or "").lower()
    return pin


def read_def(path):
    units = None
    die = None
    pins = {}
    section = None
    statement = ""
    start = 0
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if section == "skip":
                if text.startswith("END " + skipped):
                    section = None
                continue
            if section == "pins":
                if text.startswith("END PINS"):
                    return units, die, pins
                if not statement:
                    start = number
                statement = (statement + " " + text).strip()
                if statement.endswith(";"):
                    pin = def_pin(path, start, statement, units)
                    pins[pin["name"]] = pin
                    statement = ""
                continue
            if not statement and (not text or text.startswith("#")):
                continue
            statement = (statement + " " + text).strip()
            keyword = statement.split()[0]
            if keyword in DEF_SKIPPED:
                section, skipped, statement = "skip", keyword, ""
                continue
            if keyword == "PINS":
                if units is None or die is None:
                    unparsed(path, number, "PINS ahead of UNITS and DIEAREA")
                section, statement = "pins", ""
                continue
            if not statement.endswith(";"):
                continue
            match_units = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", statement)
            match_die = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", statement)
            if match_units:
                units = int(match_units.group(1))
            elif match_die:
                die = tuple(int(value) / units for value in match_die.groups())
            elif keyword not in DEF_HEADER:
                unparsed(path, number, statement)
            statement = ""
    raise Unparsed("%s: no END PINS" % path)


# ----------------------------------------------------------------------------
# LEF: macro, pins and obstructions
# ----------------------------------------------------------------------------
LEF_VIA_KEYWORDS = ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                    "ORIGIN", "OFFSET", "PATTERN", "RESISTANCE", "LAYER", "RECT", "DEFAULT")
LEF_MACRO_KEYWORDS = ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE")
LEF_PIN_KEYWORDS = ("DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                    "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL")


def read_lef(path):
    macro = None
    pins = {}
    obstructions = set()
    stack = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            keyword = words[0]
            context = stack[-1][0] if stack else None
            if keyword == "END":
                if len(words) == 2 and words[1] == "LIBRARY" and not stack:
                    break
                if not stack or (len(words) > 1 and words[1] != stack[-1][1]) or (len(words) == 1 and context not in ("PORT", "OBS")):
                    unparsed(path, number, text)
                stack.pop()
                continue
            if context is None:
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and text.endswith(";"):
                    continue
                if keyword in ("UNITS", "VIA", "MACRO"):
                    name = "UNITS" if keyword == "UNITS" else words[1]
                    stack.append((keyword, name))
                    if keyword == "MACRO":
                        if macro is not None:
                            unparsed(path, number, "second MACRO " + text)
                        macro = {"name": name, "size": None}
                    continue
            elif context == "UNITS":
                if re.fullmatch(r"DATABASE MICRONS \d+ ;", text):
                    continue
            elif context == "VIA":
                if keyword in LEF_VIA_KEYWORDS and text.endswith(";"):
                    continue
            elif context == "MACRO":
                size = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", text)
                if size:
                    macro["size"] = (float(size.group(1)), float(size.group(2)))
                    continue
                if keyword in LEF_MACRO_KEYWORDS and text.endswith(";"):
                    if keyword == "ORIGIN" and words[1:3] != ["0", "0"]:
                        unparsed(path, number, "origin away from 0 0: " + text)
                    continue
                if keyword == "PIN" and len(words) == 2:
                    stack.append(("PIN", words[1]))
                    pins[words[1]] = {"name": words[1], "direction": None, "use": None, "shapes": []}
                    continue
                if keyword == "OBS" and len(words) == 1:
                    stack.append(("OBS", None))
                    layer = None
                    continue
            elif context == "PIN":
                pin = pins[stack[-1][1]]
                if keyword == "DIRECTION" and len(words) == 3 and words[2] == ";":
                    pin["direction"] = words[1].lower()
                    continue
                if keyword == "USE" and len(words) == 3 and words[2] == ";":
                    pin["use"] = words[1]
                    continue
                if keyword in LEF_PIN_KEYWORDS and text.endswith(";"):
                    continue
                if keyword == "PORT" and len(words) == 1:
                    stack.append(("PORT", None))
                    layer = None
                    continue
            elif context in ("PORT", "OBS"):
                if keyword == "LAYER" and text.endswith(";"):
                    layer = words[1]
                    if context == "OBS":
                        obstructions.add(layer)
                    continue
                rect = re.fullmatch(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text)
                if rect and layer is not None:
                    if context == "PORT":
                        pins[stack[-2][1]]["shapes"].append((layer, tuple(float(value) for value in rect.groups())))
                    continue
                if keyword == "VIA" and context == "PORT" and text.endswith(";"):
                    continue
            unparsed(path, number, text)
    if stack:
        raise Unparsed("%s: %s %s not ended" % (path, stack[-1][0], stack[-1][1]))
    if macro is None or macro["size"] is None:
        raise Unparsed("%s: no MACRO with a SIZE" % path)
    return macro, pins, obstructions


# ----------------------------------------------------------------------------
# Liberty: types, buses and pins of the cell
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([A-Za-z0-9_.+\-\[\]\'!&|^~*$<>=]+)|([(){}:;,]))', re.S)


def liberty_tokens(path, text):
    position = 0
    line = 1
    tokens = []
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            unparsed(path, line, text[position:text.find("\n", position)])
        line += text.count("\n", position, match.end())
        position = match.end()
        comment, string, _, word, mark = match.groups()
        if string is not None:
            tokens.append(("string", string[1:-1], line))
        elif word is not None:
            tokens.append(("word", word, line))
        elif mark is not None:
            tokens.append((mark, mark, line))
    return tokens


def liberty_group(path, tokens, position):
    """Statements from POSITION to the closing brace, as (name, args, value, body)."""
    statements = []
    while position < len(tokens) and tokens[position][0] != "}":
        kind, name, line = tokens[position]
        if kind != "word":
            unparsed(path, line, name)
        mark = tokens[position + 1][0]
        if mark == ":":
            value = []
            position += 2
            while tokens[position][0] not in (";", "}"):
                value.append(tokens[position][1])
                position += 1
            if tokens[position][0] != ";" or not value:
                unparsed(path, line, "%s : %s" % (name, " ".join(value)))
            statements.append((name, None, " ".join(value), None, line))
            position += 1
        elif mark == "(":
            args = []
            position += 2
            while tokens[position][0] != ")":
                if tokens[position][0] in ("string", "word"):
                    args.append(tokens[position][1])
                elif tokens[position][0] != ",":
                    unparsed(path, line, "%s (%s" % (name, tokens[position][1]))
                position += 1
            position += 1
            if tokens[position][0] == "{":
                body, position = liberty_group(path, tokens, position + 1)
                if position >= len(tokens):
                    unparsed(path, line, "%s group not closed" % name)
                statements.append((name, args, None, body, line))
                position += 1
            elif tokens[position][0] == ";":
                statements.append((name, args, None, None, line))
                position += 1
            else:
                unparsed(path, line, name)
        else:
            unparsed(path, line, name)
    return statements, position


def attribute(body, name):
    for statement in body:
        if statement[0] == name and statement[2] is not None:
            return statement[2]
    return None


def read_liberty(path):
    with open(path) as liberty:
        text = liberty.read()
    tokens = liberty_tokens(path, text)
    top, position = liberty_group(path, tokens, 0)
    if position != len(tokens) or len(top) != 1 or top[0][0] != "library" or top[0][3] is None:
        raise Unparsed("%s: not one library group" % path)
    library = top[0][3]
    types = {}
    for name, args, _, body, _ in library:
        if name == "type" and body is not None:
            types[args[0]] = {key: attribute(body, key) for key in ("bit_width", "bit_from", "bit_to")}
    cells = [statement for statement in library if statement[0] == "cell"]
    if len(cells) != 1:
        raise Unparsed("%s: %d cells, not one" % (path, len(cells)))
    cell_name, cell_body = cells[0][1][0], cells[0][3]
    pins = {}
    buses = {}

    def add_pin(name, body, line):
        if name in pins:
            unparsed(path, line, "pin %s twice" % name)
        pins[name] = {"direction": attribute(body, "direction")}

    for name, args, _, body, line in cell_body:
        if name == "pin":
            add_pin(args[0], body, line)
        elif name == "bus":
            bus_type = attribute(body, "bus_type")
            if bus_type not in types:
                unparsed(path, line, "bus %s of no known type" % args[0])
            buses[args[0]] = dict(types[bus_type], direction=attribute(body, "direction"),
                                  members=[member[1][0] for member in body if member[0] == "pin"])
            for member in body:
                if member[0] == "pin":
                    add_pin(member[1][0], member[3], member[4])
    return {"cell": cell_name, "pins": pins, "buses": buses}


# ----------------------------------------------------------------------------
# Netlist: the module's ports
# ----------------------------------------------------------------------------
def read_netlist(path):
    module = None
    order = []
    ports = {}
    header = True
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if not text:
                if not header:
                    break
                continue
            if module is None:
                match = re.fullmatch(r"module (\w+) \((\w+),?", text)
                if not match:
                    unparsed(path, number, text)
                module = match.group(1)
                order.append(match.group(2))
                continue
            if header:
                match = re.fullmatch(r"(\w+)(,|\);)", text)
                if not match:
                    unparsed(path, number, text)
                order.append(match.group(1))
                header = match.group(2) == ","
                continue
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, None if high is None else (int(high), int(low)))
                continue
            if re.match(r"(wire|reg|supply[01])\b", text) or re.match(r"\w+ \\?\S+ \(", text):
                break
            unparsed(path, number, text)
    if module is None or set(order) != set(ports):
        raise Unparsed("%s: the port list and the declarations differ" % path)
    return module, ports


# ----------------------------------------------------------------------------
# Interface document: the pin order section
# ----------------------------------------------------------------------------
def rst_tables(lines):
    """Simple tables of LINES as lists of rows, each a list of cell texts."""
    tables = []
    position = 0
    while position < len(lines):
        border = lines[position]
        if re.fullmatch(r"=+( +=+)+", border.rstrip()):
            spans = [match.span() for match in re.finditer(r"=+", border)]
            rows = []
            borders = 1
            position += 1
            while position < len(lines) and borders < 3:
                text = lines[position].rstrip()
                if text == border.rstrip():
                    borders += 1
                elif text:
                    cells = [text[start:end if index < len(spans) - 1 else None].strip()
                             for index, (start, end) in enumerate(spans)]
                    rows.append(cells)
                position += 1
            tables.append(rows)
        else:
            position += 1
    return tables


def pin_sequence(text, document, title):
    """Bit names in edge order for one table cell of the pin order."""
    alternating = re.fullmatch(r"``(\w+)\[(\d+):(\d+)\]``, ``(\w+)\[(\d+):(\d+)\]`` alternating", text)
    if alternating:
        first, second = alternating.group(1, 2, 3), alternating.group(4, 5, 6)
        ranges = [bit_range(*first), bit_range(*second)]
        if len(ranges[0]) != len(ranges[1]):
            raise Unparsed("%s, %s: alternating ranges of different lengths: %s" % (document, title, text))
        return [name for pair in zip(*ranges) for name in pair]
    single = re.fullmatch(r"``(\w+)\[(\d+):(\d+)\]``", text)
    if single:
        return bit_range(*single.groups())
    scalar = re.fullmatch(r"``(\w+)``", text)
    if scalar:
        return [scalar.group(1)]
    raise Unparsed("%s, %s: unparsed pins: %s" % (document, title, text))


def bit_range(bus, first, last):
    first, last = int(first), int(last)
    step = 1 if last >= first else -1
    return ["%s[%d]" % (bus, bit) for bit in range(first, last + step, step)]


def read_pin_order(path):
    with open(path) as document:
        lines = document.read().split("\n")
    starts = [index for index, line in enumerate(lines)
              if re.fullmatch(r"\d+\. Pin order", line) and index + 1 < len(lines) and set(lines[index + 1]) == {"="}]
    if len(starts) != 1:
        raise Unparsed("%s: no single section 'Pin order'" % path)
    end = next((index - 1 for index in range(starts[0] + 2, len(lines))
                if lines[index] and set(lines[index]) == {"="} and lines[index - 1].strip()), len(lines))
    section = lines[starts[0]:end]
    titles = [(index, section[index]) for index in range(len(section) - 1)
              if section[index + 1] and set(section[index + 1]) == {"-"}]
    edges = {}
    groups = {}
    for number, (index, title) in enumerate(titles):
        stop = titles[number + 1][0] if number + 1 < len(titles) else len(section)
        tables = rst_tables(section[index:stop])
        name = re.sub(r"^[\d.]+ ", "", title).lower()
        if name == "edges":
            if len(tables) != 1 or tables[0][0][:4] != ["Edge", "Layer", "Pins", "Pitch (um)"]:
                raise Unparsed("%s, %s: no edge table" % (path, title))
            for row in tables[0][1:]:
                pitches = [float(value) for value in re.findall(r"\d+\.\d+", row[3])]
                if row[0].lower() not in EDGES or not pitches or not row[2].replace(",", "").isdigit():
                    raise Unparsed("%s, %s: unparsed row: %s" % (path, title, "  ".join(row)))
                edges[row[0].lower()] = {"layer": row[1], "count": int(row[2].replace(",", "")), "pitches": pitches}
        elif name.endswith(" edge") and name[:-5] in EDGES:
            if len(tables) != 1 or tables[0][0] != ["Group", "Pins", "Direction", "Count", "From (um)", "To (um)"]:
                raise Unparsed("%s, %s: no group table" % (path, title))
            rows = []
            for row in tables[0][1:]:
                try:
                    names = pin_sequence(row[1], path, title)
                    count = int(row[3].replace(",", ""))
                    first, last = float(row[4]), float(row[5])
                except (ValueError, IndexError):
                    raise Unparsed("%s, %s: unparsed row: %s" % (path, title, "  ".join(row)))
                if count != len(names):
                    raise Unparsed("%s, %s: %s counts %d pins, not %d" % (path, title, row[1], len(names), count))
                directions = [{"in": "input", "out": "output"}.get(word) for word in row[2].split(", ")]
                if None in directions or len(names) % len(directions):
                    raise Unparsed("%s, %s: unparsed direction: %s" % (path, title, row[2]))
                rows.append({"names": names, "directions": directions, "first": first, "last": last})
            groups[name[:-5]] = rows
    missing = [edge for edge in EDGES if edge not in edges or edge not in groups]
    if missing:
        raise Unparsed("%s: pin order has no table for the %s edge" % (path, ", ".join(missing)))
    return edges, groups


# ----------------------------------------------------------------------------
# GDS: pin shapes and their labels
# ----------------------------------------------------------------------------
def gds_layers(technology):
    """GDS layer and datatype of each layer's pins and labels, from the layer map."""
    with open(technology) as tech:
        text = tech.read()
    pairs = dict(re.findall(r"'(\w+\.(?:PIN|LABEL)) : (\d+/\d+)'", text))
    if not pairs:
        raise Unparsed("%s: no pin or label layers in the layer map" % technology)
    return {name: tuple(int(value) for value in pair.split("/")) for name, pair in pairs.items()}


def read_gds(path, technology, layers):
    import klayout.db as db
    mapping = gds_layers(technology)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unparsed("%s: %d top cells" % (path, len(tops)))
    top = tops[0]
    boxes = {}
    labels = {}
    for layer in layers:
        for purpose in ("PIN", "LABEL"):
            key = "%s.%s" % (layer, purpose)
            if key not in mapping:
                raise Unparsed("%s: no %s in the layer map" % (technology, key))
            index = layout.find_layer(*mapping[key])
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if purpose == "PIN" and shape.is_box():
                    box = shape.box
                    boxes.setdefault(layer, set()).add(tuple(round(value * layout.dbu, 4) for value in (box.left, box.bottom, box.right, box.top)))
                elif purpose == "LABEL" and shape.is_text():
                    point = shape.text.trans.disp
                    labels.setdefault(shape.text.string, []).append((layer, point.x * layout.dbu, point.y * layout.dbu))
    return top.name, boxes, labels


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, part, faults, summary):
        if faults:
            self.failures += 1
            print("FAIL %s: %s" % (part, faults[0]))
            for fault in faults[1:5]:
                print("     %s" % fault)
            if len(faults) > 5:
                print("     and %d more" % (len(faults) - 5))
        else:
            print("PASS %s: %s" % (part, summary))


def bus_widths(names):
    """Bits of each bus among NAMES, and the scalars."""
    buses = {}
    for name in names:
        bus, bit = bit_name(name)
        buses.setdefault(bus, []).append(bit)
    return buses


def compare_ports(report, views):
    faults = []
    reference_name, reference = next(iter(views.items()))
    for name, ports in views.items():
        extra = sorted(set(ports) - set(reference))
        missing = sorted(set(reference) - set(ports))
        if extra or missing:
            faults.append("%s has %d ports that %s lacks (%s) and lacks %d (%s)" % (
                name, len(extra), reference_name, " ".join(extra[:3]), len(missing), " ".join(missing[:3])))
            continue
        for port in sorted(reference):
            if ports[port] != reference[port]:
                faults.append("%s is %s in %s and %s in %s" % (port, ports[port], name, reference[port], reference_name))
    for bus, bits in bus_widths(reference).items():
        if bits != [None] and sorted(bits) != list(range(len(bits))):
            faults.append("bus %s has bits %s, not 0 to %d" % (bus, sorted(bits)[:4], len(bits) - 1))
    report.result("ports", faults, "%d ports with the same directions in the %s" % (len(reference), ", ".join(views)))
    return bus_widths(reference)


def compare_buses(report, buses, netlist_ports, liberties):
    faults = []
    for bus, bits in sorted(buses.items()):
        if bits == [None]:
            if netlist_ports.get(bus, (None, "bus"))[1] is not None:
                faults.append("%s is a bus in the netlist" % bus)
            continue
        width = len(bits)
        if netlist_ports.get(bus, (None, None))[1] != (width - 1, 0):
            faults.append("netlist declares %s as %s, not [%d:0]" % (bus, netlist_ports.get(bus), width - 1))
        for corner, liberty in liberties.items():
            declared = liberty["buses"].get(bus)
            expected = {"bit_width": str(width), "bit_from": str(width - 1), "bit_to": "0"}
            if declared is None or any(declared[key] != value for key, value in expected.items()):
                faults.append("%s view declares %s as %s" % (corner, bus, declared and {key: declared[key] for key in expected}))
            elif declared["members"] != ["%s[%d]" % (bus, bit) for bit in range(width - 1, -1, -1)]:
                faults.append("%s view lists the bits of %s out of order" % (corner, bus))
    count = sum(1 for bits in buses.values() if bits != [None])
    report.result("buses", faults, "%d buses declared from the highest bit down to 0 in the netlist and %d Liberty views"
                  % (count, len(liberties)))


def signal_shapes(lef_pins, faults):
    """Name, layer, rectangle and direction of each signal pin of one shape."""
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            faults.append("%s has %d shapes in the LEF" % (name, len(pin["shapes"])))
            continue
        yield (name,) + pin["shapes"][0] + (pin["direction"],)


def compare_shapes(report, lef_pins, obstructions, def_pins, gds, size, die):
    faults = []
    unblocked = [layer for layer in ROUTING_LAYERS if layer not in obstructions]
    if unblocked:
        faults.append("the LEF obstructs no shape on %s" % ", ".join(unblocked))
    if not (on_grid(die[0], 0) and on_grid(die[1], 0) and on_grid(die[2], size[0]) and on_grid(die[3], size[1])):
        faults.append("LEF size %s differs from the DEF die %s" % (size, die))
    top, boxes, labels = gds
    for name, layer, rect, _ in signal_shapes(lef_pins, faults):
        other = def_pins.get(name)
        if other is None or other["layer"] != layer or not all(on_grid(a, b) for a, b in zip(rect, other["rect"])):
            faults.append("%s: LEF %s %s, DEF %s" % (name, layer, rect, other and (other["layer"], other["rect"])))
            continue
        if tuple(round(value, 4) for value in rect) not in boxes.get(layer, set()):
            faults.append("%s: no %s pin shape at %s in the GDS" % (name, layer, rect))
            continue
        if not any(label_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                   for label_layer, x, y in labels.get(name, [])):
            faults.append("%s: no label in its %s pin shape in the GDS" % (name, layer))
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USES}
    if sorted(supplies) != ["VDD", "VSS"] or any(not pin["shapes"] for pin in supplies.values()):
        faults.append("supply pins %s, not VDD and VSS with shapes" % sorted(supplies))
    signals = len(lef_pins) - len(supplies)
    report.result("shapes", faults, "%d signal pins with the same shape and layer in the LEF, DEF and GDS (top cell %s), "
                  "VDD and VSS, obstructions on M1 to M9" % (signals, top))


def pin_edge(rect, size):
    x0, y0, x1, y1 = rect
    touching = [edge for edge, test in (("north", on_grid(y1, size[1])), ("south", on_grid(y0, 0)),
                                        ("west", on_grid(x0, 0)), ("east", on_grid(x1, size[0]))) if test]
    return touching[0] if len(touching) == 1 else None


def compare_order(report, lef_pins, size, edges, groups):
    faults = []
    placed = {edge: [] for edge in EDGES}
    for name, layer, rect, direction in signal_shapes(lef_pins, faults):
        edge = pin_edge(rect, size)
        if edge is None:
            faults.append("%s lies on no single die edge: %s" % (name, rect))
            continue
        along = (rect[0] + rect[2]) / 2 if edge in ("north", "south") else (rect[1] + rect[3]) / 2
        placed[edge].append((along, name, layer, direction))
    positions = {}
    for edge in EDGES:
        found = sorted(placed[edge])
        documented = [name for group in groups[edge] for name in group["names"]]
        if len(found) != edges[edge]["count"] or len(documented) != edges[edge]["count"]:
            faults.append("%s edge: %d pins in the LEF, %d in the order, %d in the edge table"
                          % (edge, len(found), len(documented), edges[edge]["count"]))
        for index, (along, name, layer, _) in enumerate(found):
            if index < len(documented) and name != documented[index]:
                faults.append("%s edge, pin %d: %s at %.3f in the LEF where the order has %s"
                              % (edge, index + 1, name, along, documented[index]))
                break
        directions = {}
        for along, name, layer, direction in found:
            positions[name] = along
            directions[name] = direction
            if layer != edges[edge]["layer"]:
                faults.append("%s on %s, not %s" % (name, layer, edges[edge]["layer"]))
        for group in groups[edge]:
            names = [name for name in group["names"] if name in positions]
            if len(names) != len(group["names"]):
                continue
            expected = group["directions"] * (len(names) // len(group["directions"]))
            wrong = [name for name, direction in zip(names, expected) if directions[name] != direction]
            if wrong:
                faults.append("%s is %s in the LEF, not %s" % (wrong[0], directions[wrong[0]], expected[names.index(wrong[0])]))
            if not on_grid(positions[names[0]], group["first"]) or not on_grid(positions[names[-1]], group["last"]):
                faults.append("%s: %.3f to %.3f in the LEF, %.3f to %.3f in the order"
                              % (group["names"][0], positions[names[0]], positions[names[-1]], group["first"], group["last"]))
            for left, right in zip(names, names[1:]):
                pitch = abs(positions[right] - positions[left])
                if not any(on_grid(pitch, allowed) for allowed in edges[edge]["pitches"]):
                    faults.append("%s to %s: pitch %.3f, not %s" % (left, right, pitch, edges[edge]["pitches"]))
                    break
    for lane in (0, 1):
        for bit in range(1024):
            into, out = "ing%d_window[%d]" % (lane, bit), "dep%d_window[%d]" % (lane, bit)
            if into in positions and out in positions and not on_grid(positions[into], positions[out]):
                faults.append("%s at %.3f and %s at %.3f" % (into, positions[into], out, positions[out]))
                break
    report.result("order", faults, "%s pins in the documented order, layers and pitches, window bits straight across"
                  % ", ".join("%d %s" % (len(placed[edge]), edge) for edge in EDGES))


# ----------------------------------------------------------------------------
# Interface timing
# ----------------------------------------------------------------------------
def write_wrapper(path, netlist_ports):
    with open(path, "w") as wrapper:
        wrapper.write("module portrush_view (%s);\n" % ", ".join(netlist_ports))
        for name, (direction, bits) in netlist_ports.items():
            width = "" if bits is None else "[%d:%d] " % bits
            wrapper.write("  %s %s%s;\n" % (direction, width, name))
        wrapper.write("  portrush u_block (%s);\nendmodule\n" % ", ".join(".%s(%s)" % (name, name) for name in netlist_ports))


def timing_session(side, corner, arguments, wrapper):
    log = os.path.join(arguments.work, "%s_%s.log" % (side, corner))
    environment = dict(os.environ, VIEWS_SIDE=side, VIEWS_CORNER=corner, VIEWS_DIR=arguments.handoff,
                       VIEWS_SDC=arguments.sdc, VIEWS_WRAPPER=wrapper)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "views.tcl")]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Unparsed("%s: timed out after %d s" % (log, arguments.timeout))
    figures = {}
    windows = {}
    clocks = set()
    count = None
    with open(log) as output:
        for line in output:
            words = line.split()
            if words[:1] == ["FIGURE"] and len(words) == 5:
                figures[(words[1], words[2])] = tuple(None if value == "-" else float(value) for value in words[3:])
            elif words[:1] == ["WINDOW"] and len(words) == 4:
                windows[(words[1], words[2])] = float(words[3])
            elif words[:1] == ["CLOCK"] and len(words) == 2:
                clocks.add(words[1])
            elif words[:1] == ["PORTS"] and len(words) == 2:
                count = int(words[1])
            elif words[:1] in (["FIGURE"], ["WINDOW"], ["CLOCK"], ["PORTS"]) or re.match(r"Error", line):
                raise Unparsed("%s: %s" % (log, line.strip()))
    if status != 0 or count is None or count * 2 != len(figures):
        raise Unparsed("%s: exit %d, %s ports, %d figures" % (log, status, count, len(figures)))
    return figures, windows, clocks


# Positive differences make the view more demanding than the block: a later
# setup or clock-to-output, a longer hold, an earlier early output.
SENSE = {"setup": 1, "hold": 1, "late": 1, "early": -1}


def compare_timing(report, arguments, netlist_ports, groups):
    os.makedirs(arguments.work, exist_ok=True)
    wrapper = os.path.join(arguments.work, "portrush_view.v")
    write_wrapper(wrapper, netlist_ports)
    compared = [(edge, name) for edge in EDGES if edge != "east"
                for group in groups[edge] for name in group["names"] if name not in arguments.untimed]
    largest = {}
    for corner in arguments.corners:
        block, block_windows, block_clocks = timing_session("block", corner, arguments, wrapper)
        view, view_windows, view_clocks = timing_session("model", corner, arguments, wrapper)
        faults = []
        if block_windows != view_windows or block_clocks != view_clocks:
            faults.append("clocks differ: block %s %s, view %s %s" % (block_clocks, block_windows, view_clocks, view_windows))
        if set(block_windows) != {(clock, bound) for clock in block_clocks for bound in ("max", "min")}:
            faults.append("clock windows %s for the clocks %s" % (sorted(block_windows), sorted(block_clocks)))
        figures = 0
        ports = set()
        worst = {1: (0.0, None), -1: (0.0, None)}
        for edge, name in compared:
            if name in block_clocks:
                continue
            kinds = [kind for kind in ("setup", "hold", "late", "early") if (name, kind) in block]
            if len(kinds) != 2 or any((name, kind) not in view for kind in kinds):
                faults.append("%s: figures %s in the block and %s in the view" % (
                    name, kinds, [kind for kind in SENSE if (name, kind) in view]))
                continue
            for kind in kinds:
                for index, transition in enumerate(("rise", "fall")):
                    ours, theirs = block[(name, kind)][index], view[(name, kind)][index]
                    where = "%s %s %s" % (name, kind, transition)
                    if (ours is None) != (theirs is None):
                        faults.append("%s: block %s, view %s" % (where, ours, theirs))
                        continue
                    if ours is None:
                        continue
                    figures += 1
                    ports.add(name)
                    difference = SENSE[kind] * (theirs - ours)
                    sense = 1 if difference >= 0 else -1
                    if abs(difference) > abs(worst[sense][0]):
                        worst[sense] = (difference, "%s (block %.2f, view %.2f)" % (where, ours, theirs))
                    if difference < -arguments.optimism or difference > arguments.pessimism:
                        faults.append("%s: block %.2f ps, view %.2f ps" % (where, ours, theirs))
        largest[corner] = worst
        report.result("timing (%s)" % corner, faults,
                      "%d figures at %d ports; view up to %.2f ps more demanding, %s, and up to %.2f ps less, %s"
                      % (figures, len(ports), worst[1][0], worst[1][1], -worst[-1][0], worst[-1][1]))
    return largest


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and compare them.")
    parser.add_argument("handoff", help="hand-off folder")
    parser.add_argument("--interface", required=True, help="interface document with the pin order")
    parser.add_argument("--views", nargs="+", default=[], help="files that the folder must hold")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--parts", nargs="+", choices=PARTS, default=list(PARTS))
    parser.add_argument("--lef", help="LEF to read in place of the folder's")
    parser.add_argument("--technology", help="KLayout technology with the GDS layer map")
    parser.add_argument("--sdc", default="constraints/portrush_func.sdc", help="constraints of both timing sessions")
    parser.add_argument("--untimed", nargs="*", default=[], help="ports left out of the timing")
    parser.add_argument("--optimism", type=float, default=3.0, help="ps the view may be less demanding")
    parser.add_argument("--pessimism", type=float, default=30.0, help="ps the view may be more demanding")
    parser.add_argument("--work", help="folder of the timing sessions")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="s for one timing session")
    arguments = parser.parse_args()

    report = Report()
    view = lambda name: os.path.join(arguments.handoff, name)
    lef_path = arguments.lef or view("portrush.lef")
    try:
        if "files" in arguments.parts:
            if not arguments.views:
                raise Unparsed("the files part needs --views")
            missing = [name for name in arguments.views if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
            report.result("files", ["%s missing or empty" % name for name in missing],
                          "%d views in %s" % (len(arguments.views), arguments.handoff))

        macro, lef_pins, obstructions = read_lef(lef_path)
        lef_ports = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in SUPPLY_USES}

        if "ports" in arguments.parts:
            units, die, def_pins = read_def(view("portrush.def"))
            module, netlist_ports = read_netlist(view("portrush.v"))
            netlist_bits = {}
            for name, (direction, bits) in netlist_ports.items():
                for bit in ([None] if bits is None else range(bits[1], bits[0] + 1)):
                    netlist_bits[name if bit is None else "%s[%d]" % (name, bit)] = direction
            liberties = {corner: read_liberty(view("portrush_%s.lib" % corner)) for corner in arguments.corners}
            views = {"LEF": lef_ports, "DEF": {name: pin["direction"] for name, pin in def_pins.items()},
                     "netlist": netlist_bits}
            for corner, liberty in liberties.items():
                views["%s Liberty" % corner] = {name: pin["direction"] for name, pin in liberty["pins"].items()}
            buses = compare_ports(report, views)
            compare_buses(report, buses, netlist_ports, liberties)
            names = [("LEF macro", macro["name"]), ("netlist module", module)]
            names += [("%s Liberty cell" % corner, liberty["cell"]) for corner, liberty in liberties.items()]
            report.result("names", ["%s is %s" % pair for pair in names if pair[1] != "portrush"],
                          "LEF macro, netlist module and Liberty cells named portrush")

        if "shapes" in arguments.parts:
            units, die, def_pins = read_def(view("portrush.def"))
            layers = sorted({shape[0] for pin in lef_pins.values() if pin["use"] not in SUPPLY_USES for shape in pin["shapes"]})
            technology = arguments.technology or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
            compare_shapes(report, lef_pins, obstructions, def_pins, read_gds(view("portrush.gds"), technology, layers), macro["size"], die)

        if "order" in arguments.parts or "timing" in arguments.parts:
            edges, groups = read_pin_order(arguments.interface)
        if "order" in arguments.parts:
            compare_order(report, lef_pins, macro["size"], edges, groups)

        if "timing" in arguments.parts:
            if not arguments.work:
                raise Unparsed("the timing part needs --work")
            module, netlist_ports = read_netlist(view("portrush.v"))
            compare_timing(report, arguments, netlist_ports, groups)
    except (Unparsed, OSError, KeyError, IndexError, ValueError) as fault:
        print("FAIL read: %s" % fault)
        report.failures += 1

    left_out = [part for part in PARTS if part not in arguments.parts]
    if left_out:
        print("views: not run: %s" % ", ".join(left_out))
    print("views: %s, %d failed" % ("FAIL" if report.failures else "PASS", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
