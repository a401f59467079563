#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 25
COST_LIMIT_PCT = 6

# BANNED CLASSES
# Changed instances per banned instance as the ECO rebuilds it: the removed
# cell and the cells that replace it with every output loaded, or one for a
# cell that is only resized.
BANNED = (
    ("FA*", 4, lambda base: base.startswith("FA")),
    ("HA*", 3, lambda base: base.startswith("HA")),
    ("MAJ*", 4, lambda base: base.startswith("MAJ")),
    ("XOR2xp5", 1, lambda base: base == "XOR2xp5"),
    ("XNOR2xp5", 1, lambda base: base == "XNOR2xp5"),
)

# The kit update's own list, matched by exact name in each of the three Vts.
ECO_BANNED = ("FAx1", "HAxp5", "MAJIxp5", "MAJx2", "MAJx3", "XOR2xp5", "XNOR2xp5")

KIT_CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+(?:_[A-Za-z0-9]+)*?)_ASAP7_75t_(?P<vt>L|R|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
VT_NAMES = ("L", "R", "SL")

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
    "supply0", "supply1", "parameter", "localparam", "defparam", "genvar",
    "integer", "real", "specparam", "assign",
}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<open_comment>/\*)
  | (?P<directive>`[A-Za-z_]\w*[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+(?:\.\d+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:#=?+\-*/<>!~&|^@%'])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.counts = Counter()
        self.instances = {}


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "open_comment":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unterminated comment")
        if kind in ("space", "comment", "directive"):
            continue
        tokens.append((kind, match.group(), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
    return tokens


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def fail(self, message, index=None):
        if index is None:
            index = self.index
        if index < len(self.tokens):
            line = self.text.count("\n", 0, self.tokens[index][2]) + 1
        else:
            line = self.text.count("\n") + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return (None, None, len(self.text))

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def skip_group(self):
        # A balanced group that starts at the current '(', '[' or '{'.
        pairs = {"(": ")", "[": "]", "{": "}"}
        stack = [pairs[self.take()[1]]]
        while stack:
            value = self.take()[1]
            if value in pairs:
                stack.append(pairs[value])
            elif value in (")", "]", "}"):
                if value != stack.pop():
                    self.fail(f"unbalanced '{value}'", self.index - 1)

    def skip_attributes(self):
        while self.peek()[1] == "(" and self.peek(1)[1] == "*":
            self.index += 2
            while not (self.peek()[1] == "*" and self.peek(1)[1] == ")"):
                self.take()
            self.index += 2

    def skip_statement(self):
        while self.peek()[1] != ";":
            if self.peek()[1] in ("(", "[", "{"):
                self.skip_group()
            else:
                self.take()
        self.take(";")

    def identifier(self, what):
        kind, value, _ = self.peek()
        if kind not in ("name", "escaped"):
            self.fail(f"expected {what}, found '{value}'")
        self.index += 1
        return value.lstrip("\\")

    def range_width(self):
        start = self.index
        self.take("[")
        msb = self.take()
        self.take(":")
        lsb = self.take()
        self.take("]")
        if msb[0] != "number" or lsb[0] != "number":
            self.fail("instance array with a range that is not numeric", start)
        return abs(int(msb[1]) - int(lsb[1])) + 1

    def parse(self):
        modules = {}
        while self.peek()[0] is not None:
            self.skip_attributes()
            kind, value, _ = self.peek()
            if value in ("module", "macromodule"):
                module = self.module()
                if module.name in modules:
                    self.fail(f"module {module.name} defined twice")
                modules[module.name] = module
            elif kind is not None:
                self.fail(f"unexpected '{value}' outside a module")
        return modules

    def module(self):
        self.take()
        module = Module(self.identifier("a module name"))
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        if self.peek()[1] == "(":
            self.skip_group()
        self.take(";")
        while True:
            self.skip_attributes()
            kind, value, _ = self.peek()
            if kind is None:
                self.fail(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if kind == "name" and value in DECLARATIONS:
                self.skip_statement()
            elif kind in ("name", "escaped"):
                self.instances(module)
            else:
                self.fail(f"unexpected '{value}' in module {module.name}")

    def instances(self, module):
        start = self.index
        cell = self.identifier("a cell name")
        if self.peek()[1] == "#":
            self.take()
            if self.peek()[1] != "(":
                self.fail("parameter list without parentheses")
            self.skip_group()
        while True:
            name = self.identifier(f"an instance name after {cell}")
            width = 1
            while self.peek()[1] == "[":
                width *= self.range_width()
            if self.peek()[1] != "(":
                self.fail(f"statement starting with '{cell}' is neither a declaration nor an instance", start)
            self.skip_group()
            module.counts[cell] += width
            module.instances.setdefault(cell, []).append(name)
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"expected ',' or ';' after instance {name}", self.index - 1)


def flatten(modules, name, stack=()):
    if name in stack:
        raise NetlistError(f"module {name} instantiates itself")
    leaves = Counter()
    examples = {}
    module = modules[name]
    for cell, count in module.counts.items():
        if cell in modules:
            child_leaves, child_examples = flatten(modules, cell, stack + (name,))
            for leaf, leaf_count in child_leaves.items():
                leaves[leaf] += leaf_count * count
            for leaf, names in child_examples.items():
                for instance in module.instances[cell]:
                    examples.setdefault(leaf, []).extend(f"{instance}/{path}" for path in names)
        else:
            leaves[cell] += count
            examples.setdefault(cell, []).extend(module.instances[cell])
    for leaf in examples:
        del examples[leaf][5:]
    return leaves, examples


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%"


def check(path, top, macros, eco_banned=False):
    try:
        with open(path, encoding="utf-8", errors="strict") as netlist:
            text = netlist.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"{path}: cannot read: {error}")

    modules = Parser(text, path).parse()
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        used = {cell for module in modules.values() for cell in module.counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: cannot tell the top among {', '.join(sorted(tops)) or 'no module'}; give --top")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")

    leaves, examples = flatten(modules, top)

    # CLASSIFY
    by_vt = Counter()
    banned = Counter()
    banned_vt = {}
    banned_examples = {}
    eco = Counter()
    eco_examples = {}
    macro_counts = Counter()
    physical = 0
    unknown = []
    for cell, count in sorted(leaves.items()):
        match = KIT_CELL.match(cell)
        if cell in macros:
            macro_counts[cell] += count
        elif match is None:
            unknown.append(f"{cell} ({count})")
        elif match.group("base").startswith(PHYSICAL_ONLY):
            physical += count
        else:
            by_vt[match.group("vt")] += count
            for label, _, rule in BANNED:
                if rule(match.group("base")):
                    banned[label] += count
                    banned_vt.setdefault(label, Counter())[match.group("vt")] += count
                    banned_examples.setdefault(label, []).extend(examples[cell])
            if match.group("base") in ECO_BANNED:
                eco[cell] += count
                eco_examples[cell] = examples[cell]
    if unknown:
        raise NetlistError(f"{path}: cell types that are neither kit cells, modules of the file nor listed macros: {', '.join(unknown)}")

    cells = sum(by_vt.values())
    if cells == 0:
        raise NetlistError(f"{path}: no standard cell in {top}")

    # REPORT
    slvt = by_vt["SL"]
    cost = sum(banned[label] * weight for label, weight, _ in BANNED)
    print(f"{top} ({path})")
    print(f"  cells             {cells:7d}   " + ", ".join(f"{vt} {by_vt[vt]}" for vt in VT_NAMES))
    print(f"  macros            {sum(macro_counts.values()):7d}   " + ", ".join(f"{name} {count}" for name, count in sorted(macro_counts.items())))
    print(f"  physical only     {physical:7d}   not counted")
    print(f"  SLVT              {slvt:7d}   {percent(slvt, cells)} of cells, limit {SLVT_LIMIT_PCT}%")
    for label, weight, _ in BANNED:
        line = f"  banned {label:<10} {banned[label]:7d}   x{weight}"
        if banned[label]:
            by_class_vt = banned_vt[label]
            line += "   " + ", ".join(f"{vt} {by_class_vt[vt]}" for vt in VT_NAMES if by_class_vt[vt])
            line += "   " + " ".join(banned_examples[label][:3])
        print(line)
    print(f"  ECO projection    {cost:7d}   {percent(cost, cells)} of cells, limit {COST_LIMIT_PCT}%")
    if eco_banned:
        print(f"  kit update bans   {sum(eco.values()):7d}   " + ", ".join(ECO_BANNED) + " in L, R and SL")
        for cell in sorted(eco):
            print(f"    {cell:<24} {eco[cell]:5d}   " + " ".join(eco_examples[cell][:3]))

    # Integer comparison, so that a share exactly at the limit passes.
    faults = []
    if slvt * 100 > SLVT_LIMIT_PCT * cells:
        faults.append(f"SLVT share {percent(slvt, cells)} above {SLVT_LIMIT_PCT}%")
    if cost * 100 > COST_LIMIT_PCT * cells:
        faults.append(f"projected ECO share {percent(cost, cells)} above {COST_LIMIT_PCT}%")
    if eco_banned and eco:
        total = sum(eco.values())
        faults.append(f"{total} instance{'s' if total > 1 else ''} of cells that the kit update bans")
    return top, faults


def main():
    parser = argparse.ArgumentParser(
        description="SLVT share and projected kit-update ECO share of structural netlists",
        epilog="Exits 1 when a limit is exceeded and 2 when a netlist cannot be read completely.")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    parser.add_argument("--top", help="module to count, by default the one that nothing instantiates")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL",
                        help="a macro or hardened block, counted apart from the cells")
    parser.add_argument("--eco-banned", action="store_true",
                        help="fail on any instance of the cells that the kit update bans, for the ECO release")
    arguments = parser.parse_args()

    status = 0
    for path in arguments.netlists:
        try:
            top, faults = check(path, arguments.top, set(arguments.macro), arguments.eco_banned)
        except NetlistError as error:
            print(f"CELLS FAIL {error}")
            status = 2
            continue
        if faults:
            print(f"CELLS FAIL {top}: {'; '.join(faults)}")
            status = max(status, 1)
        else:
            print(f"CELLS PASS {top}")
    return status


if __name__ == "__main__":
    sys.exit(main())
