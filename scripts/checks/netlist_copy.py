#!/usr/bin/env python3
# ============================================================================
# netlist_copy.py : logic-only copy of a layout netlist
# ============================================================================
"""Copy a flat layout netlist without its fill, decap and tap cells, and turn
the named output ports into internal wires. A port given to --invert gets an
inverter before it, as a known fault for the checks' own tests.

    netlist_copy.py SOURCE.v COPY.v [--internal PORT]... [--invert PORT]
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


def copy_netlist(source, copy, internal, inverted):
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
    print("wrote %s: %d physical cells dropped, %s made internal%s"
          % (copy, dropped, ", ".join(sorted(internal)) or "no port",
             ", %s inverted" % inverted if inverted else ""))


if __name__ == "__main__":
    arguments = sys.argv[1:]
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
                 options["--invert"][0] if options["--invert"] else None)
