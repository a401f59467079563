"""Writes a level's design description for the patched copy of release 1.2.

Run as: python3 scripts/metal/design_json.py designs/LEVEL.json SRC RUNS.txt OUT.json

Every RTL, bench and model file under rtl/ or tb/ is named in SRC, the copy
of rtl/ and tb/ with the release 1.2 patches applied; everything else (the
top, clocks, resets, runs, the specification) stays as the frozen
description has it, but for the runs that RUNS.txt changes (a line each:
level, the old run's two words, the new run's two words). The output is
generated under build/ and not committed.
"""
import json
import os
import sys


def moved(path, src):
    if path.startswith("rtl/") or path.startswith("tb/"):
        new = os.path.join(src, path)
        if not os.path.isfile(new):
            sys.exit(f"design_json: {new} is missing from the patched copy")
        return new
    return path


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: design_json.py designs/LEVEL.json SRC RUNS.txt OUT.json")
    source, src, runs_path, out = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, src) for path in design["files"]]
    bench = design.get("bench") or {}
    if bench:
        bench["files"] = [moved(path, src) for path in bench["files"]]
    with open(runs_path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                sys.exit(f"design_json: cannot read the run line '{line.strip()}'")
            if words[0] != design["top"]:
                continue
            old, new = " ".join(words[1:3]), " ".join(words[3:5])
            if old not in bench.get("plusargs", []):
                sys.exit(f"design_json: {design['top']} has no run '{old}'")
            bench["plusargs"] = [new if run == old else run for run in bench["plusargs"]]
    if design.get("model"):
        design["model"] = moved(design["model"], src)
    with open(out + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(out + ".new", out)
    print(f"design_json: {out} names {len(design['files'])} RTL files under {src}")


if __name__ == "__main__":
    main()
