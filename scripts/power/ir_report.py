#!/usr/bin/env python3
# ==============================================================================
# ir_report.py
# Hand-off IR drop report from sign-off results
# ==============================================================================
import argparse
import csv
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

RAILS = ("VDD", "VSS")

# Specification targets
TARGET_PCT = 3.0
PEAK_SCALE = 1.25
GROUP_BUDGET_PCT = 0.8

MAP_PIXELS_PER_UM = 2
MAP_BYTES_LIMIT = 150_000

REPOSITORY = Path(__file__).resolve().parents[2]


class ReportError(Exception):
    pass


def fail(path, text):
    raise ReportError(f"{path}: {text}")


def need(path):
    if not path.is_file():
        fail(path, "missing")
    return path


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# IR run logs
# ------------------------------------------------------------------------------
LOG_UNITS = {
    "Total power": "W",
    "Supply voltage": "V",
    "Worstcase voltage": "V",
    "Average voltage": "V",
    "Average IR drop": "V",
    "Worstcase IR drop": "V",
    "Percentage drop": "%",
    "Maximum current": "A",
    "Average current": "A",
}
LOG_WORDS = ("Net", "Corner")
LOG_COUNTS = ("Number of resistors",)
LOG_NEEDED = ("Net", "Total power", "Supply voltage", "Worstcase voltage", "Worstcase IR drop", "Percentage drop")


def read_log(path, rail):
    sections = {}
    heading = None
    finished = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        line = line.rstrip()
        banner = re.fullmatch(r"#+ ([A-Za-z ]+?) #+", line)
        field = re.fullmatch(r"([A-Za-z ]+?)\s*: (.+)", line)
        if not line:
            continue
        if banner:
            heading = banner.group(1)
            sections[heading] = {}
        elif re.fullmatch(r"#+", line):
            heading = None
        elif re.fullmatch(r"\[INFO [A-Z]+-\d+\] .*", line):
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        elif field and heading is not None:
            key, text = field.groups()
            if key in LOG_UNITS:
                value = re.fullmatch(r"(\S+) " + re.escape(LOG_UNITS[key]), text)
                try:
                    sections[heading][key] = float(value.group(1))
                except (AttributeError, ValueError):
                    fail(path, f"line {number} has no value in {LOG_UNITS[key]}: {line}")
            elif key in LOG_WORDS:
                sections[heading][key] = text
            elif key in LOG_COUNTS and text.isdigit():
                sections[heading][key] = int(text)
            else:
                fail(path, f"unparsed line {number}: {line}")
        else:
            fail(path, f"unparsed line {number}: {line}")
    if not finished:
        fail(path, "the run did not finish (no SCRIPT FINISHED line)")
    if "IR report" not in sections:
        fail(path, "no IR report section")
    report = sections["IR report"]
    for key in LOG_NEEDED:
        if key not in report:
            fail(path, f"no '{key}' line in the IR report section")
    if report["Net"] != rail:
        fail(path, f"reports net {report['Net']}, not {rail}")
    return report


# ------------------------------------------------------------------------------
# Sign-off report and configuration
# ------------------------------------------------------------------------------
def section(table, key, path):
    if key not in table:
        fail(path, f"no '{key}' section")
    return table[key]


def read_signoff_report(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        fail(path, f"not JSON: {error}")
    figures = section(report, "figures", path)
    checks = section(report, "checks", path)
    for key in ("power_mw", "ir_drop_pct", "workload_ns"):
        section(figures, key, path)
    power = section(checks, "power", path)
    ir = section(checks, "ir", path)
    items = {item["name"]: item for item in section(power, "items", path) + section(ir, "items", path)}

    total = section(items, "total", path)["text"]
    run = re.fullmatch(r"([\d.]+) mW on the run (.+), mode (\S+), corner (\S+)", total)
    if not run:
        fail(path, f"unparsed power line: {total}")
    window = None
    for note in power.get("notes", []):
        counted = re.fullmatch(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if counted:
            window = tuple(float(value) for value in counted.groups())
    if window is None:
        fail(path, "no workload window among the power notes")

    drops = {}
    for rail in RAILS:
        text = section(items, f"drop/{rail}", path)["text"]
        drop = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
        if not drop:
            fail(path, f"unparsed drop line: {text}")
        drops[rail] = {"pct": float(drop.group(1)), "limit_pct": float(drop.group(2)), "text": text,
                       "status": items[f"drop/{rail}"]["status"]}
    return {
        "name": section(report, "name", path),
        "verdict": section(report, "verdict", path),
        "figures": figures,
        "inputs": report.get("inputs", {}),
        "workload": run.group(2), "mode": run.group(3), "corner": run.group(4),
        "window": window,
        "power_notes": power.get("notes", []),
        "power_status": power["status"],
        "ir_notes": ir.get("notes", []),
        "ir_status": ir["status"],
        "drops": drops,
    }


def merge(into, table):
    for key, value in table.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def read_configuration(name):
    path = need(REPOSITORY / "signoff" / f"{name}.toml")
    configuration = {}
    sources = {}
    files = [path]
    while files:
        current = files.pop(0)
        try:
            table = tomllib.loads(need(current).read_text())
        except tomllib.TOMLDecodeError as error:
            fail(current, f"not TOML: {error}")
        for key, inner in (("macro_mw", table.get("power", {})), ("ir_drop_pct", table.get("limits", {}))):
            if key in inner:
                sources[key] = current.name
        included = table.pop("include", [])
        files += [REPOSITORY / item for item in ([included] if isinstance(included, str) else included)]
        merge(configuration, table)
    power = section(configuration, "power", path)
    macro_power = section(power, "macro_mw", path)
    limit = section(section(configuration, "limits", path), "ir_drop_pct", path)
    return {"path": path, "power": power, "macro_mw": macro_power, "ir_drop_pct": limit, "sources": sources}


# ------------------------------------------------------------------------------
# Layout survey and instance power
# ------------------------------------------------------------------------------
SURVEY_FIELDS = {"block": 11, "layer": 5, "row": 5, "master": 5, "term": 5, "net": 3, "port": 3, "pin": 7, "wire": 7}


def read_survey(path):
    block = None
    masters = {}
    places = {}
    macros = []
    with open(need(path)) as survey:
        for number, line in enumerate(survey, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "instance" and len(fields) >= 8 and len(fields) % 2 == 0:
                    box = [int(value) for value in fields[4:8]]
                    places[unescape(fields[1])] = box
                    if masters.get(fields[2]) == "BLOCK":
                        macros.append((unescape(fields[1]), fields[2], box))
                elif SURVEY_FIELDS.get(kind) != len(fields):
                    raise ValueError
                elif kind == "block":
                    block = [int(value) for value in fields[1:]]
                elif kind == "master":
                    masters[fields[1]] = fields[2]
                    int(fields[3]), int(fields[4])
            except ValueError:
                fail(path, f"unparsed line {number}: {line.strip()}")
    if block is None:
        fail(path, "no block line")
    if not macros:
        fail(path, "no macro instances")
    units = block[0]
    scale = 1.0 / units
    return {
        "die": [value * scale for value in block[2:6]],
        "core": [value * scale for value in block[6:10]],
        "places": {name: ((box[0] + box[2]) * scale / 2, (box[1] + box[3]) * scale / 2) for name, box in places.items()},
        "macros": [(name, master, [value * scale for value in box]) for name, master, box in macros],
    }


def read_instance_power(path):
    power = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(path, f"unexpected header: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power[fields[0]] = (fields[1], float(fields[5]))
            except ValueError:
                fail(path, f"unparsed line {number}: {line.strip()}")
    if not power:
        fail(path, "no instances")
    return power


# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
REGION_NAMES = ("north strip", "macro band", "centre column", "south strip")


def find_regions(survey):
    core_west, core_south, core_east, core_north = survey["core"]
    band_south = min(box[1] for _, _, box in survey["macros"])
    band_north = max(box[3] for _, _, box in survey["macros"])
    centre = (core_west + core_east) / 2
    column = [box for _, _, box in survey["macros"] if box[0] <= centre <= box[2]]
    if not column:
        fail("layout", "no macro stands on the core's centre line")
    column_west = min(box[0] for box in column)
    column_east = max(box[2] for box in column)
    return {
        "core": survey["core"],
        "band": (band_south, band_north),
        "column": (column_west, column_east),
        "bounds": {
            "north strip": [((core_west, band_north), (core_east, core_north))],
            "macro band": [((core_west, band_south), (column_west, band_north)),
                           ((column_east, band_south), (core_east, band_north))],
            "centre column": [((column_west, band_south), (column_east, band_north))],
            "south strip": [((core_west, core_south), (core_east, band_south))],
        },
    }


def region_of(regions, x, y):
    band_south, band_north = regions["band"]
    column_west, column_east = regions["column"]
    if y >= band_north:
        return "north strip"
    if y < band_south:
        return "south strip"
    if column_west <= x < column_east:
        return "centre column"
    return "macro band"


def region_area(regions, name):
    return sum((east - west) * (north - south) for (west, south), (east, north) in regions["bounds"][name])


# ------------------------------------------------------------------------------
# Voltage and current files
# ------------------------------------------------------------------------------
def read_voltages(path, rail):
    rows = []
    with open(need(path)) as table:
        header = table.readline().rstrip("\n")
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(path, f"unexpected header: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                if len(fields) != 6 or fields[1] != rail:
                    raise ValueError
                rows.append((unescape(fields[0]), float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                fail(path, f"unparsed line {number}: {line.strip()}")
    if not rows:
        fail(path, "no pins")
    return rows


def read_via_currents(path, regions, lower, upper):
    totals = {name: 0.0 for name in REGION_NAMES}
    rows = 0
    with open(need(path)) as table:
        header = table.readline().rstrip("\n")
        if header != "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current":
            fail(path, f"unexpected header: {header}")
        for number, fields in enumerate(csv.reader(table), 2):
            try:
                if len(fields) != 7:
                    raise ValueError
                current = float(fields[6])
                x, y = float(fields[1]), float(fields[2])
                float(fields[4]), float(fields[5])
            except ValueError:
                fail(path, f"unparsed line {number}: {','.join(fields)}")
            rows += 1
            if {fields[0], fields[3]} == {lower, upper}:
                totals[region_of(regions, x, y)] += abs(current)
    if rows == 0:
        fail(path, "no segments")
    return totals


# ------------------------------------------------------------------------------
# Drop map picture
# ------------------------------------------------------------------------------
GLYPHS = {
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "####.|....#|....#|.###.|....#|....#|####.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    ",": ".....|.....|.....|.....|.##..|..#..|.#...",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    " ": ".....|.....|.....|.....|.....|.....|.....",
    "D": "####.|#...#|#...#|#...#|#...#|#...#|####.",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..",
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|####.|#....|#....",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.####|#....|.###.|....#|####.",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
}
TEXT_SCALE = 2
RAMP_SIZE = 200
RAMP = ((0.0, (38, 70, 160)), (0.25, (34, 150, 190)), (0.5, (90, 190, 100)),
        (0.75, (240, 210, 60)), (1.0, (200, 40, 35)))
BACKGROUND, MACRO, OUTLINE, BLACK, WHITE = range(RAMP_SIZE, RAMP_SIZE + 5)


def palette():
    colours = []
    for index in range(RAMP_SIZE):
        position = index / (RAMP_SIZE - 1)
        for (start, low), (end, high) in zip(RAMP, RAMP[1:]):
            if start <= position <= end:
                share = (position - start) / (end - start)
                colours.append(tuple(round(a + (b - a) * share) for a, b in zip(low, high)))
                break
    colours += [(228, 228, 228), (150, 150, 150), (90, 90, 90), (0, 0, 0), (255, 255, 255)]
    return bytes(value for colour in colours for value in colour)


def draw_text(image, text, left, top, colour):
    for character in text:
        rows = GLYPHS[character].split("|")
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "#":
                    y = top + row * TEXT_SCALE
                    x = left + column * TEXT_SCALE
                    image[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = colour
        left += 6 * TEXT_SCALE
    return left


def text_width(text):
    return len(text) * 6 * TEXT_SCALE


def write_png(path, image):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette())
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    path.write_bytes(data)
    return len(data)


def draw_map(path, rail, pins, supply, limit_mv, worst, survey):
    die_west, die_south, die_east, die_north = survey["die"]
    scale = MAP_PIXELS_PER_UM
    margin = 12
    title_height = 7 * TEXT_SCALE + 12
    map_width = int(round((die_east - die_west) * scale))
    map_height = int(round((die_north - die_south) * scale))
    legend_height = 7 * TEXT_SCALE * 2 + 30
    width = map_width + 2 * margin
    height = title_height + map_height + legend_height + margin
    image = numpy.full((height, width), WHITE, dtype=numpy.uint8)
    draw_text(image, f"{rail} static drop at peak load (mV)", margin, 6, BLACK)

    # Pins, worst drop a square micron
    bins_wide = -(-map_width // scale)
    bins_high = -(-map_height // scale)
    bins = numpy.full((bins_high, bins_wide), -1.0)
    xs = numpy.array([pin[1] for pin in pins])
    ys = numpy.array([pin[2] for pin in pins])
    values = numpy.abs(numpy.array([pin[3] for pin in pins]) - supply) * 1000.0
    columns = numpy.clip((xs - die_west).astype(int), 0, bins_wide - 1)
    rows = numpy.clip((die_north - ys).astype(int), 0, bins_high - 1)
    numpy.maximum.at(bins, (rows, columns), values)
    drops = numpy.repeat(numpy.repeat(bins, scale, axis=0), scale, axis=1)[:map_height, :map_width]
    area = numpy.full((map_height, map_width), BACKGROUND, dtype=numpy.uint8)

    # Macros under the pins
    for _, _, (west, south, east, north) in survey["macros"]:
        left, right = int((west - die_west) * scale), int((east - die_west) * scale)
        top, bottom = int((die_north - north) * scale), int((die_north - south) * scale)
        area[top:bottom, left:right] = MACRO
        area[top, left:right] = OUTLINE
        area[bottom - 1, left:right] = OUTLINE
        area[top:bottom, left] = OUTLINE
        area[top:bottom, right - 1] = OUTLINE
    covered = drops >= 0
    levels = numpy.clip(drops / limit_mv, 0.0, 1.0) * (RAMP_SIZE - 1)
    area[covered] = levels[covered].astype(numpy.uint8)
    area[0, :] = area[-1, :] = BLACK
    area[:, 0] = area[:, -1] = BLACK
    image[title_height:title_height + map_height, margin:margin + map_width] = area

    # Worst pin
    worst_x = margin + int((worst[1] - die_west) * scale)
    worst_y = title_height + int((die_north - worst[2]) * scale)
    for step in range(-6, 7):
        image[worst_y + step, worst_x - 1:worst_x + 2] = BLACK
        image[worst_y - 1:worst_y + 2, worst_x + step] = BLACK
    draw_text(image, "worst", worst_x + 10, worst_y - 7 * TEXT_SCALE - 4, BLACK)

    # Colour scale
    bar_top = title_height + map_height + 10
    bar_width = map_width // 2
    for column in range(bar_width):
        image[bar_top:bar_top + 12, margin + column] = int(column / (bar_width - 1) * (RAMP_SIZE - 1))
    label_top = bar_top + 18
    draw_text(image, "0", margin, label_top, BLACK)
    middle = f"{limit_mv / 2:.1f}"
    draw_text(image, middle, margin + bar_width // 2 - text_width(middle) // 2, label_top, BLACK)
    end = f"{limit_mv:.1f} limit"
    draw_text(image, end, margin + bar_width - text_width(f"{limit_mv:.1f}") // 2, label_top, BLACK)
    size = write_png(path, image)
    if size > MAP_BYTES_LIMIT:
        fail(path, f"{size} bytes, over {MAP_BYTES_LIMIT}")
    return size


# ------------------------------------------------------------------------------
# Report text
# ------------------------------------------------------------------------------
def ruled(title):
    return ["", title, "-" * 78]


def table(rows, aligns):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(aligns))]
    lines = []
    for number, row in enumerate(rows):
        cells = [str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                 for cell, width, align in zip(row, widths, aligns)]
        lines.append("  " + "  ".join(cells).rstrip())
        if number == 0:
            lines.append("  " + "  ".join("-" * width for width in widths))
    return lines


def wrap(text, width=78, indent="", first=None):
    lines, line = [], indent if first is None else first
    for word in text.split():
        if len(line) + len(word) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += word + " "
    if line.strip():
        lines.append(line.rstrip())
    return lines


def build_report(folder, signoff, configuration, logs, worst, macro_worst, load, regions, region_load,
                 via_currents, map_rail, map_path, map_size):
    supply = logs["VDD"]["Supply voltage"]
    total_mw = signoff["figures"]["power_mw"]
    start, end, length = signoff["window"]
    lines = ["=" * 78, "Static IR drop at peak load: " + signoff["name"], "=" * 78]
    lines += wrap(f"Sign-off results: {folder}. Verdict {signoff['verdict']}, check power "
                  f"{signoff['power_status']}, check ir {signoff['ir_status']}. Every figure below is sign-off's "
                  "own or is summed from its files; nothing is computed again.")
    layout = signoff["inputs"].get("build/flow/final.def")
    if layout:
        lines += wrap(f"Layout: build/flow/final.def, sha256 {layout}.")

    # Load
    lines += ruled("1. Peak load")
    lines += wrap(f"The load is sign-off's power run on the workload {signoff['workload']} (mode "
                  f"{signoff['mode']}, corner {signoff['corner']}), with activity counted over its sustained "
                  f"window from {start:.2f} to {end:.2f} ns of the run's {length:.2f} ns "
                  f"({signoff['figures']['workload_ns']:.1f} ns, the figures named by power.from_ns = "
                  f"\"{configuration['power'].get('from_ns', 'not set')}\" and power.to_ns = "
                  f"\"{configuration['power'].get('to_ns', 'not set')}\"). Each macro instance adds the power "
                  f"of power.macro_mw in the configuration ({configuration['sources']['macro_mw']}) to what "
                  "its Liberty view gives.")
    rows = [("Part", "Instances", "Each (mW)", "Power (mW)")]
    rows.append(("cells, workload activity", f"{load['cells']:,}", "", f"{load['cell_mw']:.1f}"))
    for master, count, each, liberty in load["macros"]:
        rows.append((f"{master}, power.macro_mw", f"{count}", f"{each:.1f}", f"{count * each:.1f}"))
        rows.append((f"{master}, Liberty pin power", f"{count}", "", f"{liberty:.1f}"))
    rows.append(("total, sign-off power_mw", "", "", f"{total_mw:.1f}"))
    lines += [""] + table(rows, "lrrr")
    lines += [""] + wrap(f"At {supply:.2f} V the load draws {total_mw / supply:.1f} mA through each rail. "
                         f"The total agrees with sign-off's power_mw within {load['mismatch_pct']:.4f}%. "
                         "Sign-off's notes on the power run are:")
    for note in signoff["power_notes"]:
        lines += wrap(f"note: {note}", indent="    ")

    # Drop
    lines += ruled("2. Worst static drop per rail")
    rows = [("Rail", "Drop (mV)", "Drop (%)", "Limit (%)", "Worst pin", "x, y (um)", "Region")]
    for rail in RAILS:
        name, x, y, _ = worst[rail]["pin"]
        rows.append((rail, f"{worst[rail]['mv']:.3f}", f"{worst[rail]['pct']:.4f}",
                     f"{configuration['ir_drop_pct']}", name, f"{x:.3f}, {y:.3f}", worst[rail]["region"]))
    lines += table(rows, "lrrrlll")
    lines += [""] + wrap("The drop is read from each rail's voltage file (pin with the lowest VDD and the "
                         "highest VSS). Sign-off's own lines for the same run are:")
    for rail in RAILS:
        lines += wrap(f"drop/{rail} {signoff['drops'][rail]['status']}: {signoff['drops'][rail]['text']}",
                      indent="    ")
    for note in signoff["ir_notes"]:
        lines += wrap(f"note: {note}", indent="    ")

    # Margin
    lines += ruled(f"3. Margin against {TARGET_PCT:g}% at {PEAK_SCALE:g} times peak")
    lines += wrap(f"Sign-off solves the grid once, at the power of the workload run above, and judges the "
                  f"drop against ir_drop_pct; it applies no scale to the load. The factor {PEAK_SCALE:g} enters "
                  f"only through the limit: ir_drop_pct = {configuration['ir_drop_pct']} in "
                  f"{configuration['sources']['ir_drop_pct']}, which is {TARGET_PCT:g}% / {PEAK_SCALE:g} = "
                  f"{TARGET_PCT / PEAK_SCALE:g}%. That holds because the static solution is linear: fixed "
                  "instance currents in a resistive grid fed at ideal sources, so every drop scales with "
                  f"the load. The drop at {PEAK_SCALE:g} times peak below is the drop at peak times "
                  f"{PEAK_SCALE:g}.")
    rows = [("Rail", "At peak (mV)", f"At {PEAK_SCALE:g}x (mV)", f"At {PEAK_SCALE:g}x (%)",
             "Target (mV)", "Margin (mV)", "Margin (%)")]
    target_mv = TARGET_PCT / 100 * supply * 1000
    for rail in RAILS:
        scaled = worst[rail]["mv"] * PEAK_SCALE
        rows.append((rail, f"{worst[rail]['mv']:.3f}", f"{scaled:.3f}", f"{worst[rail]['pct'] * PEAK_SCALE:.3f}",
                     f"{target_mv:.1f}", f"{target_mv - scaled:.3f}",
                     f"{TARGET_PCT - worst[rail]['pct'] * PEAK_SCALE:.3f}"))
    lines += [""] + table(rows, "lrrrrrr")

    # Regions
    band_south, band_north = regions["band"]
    column_west, column_east = regions["column"]
    core_west, core_south, core_east, core_north = regions["core"]
    lines += ruled("4. Current by region")
    lines += wrap(f"The regions are read from the layout's survey in the sign-off folder. The core is x "
                  f"{core_west:.3f} to {core_east:.3f} um and y {core_south:.3f} to {core_north:.3f} um. The "
                  f"macro band spans the macros' rows, y {band_south:.3f} to {band_north:.3f} um, and the "
                  f"centre column is the macro column on the core's centre line, x {column_west:.3f} to "
                  f"{column_east:.3f} um inside the band. Each instance counts in the region of its centre. "
                  "The channels between macros belong to the band.")
    rows = [("Region", "x (um)", "y (um)", "Area (um2)")]
    for name in REGION_NAMES:
        for (west, south), (east, north) in regions["bounds"][name]:
            rows.append((name, f"{west:.3f} to {east:.3f}", f"{south:.3f} to {north:.3f}",
                         f"{(east - west) * (north - south):,.0f}"))
    lines += [""] + table(rows, "llll")
    lines += [""] + wrap(f"Each region's load is summed from the per-instance power above, and its current is "
                         f"that load over {supply:.2f} V, the same in VDD and VSS. The last two columns are "
                         "the currents that the IR run's current files carry down the M4 to M5 vias of the "
                         "region, which feed the cells and macros from the straps.")
    rows = [("Region", "Cells (mW)", "Macros (mW)", "Load (mW)", "Current (mA)", "Share", "A/mm2",
             "VDD vias (mA)", "VSS vias (mA)")]
    for name in REGION_NAMES:
        cells_mw, macros_mw = region_load[name]
        current = (cells_mw + macros_mw) / supply
        rows.append((name, f"{cells_mw:.1f}", f"{macros_mw:.1f}", f"{cells_mw + macros_mw:.1f}", f"{current:.1f}",
                     f"{100 * (cells_mw + macros_mw) / total_mw:.1f}%",
                     f"{current / region_area(regions, name) * 1e3:.2f}",
                     f"{via_currents['VDD'][name] * 1000:.1f}", f"{via_currents['VSS'][name] * 1000:.1f}"))
    core_area = sum(region_area(regions, name) for name in REGION_NAMES)
    all_cells = sum(value[0] for value in region_load.values())
    all_macros = sum(value[1] for value in region_load.values())
    rows.append(("core", f"{all_cells:.1f}", f"{all_macros:.1f}", f"{all_cells + all_macros:.1f}",
                 f"{(all_cells + all_macros) / supply:.1f}", "100.0%",
                 f"{(all_cells + all_macros) / supply / core_area * 1e3:.2f}",
                 f"{sum(via_currents['VDD'].values()) * 1000:.1f}", f"{sum(via_currents['VSS'].values()) * 1000:.1f}"))
    lines += [""] + table(rows, "lrrrrrrrr")

    # Layer groups
    budget_mv = GROUP_BUDGET_PCT / 100 * supply * 1000
    lines += ruled("5. Drop by layer group")
    lines += wrap("The IR run writes voltages only at instance supply pins (each cell on its M1 rail, one "
                  "point for each macro) and, for each grid segment, the size of its current without its "
                  "direction or resistance. It writes no voltage on M5 to M9, so the drop reached in the "
                  "M8-M9 mesh and in the M5-M7 straps cannot be read from its output, and the table says "
                  "so. The macros draw from M4 pins fed by the M5 straps, so the drop at a macro bounds the "
                  "mesh and the straps together over the band from above.")
    rows = [("Layer group", "Budget", "VDD", "VSS", "Source")]
    rows.append(("M8-M9 mesh", f"{GROUP_BUDGET_PCT:g}% ({budget_mv:.1f} mV)", "not given", "not given",
                 "no node voltage above the pins"))
    rows.append(("M5-M7 straps and vias", f"{GROUP_BUDGET_PCT:g}% ({budget_mv:.1f} mV)", "not given", "not given",
                 "no node voltage above the pins"))
    rows.append(("M1-M4", f"{GROUP_BUDGET_PCT:g}% ({budget_mv:.1f} mV)", "not given", "not given",
                 "no node voltage above the pins"))
    rows.append(("M5-M9 over the macros", f"{2 * GROUP_BUDGET_PCT:g}% ({2 * budget_mv:.1f} mV)",
                 f"at most {macro_worst['VDD']['pct']:.2f}%", f"at most {macro_worst['VSS']['pct']:.2f}%",
                 "worst macro point"))
    rows.append(("M1-M9 at the cells", f"{3 * GROUP_BUDGET_PCT:g}% ({3 * budget_mv:.1f} mV)",
                 f"{worst['VDD']['pct']:.2f}%", f"{worst['VSS']['pct']:.2f}%", "worst cell pin"))
    lines += [""] + table(rows, "lllll")
    lines += [""]
    for rail in RAILS:
        name, x, y, _ = macro_worst[rail]["pin"]
        lines += wrap(f"{rail} worst macro point: {name} at ({x:.3f}, {y:.3f}), {macro_worst[rail]['mv']:.3f} mV.",
                      indent="  ")

    # Caveats
    lines += ruled("6. Not given by the tools")
    lines += wrap("The drop in each layer group (section 5).", indent="    ", first="  - ")
    lines += wrap("The macros' own power. Their views are typical-only placeholders, so each macro "
                  "counts at power.macro_mw plus its Liberty pin power, and the load, the currents and "
                  "every drop here are estimates.", indent="    ", first="  - ")
    lines += wrap("Dynamic drop. The run is static.", indent="    ", first="  - ")
    lines += wrap("Current density. The current files hold each segment's current, which sign-off "
                  "does not judge and this report does not sum beyond section 4.", indent="    ", first="  - ")

    lines += ruled("7. Drop map")
    lines += wrap(f"{map_path} ({map_size:,} bytes) shows the {map_rail} drop at each cell pin, worst in each "
                  f"square micron, on a scale from 0 to the limit at peak. Macros are grey, with "
                  "the one point that the run reports for each in colour.")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def report(folder, out_path, map_path):
    logs = {rail: read_log(folder / "ir" / f"{rail}.log", rail) for rail in RAILS}
    signoff = read_signoff_report(folder / "report.json")
    configuration = read_configuration(signoff["name"])
    survey = read_survey(folder / "placement" / "survey.tsv")
    power = read_instance_power(folder / "power" / "instances.tsv")
    regions = find_regions(survey)
    supply = logs["VDD"]["Supply voltage"]

    # Load per instance
    macro_masters = {master for _, master, _ in survey["macros"]}
    region_load = {name: [0.0, 0.0] for name in REGION_NAMES}
    cells = 0
    cell_mw = 0.0
    macro_rows = {}
    for name, (cell, watts) in power.items():
        if name not in survey["places"]:
            fail(folder / "power" / "instances.tsv", f"instance {name} is not in the layout survey")
        region = region_of(regions, *survey["places"][name])
        if cell in macro_masters:
            if cell not in configuration["macro_mw"]:
                fail(configuration["path"], f"no power.macro_mw for {cell}")
            each = float(configuration["macro_mw"][cell])
            count, _, liberty = macro_rows.get(cell, (0, each, 0.0))
            macro_rows[cell] = (count + 1, each, liberty + watts * 1000)
            region_load[region][1] += watts * 1000 + each
        else:
            if watts > 0:
                cells += 1
            cell_mw += watts * 1000
            region_load[region][0] += watts * 1000
    summed = cell_mw + sum(count * each + liberty for count, each, liberty in macro_rows.values())
    mismatch = 100 * abs(summed - signoff["figures"]["power_mw"]) / signoff["figures"]["power_mw"]
    if mismatch > 0.01:
        fail(folder, f"instance power and power.macro_mw sum to {summed:.3f} mW, "
                     f"sign-off's power_mw is {signoff['figures']['power_mw']:.3f} mW")
    load = {"cells": cells, "cell_mw": cell_mw, "mismatch_pct": mismatch,
            "macros": [(master, count, each, liberty) for master, (count, each, liberty) in sorted(macro_rows.items())]}
    for rail in RAILS:
        logged = logs[rail]["Total power"] * 1000
        if abs(logged - signoff["figures"]["power_mw"]) > 0.006 * signoff["figures"]["power_mw"]:
            fail(folder / "ir" / f"{rail}.log", f"total power {logged:.1f} mW is not sign-off's power_mw")

    # Worst pins
    worst, macro_worst, pins = {}, {}, {}
    macro_names = {name for name, _, _ in survey["macros"]}
    for rail in RAILS:
        path = folder / "ir" / f"{rail}.voltage.csv"
        pins[rail] = read_voltages(path, rail)
        level = logs[rail]["Supply voltage"]
        pick = min if rail == "VDD" else max
        pin = pick(pins[rail], key=lambda row: row[3])
        macro_pins = [row for row in pins[rail] if row[0] in macro_names]
        if len(macro_pins) != len(macro_names):
            fail(path, f"{len(macro_pins)} of {len(macro_names)} macros have a voltage")
        macro_pin = pick(macro_pins, key=lambda row: row[3])
        drop = abs(pin[3] - level)
        worst[rail] = {"pin": pin, "mv": drop * 1000, "pct": 100 * drop / supply,
                       "region": region_of(regions, pin[1], pin[2])}
        macro_drop = abs(macro_pin[3] - level)
        macro_worst[rail] = {"pin": macro_pin, "mv": macro_drop * 1000, "pct": 100 * macro_drop / supply}
        if abs(drop - logs[rail]["Worstcase IR drop"]) > 0.006 * logs[rail]["Worstcase IR drop"]:
            fail(path, f"worst drop {drop * 1000:.3f} mV is not the log's {logs[rail]['Worstcase IR drop']:.2e} V")
        if abs(worst[rail]["pct"] - signoff["drops"][rail]["pct"]) > 0.0001:
            fail(path, f"worst drop {worst[rail]['pct']:.4f}% is not sign-off's {signoff['drops'][rail]['pct']}%")

    via_currents = {rail: read_via_currents(folder / "ir" / f"{rail}.current.csv", regions, "M4", "M5")
                    for rail in RAILS}

    # Map of the worse rail
    map_rail = max(RAILS, key=lambda rail: worst[rail]["pct"])
    limit_mv = configuration["ir_drop_pct"] / 100 * supply * 1000
    map_path.parent.mkdir(parents=True, exist_ok=True)
    map_size = draw_map(map_path, map_rail, pins[map_rail], logs[map_rail]["Supply voltage"], limit_mv,
                        worst[map_rail]["pin"], survey)

    text = build_report(folder, signoff, configuration, logs, worst, macro_worst, load, regions, region_load,
                        via_currents, map_rail, map_path, map_size)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop report at peak load from sign-off's results.")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--out", required=True, type=Path, help="report file")
    parser.add_argument("--map", required=True, type=Path, help="drop map PNG")
    arguments = parser.parse_args()
    try:
        report(arguments.signoff, arguments.out, arguments.map)
    except (ReportError, OSError) as error:
        print(f"ir_report: {error}", file=sys.stderr)
        return 1
    print(f"ir_report: wrote {arguments.out} and {arguments.map}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
