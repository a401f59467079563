#!/usr/bin/env python3

import argparse
import os
import re
import sys
import textwrap
from collections import Counter

# UNITS
# (key, instance name pattern, unit, logic, parent, plan estimate)
UNITS = {
    "kokum_pib": (
        ("hash", r"u_dispatch\.u_hash\d+\.", "``u_dispatch.u_hash0``, ``u_hash1``",
         "hash stage A: seed AND terms, XOR trees, partial sums", "dispatch",
         "about 4,700 (2,432 AND, about 2,300 XOR)"),
        ("trunk", r"u_dispatch\.u_trunk_\w+\.", "``u_dispatch.u_trunk_west``, ``_east``",
         "launch and retiming registers of both trunks", "dispatch", ""),
        ("dispatch", r"u_dispatch\.", "``u_dispatch``",
         "port registers, key compare, pair merge and route", None, ""),
        ("merge_buffer", r"u_merge_\w+\.u_buffer_[ab]\.", "``u_merge_*.u_buffer_a``, ``_b``",
         "landing buffers of the seven merge nodes", "merge", ""),
        ("merge", r"u_merge_\w+\.", "``u_merge_*``",
         "list compare, select, end word and output register of the seven nodes", None, ""),
        ("control", r"u_control\.", "``u_control``",
         "engine handshake, close request, counters, posting port register", None, ""),
        ("core_seed", r"u_top_ring\.g_core_word\[", "``u_top_ring.g_core_word``",
         "core copy of the seed, 38 words", "ring", "1,216 flops"),
        ("ring_seed", r"u_top_ring\.g_ring_word\[", "``u_top_ring.g_ring_word``",
         "seed words in the ring domain", "ring", ""),
        ("ring", r"u_top_ring\.", "``u_top_ring``",
         "frame stage, register read mux, transfer to the core, counter snapshots", None, ""),
        ("reset", r"u_reset\.", "``u_reset``",
         "reset synchronizers and registered copies", None, ""),
        ("own", r"[^.]+$", "``kokum_pib``",
         "logic outside the units", None, ""),
    ),
    "pib_slice": (
        ("queue", r"u_insert\.u_queue\.", "``u_insert.u_queue``",
         "ingress queue, 16 entries in flops", "insert", ""),
        ("slots", r"u_insert\.u_slots\d+\.", "``u_insert.u_slots0``, ``_1``",
         "occupied flags of both ways", "insert", ""),
        ("stash", r"u_insert\.u_stash\.", "``u_insert.u_stash``",
         "stash, 8 entries with key compares", "insert", ""),
        ("links", r"u_insert\.u_links\.", "``u_insert.u_links``",
         "block link table", "insert", ""),
        ("insert", r"u_insert\.", "``u_insert``",
         "ingress, lookup, compares, bucket update, forward", None, ""),
        ("sorter", r"u_drain\.u_sorter\.", "``u_drain.u_sorter``",
         "radix passes and digit counters", "drain", ""),
        ("walker", r"u_drain\.u_walker\.", "``u_drain.u_walker``",
         "header and offset words from the sorted entries", "drain", ""),
        ("post_buffer", r"u_drain\.u_post_buffer\.", "``u_drain.u_post_buffer``",
         "posting output buffer and stream", "drain", ""),
        ("drain", r"u_drain\.", "``u_drain``",
         "sort SRAM sharing and the clear at the end of a chunk", None, ""),
        ("ring", r"u_ring\.", "``u_ring``",
         "ring node: frame stage, limits, transfer, counter snapshots", None, ""),
        ("own", r"[^.]+$", "``pib_slice``",
         "counters, chunk state, reset copies, SRAM sharing", None, ""),
    ),
}

LEVEL_TITLES = {"kokum_pib": "Top (``kokum_pib``)", "pib_slice": "Slice (``pib_slice``)"}
PLAN_TOTALS = {"kokum_pib": "about 16,000 own cells", "pib_slice": "about 22,000"}
LEVEL_ORDER = ("kokum_pib", "pib_slice")

# CELLS ADDED BY THE LAYOUT TOOL
# Every cell of the final layout that synthesis did not write must match one
# of these, so a new kind of added cell stops the table instead of hiding in a
# unit.
ADDED = (
    ("clock", "clock tree", r"(clkbuf_|block_clkbuf|sram_clkbuf)", "``clkbuf_*``, ``block_clkbuf*``, ``sram_clkbuf*``"),
    ("hold", "hold repair", r"hold\d+$", "``hold*``"),
    ("repair", "repair buffers", r"(rebuffer|load_slew|max_length)\d+$",
     "``rebuffer*``, ``load_slew*``, ``max_length*``"),
    ("remap", "logic rebuilt by timing repair", r"remap\d+$", "``remap*``"),
    ("port", "port buffers", r"(input_buf\d+|output_buf_\d+)$", "``input_buf*``, ``output_buf_*``"),
    ("tie", "tie cells split per load", None, "the load's name and a number"),
    ("spare", "spare cells", r"spare", "``spare*``"),
)

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILL", "DECAP")
GENERATED = re.compile(r"_\d+_$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class TableError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def physical_only(master):
    return master.startswith(PHYSICAL_ONLY)


# NETLIST
def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    match = re.search(r"\bmodule\s+%s\b.*?;(.*?)\bendmodule\b" % re.escape(top), text, flags=re.S)
    if not match:
        raise TableError(f"{path}: no module {top}")

    cells = []
    aliases = []
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in DECLARATIONS:
            continue
        if keyword == "assign":
            sides = statement[len("assign"):].split("=")
            if len(sides) != 2 or "{" in statement:
                raise TableError(f"{path}: unreadable statement '{statement[:80]}'")
            aliases.append((plain(sides[0]), plain(sides[1])))
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise TableError(f"{path}: unreadable statement '{statement[:80]}'")
        master, name, body = instance.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            nets = [plain(net) for net in pin.group(2).strip(" \n{}").split(",")]
            pins[pin.group(1)] = [net for net in nets if net and not re.match(r"\d+'", net)]
        cells.append((plain(name), master, pins))
    return cells, aliases


def net_roots(aliases):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)
    return root


# ATTRIBUTION
class Level:
    def __init__(self, level):
        self.units = UNITS[level]
        self.keys = [unit[0] for unit in self.units]
        self.bits = {key: 1 << index for index, key in enumerate(self.keys)}
        self.parents = {unit[0]: unit[4] for unit in self.units}
        self.patterns = [(unit[0], re.compile(unit[1])) for unit in self.units]

    def unit_of_name(self, name):
        for key, pattern in self.patterns:
            if pattern.match(name):
                return key
        return None

    def keys_of(self, mask):
        return [key for key in self.keys if mask & self.bits[key]]

    def ancestors(self, key):
        chain = []
        while key is not None:
            chain.append(key)
            key = self.parents[key]
        return chain

    def common_parent(self, keys):
        chains = [self.ancestors(key) for key in keys]
        for candidate in chains[0]:
            if all(candidate in chain for chain in chains):
                return candidate
        return None


def cone_masks(generated, neighbours, mask_of_named):
    # Depth-first over the generated cells, stopping at named ones. A loop of
    # generated cells would only shorten a cone, and synthesis writes none.
    memo = {}
    for start in generated:
        if start in memo:
            continue
        stack = [(start, False)]
        open_cells = set()
        while stack:
            cell, done = stack.pop()
            if done:
                mask = 0
                for other in neighbours[cell]:
                    mask |= mask_of_named.get(other, memo.get(other, 0))
                memo[cell] = mask
                open_cells.discard(cell)
                continue
            if cell in memo or cell in open_cells:
                continue
            open_cells.add(cell)
            stack.append((cell, True))
            for other in neighbours[cell]:
                if other not in mask_of_named and other not in memo and other not in open_cells:
                    stack.append((other, False))
    return memo


def attribute(level, cells, aliases):
    root = net_roots(aliases)
    units = {}
    named_masks = {}
    generated = []
    drivers = {}
    loads = {}
    macros = Counter()

    # Cells and their nets
    standard = []
    for name, master, pins in cells:
        if not KIT_CELL.search(master):
            macros[master] += 1
            continue
        if physical_only(master):
            continue
        index = len(standard)
        standard.append((name, master))
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        if not outputs:
            raise TableError(f"{name} ({master}) has no known output pin")
        for pin, nets in pins.items():
            for net in nets:
                net = root(net)
                if pin in OUTPUT_PINS:
                    drivers[net] = index
                else:
                    loads.setdefault(net, []).append(index)
        if GENERATED.match(name):
            generated.append(index)
            continue
        key = level.unit_of_name(name)
        if key is None:
            raise TableError(f"no unit for the named cell {name}")
        units[index] = key
        named_masks[index] = level.bits[key]

    fanout = [[] for _ in standard]
    fanin = [[] for _ in standard]
    for net, driver in drivers.items():
        for load in loads.get(net, ()):
            fanout[driver].append(load)
            fanin[load].append(driver)

    ahead = cone_masks(generated, fanout, named_masks)
    behind = cone_masks(generated, fanin, named_masks)

    # Generated cells
    # A cell goes with the registers it feeds, or with their closest common
    # unit, else likewise with the registers that feed it. Logic between
    # units that share no parent, such as the SRAM muxes of the slice, is the
    # level's own.
    for index in generated:
        decided = None
        for mask in (ahead[index], behind[index]):
            keys = level.keys_of(mask)
            if keys:
                decided = level.common_parent(keys)
            if decided is not None:
                break
        if decided is None and (ahead[index] or behind[index]):
            decided = "own"
        units[index] = decided or "unattributed"

    # Registers and the inverters on their outputs
    kinds = Counter()
    for index, (name, master) in enumerate(standard):
        if master.startswith(("DFF", "SDF")):
            kinds[units[index], "flops"] += 1
        elif master.startswith("ICG"):
            kinds[units[index], "clock gates"] += 1
        elif master.startswith("INV") and any(standard[driver][1].startswith(("DFF", "SDF"))
                                              for driver in fanin[index]):
            kinds[units[index], "inverters on flop outputs"] += 1
    return standard, units, macros, kinds


def added_kind(name, master):
    for key, _, pattern, _ in ADDED:
        if pattern and re.match(pattern, name):
            return key
    if master.startswith(("TIEHI", "TIELO")) and re.search(r"_\d+$", name):
        return "tie"
    return None


def report_cells(path):
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "cells":
                    return int(fields[1])
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    raise TableError(f"{path}: no cells line")


def hold_ends(final_cells, unit_of):
    # Each hold cell is followed through the buffers that the layout tool added
    # to the registers it feeds, and counted with their unit.
    outputs = {}
    loads = {}
    for name, master, pins in final_cells:
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS and KIT_CELL.search(master):
                    outputs.setdefault(name, []).append(net)
                else:
                    loads.setdefault(net, []).append((name, master, pin))

    ends = Counter()
    for name, master, _ in final_cells:
        if added_kind(name, master) != "hold":
            continue
        seen = {name}
        nets = list(outputs.get(name, ()))
        reached = set()
        scan = False
        while nets:
            for load, load_master, pin in loads.get(nets.pop(), ()):
                if load in seen:
                    continue
                seen.add(load)
                if added_kind(load, load_master) in ("hold", "repair", "port"):
                    nets.extend(outputs.get(load, ()))
                elif pin in ("D", "SI") and load in unit_of and load_master.startswith(("DFF", "SDF")):
                    reached.add(unit_of[load])
                    scan = scan or pin == "SI"
        key = reached.pop() if len(reached) == 1 else "several" if reached else "none"
        ends[key, "all"] += 1
        ends[key, "scan"] += scan
    return ends


def count_level(build, level_name):
    level = Level(level_name)
    synth_path = os.path.join(build, level_name, "synth", f"{level_name}.v")
    final_path = os.path.join(build, level_name, "final.v")

    cells, aliases = read_netlist(synth_path, level_name)
    standard, units, macros, kinds = attribute(level, cells, aliases)
    unit_of = {standard[index][0]: key for index, key in units.items()}
    synth = Counter(units.values())

    # Final layout
    final_cells = read_netlist(final_path, level_name)[0]
    routed = Counter()
    added = Counter()
    final_macros = Counter()
    unknown = []
    kept = 0
    for name, master, _ in final_cells:
        if not KIT_CELL.search(master):
            final_macros[master] += 1
            continue
        if physical_only(master):
            continue
        if name in unit_of:
            routed[unit_of[name]] += 1
            kept += 1
            continue
        kind = added_kind(name, master)
        if kind is None:
            unknown.append(f"{name} ({master})")
        else:
            added[kind] += 1
    if unknown:
        raise TableError(f"{final_path}: {len(unknown)} cells neither synthesized nor of a known added kind, "
                         f"such as {', '.join(unknown[:5])}")

    # Totals against the flow's own cell reports
    synth_total = len(standard)
    routed_total = sum(routed.values()) + sum(added.values())
    reports = os.path.join(build, level_name, "reports")
    for figure, report in ((synth_total, "synth_cells.txt"), (routed_total, "final_cells.txt")):
        expected = report_cells(os.path.join(reports, report))
        if figure != expected:
            raise TableError(f"{level_name}: {figure} cells counted, {report} gives {expected}")
    if macros != final_macros:
        raise TableError(f"{level_name}: macros differ between {synth_path} and {final_path}")

    entries = {match.group(1) for name in unit_of
               for match in re.finditer(r"u_drain\.u_post_buffer\.g_entry\[(\d+)\]", name)}
    return {
        "level": level,
        "synth": synth,
        "routed": routed,
        "added": added,
        "synth_total": synth_total,
        "routed_total": routed_total,
        "removed": synth_total - kept,
        "macros": macros,
        "post_entries": len(entries),
        "hold_ends": hold_ends(final_cells, unit_of),
        "kinds": kinds,
    }


# TABLE
def number(value):
    return f"{value:,}"


def rows_of(name, counts):
    level = counts["level"]
    rows = []
    for key, _, unit, logic, _, plan in level.units:
        if not counts["synth"][key] and not counts["routed"][key]:
            continue
        if key == "post_buffer" and counts["post_entries"]:
            logic = f"{logic}, {counts['post_entries']} entries"
        rows.append((unit, logic, plan, number(counts["synth"][key]), number(counts["routed"][key])))
    if counts["synth"]["unattributed"] or counts["routed"]["unattributed"]:
        rows.append(("unattributed", "cells that reach no register", "",
                     number(counts["synth"]["unattributed"]), number(counts["routed"]["unattributed"])))
    rows.append(("**units, total**", "", "", number(sum(counts["synth"].values())),
                 number(sum(counts["routed"].values()))))
    for key, label, _, names in ADDED:
        rows.append((label, names, "", "", number(counts["added"][key])))
    rows.append((f"**{name}, total**", "", PLAN_TOTALS[name], number(counts["synth_total"]),
                 number(counts["routed_total"])))
    return rows


def list_table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    header = ("Unit", "Logic", "Plan", "Synthesis", "Routed")
    for row in (header,) + tuple(rows):
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines


LEAD = (
    "Cells are counted as the flow's cell report counts them: standard cells only, without taps, "
    "fillers, decaps and macros. A synthesized cell belongs to the unit in its instance name. "
    "Synthesis names only the registers and clock gates, so every other cell is traced through its "
    "fan-out to the registers it feeds and goes with their unit. Where those lie in more than one "
    "unit it goes with their closest common unit, and failing that, in the same way, with the "
    "registers that feed it. Logic between units that share no parent is the level's own. A cell "
    "that reaches no register either way stays unattributed. A routed cell keeps its synthesized "
    "name and so its unit. Cells that the layout tool added are counted apart by their generated "
    "names."
)


def render(levels, command):
    lines = [
        f".. Generated by {command} (scripts/plan/cell_table.py) from the synthesized",
        ".. and final netlists under build/. Do not edit by hand.",
        "",
        textwrap.fill(LEAD, 78),
        "",
    ]
    for name in LEVEL_ORDER:
        counts = levels[name]
        lines.extend(list_table(LEVEL_TITLES[name], rows_of(name, counts)))
        lines.append("")
        macros = ", ".join(f"{count} ``{master}``" for master, count in sorted(counts["macros"].items()))
        lines.append(textwrap.fill(
            f"The {LEVEL_TITLES[name].split()[0].lower()} also holds {macros}. Repair took out "
            f"{number(counts['removed'])} of the synthesized cells, so the routed units hold that many fewer.", 78))
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="make cell-table")
    args = parser.parse_args()

    try:
        levels = {name: count_level(args.build, name) for name in LEVEL_ORDER}
    except (TableError, OSError) as error:
        print(f"cell_table: {error}", file=sys.stderr)
        return 1

    text = render(levels, args.command)
    with open(args.out, "w") as handle:
        handle.write(text)
    for name in LEVEL_ORDER:
        counts = levels[name]
        print(f"{name}: {counts['synth_total']} synthesized, {counts['routed_total']} routed, "
              f"{counts['synth']['unattributed']} unattributed")
        print(f"{name}: synthesized cells, flops, clock gates and inverters on flop outputs by unit")
        for key in counts["level"].keys + ["unattributed"]:
            if counts["synth"][key]:
                figures = ", ".join(str(counts["kinds"][key, kind])
                                    for kind in ("flops", "clock gates", "inverters on flop outputs"))
                print(f"  {key:14s} {counts['synth'][key]:6d}: {figures}")
        print(f"{name}: hold cells by the unit of the registers they feed")
        ends = counts["hold_ends"]
        for key in sorted({key for key, _ in ends}, key=lambda key: -ends[key, "all"]):
            print(f"  {key:14s} {ends[key, 'all']:6d}, {ends[key, 'scan']} of them at scan inputs")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
