#!/usr/bin/env python3

import argparse
import math
import sys

FACTORS = {
    "M1": 1.10, "M2": 1.10, "M3": 1.10,
    "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06,
}
WIRE_FACTOR = 1.10
TOLERANCE = 1e-7


class CheckError(Exception):
    pass


def read(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return [line.rstrip("\n") for line in handle]
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{path}: cannot read: {error}")


def drop_stamp(lines):
    return [line for line in lines if not line.startswith("# Kit update:")]


def numbers(text):
    try:
        return [float(field) for field in text.split()]
    except ValueError:
        return None


class Tally:
    def __init__(self):
        self.ratios = {}
        self.faults = []

    def ratio(self, key, old, new, expected, where):
        if old == 0 and new == 0:
            return
        value = new / old if old else math.inf
        self.ratios.setdefault(key, []).append(value)
        if abs(value - expected) > TOLERANCE * expected:
            self.faults.append(f"{where}: {key} {old:g} -> {new:g} is x{value:.6f}, not x{expected:.2f}")

    def same(self, key, old, new, where):
        self.ratio(key, old, new, 1.0, where)


# EXTRACTION RULES
# Spacing and resistance columns, RESOVER tables and layers outside the update
# must be as in the kit. The coupling column and the column of capacitance to
# the context (area and fringe, or the diagonal wire) of M1 to M7 are raised by
# the layer's factor.
def check_rules(base_path, path, tally):
    base = read(base_path)
    updated = read(path)
    if len(base) != len(updated):
        raise CheckError(f"{path}: {len(updated)} lines, the kit's rules have {len(base)}")
    layer = None
    family = None
    for number, (old, new) in enumerate(zip(base, updated), 1):
        where = f"{path}:{number}"
        words = old.split()
        if words[:1] == ["Metal"]:
            layer = f"M{words[1]}"
            family = words[2]
            if old != new:
                tally.faults.append(f"{where}: header changed: {new}")
            continue
        old_values = numbers(old)
        if not old_values or len(old_values) != 4 or layer is None:
            if old != new:
                tally.faults.append(f"{where}: line changed: {new}")
            continue
        new_values = numbers(new)
        if new_values is None or len(new_values) != 4:
            tally.faults.append(f"{where}: row does not read as four numbers: {new}")
            continue
        tally.same(f"rules {layer} spacing", old_values[0], new_values[0], where)
        tally.same(f"rules {layer} resistance", old_values[3], new_values[3], where)
        factor = FACTORS.get(layer, 1.0) if family != "RESOVER" else 1.0
        column_names = ("coupling", "area+fringe") if family != "RESOVER" else ("spacing", "spacing")
        for column, name in zip((1, 2), column_names):
            tally.ratio(f"rules {layer} {name}", old_values[column], new_values[column], factor, where)


# LAYER RC SCRIPT
def setrc_values(line):
    words = line.split()
    values = {}
    for index, word in enumerate(words):
        if word.startswith("-") and index + 1 < len(words) and not words[index + 1].startswith("-"):
            values[word] = words[index + 1]
        elif word.startswith("-"):
            values[word] = None
    return words[:1], values


def check_setrc(base_path, path, tally):
    base = read(base_path)
    updated = drop_stamp(read(path))
    if len(base) != len(updated):
        raise CheckError(f"{path}: {len(updated)} lines, the kit's script has {len(base)}")
    for number, (old, new) in enumerate(zip(base, updated), 1):
        where = f"{path}:{number}"
        command, old_values = setrc_values(old)
        new_command, new_values = setrc_values(new)
        if command not in (["set_layer_rc"], ["set_wire_rc"]) or "-capacitance" not in old_values:
            if old != new:
                tally.faults.append(f"{where}: line changed: {new}")
            continue
        if new_command != command or set(new_values) != set(old_values):
            tally.faults.append(f"{where}: options changed: {new}")
            continue
        if "-layer" in old_values:
            name = old_values["-layer"]
            factor = FACTORS.get(name, 1.0)
        else:
            name = "signal" if "-signal" in old_values else "clock"
            factor = WIRE_FACTOR
        try:
            tally.ratio(f"setRC {name} capacitance", float(old_values["-capacitance"]),
                        float(new_values["-capacitance"]), factor, where)
            tally.same(f"setRC {name} resistance", float(old_values["-resistance"]),
                       float(new_values["-resistance"]), where)
        except (TypeError, ValueError, KeyError):
            tally.faults.append(f"{where}: cannot read: {new}")


# TECHNOLOGY LEF
# The kit's LEF holds no capacitance statement, so the copy must equal it.
def check_lef(base_path, path, tally):
    base = read(base_path)
    updated = drop_stamp(read(path))
    if any("CAPACITANCE" in line.split("#", 1)[0] for line in base):
        raise CheckError(f"{base_path}: holds capacitance statements, which this check does not compare")
    if base != updated:
        changed = next(number for number, pair in enumerate(zip(base + [""], updated + [""]), 1) if pair[0] != pair[1])
        tally.faults.append(f"{path}:{changed}: differs from the kit's LEF")
        return False
    return True


def report_order(key):
    words = key.split()
    layer = words[1][1:]
    return words[0], int(layer) if layer.isdigit() else 0, key


def main():
    parser = argparse.ArgumentParser(
        description="Compares the kit update's copies with the kit, term by term",
        epilog="Exits 1 when a figure differs from its factor and 2 when a file cannot be compared.")
    for name in ("lef", "rules", "setrc"):
        parser.add_argument(f"--kit-{name}", required=True, help=f"the kit's {name}")
        parser.add_argument(f"--{name}", required=True, help=f"the updated {name}")
    arguments = parser.parse_args()

    tally = Tally()
    try:
        lef_same = check_lef(arguments.kit_lef, arguments.lef, tally)
        check_rules(arguments.kit_rules, arguments.rules, tally)
        check_setrc(arguments.kit_setrc, arguments.setrc, tally)
    except CheckError as error:
        print(f"KITCHECK ERROR {error}")
        return 2

    if lef_same:
        print("lef identical to the kit's apart from the first comment line")
    for key in sorted(tally.ratios, key=report_order):
        values = tally.ratios[key]
        print(f"{key:<32} {len(values):5d} entries  ratio {min(values):.6f} to {max(values):.6f}")
    for fault in tally.faults[:20]:
        print(f"FAULT {fault}")
    if tally.faults:
        print(f"KITCHECK FAIL {len(tally.faults)} figures differ from the update")
        return 1
    print("KITCHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
