#!/usr/bin/env python3
"""DEF wiring for the B1 route: the held DEF and the splice back.

usage: b1_def.py hold PATCHED.def NETS.txt WIDTHS OUT.def
       b1_def.py merge PATCHED.def ROUTED.def NETS.txt OUT.def
       b1_def.py splice ROUTED.def NETS.txt OUT.tcl PATCHED.def
WIDTHS gives each routing layer's default width in DEF units (M1=18,...).
"""

import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^%s \d+ ;" % name, line):
            start = index
        elif start is not None and line.startswith("END %s" % name):
            return start, index
    sys.exit("b1_def: no %s section" % name)


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if any(part.strip() for part in text):
        sys.exit("b1_def: unterminated statement: %s" % " ".join(text)[:200])


def rule_widths(lines):
    widths = {}
    try:
        start, end = section(lines, "NONDEFAULTRULES")
    except SystemExit:
        return widths
    for statement in statements(lines[start + 1:end]):
        tokens = statement.split()
        name = tokens[1]
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[(name, tokens[index + 1])] = int(tokens[index + 3])
    return widths


def split_net(statement):
    """Name, connection text, other attributes and routing tokens of a net."""
    tokens = statement.replace(";", " ").split()
    if tokens[0] != "-":
        sys.exit("b1_def: unexpected net statement: %s" % statement[:200])
    name = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        index = close + 1
    connections = " ".join(tokens[2:index])
    attributes = []
    routing = []
    while index < len(tokens):
        if tokens[index] != "+":
            sys.exit("b1_def: net %s: unexpected token %s" % (name, tokens[index]))
        keyword = tokens[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            routing.append(tokens[index + 2:end])
            index = end
        else:
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            attributes.append(tokens[index:end])
            index = end
    return name, connections, attributes, routing


def paths(tokens):
    """Splits routing tokens into paths: (layer, taper, items), where an
    item is ('point', x, y, ext or None), ('via', name) or ('rect', dx1,
    dy1, dx2, dy2)."""
    result = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "NEW":
            index += 1
        layer = tokens[index]
        index += 1
        taper = False
        items = []
        x = y = None
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "TAPER":
                taper = True
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                sys.exit("b1_def: %s in routing is not handled" % token)
            elif token == "VIRTUAL":
                sys.exit("b1_def: VIRTUAL in routing is not handled")
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                items.append(("rect",) + tuple(values))
                index += 7
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                items.append(("point", x, y, ext))
                index = close + 1
            else:
                items.append(("via", token))
                index += 1
        result.append((layer, taper, items))
    return result


# Every net not listed moves to SPECIALNETS with its wires as special
# wiring, so that the router takes it as fixed metal.
def hold(patched, nets_file, widths_text, out):
    wanted = set(read_lines(nets_file)) - {""}
    widths = dict((pair.split("=")[0], int(pair.split("=")[1]))
                  for pair in widths_text.split(","))
    lines = read_lines(patched)
    rules = rule_widths(lines)
    special_start, special_end = section(lines, "SPECIALNETS")
    net_start, net_end = section(lines, "NETS")
    kept = []
    held = []
    found = set()
    for statement in statements(lines[net_start + 1:net_end]):
        name, connections, attributes, routing = split_net(statement)
        if name in wanted:
            found.add(name)
            kept.append(statement)
            continue
        rule = None
        use = []
        for attribute in attributes:
            if attribute[1] == "NONDEFAULTRULE":
                rule = attribute[2]
            elif attribute[1] == "USE":
                use = attribute
        wires = []
        rects = []
        for block in routing:
            for layer, taper, items in paths(block):
                width = widths.get(layer)
                if not taper and rule is not None:
                    width = rules.get((rule, layer), width)
                if width is None:
                    sys.exit("b1_def: net %s: no width for layer %s" % (name, layer))
                special_wires(name, layer, width, items, wires, rects)
        text = "    - %s %s" % (name, connections)
        if use:
            text += " " + " ".join(use)
        if wires:
            text += "\n      + ROUTED " + "\n      NEW ".join(wires)
        for rect in rects:
            text += "\n      + RECT %s ( %d %d ) ( %d %d )" % rect
        held.append(text + " ;")
    missing = wanted - found
    if missing:
        sys.exit("b1_def: nets not in the DEF: %s" % " ".join(sorted(missing)))
    specials = list(statements(lines[special_start + 1:special_end]))
    with open(out, "w") as handle:
        handle.write("\n".join(lines[:special_start]) + "\n")
        handle.write("SPECIALNETS %d ;\n" % (len(specials) + len(held)))
        handle.write("\n".join(specials + held) + "\n")
        handle.write("END SPECIALNETS\n")
        handle.write("NETS %d ;\n" % len(kept))
        handle.write("\n".join(kept) + "\n")
        handle.write("\n".join(lines[net_end:]))
    print("b1_def: %d nets held as special wiring, %d left to route" % (len(held), len(kept)))


def special_wires(name, layer, width, items, wires, rects):
    """Special wiring for one regular path. A regular segment end extends
    by half the width unless the point gives its own extension, and special
    wiring is written with every extension explicit. Patches become
    rectangles."""
    current = layer
    previous = None
    half = width // 2
    if width % 2:
        sys.exit("b1_def: net %s: odd width %d on %s" % (name, width, layer))
    for index, item in enumerate(items):
        if item[0] == "point":
            point = item
            if previous is not None:
                first = half if previous[3] is None else previous[3]
                second = half if point[3] is None else point[3]
                wires.append("%s %d ( %d %d %d ) ( %d %d %d )" % (
                    current, width, previous[1], previous[2], first,
                    point[1], point[2], second))
            previous = point
        elif item[0] == "via":
            if index != len(items) - 1:
                sys.exit("b1_def: net %s: a path goes on after via %s" % (name, item[1]))
            wires.append("%s 0 ( %d %d ) %s" % (current, previous[1], previous[2], item[1]))
        else:
            rects.append((current, previous[1] + item[1], previous[2] + item[2],
                          previous[1] + item[3], previous[2] + item[4]))


def net_routing(lines):
    start, end = section(lines, "NETS")
    result = {}
    for statement in statements(lines[start + 1:end]):
        name, connections, attributes, routing = split_net(statement)
        result[name] = routing
    return result


# The patched DEF with the listed nets' statements taken from the routed
# DEF, so that every net is regular wiring again for the router's check
def merge(patched, routed, nets_file, out):
    wanted = set(read_lines(nets_file)) - {""}
    lines = read_lines(routed)
    start, end = section(lines, "NETS")
    new = {}
    for statement in statements(lines[start + 1:end]):
        name = statement.split()[1]
        if name in wanted:
            new[name] = statement
    missing = wanted - set(new)
    if missing:
        sys.exit("b1_def: nets not in the routed DEF: %s" % " ".join(sorted(missing)))
    lines = read_lines(patched)
    start, end = section(lines, "NETS")
    kept = []
    for statement in statements(lines[start + 1:end]):
        name = statement.split()[1]
        kept.append(new.get(name, statement))
    with open(out, "w") as handle:
        handle.write("\n".join(lines[:start]) + "\n")
        handle.write("NETS %d ;\n" % len(kept))
        handle.write("\n".join(kept) + "\n")
        handle.write("\n".join(lines[end:]))


# The listed nets' wiring as calls of sbd_b1_path, which the ECO script
# sources to rebuild the wires in its own database
def splice(routed, nets_file, out, patched):
    wanted = set(read_lines(nets_file)) - {""}
    before = net_routing(read_lines(patched))
    lines = read_lines(routed)
    net_start, net_end = section(lines, "NETS")
    found = set()
    with open(out, "w") as handle:
        handle.write("# Generated by flow/eco/b1_def.py splice from %s\n" % routed)
        for statement in statements(lines[net_start + 1:net_end]):
            name, connections, attributes, routing = split_net(statement)
            if name not in wanted:
                continue
            found.add(name)
            old = sorted(repr(path) for block in before.get(name, []) for path in paths(block))
            new = sorted(repr(path) for block in routing for path in paths(block))
            if routing and old == new:
                handle.write("sbd_b1_same {%s}\n" % name)
                continue
            handle.write("sbd_b1_begin {%s}\n" % name)
            for block in routing:
                for layer, taper, items in paths(block):
                    text = []
                    for item in items:
                        if item[0] == "point":
                            text.append("point %d %d %s" % (item[1], item[2],
                                        "-" if item[3] is None else item[3]))
                        elif item[0] == "via":
                            text.append("via %s" % item[1])
                        else:
                            text.append("rect %d %d %d %d" % item[1:])
                    handle.write("sbd_b1_path %s %d {%s}\n" % (layer, taper, " ".join(text)))
            handle.write("sbd_b1_end\n")
    missing = wanted - found
    if missing:
        sys.exit("b1_def: nets not in the routed DEF: %s" % " ".join(sorted(missing)))
    print("b1_def: wiring of %d nets written to %s" % (len(found), out))


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "merge":
        merge(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit(__doc__)
