#!/usr/bin/env python3
# ============================================================================
# netlist_copy.py : logic-only copy of a layout netlist
# ============================================================================
"""Copy a flat layout netlist without its fill, decap and tap cells, and turn
the named output ports into internal wires. A port given to --invert gets an
inverter before it, as a known fault for the checks' own tests. With
--merge-clock-gates each clone of a clock gate (NAME_copyN) is folded back
into its original, whose gated clock then drives the clone's loads.

    netlist_copy.py SOURCE.v COPY.v [--internal PORT]... [--invert PORT] [--merge-clock-gates]
"""
import re
import sys

PHYSICAL = re.compile(r"^\s*(DECAP|FILLER|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$")


def invert_port(text, port):
    connection = "(%s)" % port
    if text.count(connection) != 1:
        sys.exit("error: %s is driven by no single cell pin" % port)
    plain = re.sub(r"\W", "_", port)
    faulty = "%s_fault" % plain
    text = text.replace(connection, "(%s)" % faulty)
    header_end = text.index(");") + 3
    text = text[:header_end] + " wire %s;\n" % faulty + text[header_end:]
    inverter = " INVx1_ASAP7_75t_R %s_inverter (.A(%s),\n    .Y(%s));\n" % (plain, faulty, port)
    end = text.rindex("endmodule")
    return text[:end] + inverter + text[end:]


CLOCK_GATE = re.compile(r"^ (ICG\w+) (\\?\S+) +\((.*?)\);\n", re.M | re.S)


# The clock tree clones clock gates by region. A clone is folded back only if
# its enable and test enable come from its original's sources through buffers
# and inverters of the same parity, so that the two differ in nothing but the
# branch of the same tree that clocks them.
BUFFER = re.compile(r"^ ((?:BUF|HB|INV|CKINV)\w+) \\?\S+ +\(\.A\(([^()]*)\),\s*\.Y\(([^()]*)\)\);", re.M)


def buffered_source(net, buffers):
    """The net behind buffers and inverters, and whether it arrives inverted."""
    inverted = False
    while net in buffers:
        net, inverting = buffers[net]
        inverted ^= inverting
    return net, inverted


def merge_clock_gates(text):
    buffers = {output: (source, "INV" in master)
               for master, source, output in BUFFER.findall(text)}
    gates = {}
    for match in CLOCK_GATE.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        gates[match.group(2)] = (pins, match.span())
    renames = {}
    removed = []
    for name, (pins, span) in gates.items():
        clone = re.match(r"^(.*)_copy\d+$", name)
        if clone is None:
            continue
        original = gates.get(clone.group(1))
        if original is None:
            sys.exit("error: clock gate %s has no original" % name)
        for pin in ("ENA", "SE"):
            if buffered_source(pins.get(pin), buffers) != buffered_source(original[0].get(pin), buffers):
                sys.exit("error: clock gate %s differs from its original on %s" % (name, pin))
        renames[pins["GCLK"]] = original[0]["GCLK"]
        removed.append(span)
    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]
    if renames:
        pattern = re.compile(r"\((%s)\)" % "|".join(re.escape(net) for net in renames))
        text = pattern.sub(lambda match: "(%s)" % renames[match.group(1)], text)
    return text, len(removed)


def copy_netlist(source, copy, internal, inverted, merge=False):
    text = open(source).read()

    # Port list of the module header
    header = re.search(r"\bmodule\s+\S+\s*\(([^;]*)\)\s*;", text)
    if header is None:
        sys.exit("error: %s has no module header" % source)
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name not in internal]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    if inverted:
        text = invert_port(text, inverted)
    merged = 0
    if merge:
        text, merged = merge_clock_gates(text)

    dropped = 0
    declared = set()
    lines = []
    for line in text.splitlines(keepends=True):
        if PHYSICAL.match(line):
            dropped += 1
            continue
        declaration = re.match(r"^(\s*)output\s+(\[[^\]]+\]\s*)?(\w+)\s*;", line)
        if declaration and declaration.group(3) in internal:
            line = "%swire %s%s;\n" % (declaration.group(1), declaration.group(2) or "",
                                       declaration.group(3))
            declared.add(declaration.group(3))
        lines.append(line)

    missing = set(internal) - declared
    if missing or len(ports) - len(kept) != len(internal):
        sys.exit("error: %s has no output %s" % (source, ", ".join(sorted(set(internal) - declared))))
    with open(copy, "w") as output:
        output.writelines(lines)
    print("wrote %s: %d physical cells dropped, %s made internal%s%s"
          % (copy, dropped, ", ".join(sorted(internal)) or "no port",
             ", %s inverted" % inverted if inverted else "",
             ", %d clock gate clones merged" % merged if merge else ""))


if __name__ == "__main__":
    arguments = sys.argv[1:]
    merge = "--merge-clock-gates" in arguments
    arguments = [word for word in arguments if word != "--merge-clock-gates"]
    options = {"--internal": [], "--invert": []}
    for option, values in options.items():
        while option in arguments:
            position = arguments.index(option)
            if position + 1 >= len(arguments):
                sys.exit(__doc__)
            values.append(arguments[position + 1])
            del arguments[position:position + 2]
    if len(arguments) != 2 or len(options["--invert"]) > 1:
        sys.exit(__doc__)
    copy_netlist(arguments[0], arguments[1], options["--internal"],
                 options["--invert"][0] if options["--invert"] else None, merge)
