#!/usr/bin/env python3
"""DEF wiring for the B1 route: the held DEF and the splice back.

usage: b1_def.py hold PATCHED.def NETS.txt WIDTHS OUT.def [BLOCKAGES.txt]
       b1_def.py release PATCHED.def BASE.guide PATCH.guide NETS.txt LAYERS MARGIN OUT.txt
       b1_def.py guides BASE.guide PATCH.guide NETS.txt OUT.guide
       b1_def.py merge PATCHED.def ROUTED.def NETS.txt OUT.def
       b1_def.py splice ROUTED.def NETS.txt OUT.tcl PATCHED.def
WIDTHS gives each routing layer's default width in DEF units (M1=18,...),
BLOCKAGES routing blockages as lines of LAYER X1 Y1 X2 Y2 in DEF units,
LAYERS the metals that the patch may use (M1,M2,...), MARGIN a distance
in DEF units.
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
def hold(patched, nets_file, widths_text, out, blockages_file=None):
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
    blockages = []
    if blockages_file:
        for line in read_lines(blockages_file):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit("b1_def: unreadable blockage: %s" % line)
            blockages.append("    - LAYER %s RECT ( %d %d ) ( %d %d ) ;" % (
                fields[0], int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4])))
    if blockages:
        try:
            block_start, block_end = section(lines, "BLOCKAGES")
        except SystemExit:
            block_start = block_end = None
        if block_start is None:
            head = lines[:special_start] + ["BLOCKAGES %d ;" % len(blockages)] + blockages + ["END BLOCKAGES"]
        else:
            count = int(lines[block_start].split()[1])
            head = (lines[:block_start] + ["BLOCKAGES %d ;" % (count + len(blockages))]
                    + lines[block_start + 1:block_end] + blockages + lines[block_end:special_start])
    else:
        head = lines[:special_start]
    with open(out, "w") as handle:
        handle.write("\n".join(head) + "\n")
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


def read_guides(path):
    """Route guides as written by write_guides: a net's name, then its
    boxes (x1 y1 x2 y2 layer) between lines '(' and ')'."""
    guides = {}
    lines = [line.strip() for line in read_lines(path)]
    index = 0
    while index < len(lines):
        if not lines[index]:
            index += 1
            continue
        name = lines[index]
        if index + 1 >= len(lines) or lines[index + 1] != "(":
            sys.exit("b1_def: %s: no box list after net %s" % (path, name))
        try:
            end = lines.index(")", index + 2)
        except ValueError:
            sys.exit("b1_def: %s: box list of net %s is not closed" % (path, name))
        boxes = []
        for line in lines[index + 2:end]:
            fields = line.split()
            if len(fields) != 5:
                sys.exit("b1_def: %s: net %s: unreadable box %s" % (path, name, line))
            boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        guides[name] = boxes
        index = end + 1
    return guides


def write_guides(handle, name, boxes):
    handle.write("%s\n(\n" % name)
    for box in boxes:
        handle.write("%d %d %d %d %s\n" % box)
    handle.write(")\n")


# Nets that pass through the patch's global cells, or within MARGIN of
# them, are let go from the start, so that the router can move them as it
# would in a full route. Clock nets stay held, and so does a net with wires
# or guides on a layer that the patch may not use.
def release(patched, base_guides, patch_guides, nets_file, layers_text, margin_text, out):
    patch = set(read_lines(nets_file)) - {""}
    allowed = set(layers_text.split(","))
    margin = int(margin_text)
    bin_size = 2000
    bins = {}
    for name, boxes in read_guides(patch_guides).items():
        for x1, y1, x2, y2, layer in boxes:
            box = (x1 - margin, y1 - margin, x2 + margin, y2 + margin)
            for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
                for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                    bins.setdefault((bx, by), []).append(box)
    if not bins:
        sys.exit("b1_def: %s holds no guides" % patch_guides)
    lines = read_lines(patched)
    start, end = section(lines, "NETS")
    held_back = {}
    for statement in statements(lines[start + 1:end]):
        name, connections, attributes, routing = split_net(statement)
        if any(attribute[1:3] == ["USE", "CLOCK"] for attribute in attributes):
            held_back[name] = "clock"
            continue
        for block in routing:
            for layer, taper, items in paths(block):
                metals = [layer]
                for item in items:
                    if item[0] == "via":
                        match = re.match(r"^VIA(\d)(\d)", item[1])
                        if match is None:
                            sys.exit("b1_def: net %s: via %s is not named by its metals" % (name, item[1]))
                        metals += ["M" + match.group(1), "M" + match.group(2)]
                if any(metal not in allowed for metal in metals):
                    held_back[name] = "layer"
    chosen = []
    clocks = 0
    for name, boxes in read_guides(base_guides).items():
        if name in patch:
            continue
        near = False
        for x1, y1, x2, y2, layer in boxes:
            for bx in range(x1 // bin_size, x2 // bin_size + 1):
                for by in range(y1 // bin_size, y2 // bin_size + 1):
                    for px1, py1, px2, py2 in bins.get((bx, by), ()):
                        if x1 < px2 and px1 < x2 and y1 < py2 and py1 < y2:
                            near = True
                            break
                    if near:
                        break
                if near:
                    break
            if near:
                break
        if not near:
            continue
        if held_back.get(name) == "clock":
            clocks += 1
            continue
        if held_back.get(name) == "layer" or any(box[4] not in allowed for box in boxes):
            continue
        chosen.append(name)
    with open(out, "w") as handle:
        handle.write("\n".join(sorted(chosen)) + "\n")
    print("b1_def: %d nets beside the patch let go, %d clock nets beside it held" % (len(chosen), clocks))


# Guides of one route: the patch nets' own, and the base guides of every
# other listed net, which its present wires were routed in
def guides(base_guides, patch_guides, nets_file, out):
    wanted = set(read_lines(nets_file)) - {""}
    patch = read_guides(patch_guides)
    base = read_guides(base_guides)
    missing = []
    with open(out, "w") as handle:
        for name in sorted(wanted):
            if name in patch:
                write_guides(handle, name, patch[name])
            elif name in base:
                write_guides(handle, name, base[name])
            else:
                missing.append(name)
    if missing:
        sys.exit("b1_def: nets without guides: %s" % " ".join(missing))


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
    if len(sys.argv) in (6, 7) and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 9 and sys.argv[1] == "release":
        release(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "guides":
        guides(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "merge":
        merge(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit(__doc__)
