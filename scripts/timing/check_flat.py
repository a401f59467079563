#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

import boundary_table

CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold")

SLACK = re.compile(r"^\s*(?P<slack>-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)\s*$")


class CheckError(Exception):
    pass


def figure_name(mode, base, corner):
    prefix = "" if mode == "func" else f"{mode}_"
    return f"{prefix}{base}_{corner}_ps"


# SUMMARIES
# A session writes its summary last and its marker after a clean end, so a
# summary without its marker may be left from a session that failed.
def read_summary(flat, corner, mode):
    case = f"{corner}_{mode}"
    path = flat / f"flat_{case}_summary.txt"
    if not (flat / f"flat_{case}.done").is_file():
        raise CheckError(f"{flat / f'flat_{case}.done'} is missing, the flat session of {case} did not end cleanly")
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    figures = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        name, value = fields
        if name == "parasitics":
            figures[name] = value
            continue
        try:
            figures[name] = float(value)
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    if figures.get("parasitics") != "extracted":
        raise CheckError(f"{path}: parasitics {figures.get('parasitics')}, a release is timed on extracted ones")
    for check in CHECKS:
        name = figure_name(mode, f"{check}_wns", corner)
        if name not in figures:
            raise CheckError(f"{path}: no {name}")
    return figures


# WORST HOLD PATH
# The timer lists up to five paths of each clock group, a group after the
# other, so the worst path is the least slack of all blocks, and every block
# must name its start, its end and its slack.
def read_hold_paths(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    paths, block = [], None
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            if block is not None:
                raise CheckError(f"{path}:{number}: the path from {block['start']} has no slack")
            words = line.split()
            if len(words) < 2:
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
            block = {"start": words[1], "line": number}
        elif block is None:
            if line.strip():
                raise CheckError(f"{path}:{number}: unparsed line '{line}' outside a path")
        elif line.startswith("Endpoint:"):
            words = line.split()
            if len(words) < 2:
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
            block["end"] = words[1]
        elif line.startswith("Path Group:"):
            block["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            block["type"] = line.split(":", 1)[1].strip()
        elif " slack (" in line:
            match = SLACK.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
            for key in ("end", "group", "type"):
                if key not in block:
                    raise CheckError(f"{path}:{block['line']}: the path from {block['start']} has no {key}")
            if block["type"] != "min":
                raise CheckError(f"{path}:{block['line']}: a {block['type']} path in a hold report")
            block["slack"] = float(match["slack"])
            paths.append(block)
            block = None
    if block is not None:
        raise CheckError(f"{path}: the last path, from {block['start']}, has no slack")
    if not paths:
        raise CheckError(f"{path}: no hold paths")
    return min(paths, key=lambda item: item["slack"])


# BOUNDARY PATHS
# The same pairs of paths as the boundary table, so that the verdict and the
# table never read the reports two ways.
def boundary_section(reports, mode, check, corner, count):
    try:
        rows = boundary_table.section(reports, mode, check, corner, count)
    except SystemExit as error:
        raise CheckError(str(error.code))
    differences = [(views - flat, pin, start, end) for pin, start, end, views, flat in rows if views is not None]
    missing = [pin for pin, _start, _end, views, _flat in rows if views is None]
    return rows, differences, missing


def main():
    parser = argparse.ArgumentParser(
        description="Judges a release's flat timing from the folder of its flat sessions: setup and hold met "
                    "at SS and FF in each mode, the worst hold path at FF named, and the boundary paths "
                    "through the views within a limit of flat timing.")
    parser.add_argument("--flat", required=True, type=pathlib.Path, help="folder of the flat sessions (FLAT_OUT)")
    parser.add_argument("--mode", action="append", help="func and shift unless given; may be repeated")
    parser.add_argument("--judge", action="append", default=[], metavar="MODE:CHECK",
                        help="boundary section held to the limit, for example func:setup; may be repeated")
    parser.add_argument("--limit", type=float, default=10.0, help="ps between views and flat")
    parser.add_argument("--count", type=int, default=20, help="worst boundary paths of each section, as in the table")
    args = parser.parse_args()
    modes = args.mode or ["func", "shift"]
    faults = []

    try:
        sections = {(mode, check) for mode in modes for check in CHECKS}
        judged = set()
        for item in args.judge:
            mode, _, check = item.partition(":")
            if (mode, check) not in sections:
                raise CheckError(f"--judge {item}: no such boundary section among modes {' '.join(modes)}")
            judged.add((mode, check))

        # WORST SLACK BY MODE AND CORNER
        print(f"flat timing in {args.flat}, worst slack (ps):")
        summaries = {}
        for mode in modes:
            for corner in CORNERS:
                figures = read_summary(args.flat, corner, mode)
                summaries[mode, corner] = figures
                slacks = {check: figures[figure_name(mode, f"{check}_wns", corner)] for check in CHECKS}
                print(f"  {mode:<6} {corner.upper()}   setup {slacks['setup']:+8.1f}   hold {slacks['hold']:+8.1f}")
                for check, slack in slacks.items():
                    if slack < 0:
                        faults.append(f"{check} missed at {corner.upper()} in {mode}: {slack:+.1f} ps")

        # WORST HOLD PATH AT FF
        # The summary rounds to 0.1 ps and the report to 0.01 ps.
        for mode in modes:
            report = args.flat / "reports" / f"flat_ff_{mode}_hold_paths.txt"
            worst = read_hold_paths(report)
            summary = summaries[mode, "ff"][figure_name(mode, "hold_wns", "ff")]
            if abs(worst["slack"] - summary) > 0.051:
                raise CheckError(f"{report} gives {worst['slack']:+.2f} ps as the worst hold, "
                                 f"the summary {summary:+.1f} ps")
            print(f"worst hold path, {mode} at FF: {worst['slack']:+.2f} ps from {worst['start']} "
                  f"to {worst['end']} (clock {worst['group']})")

        # VIEWS AGAINST FLAT
        reports = args.flat / "reports"
        for mode in modes:
            for check, corner in boundary_table.SECTIONS:
                rows, differences, missing = boundary_section(reports, mode, check, corner, args.count)
                verdict = "judged" if (mode, check) in judged else "listed, not judged"
                over = [item for item in differences if abs(item[0]) > args.limit]
                text = f"boundary {mode} {check} at {corner.upper()}: {len(rows)} paths"
                if differences:
                    low = min(item[0] for item in differences)
                    high = max(item[0] for item in differences)
                    largest = max(differences, key=lambda item: abs(item[0]))
                    text += (f", views less flat {low:+.1f} to {high:+.1f} ps, largest {largest[0]:+.1f} ps "
                             f"at {largest[1]}")
                text += f", {len(over)} over {args.limit:g} ps, {len(missing)} without a views path ({verdict})"
                print(text)
                if (mode, check) in judged:
                    for difference, pin, start, end in over:
                        faults.append(f"{mode} {check} through {pin}: views less flat {difference:+.1f} ps "
                                      f"({start} to {end})")
                    for pin in missing:
                        faults.append(f"{mode} {check} through {pin}: the views have no path")
    except CheckError as error:
        print(f"FLATCHECK ERROR {error}")
        return 2

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FLATCHECK FAIL {args.flat}: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        return 1
    judged_text = ", ".join(f"{mode} {check}" for mode, check in sorted(judged)) or "no section"
    print(f"FLATCHECK PASS {args.flat}: setup and hold met in {' and '.join(modes)} at SS and FF, "
          f"boundary paths within {args.limit:g} ps in {judged_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
