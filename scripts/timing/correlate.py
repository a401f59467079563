#!/usr/bin/env python3
"""Compare the flow's slack with sign-off's on one finished level."""
import argparse
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CHECKS = (("setup", "max"), ("hold", "min"))
# The flow's worst slack of a side covers ports and the asynchronous checks.
SIGNOFF_KINDS = {
    "setup": ("setup", "output setup", "recovery"),
    "hold": ("hold", "output hold", "removal"),
}


def fail(message):
    sys.exit(f"correlate: {message}")


def read_flow(path):
    worst, ends = {}, {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if len(fields) == 5 and fields[0] == "worst":
                worst[tuple(fields[1:4])] = float(fields[4])
                continue
            if len(fields) == 6 and fields[0] == "end":
                ends.setdefault(tuple(fields[1:4]), {})[fields[5]] = float(fields[4])
                continue
        except ValueError:
            pass
        fail(f"{path}:{number}: unparsed line '{line}'")
    return worst, ends


def read_signoff(path, side, check):
    """Worst slack per endpoint in ps, from the timer's table of the run."""
    slacks = {}
    try:
        handle = path.open()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 6:
                fail(f"{path}: short slack line '{line.strip()}'")
            if fields[2] not in SIGNOFF_KINDS[check]:
                continue
            try:
                value = 1000.0 * float(fields[4])
            except ValueError:
                fail(f"{path}: unparsed slack '{fields[4]}'")
            end = fields[5]
            slacks[end] = min(value, slacks.get(end, value))
    if not slacks:
        fail(f"{path}: no {check} slack at all")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the run's timing folder")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--limit", type=float, default=10.0, help="ps")
    args = parser.parse_args()

    worst, ends = read_flow(args.flow)
    summary, detail, over = [], [], 0
    for mode in MODES:
        for corner in CORNERS:
            for check, side in CHECKS:
                key = (mode, corner, check)
                if key not in worst or key not in ends:
                    fail(f"{args.flow}: nothing for {' '.join(key)}")
                table = args.signoff / mode / corner.upper() / "sta.tsv"
                signoff = read_signoff(table, side, check)
                signoff_worst = min(signoff.values())
                difference = worst[key] - signoff_worst
                summary.append((mode, corner.upper(), check, worst[key], signoff_worst, difference))
                over += abs(difference) > args.limit
                for end in sorted(signoff, key=signoff.get)[: args.count]:
                    flow_slack = ends[key].get(end)
                    if flow_slack is None:
                        detail.append((mode, corner.upper(), check, end, None, signoff[end], None))
                        over += 1
                        continue
                    difference = flow_slack - signoff[end]
                    over += abs(difference) > args.limit
                    detail.append((mode, corner.upper(), check, end, flow_slack, signoff[end], difference))

    print("Worst slack (ps)\n")
    print("| Mode | Corner | Check | Flow | Sign-off | Flow less sign-off |")
    print("|---|---|---|---|---|---|")
    for mode, corner, check, flow, signoff, difference in summary:
        print(f"| {mode} | {corner} | {check} | {flow:+.1f} | {signoff:+.1f} | {difference:+.1f} |")
    print(f"\nThe {args.count} worst endpoints by sign-off (ps)\n")
    print("| Mode | Corner | Check | Endpoint | Flow | Sign-off | Flow less sign-off |")
    print("|---|---|---|---|---|---|---|")
    for mode, corner, check, end, flow, signoff, difference in detail:
        flow_text = "not in the flow's 200 worst" if flow is None else f"{flow:+.1f}"
        difference_text = "-" if difference is None else f"{difference:+.1f}"
        print(f"| {mode} | {corner} | {check} | `{end}` | {flow_text} | {signoff:+.1f} | {difference_text} |")
    print(f"\ndifferences over {args.limit:.0f} ps: {over}")


if __name__ == "__main__":
    main()
