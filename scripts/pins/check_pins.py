#!/usr/bin/env python3
"""Compare the signal pins of a final DEF with a level's pin list
(flow/LEVEL/pin_places.tcl, generated from release 1.0's final DEFs).

    check_pins.py --places FILE DEF

Passes (exit 0, PINS PASS) when the DEF holds exactly the listed signal pins,
each with the listed layer, centre, size and status; fails (exit 1, PINS FAIL)
on any difference, and stops with exit 2 on a list or DEF it cannot read.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pins_from_def import read_pins  # noqa: E402

ENTRY = re.compile(r"^\s*\{(\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+) (\d+\.\d+) (\d+\.\d+) (PLACED|FIXED)\}\s*$")


def read_places(path):
    places = {}
    inside = False
    closed = False
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not inside:
            if text == "set pin_places {":
                inside = True
            elif text and not text.startswith("#"):
                raise ValueError(f"{path}:{number}: unread line before the list: {text[:60]}")
            continue
        if text == "}":
            closed = True
            inside = False
            continue
        if closed:
            raise ValueError(f"{path}:{number}: line after the list: {text[:60]}")
        match = ENTRY.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read the entry: {text[:60]}")
        name, layer, x, y, w, h, status = match.groups()
        places[name] = (layer, float(x), float(y), float(w), float(h), status)
    if not closed or not places:
        raise ValueError(f"{path}: no complete pin list")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--places", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        places = read_places(args.places)
    except (OSError, ValueError) as error:
        print(f"PINS ERROR {error}")
        return 2
    try:
        pins = read_pins(args.def_file)
    except SystemExit as error:
        print(f"PINS ERROR {error}")
        return 2
    except OSError as error:
        print(f"PINS ERROR {error}")
        return 2
    found = {name: (layer, x, y, w, h, status) for name, layer, x, y, w, h, status in pins}
    differences = []
    for name in sorted(set(places) | set(found)):
        if name not in found:
            differences.append(f"{name}: listed, not in the DEF")
        elif name not in places:
            differences.append(f"{name}: in the DEF, not listed")
        else:
            want, got = places[name], found[name]
            if want[0] != got[0] or want[5] != got[5] or any(abs(a - b) > 0.0005 for a, b in zip(want[1:5], got[1:5])):
                differences.append(f"{name}: listed {' '.join(map(str, want))}, found "
                                   f"{got[0]} {got[1]:.3f} {got[2]:.3f} {got[3]:.3f} {got[4]:.3f} {got[5]}")
    if differences:
        for line in differences[:10]:
            print(line)
        if len(differences) > 10:
            print(f"and {len(differences) - 10} more")
        print(f"PINS FAIL {len(differences)} differences between {args.def_file} and {args.places}")
        return 1
    print(f"PINS PASS {len(found)} signal pins of {args.def_file} as listed in {args.places}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
