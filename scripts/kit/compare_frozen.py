#!/usr/bin/env python3

import argparse
import fnmatch
import sys
from collections import Counter

SHOWN = 8
SKIPPED = ("NETS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS",
           "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES", "SLOTS")
ROUTE_STATUS = ("ROUTED", "FIXED", "COVER", "SHIELD")
GEOMETRY = ("RECT", "POLYGON", "VIA")


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.vias = {}
        self.components = []
        self.cells = {}
        self.pins = []
        self.special = {}
        self.counts = {}


# READING
# Only the header, the via definitions, the macros, the pins and the special
# nets are kept, and the other cells only when asked. Every statement of
# those sections is counted against the number that opens the section, so a
# cut file fails.
def statements(lines, path, section, opening):
    words = opening.split()
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise DefError(f"{path}: cannot read the line opening {section}: {opening.strip()}")
    expected = int(words[1])
    found = 0
    tokens = []
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("#"):
            continue
        if stripped == f"END {section}" and not tokens:
            if found != expected:
                raise DefError(f"{path}:{number}: {section} holds {found} statements, its header says {expected}")
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            if tokens[0] != "-":
                raise DefError(f"{path}:{number}: {section} statement without '-': {' '.join(tokens[:6])}")
            found += 1
            yield number, tokens[1:-1]
            tokens = []
    raise DefError(f"{path}: ends inside {section}")


def split_parts(tokens):
    parts = []
    current = []
    for token in tokens:
        if token in ("+", "NEW"):
            if current:
                parts.append(current)
            current = [token]
        else:
            current.append(token)
    if current:
        parts.append(current)

    # SHAPE and STYLE belong to the wire before them.
    joined = []
    for part in parts:
        if part[0] == "+" and part[1:2] in (["SHAPE"], ["STYLE"], ["MASK"]) and joined:
            joined[-1] = joined[-1] + part
        else:
            joined.append(part)
    return joined


def resolve_points(tokens):
    # A '*' in a point repeats the coordinate of the point before it.
    resolved = []
    previous = [None, None]
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            end = tokens.index(")", index)
            point = tokens[index + 1:end]
            for axis in (0, 1):
                if axis < len(point):
                    if point[axis] == "*":
                        point[axis] = previous[axis]
                    previous[axis] = point[axis]
            resolved.extend(["("] + point + [")"])
            index = end + 1
        else:
            resolved.append(tokens[index])
            index += 1
    return tuple(resolved)


def special_net(tokens, path, number):
    name = tokens[0]
    wires = Counter()
    attributes = set()
    status = None
    for part in split_parts(tokens[1:]):
        if part[0] == "NEW":
            if status is None:
                raise DefError(f"{path}:{number}: {name}: NEW before a routing status")
            wires[(status,) + resolve_points(part[1:])] += 1
        elif part[0] == "+" and len(part) > 1 and part[1] in ROUTE_STATUS:
            status = part[1]
            wires[(status,) + resolve_points(part[2:])] += 1
        elif part[0] == "+" and len(part) > 1 and part[1] in GEOMETRY:
            wires[resolve_points(part[1:])] += 1
        elif part[0] == "+":
            status = None
            attributes.add(tuple(part[1:]))
    return name, {"wires": wires, "attributes": attributes}


def component(tokens):
    name, master = tokens[0], tokens[1]
    place = ("UNPLACED",)
    halo = ()
    for part in split_parts(tokens[2:]):
        if part[1:2] in (["FIXED"], ["PLACED"], ["COVER"]):
            place = tuple(part[1:])
        elif part[1:2] in (["HALO"], ["ROUTEHALO"]):
            halo += tuple(part[1:])
    return name, master, place, halo


def read_layout(path, macro_patterns, supplies, every_cell=False):
    layout = Layout(path)
    try:
        handle = open(path, encoding="utf-8", errors="strict")
    except OSError as error:
        raise DefError(f"{path}: cannot read: {error}")
    with handle:
        lines = enumerate(handle, 1)
        ended = False
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword in ("DESIGN", "UNITS", "DIEAREA"):
                layout.header[keyword] = " ".join(words)
            elif keyword == "VIAS":
                for _, tokens in statements(lines, path, "VIAS", line):
                    layout.vias[tokens[0]] = tuple(tokens[1:])
            elif keyword == "COMPONENTS":
                count = 0
                for _, tokens in statements(lines, path, "COMPONENTS", line):
                    count += 1
                    if len(tokens) < 2:
                        raise DefError(f"{path}: component without a master: {' '.join(tokens)}")
                    if any(fnmatch.fnmatchcase(tokens[1], pattern) for pattern in macro_patterns):
                        layout.components.append(component(tokens))
                    elif every_cell:
                        name, master, place, _halo = component(tokens)
                        if name in layout.cells:
                            raise DefError(f"{path}: component {name} is given twice")
                        layout.cells[name] = (master, place)
                layout.counts["COMPONENTS"] = count
            elif keyword == "PINS":
                for _, tokens in statements(lines, path, "PINS", line):
                    layout.pins.append((tokens[0], tuple(tokens[1:])))
            elif keyword == "SPECIALNETS":
                for statement_line, tokens in statements(lines, path, "SPECIALNETS", line):
                    if tokens[0] in supplies:
                        name, net = special_net(tokens, path, statement_line)
                        layout.special[name] = net
            elif keyword in SKIPPED:
                end = f"END {keyword}"
                for _, skipped in lines:
                    if skipped.strip() == end:
                        break
                else:
                    raise DefError(f"{path}: ends inside {keyword}")
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
                break
    if not ended:
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        if keyword not in layout.header:
            raise DefError(f"{path}: no {keyword}")
    if "COMPONENTS" not in layout.counts:
        raise DefError(f"{path}: no COMPONENTS section")
    return layout


# COMPARISON
def show(items):
    items = sorted(items)
    text = [" ".join(item) if isinstance(item, tuple) else str(item) for item in items[:SHOWN]]
    if len(items) > SHOWN:
        text.append(f"and {len(items) - SHOWN} more")
    return text


def show_lines(label, items):
    lines = [f"  {label} {text}" for text in show(items)]
    if len(items) > SHOWN:
        lines[-1] = f"  {len(items) - SHOWN} more {label}"
    return lines


def compare(frozen, eco, supplies, every_cell=False):
    faults = []

    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        if frozen.header[keyword] != eco.header[keyword]:
            faults.append(f"{keyword}: {frozen.header[keyword]} became {eco.header[keyword]}")

    # MACROS
    before = {name: (master, place, halo) for name, master, place, halo in frozen.components}
    after = {name: (master, place, halo) for name, master, place, halo in eco.components}
    for name in sorted(set(before) - set(after)):
        faults.append(f"macro {name} ({before[name][0]}) is missing")
    for name in sorted(set(after) - set(before)):
        faults.append(f"macro {name} ({after[name][0]}) is new")
    for name in sorted(set(before) & set(after)):
        if before[name] != after[name]:
            old_master, old_place, old_halo = before[name]
            new_master, new_place, new_halo = after[name]
            faults.append(f"macro {name}: {old_master} {' '.join(old_place)} {' '.join(old_halo)}".rstrip()
                          + f" became {new_master} {' '.join(new_place)} {' '.join(new_halo)}".rstrip())

    # CELLS
    # A metal-only change keeps every cell, fill and spares included, where
    # its start put it, and with the same master.
    if every_cell:
        added = [f"{name} {eco.cells[name][0]}" for name in eco.cells.keys() - frozen.cells.keys()]
        removed = [f"{name} {frozen.cells[name][0]}" for name in frozen.cells.keys() - eco.cells.keys()]
        resized, moved = [], []
        for name in frozen.cells.keys() & eco.cells.keys():
            (old_master, old_place), (new_master, new_place) = frozen.cells[name], eco.cells[name]
            if old_master != new_master:
                resized.append(f"{name} {old_master} became {new_master}")
            if old_place != new_place:
                moved.append(f"{name} {' '.join(old_place)} became {' '.join(new_place)}")
        if added or removed or resized or moved:
            faults.append(f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, "
                          f"{len(moved)} moved of {len(frozen.cells)}")
            for label, items in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                faults.extend(show_lines(label, items))

    # PINS
    old_names = [name for name, _ in frozen.pins]
    new_names = [name for name, _ in eco.pins]
    if old_names != new_names:
        index = next((i for i, pair in enumerate(zip(old_names, new_names)) if pair[0] != pair[1]),
                     min(len(old_names), len(new_names)))
        faults.append(f"pins: order or set differs from pin {index + 1} on "
                      f"({len(old_names)} pins before, {len(new_names)} after; "
                      f"{' '.join(old_names[index:index + 3]) or 'none'} became {' '.join(new_names[index:index + 3]) or 'none'})")
    new_pins = dict(eco.pins)
    changed = [name for name, statement in frozen.pins if name in new_pins and new_pins[name] != statement]
    if changed:
        faults.append(f"pins: {len(changed)} with other shapes, placement or use: {', '.join(show(changed))}")

    # POWER GRID
    for net in supplies:
        if net not in eco.special:
            faults.append(f"{net}: no special net in the ECO layout")
            continue
        old, new = frozen.special[net], eco.special[net]
        removed = old["wires"] - new["wires"]
        added = new["wires"] - old["wires"]
        if removed or added:
            faults.append(f"{net}: wires and vias differ, {sum(removed.values())} removed and {sum(added.values())} added")
            faults.extend(show_lines("removed", removed))
            faults.extend(show_lines("added", added))
        if old["attributes"] != new["attributes"]:
            faults.append(f"{net}: attributes {show(old['attributes'])} became {show(new['attributes'])}")
        used = {token for wire in old["wires"] for token in wire if token in frozen.vias}
        changed_vias = [via for via in used if eco.vias.get(via) != frozen.vias[via]]
        if changed_vias:
            faults.append(f"{net}: {len(changed_vias)} via definitions differ or are missing: {', '.join(show(changed_vias))}")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Compares the macros, pins, outline and power grid of an ECO layout with its frozen start",
        epilog="Exits 1 on any difference and 2 when a DEF cannot be read completely.")
    parser.add_argument("frozen", metavar="FROZEN_DEF")
    parser.add_argument("eco", metavar="ECO_DEF")
    parser.add_argument("--macro", action="append", required=True, metavar="PATTERN",
                        help="master name pattern of the macros, for example 'fakeram*'")
    parser.add_argument("--supply", action="append", metavar="NET", help="supply net (default VDD and VSS)")
    parser.add_argument("--every-cell", action="store_true",
                        help="hold every other component too, fill included, to its master and placement")
    arguments = parser.parse_args()
    supplies = arguments.supply or ["VDD", "VSS"]

    try:
        frozen = read_layout(arguments.frozen, arguments.macro, supplies, arguments.every_cell)
        eco = read_layout(arguments.eco, arguments.macro, supplies, arguments.every_cell)
        if not frozen.components:
            raise DefError(f"{arguments.frozen}: no component matches {' '.join(arguments.macro)}")
        if arguments.every_cell and not frozen.cells:
            raise DefError(f"{arguments.frozen}: no component other than the macros")
        for net in supplies:
            if net not in frozen.special:
                raise DefError(f"{arguments.frozen}: no special net {net}")
            if not frozen.special[net]["wires"]:
                raise DefError(f"{arguments.frozen}: special net {net} has no wires")
    except DefError as error:
        print(f"FROZEN ERROR {error}")
        return 2

    print(f"frozen {arguments.frozen}: {len(frozen.components)} macros, {len(frozen.pins)} pins, "
          + ", ".join(f"{net} {sum(frozen.special[net]['wires'].values())} wires and vias" for net in supplies))
    print(f"eco    {arguments.eco}: {len(eco.components)} macros, {len(eco.pins)} pins, "
          + ", ".join(f"{net} {sum(eco.special[net]['wires'].values())} wires and vias"
                      for net in supplies if net in eco.special))
    faults = compare(frozen, eco, supplies, arguments.every_cell)
    for fault in faults:
        print(fault)
    if faults:
        print(f"FROZEN FAIL {arguments.eco} differs from {arguments.frozen}")
        return 1
    kept = f"{len(frozen.cells)} cells, macros" if arguments.every_cell else "macros"
    print(f"FROZEN PASS {kept}, pins, outline and {' '.join(supplies)} as in {arguments.frozen}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
