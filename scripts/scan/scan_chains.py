#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>L|R|SL)$")
KIT_FILES = "asap7sc7p5t_*_RVT_*.v"

# cell classes on scan, clock and enable paths, by base name
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/ | `[^\n]*
  | (?P<token>\\\S+
      | \d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+
      | \d+
      | [A-Za-z_][A-Za-z0-9_$]*
      | \(\* | \*\)
      | [()\[\]{}.,;:=\#])
  | (?P<bad>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, expression):
        kind = expression[0]
        if kind == "id":
            name = expression[1]
            if name in self.ranges:
                return [(name, index) for index in span(*self.ranges[name])]
            return [(name, None)]
        if kind == "select":
            return [(expression[1], index) for index in span(expression[2], expression[3])]
        if kind == "const":
            return [(None, bit) for bit in expression[1]]
        return [bit for part in expression[1] for bit in self.bits_of(part)]

    def port_bits(self, port):
        if port in self.ranges:
            return [(port, index) for index in span(*self.ranges[port])]
        return [(port, None)]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def constant_bits(text):
    size, _, rest = text.replace(" ", "").partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(d * width if d in "xz?" else bin(int(d, 16))[2:].zfill(width) for d in digits)
    size = int(size) if size else len(bits)
    return list(bits.rjust(size, bits[0] if bits[0] in "xz" else "0")[-size:])


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text(encoding="utf-8")
        except (OSError, UnicodeDecodeError) as error:
            raise NetlistError(f"{path}: cannot read: {error}")
        found = TOKEN.findall(text)
        bad = [b for _, b in found if b]
        if bad:
            raise NetlistError(f"{path}: unreadable character {bad[0]!r}")
        self.tokens = [t for t, _ in found if t]
        self.index = 0

    def fail(self, message):
        near = " ".join(self.tokens[max(0, self.index - 3):self.index + 3])
        raise NetlistError(f"{self.path}: {message} near '{near}'")

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token[0] == "\\":
            return token[1:]
        if not (token[0].isalpha() or token[0] == "_"):
            self.fail(f"expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def skip_attributes(self):
        while self.peek() == "(*":
            while self.take() != "*)":
                pass

    def parse(self):
        modules = {}
        while self.peek() is not None:
            self.skip_attributes()
            if self.take() != "module":
                self.fail("text outside a module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            self.skip_attributes()
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DECLARATIONS:
                self.declaration(module)
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    module.assigns.append((left, self.expression(module)))
                    if self.take() == ";":
                        break
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek().isdigit() and self.peek(1) == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                parts = [inner] * count
            else:
                parts = [self.expression(module)]
                while self.peek() == ",":
                    self.take()
                    parts.append(self.expression(module))
            self.take("}")
            return ("concat", parts)
        if token[0].isdigit():
            self.take()
            return ("const", constant_bits(token) if "'" in token else list(bin(int(token))[2:]))
        name = self.name()
        if self.peek() == "[":
            self.take()
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = self.number()
            self.take("]")
            return ("select", name, msb, lsb)
        return ("id", name)

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.take()
            depth = 0
            while True:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else None
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


# PORTS OF MODELS
MODEL = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", re.S)
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")
ANSI_ITEM = re.compile(r"^\s*(?:(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?)?\s*(\w+)\s*$")


def model_ports(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(encoding="utf-8", errors="replace"), flags=re.S)
    found = {}
    for name, header, body in MODEL.findall(text):
        directions = {}
        ranges = {}
        if re.search(r"\b(input|output|inout)\b", header):
            direction, bounds = None, None
            for item in header.split(","):
                match = ANSI_ITEM.match(item)
                if match is None:
                    continue
                if match.group(1):
                    direction = match.group(1)
                    bounds = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                directions[match.group(4)] = direction
                if bounds:
                    ranges[match.group(4)] = bounds
        else:
            for direction, msb, lsb, names in PORT_DECLARATION.findall(body):
                for port in names.split(","):
                    port = port.strip()
                    directions[port] = direction
                    if msb:
                        ranges[port] = (int(msb), int(lsb))
        found.setdefault(name, (directions, ranges, path))
    return found


def kit_base(cell):
    match = KIT_CELL.match(cell)
    return match.group("base") if match else None


# STITCH REPORT
def read_report(path):
    chains = {}
    try:
        lines = Path(path).read_text(encoding="utf-8").splitlines()
    except OSError as error:
        raise NetlistError(f"{path}: cannot read: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = [field.strip("{}").replace("\\", "") for field in re.findall(r"\{[^}]*\}|\S+", line)]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", fields[2]) if len(fields) == 6 else None
        if match is None or not fields[3].isdigit():
            raise NetlistError(f"{path}:{number}: unparsed line: {line}")
        chains[int(match.group(2))] = {
            "clock": fields[0], "scan_in": fields[1], "scan_out": fields[2],
            "length": int(fields[3]), "first": fields[4], "last": fields[5],
        }
    if not chains:
        raise NetlistError(f"{path}: no chain")
    return chains


# TRACING
class Level:
    def __init__(self, module, models, block=None):
        self.module = module
        self.models = models
        self.block = block
        self.faults = []
        self.drivers = {}
        self.pins = {}
        self.cells = {}
        self.loads = Counter()
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    self.drive(bit, ("port", bit))
        for left, right in module.assigns:
            for target, source in zip(module.bits_of(left), module.bits_of(right)):
                self.drive(target, ("assign", source))
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            directions, ranges = self.model_of(cell)
            connected = {}
            for pin, expression in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{module.name}: {cell} {name} has no pin {pin}")
                bits = module.bits_of(expression) if expression is not None else []
                pin_bits = [(pin, index) for index in span(*ranges[pin])] if pin in ranges else [(pin, None)]
                if bits and len(bits) != len(pin_bits):
                    raise NetlistError(f"{module.name}: {name}.{pin} joins {len(bits)} bits to {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    connected[pin_bit] = net
                    if directions[pin] == "output":
                        self.drive(net, ("cell", name, pin_bit))
                    else:
                        self.loads[net] += 1
            self.pins[name] = connected
        self.clock_cache = {}
        self.enable_cache = {}

    def model_of(self, cell):
        if cell in self.models:
            return self.models[cell][0], self.models[cell][1]
        base = kit_base(cell)
        if base and f"{base}_ASAP7_75t_R" in self.models:
            return self.models[f"{base}_ASAP7_75t_R"][:2]
        raise NetlistError(f"{self.module.name}: no model for cell {cell}")

    def drive(self, net, driver):
        if net[0] is None:
            return
        if net in self.drivers and self.drivers[net] != driver:
            self.drivers[net] = ("several", net)
        else:
            self.drivers[net] = driver

    def net_of(self, instance, pin, index=None):
        return self.pins[instance].get((pin, index))

    # The source of a net past buffers, inverters and, for clocks, clock gates,
    # with the count of inverters passed.
    def back_through_buffers(self, net, allow_inverters, through_gates):
        inversions = 0
        for _ in range(256):
            if net is None:
                return ("open", None), inversions
            if net[0] is None:
                return ("const", net), inversions
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] != "cell":
                return driver, inversions
            instance = driver[1]
            base = kit_base(self.cells[instance]) or ""
            if PLAIN_BUFFER.match(base):
                net = self.net_of(instance, "A")
            elif INVERTER.match(base) and allow_inverters:
                inversions += 1
                net = self.net_of(instance, "A")
            elif CLOCK_GATE.match(base) and through_gates:
                net = self.net_of(instance, "CLK")
            else:
                return driver, inversions
        return ("loop", net), inversions

    def clock_root(self, net):
        if net not in self.clock_cache:
            driver, inversions = self.back_through_buffers(net, True, True)
            root = bit_name(driver[1]) if driver[0] == "port" else describe(self, driver)
            self.clock_cache[net] = root + (" inverted" if inversions % 2 else "")
        return self.clock_cache[net]

    def block_clock_root(self, instance, inner_root):
        port, _, inverted = inner_root.partition(" ")
        root = self.clock_root(self.net_of(instance, port))
        if inverted:
            root = root[:-len(" inverted")] if root.endswith(" inverted") else root + " inverted"
        return root

    def enable_root(self, net):
        if net not in self.enable_cache:
            driver, inversions = self.back_through_buffers(net, True, False)
            if driver[0] == "port" and inversions % 2 == 0:
                self.enable_cache[net] = bit_name(driver[1])
            else:
                self.enable_cache[net] = describe(self, driver) + (" inverted" if inversions % 2 else "")
        return self.enable_cache[net]

    # From a scan output back to a scan input, through QN and SI of each flop
    # and through the chains of block instances.
    def trace(self, out_bit, scan_in):
        chain = {"elements": [], "inverters": 0, "start": None, "fault": None}
        net = out_bit
        seen = set()
        while True:
            driver, inversions = self.back_through_buffers(net, True, False)
            chain["inverters"] += inversions
            if driver[0] == "port":
                if driver[1][0] == scan_in:
                    chain["start"] = driver[1]
                else:
                    chain["fault"] = f"starts at input {bit_name(driver[1])}"
                break
            if driver[0] != "cell":
                chain["fault"] = f"reaches {describe(self, driver)}"
                break
            instance, pin_bit = driver[1], driver[2]
            if instance in seen:
                chain["fault"] = f"loops at {instance}"
                break
            cell = self.cells[instance]
            base = kit_base(cell) or ""
            if SCAN_FLOP.match(base) and pin_bit == ("QN", None):
                seen.add(instance)
                chain["elements"].append(("flop", instance))
                net = self.net_of(instance, "SI")
            elif self.block is not None and cell == self.block.module.name and pin_bit[0] == "scan_out":
                seen.add((instance, pin_bit[1]))
                inner = self.block.chains.get(pin_bit[1])
                if inner is None or inner["start"] is None:
                    chain["fault"] = f"passes {instance} chain {pin_bit[1]}, which is broken inside"
                    break
                chain["elements"].append(("block", instance, pin_bit[1]))
                chain["inverters"] += inner["inverters"]
                net = self.net_of(instance, "scan_in", inner["start"][1])
            else:
                chain["fault"] = f"is driven by {describe(self, driver)}"
                break
        chain["elements"].reverse()
        return chain


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def describe(level, driver):
    kind = driver[0]
    if kind == "cell":
        return f"{level.cells[driver[1]]} {driver[1]} pin {bit_name(driver[2])}"
    if kind == "const":
        return f"constant {driver[1][1]}"
    if kind in ("port", "undriven", "several", "loop"):
        word = {"port": "input", "undriven": "undriven net", "several": "net with several drivers",
                "loop": "buffer loop at"}[kind]
        return f"{word} {bit_name(driver[1])}"
    return "an open pin"


# ONE LEVEL
def check_level(level, report, arguments, block_order=()):
    module = level.module
    faults = level.faults
    scan_out_bits = module.port_bits(arguments.scan_out)
    level.chains = {}
    used_flops = Counter()
    used_block_chains = Counter()

    for out_bit in scan_out_bits:
        bit = out_bit[1]
        chain = level.trace(out_bit, arguments.scan_in)
        level.chains[bit] = chain
        label = bit_name(out_bit)
        if chain["fault"]:
            faults.append(f"{label} {chain['fault']}")
        elif chain["start"][1] != bit:
            faults.append(f"{label} starts at {bit_name(chain['start'])}: crossed chains")

        # LENGTH, ENDS AND CLOCKS
        length = 0
        clocks = Counter()
        names = []
        for element in chain["elements"]:
            if element[0] == "flop":
                used_flops[element[1]] += 1
                length += 1
                clocks[level.clock_root(level.net_of(element[1], "CLK"))] += 1
                names.append(element[1])
            else:
                _, instance, inner_bit = element
                used_block_chains[(instance, inner_bit)] += 1
                inner = level.block.chains[inner_bit]
                length += inner["length"]
                clocks[level.block_clock_root(instance, inner["clock"])] += inner["length"]
                names.extend([f"{instance}/{inner['first']}", f"{instance}/{inner['last']}"])
        chain["length"] = length
        chain["clock"] = "+".join(sorted(clocks)) or "-"
        chain["first"] = names[0] if names else "-"
        chain["last"] = names[-1] if names else "-"
        if len(clocks) > 1:
            faults.append(f"{label} mixes clocks: " + ", ".join(f"{name} {count}" for name, count in sorted(clocks.items())))
        for pattern in arguments.never_last:
            if chain["last"] != "-" and fnmatch.fnmatchcase(chain["last"].split("/")[-1], pattern):
                faults.append(f"{label} ends on {chain['last']}, which matches {pattern}")

        # EXPECTATION FROM THE STITCH REPORTS
        expected = report.get(bit)
        source = "stitch report"
        if expected is None and level.block is not None and bit < len(block_order) * len(level.block.report):
            per_block = len(level.block.report)
            instance = block_order[bit // per_block]
            inner = level.block.report.get(bit % per_block)
            if inner is not None:
                expected = dict(inner, first=f"{instance}/{inner['first']}", last=f"{instance}/{inner['last']}")
                source = f"{instance} chain {bit % per_block}"
                if chain["elements"] != [("block", instance, bit % per_block)] and not chain["fault"]:
                    faults.append(f"{label} runs through " +
                                  ", ".join(f"{e[1]} chain {e[2]}" if e[0] == "block" else e[1] for e in chain["elements"][:3]) +
                                  f" instead of {instance} chain {bit % per_block} alone")
        if expected is None:
            faults.append(f"{label} is in no stitch report")
            chain["expected"] = length
        else:
            chain["expected"] = expected["length"]
            if not chain["fault"]:
                if length != expected["length"]:
                    faults.append(f"{label} holds {length} flops, the {source} says {expected['length']}")
                for end in ("first", "last"):
                    if chain[end] != expected[end]:
                        faults.append(f"{label} {end} flop is {chain[end]}, the {source} says {expected[end]}")
                if chain["clock"] != expected["clock"]:
                    faults.append(f"{label} runs on {chain['clock']}, the {source} says {expected['clock']}")
        # Every flop inverts, so the parity is that of the expected flop count
        # and of the inverters that the trace passed.
        chain["inverted"] = (chain["expected"] + chain["inverters"]) % 2

    for bit in report:
        if bit not in level.chains:
            faults.append(f"the stitch report names {report[bit]['scan_out']}, which {module.name} does not have")

    # EVERY SCAN FLOP ONCE
    sequential = Counter()
    unchained = []
    for instance, cell in level.cells.items():
        base = kit_base(cell) or ""
        if SCAN_FLOP.match(base) or CLOCK_GATE.match(base):
            enable = level.enable_root(level.net_of(instance, "SE"))
            if enable != arguments.scan_enable:
                faults.append(f"{cell} {instance} has SE from {enable}")
        if SCAN_FLOP.match(base):
            if used_flops[instance] == 0:
                unchained.append(instance)
            elif used_flops[instance] > 1:
                faults.append(f"{instance} sits on {used_flops[instance]} chains")
        elif SEQUENTIAL.match(base) and not CLOCK_GATE.match(base):
            sequential[instance] = cell
            if base.startswith("DFFHQN"):
                faults.append(f"{instance} is a plain {cell}, never swapped to a scan flop")
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, such as {', '.join(sorted(unchained)[:3])}")

    if level.block is not None:
        for instance in block_order:
            for inner_bit in level.block.chains:
                if used_block_chains[(instance, inner_bit)] != 1:
                    faults.append(f"{instance} chain {inner_bit} is used {used_block_chains[(instance, inner_bit)]} times")
            root = level.enable_root(level.net_of(instance, arguments.scan_enable))
            if root != arguments.scan_enable:
                faults.append(f"{instance} {arguments.scan_enable} comes from {root}")
    level.sequential = sequential
    level.report = report
    level.test_mode_loads = sum(level.loads[bit] for bit in module.port_bits(arguments.test_mode))
    return faults


# OUTPUTS
def write_table(path, level, arguments):
    with open(path, "w", encoding="utf-8") as table:
        table.write(f"{'chain':<14} {'clock':<10} {'expected':>8} {'traced':>7} {'inverters':>9} {'parity':>6}  first .. last\n")
        for bit, chain in sorted(level.chains.items()):
            traced = "broken" if chain["fault"] else str(chain["length"])
            table.write(f"{arguments.scan_out + f'[{bit}]':<14} {chain['clock']:<10} {chain['expected']:>8} {traced:>7} "
                        f"{chain['inverters']:>9} {'odd' if chain['inverted'] else 'even':>6}  "
                        f"{chain['first']} .. {chain['last']}\n")
        table.write(f"{arguments.test_mode} drives {level.test_mode_loads} pins\n")
        for instance, cell in sorted(level.sequential.items()):
            table.write(f"not on a chain: {cell} {instance}\n")
        for fault in level.faults:
            table.write(f"fault: {fault}\n")


def write_order(path, level, arguments):
    with open(path, "w", encoding="utf-8") as order:
        for bit, chain in sorted(level.chains.items()):
            position = 0
            for element in chain["elements"]:
                if element[0] == "flop":
                    position += 1
                    order.write(f"{arguments.scan_out}[{bit}] {position} {element[1]}\n")
                else:
                    inner = level.block.chains[element[2]]
                    order.write(f"{arguments.scan_out}[{bit}] {position + 1}-{position + inner['length']} "
                                f"{element[1]} chain {element[2]}\n")
                    position += inner["length"]


def write_setup(path, level, arguments, source):
    module = level.module
    width = len(module.port_bits(arguments.scan_out))
    chains = [level.chains[bit] for bit in sorted(level.chains)]
    lines = [
        f"// Written by scripts/scan/scan_chains.py from {source}.",
        "package scan_shift_chains;",
        f'  localparam string LEVEL = "{module.name}";',
        f"  localparam int CHAINS = {width};",
        f"  localparam int CLOCKS = {len(arguments.clock)};",
        f"  localparam int RESETS = {len(arguments.reset)};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["expected"]) for c in chains) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(c["inverted"]) for c in chains) + "};",
        f"  localparam int LONGEST = {max(c['expected'] for c in chains)};",
        "endpackage",
        "",
        "module scan_shift_dut (",
        f"  input  logic [{len(arguments.clock) - 1}:0] clocks,",
        f"  input  logic [{len(arguments.reset) - 1}:0] resets_n,",
        "  input  logic scan_en,",
        "  input  logic test_mode,",
        f"  input  logic [{width - 1}:0] scan_in,",
        f"  output logic [{width - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} dut (",
    ]
    special = {arguments.scan_enable: "scan_en", arguments.test_mode: "test_mode",
               arguments.scan_in: "scan_in", arguments.scan_out: "scan_out"}
    special.update({name: f"clocks[{index}]" for index, name in enumerate(arguments.clock)})
    special.update({name: f"resets_n[{index}]" for index, name in enumerate(arguments.reset)})
    missing = [name for name in special if name not in module.directions]
    if missing:
        raise NetlistError(f"{module.name} has no port {', '.join(missing)}")
    connections = []
    for port in module.ports:
        if port in special:
            connections.append(f"    .{port}({special[port]})")
        elif module.directions.get(port) == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines), encoding="utf-8")


# The kit has models for its regular-threshold cells alone, so each low- and
# super-low-threshold cell becomes a wrapper around its regular twin.
def write_cells(path, used, models):
    lines = ["// Written by scripts/scan/scan_chains.py: threshold variants of the kit's models."]
    for cell in sorted(used):
        base = kit_base(cell)
        regular = f"{base}_ASAP7_75t_R"
        if cell in models or base is None or regular not in models:
            continue
        directions = models[regular][0]
        ports = ", ".join(f"{direction} {name}" for name, direction in directions.items())
        joins = ", ".join(f".{name}({name})" for name in directions)
        lines += [f"module {cell} ({ports});", f"  {regular} u_regular ({joins});", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n", encoding="utf-8")


def main():
    parser = argparse.ArgumentParser(
        description="Traces the scan chains of stitched gate netlists against the stitch reports "
                    "and writes the chain table and file list of the scan-shift testbench.",
        epilog="Exits 1 when a chain differs from its report or breaks a rule, and 2 when an input "
               "cannot be read. The testbench files are written in both cases.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the stitch's chain report of the level")
    parser.add_argument("--block", help="a hardened block that the top instantiates")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-report")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="own model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--never-last", action="append", default=[], metavar="PATTERN",
                        help="flops that must not drive a scan output")
    arguments = parser.parse_args()
    if not arguments.clock or not arguments.reset:
        parser.error("give every clock and every reset port with --clock and --reset")
    if arguments.block and not (arguments.block_netlist and arguments.block_report):
        parser.error("--block needs --block-netlist and --block-report")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        # MODELS
        kit_files = sorted(Path(arguments.kit).glob(KIT_FILES))
        if not kit_files:
            raise NetlistError(f"no {KIT_FILES} in {arguments.kit}")
        models = {}
        for path in kit_files:
            models.update(model_ports(path))
        own_models = {}
        for path in arguments.model:
            own_models.update(model_ports(path))

        # BLOCK
        block = None
        used_files = []
        if arguments.block:
            block_modules = Parser(arguments.block_netlist).parse()
            if arguments.block not in block_modules:
                raise NetlistError(f"{arguments.block_netlist}: no module {arguments.block}")
            block_module = block_modules[arguments.block]
            block = Level(block_module, {**models, **own_models})
            block_faults = check_level(block, read_report(arguments.block_report), arguments)
            for bit, chain in block.chains.items():
                roots = set(chain["clock"].split("+"))
                chain["clock"] = roots.pop() if len(roots) == 1 else None
                if chain["clock"] is None:
                    chain["start"] = None
            for fault in block_faults:
                print(f"SCANTRACE FAULT {arguments.block}: {fault}")
            write_table(out / f"{arguments.block}_chains.txt", block, arguments)
            used_files.append(arguments.block_netlist)

        # LEVEL
        modules = Parser(arguments.netlist).parse()
        if arguments.top not in modules:
            raise NetlistError(f"{arguments.netlist}: no module {arguments.top}")
        module = modules[arguments.top]
        block_models = {}
        if block is not None:
            block_models[block.module.name] = (block.module.directions, block.module.ranges, arguments.block_netlist)
        level = Level(module, {**models, **own_models, **block_models}, block)
        block_order = []
        if block is not None:
            block_order = sorted((name for name, cell in level.cells.items() if cell == block.module.name),
                                 key=lambda name: [int(part) if part.isdigit() else part
                                                   for part in re.split(r"(\d+)", name)])
        faults = check_level(level, read_report(arguments.report), arguments, block_order)
        for fault in faults:
            print(f"SCANTRACE FAULT {arguments.top}: {fault}")
        write_table(out / "chains.txt", level, arguments)
        write_order(out / "order.txt", level, arguments)

        # TESTBENCH FILES
        used = set(level.cells.values()) | (set(block.cells.values()) if block else set())
        if block is not None:
            used.discard(block.module.name)
        own_files = sorted({own_models[cell][2] for cell in used if cell in own_models})
        write_cells(out / "cells.sv", used, models)
        write_setup(out / "scan_shift_setup.sv", level, arguments, arguments.netlist)
        files = [str(path) for path in kit_files] + [str(out / "cells.sv")] + [str(p) for p in own_files]
        files += used_files + [arguments.netlist, str(out / "scan_shift_setup.sv")]
        (out / "files.f").write_text("\n".join(files) + "\n", encoding="utf-8")
    except NetlistError as error:
        print(f"SCANTRACE FAIL {arguments.top}: {error}")
        return 2

    all_faults = faults + (block.faults if block else [])
    lengths = [chain["length"] for chain in level.chains.values()]
    summary = f"{len(level.chains)} chains of {min(lengths)} to {max(lengths)} flops"
    if all_faults:
        print(f"SCANTRACE FAIL {arguments.top}: {len(all_faults)} faults, {summary}, see {out / 'chains.txt'}")
        return 1
    print(f"SCANTRACE PASS {arguments.top}: {summary}, {sum(c['length'] for c in level.chains.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
