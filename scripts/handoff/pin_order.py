#!/usr/bin/env python3

import argparse
import sys
from fractions import Fraction

EDGES = ("north", "south")
SHOWN = 12
PLACEMENT = ("PLACED", "FIXED", "COVER")
SHAPE_OPTIONS = {"MASK": 1, "SPACING": 1, "DESIGNRULEWIDTH": 1}


class DefError(Exception):
    pass


# READING
# The header and the PINS section are read, and the rest of the file is left
# unread. Every pin statement is counted against the number that opens the
# section, so a cut file fails.
def statements(lines, path, opening):
    words = opening.split()
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise DefError(f"{path}: cannot read the line opening PINS: {opening.strip()}")
    expected = int(words[1])
    found = 0
    tokens = []
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("#"):
            continue
        if stripped == "END PINS" and not tokens:
            if found != expected:
                raise DefError(f"{path}:{number}: PINS holds {found} pins, its header says {expected}")
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            if tokens[0] != "-" or len(tokens) < 3:
                raise DefError(f"{path}:{number}: pin statement without '- NAME': {' '.join(tokens[:6])}")
            found += 1
            yield number, tokens[1:-1]
            tokens = []
    raise DefError(f"{path}: ends inside PINS")


def point(tokens, index, path, number, name):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise DefError(f"{path}:{number}: pin {name}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    try:
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except ValueError:
        raise DefError(f"{path}:{number}: pin {name}: point ( {tokens[index + 1]} {tokens[index + 2]} ) is not in integers")


# A pin is kept as its name, its use and a list of ports. Each port holds
# its rectangles by layer and its placement.
def read_pin(tokens, path, number):
    name = tokens[0]
    pin = {"name": name, "special": False, "use": "SIGNAL", "ports": []}
    port = None
    index = 1
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{path}:{number}: pin {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA") or keyword in PLACEMENT:
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if keyword == "LAYER":
                layer = tokens[index]
                index += 1
                while tokens[index] in SHAPE_OPTIONS:
                    index += 1 + SHAPE_OPTIONS[tokens[index]]
                low, index = point(tokens, index, path, number, name)
                high, index = point(tokens, index, path, number, name)
                port["shapes"].append((layer, low, high))
            elif keyword in PLACEMENT:
                where, index = point(tokens, index, path, number, name)
                port["place"] = (where, tokens[index])
                index += 1
            else:
                # Polygons and vias are allowed on supply pins alone, which
                # the tables leave out.
                port["shapes"].append((keyword, None, None))
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
        else:
            raise DefError(f"{path}:{number}: pin {name}: unknown keyword {keyword}")
    return pin


def read_def(path):
    layout = {"path": path, "design": None, "dbu": None, "die": None, "pins": None}
    try:
        handle = open(path, encoding="utf-8", errors="strict")
    except OSError as error:
        raise DefError(f"{path}: cannot read: {error}")
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "DESIGN" and len(words) == 3:
                layout["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(words) != 5 or not words[3].isdigit():
                    raise DefError(f"{path}:{number}: cannot read the units: {line.strip()}")
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                corners = []
                index = 1
                while index < len(words) and words[index] == "(":
                    corner, index = point(words, index, path, number, "DIEAREA")
                    corners.append(corner)
                if len(corners) < 2:
                    raise DefError(f"{path}:{number}: cannot read DIEAREA")
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                layout["pins"] = []
                for statement, tokens in statements(lines, path, line):
                    try:
                        layout["pins"].append(read_pin(tokens, path, statement))
                    except IndexError:
                        raise DefError(f"{path}:{statement}: pin {tokens[0]} ends too early")
                break
    for key, text in (("design", "DESIGN"), ("dbu", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA"),
                      ("pins", "PINS section")):
        if layout[key] is None:
            raise DefError(f"{path}: no {text}")
    return layout


# PLACEMENT
# A shape is turned by the orientation of its pin and moved to the pin's
# place. The edge is the side of the die that the shape touches.
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def edge_pins(layout):
    path = layout["path"]
    dbu = layout["dbu"]
    left, bottom, right, top = layout["die"]
    edges = {edge: [] for edge in ("north", "south", "west", "east")}
    for pin in layout["pins"]:
        name = pin["name"]
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
            raise DefError(f"{path}: pin {name} has {len(pin['ports'])} ports and "
                           f"{sum(len(port['shapes']) for port in pin['ports'])} shapes, one of each is expected")
        port = pin["ports"][0]
        layer, low, high = port["shapes"][0]
        if low is None:
            raise DefError(f"{path}: signal pin {name} is drawn by {layer}, only rectangles are read")
        if port["place"] is None:
            raise DefError(f"{path}: pin {name} is not placed")
        (x, y), orientation = port["place"]
        if orientation not in TURNS:
            raise DefError(f"{path}: pin {name}: unknown orientation {orientation}")
        turned = [TURNS[orientation](*corner) for corner in (low, high)]
        x1, x2 = sorted(x + corner[0] for corner in turned)
        y1, y2 = sorted(y + corner[1] for corner in turned)
        touched = [edge for edge, hit in (("north", y2 == top), ("south", y1 == bottom),
                                          ("west", x1 == left), ("east", x2 == right)) if hit]
        if len(touched) != 1:
            raise DefError(f"{path}: pin {name} at ( {x} {y} ) touches {len(touched)} edges of the die")
        edge = touched[0]
        if edge in EDGES:
            position = Fraction(x1 + x2, 2 * dbu)
        else:
            position = Fraction(y1 + y2, 2 * dbu)
        edges[edge].append((position, layer, name))
    for edge in edges:
        edges[edge].sort()
    lines = {"north": Fraction(top, dbu), "south": Fraction(bottom, dbu)}
    return edges, lines


def microns(value, grouped=False):
    text = f"{float(value):,.4f}" if grouped else f"{float(value):.4f}"
    return text[:-1] if text.endswith("0") else text


# DOCUMENT
def write_rst(layout, edges, lines, source, out):
    left, bottom, right, top = layout["die"]
    dbu = layout["dbu"]
    width = microns(Fraction(right - left, dbu), grouped=True)
    height = microns(Fraction(top - bottom, dbu), grouped=True)
    sides = {edge: len(edges[edge]) for edge in edges}
    text = [
        f".. Generated from {source} by scripts/handoff/pin_order.py (make pin-order).",
        "   Edit the generator or the layout, not this file.",
        "",
        "Kokum-PIB pin order",
        "===================",
        "",
        f"The block ``{layout['design']}`` is {width} x {height} um, and its long edges face north and",
        "south. The tables give the signal pins of both long edges from west to east, as",
        "the routed block places them. Each pin is named with its layer and the x of its",
        "centre, measured from the block's origin at the south-west corner, and every",
        "pin touches the edge at the y given above its table.",
        "",
        f"The west and east edges hold {sides['west']} and {sides['east']} pins, which the integration",
        "notes list by group, and the supply pins are not listed. The ECO release must",
        "keep every pin of these tables where it is, which ``make check-pin-order``",
        "compares.",
    ]
    for edge in EDGES:
        title = f"{edge.capitalize()} edge"
        text += ["", title, "-" * len(title), "",
                 f"The {edge} edge is at y = {microns(lines[edge])} um and holds {sides[edge]} pins.", "",
                 ".. list-table::", "   :header-rows: 1", "",
                 "   * - Order", "     - Pin", "     - Layer", "     - x (um)"]
        for order, (position, layer, name) in enumerate(edges[edge], 1):
            text += [f"   * - {order}", f"     - ``{name}``", f"     - {layer}", f"     - {microns(position)}"]
    with open(out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(text) + "\n")


# COMPARISON
def compare(frozen, eco, frozen_lines, eco_lines):
    faults = []
    for edge in EDGES:
        if frozen_lines[edge] != eco_lines[edge]:
            faults.append(f"{edge}: the edge moved from y = {microns(frozen_lines[edge])} to {microns(eco_lines[edge])} um")
        before, after = frozen[edge], eco[edge]
        for order in range(max(len(before), len(after))):
            old = before[order] if order < len(before) else None
            new = after[order] if order < len(after) else None
            if old != new:
                show = [f"{pin[2]} {pin[1]} x {microns(pin[0])}" if pin else "no pin" for pin in (old, new)]
                faults.append(f"{edge} {order + 1}: {show[0]} became {show[1]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Pin order of the long edges of a block, from its DEF")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the pin order document")
    write.add_argument("def_file", metavar="DEF")
    write.add_argument("--out", required=True, metavar="RST")
    check = commands.add_parser("compare", help="compare the long edges of two DEFs, exit 1 on a difference")
    check.add_argument("frozen", metavar="FROZEN_DEF")
    check.add_argument("eco", metavar="ECO_DEF")
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            layout = read_def(arguments.def_file)
            edges, lines = edge_pins(layout)
            if not all(edges[edge] for edge in EDGES):
                raise DefError(f"{arguments.def_file}: no signal pin on the " + " or ".join(e for e in EDGES if not edges[e]) + " edge")
            write_rst(layout, edges, lines, arguments.def_file, arguments.out)
            print(f"PINORDER wrote {arguments.out}: " + ", ".join(f"{edge} {len(edges[edge])} pins" for edge in EDGES))
            return 0
        frozen_layout = read_def(arguments.frozen)
        eco_layout = read_def(arguments.eco)
        frozen, frozen_lines = edge_pins(frozen_layout)
        eco, eco_lines = edge_pins(eco_layout)
        if not all(frozen[edge] for edge in EDGES):
            raise DefError(f"{arguments.frozen}: a long edge holds no signal pin")
    except DefError as error:
        print(f"PINORDER ERROR {error}")
        return 2

    faults = compare(frozen, eco, frozen_lines, eco_lines)
    for fault in faults[:SHOWN]:
        print(fault)
    if len(faults) > SHOWN:
        print(f"and {len(faults) - SHOWN} more")
    if faults:
        print(f"PINORDER FAIL {len(faults)} differences between {arguments.frozen} and {arguments.eco}")
        return 1
    print(f"PINORDER PASS " + ", ".join(f"{edge} {len(frozen[edge])} pins" for edge in EDGES)
          + f" in the same order, layer and place in {arguments.frozen} and {arguments.eco}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
