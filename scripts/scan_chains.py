#!/usr/bin/env python3

import argparse
import re
import sys
from collections import namedtuple

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.VERBOSE)

Instance = namedtuple("Instance", "cell name pins")
Chain = namedtuple("Chain", "index length invert flops crossings clocks complete errors")


class NetlistError(Exception):
    pass


def base_cell(cell):
    return CELL_SUFFIX.sub("", cell)


def is_buffer(cell):
    return CELL_SUFFIX.search(cell) is not None and re.match(r"(BUF|HB)", base_cell(cell)) is not None


def is_inverter(cell):
    return CELL_SUFFIX.search(cell) is not None and re.match(r"(INV|CKINV)", base_cell(cell)) is not None


def is_scan_flop(cell):
    return CELL_SUFFIX.search(cell) is not None and base_cell(cell).startswith("SDF")


def is_register(cell):
    return CELL_SUFFIX.search(cell) is not None and \
        re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", base_cell(cell)) is not None


def is_clock_gate(cell):
    return CELL_SUFFIX.search(cell) is not None and base_cell(cell).startswith("ICG")


def plain_name(token):
    if token.startswith("\\"):
        bare = token[1:]
        return bare if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", bare) else token
    return token


def constant_bits(text):
    if "'" not in text:
        return ["1'b" + bit for bit in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    radix, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if radix != "b":
        if any(c in "xz?" for c in digits):
            raise NetlistError(f"constant {text} with unknown digits")
        digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[radix]), "b")
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in digits]


def is_constant(bit):
    return bit.startswith("1'b")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.port_order = []
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.path = path
        self.tokens = []
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "space":
                line += value.count("\n")
            else:
                self.tokens.append((kind, value, line))
            position = match.end()
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][2]

    def modules(self):
        found = []
        while self.peek() is not None:
            if self.peek() != "module":
                raise NetlistError(f"{self.path}:{self.line()}: unparsed text {self.peek()!r} outside a module")
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(plain_name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.port_order.append(plain_name(self.take()))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = plain_name(self.take())
            if span:
                module.ranges[name] = span
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value, line = self.tokens[self.index]
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: unexpected {value!r} in a connection")
        name = plain_name(self.take())
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def assign(self, module):
        line = self.line()
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        line = self.line()
        cell = plain_name(self.take())
        if self.peek() == "#":
            raise NetlistError(f"{self.path}:{line}: parameterized instance of {cell}")
        name = plain_name(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = plain_name(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                raise NetlistError(f"{self.path}:{self.line()}: unparsed connection in {name}")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


class Design:
    def __init__(self, modules):
        self.modules = {module.name: module for module in modules}
        self.drivers = {}
        self.inputs = {}
        self.chains = {}
        for module in modules:
            self.drivers[module.name] = self.index_drivers(module)
            self.inputs[module.name] = self.input_bits(module)

    def output_pins(self, cell):
        if cell in self.modules:
            sub = self.modules[cell]
            return {pin for pin, kind in sub.directions.items() if kind == "output"}
        return OUTPUT_PINS

    def index_drivers(self, module):
        drivers = {}

        def claim(bit, source):
            if bit in drivers:
                raise NetlistError(f"{module.name}: net {bit} has two drivers")
            drivers[bit] = source

        for instance in module.instances:
            outputs = self.output_pins(instance.cell)
            for pin, bits in instance.pins.items():
                if pin in outputs:
                    for position, bit in enumerate(bits):
                        if not is_constant(bit):
                            claim(bit, ("pin", instance, pin, position))
        for left, right in module.assigns:
            claim(left, ("assign", right))
        return drivers

    def input_bits(self, module):
        bits = set()
        for name, kind in module.directions.items():
            if kind == "input":
                bits.update(module.bits(name))
        return bits

    def registers(self, name, prefix=""):
        module = self.modules[name]
        found = []
        for instance in module.instances:
            if is_register(instance.cell):
                found.append(prefix + instance.name)
            elif instance.cell in self.modules:
                found.extend(self.registers(instance.cell, prefix + instance.name + "/"))
        return found

    def clock_root(self, module, bit):
        drivers = self.drivers[module.name]
        inputs = self.inputs[module.name]
        seen = set()
        while bit not in inputs:
            if bit in seen or is_constant(bit):
                return None
            seen.add(bit)
            source = drivers.get(bit)
            if source is None:
                return None
            if source[0] == "assign":
                bit = source[1]
                continue
            _, instance, pin, _ = source
            if is_buffer(instance.cell) or is_inverter(instance.cell):
                bit = pin_bit(instance, "A")
            elif is_clock_gate(instance.cell):
                bit = pin_bit(instance, "CLK")
            else:
                return None
        return bit

    def chain_count(self, module):
        if "scan_out" not in module.directions or "scan_in" not in module.directions:
            return 0
        return len(module.bits("scan_out"))

    def trace(self, name):
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        drivers = self.drivers[name]
        inputs = self.inputs[name]
        chains = []
        for index in range(self.chain_count(module)):
            start = f"scan_in[{index}]"
            bit = f"scan_out[{index}]"
            invert = 0
            flops = []
            crossings = []
            clocks = set()
            errors = []
            seen = set()
            follow = f"scan_out[{index}]"
            complete = False
            while True:
                if bit == start:
                    complete = True
                    break
                if is_constant(bit):
                    errors.append(f"{follow} is tied to {bit}")
                    break
                if bit in inputs:
                    errors.append(f"{follow} reaches input {bit}, not {start}")
                    break
                if bit in seen:
                    errors.append(f"{follow} closes a loop at net {bit}")
                    break
                seen.add(bit)
                source = drivers.get(bit)
                if source is None:
                    errors.append(f"{follow} is undriven (net {bit})")
                    break
                if source[0] == "assign":
                    bit = source[1]
                    continue
                _, instance, pin, position = source
                if (is_buffer(instance.cell) or is_inverter(instance.cell)) and pin == "Y":
                    invert ^= is_inverter(instance.cell)
                    bit = pin_bit(instance, "A")
                elif is_scan_flop(instance.cell) and pin == "QN":
                    invert ^= 1
                    flops.append(instance.name)
                    root = self.clock_root(module, pin_bit(instance, "CLK"))
                    clocks.add(root or f"unknown clock of {instance.name}")
                    follow = f"scan input of {instance.name}"
                    bit = pin_bit(instance, "SI")
                elif instance.cell in self.modules and pin == "scan_out":
                    inner = self.trace(instance.cell)[position_index(self.modules[instance.cell], pin, position)]
                    if not inner.complete:
                        errors.append(f"{follow} enters broken chain {inner.index} of {instance.name}")
                        break
                    invert ^= inner.invert
                    flops.extend(f"{instance.name}/{flop}" for flop in reversed(inner.flops))
                    crossings.append((instance.name, inner.index))
                    for port in inner.clocks:
                        outer = connection(self.modules[instance.cell], instance, port)
                        root = self.clock_root(module, outer) if outer else None
                        clocks.add(root or f"unknown clock of {instance.name}/{port}")
                    follow = f"scan input {inner.index} of {instance.name}"
                    bit = connection(self.modules[instance.cell], instance, f"scan_in[{inner.index}]")
                    if bit is None:
                        errors.append(f"{follow} is not connected")
                        break
                else:
                    errors.append(f"{follow} is driven by {instance.cell} {instance.name} pin {pin}, "
                                  f"not a scan flop, buffer or inverter")
                    break
            flops.reverse()
            crossings.reverse()
            if complete and not flops:
                errors.append("holds no flop")
            if len(clocks) > 1:
                errors.append("mixes clocks " + ", ".join(sorted(clocks)))
            chains.append(Chain(index, len(flops), invert, flops, crossings, sorted(clocks), complete, errors))
        self.chains[name] = chains
        return chains


def pin_bit(instance, pin):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        raise NetlistError(f"{instance.cell} {instance.name} has {len(bits)} nets on pin {pin}")
    return bits[0]


def connection(module, instance, bit):
    port = re.sub(r"\[\d+\]$", "", bit)
    bits = module.bits(port)
    pins = instance.pins.get(port, [])
    if bit not in bits or len(pins) != len(bits):
        return None
    return pins[bits.index(bit)]


def position_index(module, port, position):
    bits = module.bits(port)
    return int(re.search(r"\[(\d+)\]$", bits[position]).group(1))


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def partition_order(design, top, chains):
    module = design.modules[top]
    partitions = sorted((instance.name for instance in module.instances
                         if instance.cell in design.modules and design.chain_count(design.modules[instance.cell])),
                        key=natural_key)
    if not partitions:
        return []
    inner = min(design.chain_count(design.modules[instance.cell])
                for instance in module.instances if instance.name in partitions)
    problems = []
    for chain in chains:
        if not chain.complete:
            continue
        expected = [(name, chain.index) for name in partitions] if chain.index < inner else []
        if chain.crossings != expected:
            seen = " ".join(f"{name}.{index}" for name, index in chain.crossings) or "none"
            problems.append(f"chain {chain.index} crosses {seen}, expected "
                            + (" ".join(f"{name}.{index}" for name, index in expected) or "none"))
    return problems


Segment = namedtuple("Segment", "owner length")
OWN = "own"


def column_shares(count, chains):
    return [(index + 1) * count // chains - index * count // chains for index in range(chains)]


def register_clocks(design, name, cache=None):
    cache = {} if cache is None else cache
    if name in cache:
        return cache[name]
    module = design.modules[name]
    clocks = {}
    for instance in module.instances:
        if is_register(instance.cell):
            clocks[instance.name] = design.clock_root(module, pin_bit(instance, "CLK")) or ""
        elif instance.cell in design.modules:
            inner = register_clocks(design, instance.cell, cache)
            outer = {}
            for port in set(inner.values()):
                bit = connection(design.modules[instance.cell], instance, port) if port else None
                outer[port] = (design.clock_root(module, bit) if bit else None) or ""
            for flop, port in inner.items():
                clocks[f"{instance.name}/{flop}"] = outer[port]
    cache[name] = clocks
    return clocks


class Plan:
    def __init__(self, design, top, chains, core_clock, clock_chains):
        module = design.modules[top]
        self.errors = []
        self.clocks = register_clocks(design, top)
        self.partitions = sorted((instance.name for instance in module.instances
                                  if instance.cell in design.modules
                                  and design.chain_count(design.modules[instance.cell])), key=natural_key)
        self.allowed = {core_clock: range(chains)}
        for position, clock in enumerate(clock_chains):
            self.allowed[clock] = range(chains + position, chains + position + 1)

        # registers of each partition and of the level itself, by clock
        self.counts = {}
        for flop, clock in self.clocks.items():
            key = (self.owner(flop), clock)
            self.counts[key] = self.counts.get(key, 0) + 1
        for (owner, clock), count in sorted(self.counts.items()):
            if clock not in self.allowed:
                self.errors.append(f"registers of {owner} clocked by {clock or 'no input'}, which no chain of the "
                                   f"plan takes: {count}")
            elif owner != OWN and clock != core_clock:
                self.errors.append(f"registers of {owner} clocked by {clock}, not {core_clock}: {count}")
        for instance in module.instances:
            if instance.name in self.partitions and design.chain_count(design.modules[instance.cell]) != chains:
                self.errors.append(f"{instance.name} has {design.chain_count(design.modules[instance.cell])} "
                                   f"chains, the plan {chains}")

        # chain j runs through chain j of every partition in order, then a column of the level's own registers
        shares = {name: column_shares(self.counts.get((name, core_clock), 0), chains) for name in self.partitions}
        own_shares = column_shares(self.counts.get((OWN, core_clock), 0), chains)
        self.chains = []
        for index in range(chains):
            segments = [Segment(name, shares[name][index]) for name in self.partitions]
            segments.append(Segment(OWN, own_shares[index]))
            self.chains.append([segment for segment in segments if segment.length])
        for clock in clock_chains:
            count = self.counts.get((OWN, clock), 0)
            self.chains.append([Segment(OWN, count)] if count else [])

    def owner(self, flop):
        head = flop.split("/", 1)[0]
        return head if "/" in flop and head in self.partitions else OWN

    def length(self, index):
        return sum(segment.length for segment in self.chains[index])

    def summary(self):
        sizes = {}
        for name in self.partitions:
            size = sum(count for (owner, _), count in self.counts.items() if owner == name)
            sizes.setdefault(size, []).append(name)
        parts = [f"{names[0]} to {names[-1]} {size} each" if len(names) > 1 else f"{names[0]} {size}"
                 for size, names in sizes.items()]
        parts.extend(f"own {clock or 'unclocked'} {count}"
                     for (owner, clock), count in sorted(self.counts.items()) if owner == OWN)
        return f"registers in synthesis {len(self.clocks)} ({', '.join(parts)})"

def describe(segments):
    return " ".join(f"{owner} {length}" for owner, length in segments)


def plan_errors(plan, chains):
    errors = list(plan.errors)
    if len(chains) != len(plan.chains):
        errors.append(f"the netlist has {len(chains)} chains, the plan {len(plan.chains)}")

    # order and size of the segments of every chain traced end to end
    for chain in chains:
        if chain.index >= len(plan.chains) or not chain.complete:
            continue
        planned = plan.chains[chain.index]
        found = []
        for flop in chain.flops:
            owner = plan.owner(flop)
            if found and found[-1][0] == owner:
                found[-1][1] += 1
            else:
                found.append([owner, 1])
        if chain.length != plan.length(chain.index):
            errors.append(f"chain {chain.index}: length {chain.length}, plan {plan.length(chain.index)}")
        if [owner for owner, _ in found] != [segment.owner for segment in planned]:
            errors.append(f"chain {chain.index}: segments {describe(found)}, plan {describe(planned)}")
        elif len(planned) > 1:
            for (owner, length), segment in zip(found, planned):
                if length != segment.length:
                    errors.append(f"chain {chain.index}: segment {owner} holds {length} flops, plan {segment.length}")

    # clocks, and the registers of synthesis against the flops on chains, by instance name
    # a register of a module that synthesis kept is 'u/q' there and the escaped '\\u/q' in a flattened netlist
    def bare(name):
        return name[1:] if name.startswith("\\") else name
    planned = {bare(flop): clock for flop, clock in plan.clocks.items()}
    misplaced = {}
    on_chains = {}
    for chain in chains:
        on_chains.update((bare(flop), flop) for flop in chain.flops)
        for flop in chain.flops:
            clock = planned.get(bare(flop))
            if clock in plan.allowed and chain.index not in plan.allowed[clock]:
                misplaced.setdefault((chain.index, clock), []).append(flop)
    for (index, clock), flops in sorted(misplaced.items()):
        allowed = plan.allowed[clock]
        where = f"chain {allowed[0]}" if len(allowed) == 1 else f"chains {allowed[0]} to {allowed[-1]}"
        more = f", and {len(flops) - 1} more" if len(flops) > 1 else ""
        errors.append(f"chain {index}: {clock} flop {flops[0]}{more}, planned for {where}")
    missing = [flop for flop in plan.clocks if bare(flop) not in on_chains]
    extra = sorted((flop for key, flop in on_chains.items() if key not in planned), key=natural_key)
    if missing:
        errors.append(f"registers of synthesis on no chain: {len(missing)}, first {missing[0]}")
    if extra:
        errors.append(f"flops on chains that are no register of synthesis: {len(extra)}, first {extra[0]}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="trace every scan chain of a netlist from scan_out back to "
                                     "scan_in and hold it against the chain plan of the synthesized netlist")
    parser.add_argument("netlists", nargs="+", help="netlists, the top's last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--synth", nargs="+", required=True,
                        help="synthesized netlists, before the scan swap, the top's last")
    parser.add_argument("--chains", type=int, required=True, help="chains of the core clock")
    parser.add_argument("--core-clock", required=True)
    parser.add_argument("--clock-chain", action="append", default=[],
                        help="a clock whose registers make one chain of their own, after the core clock's")
    parser.add_argument("--plusargs", help="plusargs file for the shift testbench")
    parser.add_argument("--members", help="csv of chain, position and flop")
    parser.add_argument("--report", help="chain table")
    parser.add_argument("--list", type=int, default=20, help="flops on no chain listed")
    arguments = parser.parse_args()

    modules = []
    for path in arguments.netlists:
        modules.extend(Parser(path).modules())
    design = Design(modules)
    if arguments.top not in design.modules:
        raise NetlistError(f"no module {arguments.top}")
    top = design.modules[arguments.top]
    chains = design.trace(arguments.top)
    if not chains:
        raise NetlistError(f"{arguments.top} has no scan_in and scan_out ports")

    # the chain plan, from the registers of synthesis alone
    synth_modules = []
    for path in arguments.synth:
        synth_modules.extend(Parser(path).modules())
    synth = Design(synth_modules)
    if arguments.top not in synth.modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.synth)}")
    plan = Plan(synth, arguments.top, arguments.chains, arguments.core_clock, arguments.clock_chain)

    # coverage of every register
    registers = design.registers(arguments.top)
    placed = {}
    duplicates = []
    for chain in chains:
        for flop in chain.flops:
            if flop in placed:
                duplicates.append(flop)
            placed[flop] = chain.index
    missing = [flop for flop in registers if flop not in placed]
    cells = {}
    for instance in top.instances:
        if is_register(instance.cell):
            cells[instance.name] = instance.cell

    lines = [f"top {arguments.top}, netlists {' '.join(arguments.netlists)}",
             f"synthesized netlists {' '.join(arguments.synth)}",
             "",
             f"{'chain':>5} {'length':>7} {'plan':>7} {'polarity':>9}  {'clock':<10} partitions"]
    for chain in chains:
        polarity = "inverting" if chain.invert else "same"
        crossings = " ".join(f"{name}.{index}" for name, index in chain.crossings) or "-"
        length = str(chain.length) if chain.complete else "broken"
        planned = str(plan.length(chain.index)) if chain.index < len(plan.chains) else "-"
        clock = ",".join(chain.clocks) or "-"
        lines.append(f"{chain.index:>5} {length:>7} {planned:>7} {polarity:>9}  {clock:<10} {crossings}")
    lines.append("")
    lines.append(plan.summary())
    lines.append(f"registers in the netlist {len(registers)}, on chains {len(placed)}, on no chain {len(missing)}")

    errors = []
    for chain in chains:
        errors.extend(f"chain {chain.index}: {message}" for message in chain.errors)
    errors.extend(partition_order(design, arguments.top, chains))
    errors.extend(plan_errors(plan, chains))
    if duplicates:
        errors.append(f"{len(duplicates)} flops on two chains, first {duplicates[0]}")
    if missing:
        errors.append(f"{len(missing)} flops on no chain")
        for flop in missing[:arguments.list]:
            lines.append(f"  on no chain: {flop} ({cells.get(flop, 'in a partition')})")
        if len(missing) > arguments.list:
            lines.append(f"  and {len(missing) - arguments.list} more")
    lines.append("")
    lines.extend(f"SCAN TRACE ERROR: {error}" for error in errors)
    lines.append("SCAN TRACE FAIL" if errors else "SCAN TRACE PASS")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)

    # the testbench expects the planned lengths, and since the scan flop's only output is inverted, a chain of odd
    # length inverts
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+scan_chains={len(plan.chains)}\n")
            for index in range(len(plan.chains)):
                handle.write(f"+scan_length_{index}={plan.length(index)}\n")
                handle.write(f"+scan_invert_{index}={plan.length(index) % 2}\n")
    if arguments.members:
        with open(arguments.members, "w") as handle:
            handle.write("chain,position,flop\n")
            for chain in chains:
                for position, flop in enumerate(chain.flops):
                    handle.write(f"{chain.index},{position},{flop}\n")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SCAN TRACE FAIL: {type(error).__name__}: {error}")
        sys.exit(2)
