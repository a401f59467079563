#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from decimal import Decimal, InvalidOperation

# SHARES OF THE STATIC IR LIMIT
# Kokum-PIB plan, section Floorplan, paragraph on IR drop
SLICE_SHARE_PCT = Decimal("1")
TOP_SHARE_PCT = Decimal("2")
TOTAL_PCT = Decimal("3")

REQUIRED_RAILS = ("VDD", "VSS")

DROP_TEXT = re.compile(r"^(?P<drop>\d+(?:\.\d+)?) % \(at most (?P<limit>\d+(?:\.\d+)?)\)(?:, .*)?$")


class ReportError(Exception):
    pass


class Level:
    def __init__(self, role, path, share):
        self.role = role
        self.path = path
        self.share = share
        self.design = None
        self.inputs = {}
        self.drops = {}
        self.unread = set()
        self.problems = []
        self.readable = False

    def fault(self, message):
        self.problems.append(f"{self.role} report {self.path}: {message}")


def read_report(level):
    try:
        with open(level.path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError(f"{level.role} report {level.path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{level.role} report {level.path}: not JSON ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise ReportError(f"{level.role} report {level.path}: no checks")

    level.design = report.get("top")
    if not isinstance(level.design, str) or not level.design:
        level.fault("no top design named")
    inputs = report.get("inputs")
    if isinstance(inputs, dict):
        level.inputs = inputs
    else:
        level.fault("no list of inputs")

    check = report["checks"].get("ir")
    if "ir" in (report.get("not_run") or []) or not isinstance(check, dict):
        raise ReportError(f"{level.role} report {level.path}: the ir check did not run")
    if check.get("status") not in ("pass", "fail"):
        raise ReportError(f"{level.role} report {level.path}: the ir check ended as {check.get('status')!r}")
    figure = (check.get("figures") or {}).get("ir_drop_pct")
    worst = figure.get("value") if isinstance(figure, dict) else None
    if isinstance(worst, bool) or not isinstance(worst, (int, float)) or not math.isfinite(worst):
        raise ReportError(f"{level.role} report {level.path}: the ir check gives no ir_drop_pct")
    items = check.get("items")
    if not isinstance(items, list) or not items:
        raise ReportError(f"{level.role} report {level.path}: the ir check has no items")

    read_drops(level, items, worst)
    level.readable = True


def read_drops(level, items, worst):
    precision = {}
    for item in items:
        name = item.get("name") if isinstance(item, dict) else None
        text = item.get("text") if isinstance(item, dict) else None
        if not isinstance(name, str) or not name.startswith("drop/") or len(name) == len("drop/"):
            level.fault(f"unknown ir item {name!r}")
            continue
        rail = name[len("drop/"):]
        match = DROP_TEXT.match(text) if isinstance(text, str) else None
        try:
            drop = Decimal(match["drop"])
            limit = Decimal(match["limit"])
        except (TypeError, InvalidOperation):
            level.fault(f"{name}: cannot read {text!r}")
            level.unread.add(rail)
            continue
        if rail in level.drops:
            level.fault(f"{name} is given twice")
            continue
        if item.get("status") not in ("pass", "fail") or (item["status"] == "pass") != (drop <= limit):
            level.fault(f"{name}: status {item.get('status')!r} does not follow from {text!r}")
        if limit > level.share:
            level.fault(f"{name} was judged against {limit} %, more than the {level.role}'s share of {level.share} %")
        level.drops[rail] = drop
        precision[rail] = Decimal(1).scaleb(drop.as_tuple().exponent) / 2

    # The figure carries the worst rail unrounded, so a text that disagrees
    # with it by more than its own rounding has been misread.
    if level.drops and not level.unread:
        rail = max(level.drops, key=level.drops.get)
        if abs(Decimal(worst) - level.drops[rail]) > precision[rail] + Decimal("1e-9"):
            level.fault(f"ir_drop_pct {worst} does not match the worst rail, {rail} at {level.drops[rail]} %")


def compare_inputs(slice_level, top_level, problems):
    if not (slice_level.readable and top_level.readable):
        return
    if slice_level.design and slice_level.design == top_level.design:
        problems.append(f"both reports are of {slice_level.design}")
    shared = sorted(set(slice_level.inputs) & set(top_level.inputs))
    for path in shared:
        if slice_level.inputs[path] != top_level.inputs[path]:
            problems.append(f"the two runs read different versions of {path}")
    layouts = sorted(path for path in slice_level.inputs if path.endswith(".gds"))
    if slice_level.inputs and not layouts:
        problems.append("the slice's run read no GDS")
    for path in layouts:
        if path not in top_level.inputs:
            problems.append(f"the top's run did not read the slice's {path}")


def main():
    parser = argparse.ArgumentParser(
        description="Checks the static IR drop of each rail against its shares at the slice and the top, "
                    "and against their sum, from the report.json of a sign-off run of each level.")
    parser.add_argument("--slice", required=True, metavar="REPORT", help="report.json of the slice's run")
    parser.add_argument("--top", required=True, metavar="REPORT", help="report.json of the top's run")
    arguments = parser.parse_args()

    slice_level = Level("slice", arguments.slice, SLICE_SHARE_PCT)
    top_level = Level("top", arguments.top, TOP_SHARE_PCT)
    problems = []
    for level in (slice_level, top_level):
        try:
            read_report(level)
        except ReportError as error:
            problems.append(str(error))
        problems.extend(level.problems)
    compare_inputs(slice_level, top_level, problems)

    # RAILS
    rails = sorted(set(REQUIRED_RAILS) | set(slice_level.drops) | set(top_level.drops))
    misses = []
    for rail in rails:
        missing = [level.role for level in (slice_level, top_level) if rail not in level.drops]
        if missing:
            if all(level.readable and rail not in level.unread for level in (slice_level, top_level)):
                problems.append(f"{rail} has no drop at the {' and the '.join(missing)}")
            print(f"{rail}: not judged, no drop at the {' and the '.join(missing)}")
            continue
        slice_drop = slice_level.drops[rail]
        top_drop = top_level.drops[rail]
        total = slice_drop + top_drop
        faults = []
        if slice_drop > SLICE_SHARE_PCT:
            faults.append("slice over its share")
        if top_drop > TOP_SHARE_PCT:
            faults.append("top over its share")
        if total > TOTAL_PCT:
            faults.append("sum over the limit")
        verdict = "FAIL (" + ", ".join(faults) + ")" if faults else "pass"
        print(f"{rail}: slice {slice_drop} % (share {SLICE_SHARE_PCT} %), top {top_drop} % "
              f"(share {TOP_SHARE_PCT} %), sum {total} % (at most {TOTAL_PCT} %): {verdict}")
        if faults:
            misses.append(rail)

    for problem in problems:
        print(f"IRSHARE ERROR {problem}")
    if problems:
        print("IRSHARE FAIL the reports cannot be judged")
        return 2
    if misses:
        print(f"IRSHARE FAIL over budget: {', '.join(misses)}")
        return 1
    print(f"IRSHARE PASS {', '.join(rails)} within {SLICE_SHARE_PCT} % at the slice, "
          f"{TOP_SHARE_PCT} % at the top and {TOTAL_PCT} % in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
