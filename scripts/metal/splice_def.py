"""Puts the routes of the touched nets into the edited layout.

Run as: python3 scripts/metal/splice_def.py [--start START.def] EDITED.def ROUTED.def NETS.txt OUT.def

EDITED.def is the layout after the metal edit, with the touched nets
unrouted; ROUTED.def is the copy in which every other signal net was held
as special wiring and the touched nets were routed. Each touched net's entry
in the NETS section of EDITED.def is replaced by its entry from ROUTED.def,
whose connections must be the same; every other line is kept byte for byte.
With --start, the result is compared with the layout the stage started
from: everything but the NETS section must be equal, and exactly the
touched nets' entries may differ.
"""
import os
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Entries of the NETS section by net name, as (first, last) line indices."""
    entries = {}
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            match = ENTRY.match(line)
            if match:
                first = index
                while not lines[index].rstrip().endswith(";"):
                    index += 1
                    if index == len(lines) or lines[index].startswith("END NETS"):
                        sys.exit(f"splice_def: entry of {match.group(1)} is not closed")
                entries[match.group(1)] = (first, index)
        index += 1
    if not inside:
        sys.exit("splice_def: no NETS section")
    return entries


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def outside_nets(lines):
    first = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    last = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    return lines[:first] + lines[last:]


def compare_start(start_path, out_lines, touched):
    with open(start_path) as handle:
        start = handle.read().split("\n")
    if outside_nets(start) != outside_nets(out_lines):
        for a, b in zip(outside_nets(start), outside_nets(out_lines)):
            if a != b:
                sys.exit(f"splice_def: the layout differs from {start_path} outside NETS:\n  {a}\n  {b}")
        sys.exit(f"splice_def: the layout differs from {start_path} outside NETS in length")
    start_entries = net_entries(start)
    out_entries = net_entries(out_lines)
    changed = set()
    for key in set(start_entries) | set(out_entries):
        old = start_entries.get(key)
        new = out_entries.get(key)
        if old is None or new is None or start[old[0]:old[1] + 1] != out_lines[new[0]:new[1] + 1]:
            changed.add(key.replace("\\", ""))
    others = changed - set(touched)
    if others:
        sys.exit(f"splice_def: nets changed that the edit did not touch: {' '.join(sorted(others))}")
    print(f"splice_def: against {start_path}, {len(changed)} nets changed, all of them touched; "
          f"components, pins and special nets unchanged")


def main():
    args = sys.argv[1:]
    start_path = None
    if args[:1] == ["--start"]:
        start_path = args[1]
        args = args[2:]
    if len(args) != 4:
        sys.exit("usage: splice_def.py [--start START.def] EDITED.def ROUTED.def NETS.txt OUT.def")
    edited_path, routed_path, nets_path, out_path = args
    with open(edited_path) as handle:
        edited = handle.read().split("\n")
    with open(routed_path) as handle:
        routed = handle.read().split("\n")
    with open(nets_path) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in touched:
        key = re.sub(r"([\[\]])", r"\\\1", name)
        if key not in edited_entries or key not in routed_entries:
            sys.exit(f"splice_def: net {name} is missing from "
                     f"{'the edited' if key not in edited_entries else 'the routed'} layout")
        old, new = edited_entries[key], routed_entries[key]
        if connections(edited, old) != connections(routed, new):
            sys.exit(f"splice_def: net {name} has other connections in the routed layout")
        block = routed[new[0]:new[1] + 1]
        if not any("ROUTED" in line for line in block) and len(connections(routed, new)) > 1:
            sys.exit(f"splice_def: net {name} has no route in the routed layout")
        if any("ROUTED" in line for line in edited[old[0]:old[1] + 1]):
            sys.exit(f"splice_def: net {name} is already routed in the edited layout")
        replacements[old[0]] = (old[1], block)

    out = []
    index = 0
    while index < len(edited):
        if index in replacements:
            last, block = replacements[index]
            out.extend(block)
            index = last + 1
        else:
            out.append(edited[index])
            index += 1
    if start_path:
        compare_start(start_path, out, touched)
    with open(out_path + ".new", "w") as handle:
        handle.write("\n".join(out))
    os.replace(out_path + ".new", out_path)
    print(f"splice_def: {len(replacements)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
