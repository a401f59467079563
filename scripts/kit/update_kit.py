#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

# Capacitance factors of the kit update. M8, M9, resistance and vias stay.
FACTORS = {
    "M1": 1.10, "M2": 1.10, "M3": 1.10,
    "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06,
}
ROUTING_LAYERS = [f"M{number}" for number in range(1, 10)]

# The signal and clock figures of setRC.tcl are fits over all routing layers,
# so no single layer's factor applies. They get the larger one, which keeps the
# estimates ahead of extraction on the pessimistic side.
WIRE_FACTOR = max(FACTORS.values())

REPORT_NAME = "kit_update.txt"


class KitError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines(keepends=True)
    except (OSError, UnicodeDecodeError) as error:
        raise KitError(f"{path}: cannot read: {error}")


def parse_number(token, where):
    try:
        return float(token)
    except ValueError:
        raise KitError(f"{where}: '{token}' is not a number")


def factor_text(factor):
    return f"x{factor:.4f}"


# TECHNOLOGY LEF
# A routing layer can state CAPACITANCE CPERSQDIST (area) and EDGECAPACITANCE
# (edge) in its electrical properties. Both are raised where present.
LEF_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*(#.*)?$")
LEF_CAPACITANCE = re.compile(r"^(\s*CAPACITANCE\s+CPERSQDIST\s+)(\S+)(\s*;.*)$")
LEF_EDGE = re.compile(r"^(\s*EDGECAPACITANCE\s+)(\S+)(\s*;.*)$")


def update_lef(path):
    lines = read_lines(path)
    output = []
    report = []
    layers = {}
    layer = None
    in_string = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        code = line.split("#", 1)[0] if not in_string else line
        quoted = code.count('"') % 2 == 1
        if in_string:
            in_string = not quoted
            output.append(line)
            continue

        match = LEF_LAYER.match(line)
        if layer is None and match:
            layer = match.group(1)
            layers[layer] = {"routing": False, "statements": []}
        elif layer is not None:
            words = code.split()
            if words[:2] == ["END", layer]:
                layer = None
            elif words[:2] == ["TYPE", "ROUTING"]:
                layers[layer]["routing"] = True
            elif "CAPACITANCE" in words or "EDGECAPACITANCE" in words:
                statement = LEF_CAPACITANCE.match(line) or LEF_EDGE.match(line)
                if statement is None:
                    raise KitError(f"{where}: cannot parse the capacitance statement of {layer}: {line.strip()}")
                keyword = " ".join(statement.group(1).split())
                old = parse_number(statement.group(2), where)
                factor = FACTORS.get(layer)
                if factor is not None:
                    new = old * factor
                    line = f"{statement.group(1)}{new:.10g}{statement.group(3)}\n"
                    layers[layer]["statements"].append(f"{keyword} {old:.10g} -> {new:.10g} {factor_text(factor)}")
                else:
                    layers[layer]["statements"].append(f"{keyword} {old:.10g} unchanged")
        in_string = quoted
        output.append(line)
    if layer is not None:
        raise KitError(f"{path}: layer {layer} has no END")

    for name in ROUTING_LAYERS:
        if name not in layers:
            raise KitError(f"{path}: no LAYER {name}")
        if not layers[name]["routing"]:
            raise KitError(f"{path}: LAYER {name} is not TYPE ROUTING")
        statements = layers[name]["statements"]
        if statements:
            report.extend(f"lef    {name}  {text}" for text in statements)
        else:
            report.append(f"lef    {name}  no CAPACITANCE CPERSQDIST or EDGECAPACITANCE statement "
                          "(LEF technology cards, layer electrical properties), nothing to raise")
    return output, report


# EXTRACTION RULES
# The OpenRCX rules hold, for each density model, sections "Metal N FAMILY"
# (RESOVER, OVER, UNDER, DIAGUNDER, OVERUNDER), each a WIDTH line and tables
# "Metal N OVER a", "Metal N UNDER b", "Metal N DIAGUNDER b" or, in OVERUNDER,
# "Metal N OVER a UNDER b". A table's "DIST count C width W" line opens C rows
# of four numbers, read by the extractor as spacing (um), coupling to the
# neighbour at that spacing, capacitance to the context above and below (area
# and fringe together, the diagonal wire in DIAGUNDER) and resistance, all per
# unit length. The first three columns of a RESOVER row are spacings and its
# last is resistance, so RESOVER tables are copied unchanged.
#
# Coupling to the neighbour is the wire's edge capacitance and is raised with
# the rest. The tables also give coupling as zero beyond some spacing and fold
# it into the third column there, so raising the third column alone would give
# an isolated wire the whole factor and a wire between neighbours less.
RULES_SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
RULES_TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)(?: UNDER (\d+))?$")
RULES_DIST = re.compile(r"^DIST count (\d+) width (\S+)$")
RULES_OTHER = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*"
                         r"|DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:.*|)$")
CAPACITANCE_FAMILIES = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
TERMS = {
    "OVER": ("coupling", "area+fringe"),
    "UNDER": ("coupling", "area+fringe"),
    "OVERUNDER": ("coupling", "area+fringe"),
    "DIAGUNDER": ("coupling", "diagonal"),
}


def required_families(layer):
    # M1 has nothing below it, so no OVERUNDER tables.
    return [family for family in CAPACITANCE_FAMILIES if family != "OVERUNDER" or layer != "M1"]


def update_rules(path):
    lines = read_lines(path)
    output = []
    section = None
    table = None
    rows_left = 0
    awaiting_end = False
    stats = {}
    unchanged_tables = {}

    def close_table(where):
        if table is not None and table["dist"] is None and table["change"]:
            raise KitError(f"{where}: {table['name']} has no DIST block")

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = line.strip()

        if rows_left:
            fields = text.split()
            if len(fields) != 4:
                raise KitError(f"{where}: {table['name']}: expected four numbers, found: {text}")
            values = [parse_number(field, where) for field in fields]
            if table["change"]:
                factor = FACTORS[table["layer"]]
                for column in (1, 2):
                    if values[column] == 0:
                        continue
                    new = values[column] * factor
                    fields[column] = f"{new:.10g}"
                    entry = stats.setdefault((table["layer"], table["family"], TERMS[table["family"]][column - 1]),
                                             {"tables": set(), "entries": 0, "old": 0.0, "new": 0.0})
                    entry["tables"].add(table["name"])
                    entry["entries"] += 1
                    entry["old"] += values[column]
                    entry["new"] += new
                line = " ".join(fields) + "\n"
            rows_left -= 1
            awaiting_end = rows_left == 0
            output.append(line)
            continue

        if awaiting_end:
            if text != "END DIST":
                raise KitError(f"{where}: {table['name']}: expected END DIST after {table['dist']} rows, found: {text}")
            awaiting_end = False
            output.append(line)
            continue

        section_match = RULES_SECTION.match(text)
        table_match = RULES_TABLE.match(text)
        dist_match = RULES_DIST.match(text)
        if section_match:
            close_table(where)
            table = None
            section = (f"M{section_match.group(1)}", section_match.group(2))
        elif table_match:
            close_table(where)
            layer = f"M{table_match.group(1)}"
            family = table_match.group(2)
            if section is None or section[0] != layer:
                raise KitError(f"{where}: table {text} outside a section of {layer}")
            if section[1] == "OVERUNDER":
                if family != "OVER" or table_match.group(4) is None:
                    raise KitError(f"{where}: {text} in the OVERUNDER section of {layer}")
                family = "OVERUNDER"
            elif family != section[1] or table_match.group(4) is not None:
                raise KitError(f"{where}: {text} in the {section[1]} section of {layer}")
            table = {"name": f"{layer} {text.split(' ', 2)[2]}", "layer": layer, "family": family,
                     "change": layer in FACTORS and family != "RESOVER", "dist": None}
            if not table["change"]:
                unchanged_tables[layer] = unchanged_tables.get(layer, 0) + 1
        elif dist_match:
            if table is None or table["dist"] is not None:
                raise KitError(f"{where}: DIST block outside a table")
            table["dist"] = int(dist_match.group(1))
            rows_left = table["dist"]
            awaiting_end = rows_left == 0
        elif text == "END DIST":
            raise KitError(f"{where}: END DIST without a DIST block")
        elif not RULES_OTHER.match(text):
            raise KitError(f"{where}: cannot parse: {text}")
        output.append(line)

    if rows_left or awaiting_end:
        raise KitError(f"{path}: ends inside {table['name']}")
    close_table(f"{path}:{len(lines)}")

    # Every layer of the update must have had capacitance in each family.
    for layer in FACTORS:
        for family in required_families(layer):
            if not any(key[0] == layer and key[1] == family for key in stats):
                raise KitError(f"{path}: {layer} has no {family} table with capacitance")

    report = []
    for layer in FACTORS:
        for family in required_families(layer):
            for term in TERMS[family]:
                entry = stats.get((layer, family, term))
                if entry is None:
                    continue
                report.append(
                    f"rules  {layer}  {family:<9} {term:<11} {len(entry['tables']):3d} tables {entry['entries']:4d} entries"
                    f"  sum {entry['old']:.6e} -> {entry['new']:.6e} {factor_text(entry['new'] / entry['old'])}")
    for layer in sorted(unchanged_tables, key=lambda name: int(name[1:])):
        if layer not in FACTORS:
            report.append(f"rules  {layer}  {unchanged_tables[layer]} tables unchanged")
    report.append("rules  RESOVER tables and the resistance column of every table unchanged")
    return output, report


# LAYER RC SCRIPT
# set_layer_rc -layer gives the estimates' figures per layer and -via the via
# resistance; set_wire_rc -signal and -clock give the fitted figures.
def options(words, where):
    values = {}
    index = 1
    while index < len(words):
        if not words[index].startswith("-"):
            raise KitError(f"{where}: unexpected '{words[index]}'")
        if words[index] in ("-signal", "-clock"):
            values[words[index]] = None
            index += 1
            continue
        if index + 1 >= len(words):
            raise KitError(f"{where}: {words[index]} without a value")
        values[words[index]] = words[index + 1]
        index += 2
    return values


def update_setrc(path):
    lines = read_lines(path)
    output = []
    report = []
    seen = set()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split()
        if not words or words[0].startswith("#"):
            output.append(line)
            continue
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            raise KitError(f"{where}: cannot parse: {line.strip()}")
        values = options(words, where)
        if words[0] == "set_layer_rc" and "-via" in values:
            output.append(line)
            continue
        if words[0] == "set_layer_rc":
            if "-layer" not in values:
                raise KitError(f"{where}: set_layer_rc without -layer or -via")
            name = values["-layer"]
            factor = FACTORS.get(name)
            label = f"{name} set_layer_rc"
            if name in seen:
                raise KitError(f"{where}: a second set_layer_rc for {name}")
            seen.add(name)
        else:
            kinds = [kind for kind in ("-signal", "-clock") if kind in values]
            if len(kinds) != 1 or "-layer" in values:
                raise KitError(f"{where}: cannot parse: {line.strip()}")
            factor = WIRE_FACTOR
            label = f"{kinds[0][1:]} set_wire_rc"
        if factor is None:
            output.append(line)
            continue
        if "-capacitance" not in values:
            raise KitError(f"{where}: {label} without -capacitance")
        old = parse_number(values["-capacitance"], where)
        new = old * factor
        line = re.sub(r"(-capacitance\s+)\S+", lambda match: f"{match.group(1)}{new:.7E}", line, count=1)
        report.append(f"setRC  {label:<20} -capacitance {values['-capacitance']} -> {new:.7E} {factor_text(factor)}")
        output.append(line)

    missing = [name for name in FACTORS if name not in seen]
    if missing:
        raise KitError(f"{path}: no set_layer_rc -layer for {', '.join(missing)}")
    return output, report


# OUTPUT
def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(
        description="Copies of the technology LEF, the extraction rules and setRC.tcl with the kit update's capacitance",
        epilog="Exits 1, and writes no report, when an input lacks a layer or a table that the update changes or holds a line that does not parse.")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--rules", required=True, help="OpenRCX extraction rules")
    parser.add_argument("--setrc", required=True, help="set_layer_rc script of the platform")
    parser.add_argument("--out", default="build/kit", help="output folder (default build/kit)")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.out, REPORT_NAME)
    if os.path.exists(report_path):
        os.remove(report_path)

    try:
        lef, lef_report = update_lef(arguments.lef)
        rules, rules_report = update_rules(arguments.rules)
        setrc, setrc_report = update_setrc(arguments.setrc)
    except KitError as error:
        print(f"KIT FAIL {error}")
        return 1

    source = os.path.relpath(__file__)
    lef.insert(0, f"# Kit update: capacitance raised by {source} from {arguments.lef}\n")
    setrc.insert(0, f"# Kit update: capacitance raised by {source} from {arguments.setrc}\n")

    os.makedirs(arguments.out, exist_ok=True)
    written = []
    for path, lines in ((arguments.lef, lef), (arguments.rules, rules), (arguments.setrc, setrc)):
        target = os.path.join(arguments.out, os.path.basename(path))
        with open(target + ".new", "w", encoding="utf-8") as handle:
            handle.writelines(lines)
        written.append(target)

    report = [f"input  {path}  sha256 {digest(path)}" for path in (arguments.lef, arguments.rules, arguments.setrc)]
    report += lef_report + rules_report + setrc_report
    for target in written:
        os.replace(target + ".new", target)
        report.append(f"output {target}")
    report.append(f"KIT PASS {len(lef_report) + len(rules_report) + len(setrc_report)} report lines")

    with open(report_path + ".new", "w", encoding="utf-8") as handle:
        handle.write("\n".join(report) + "\n")
    os.replace(report_path + ".new", report_path)
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
