#!/usr/bin/env python3

import argparse
import gzip
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Parser, NetlistError, is_constant  # noqa: E402

VECTORS = 32768
BATCH = 2048
# chance of a one in each batch's leaf values, as the number of random words ANDed (positive) or ORed
# (negative); skewed batches reach the rare words that address decoders and counters compare against
SKEWS = (1, 1, 1, 1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 8, -8)
PREFIX = "eco1_"
GENERATED = re.compile(r"^_[0-9]+_$")


class PatchError(Exception):
    pass


# liberty: pin directions and output functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "state": None, "clock": None, "next": None, "gate": False}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if flop:
                flop_body = block(body, flop.end() - 1)
                cell["state"] = (flop.group(1), flop.group(2))
                cell["clock"] = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                cell["next"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                cell["gate"] = True
            cells.setdefault(name, cell)
    return cells


def block(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise PatchError("unbalanced braces in a library")


# boolean functions of the library's syntax, evaluated on bit-parallel integers

TERM = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<const>[01])|(?P<op>[!()*&+|^']))")


def compile_function(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TERM.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise PatchError(f"cannot read the function {text!r}")
        tokens.append(match.group("name") or match.group("const") or match.group("op"))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            return lambda values, mask: mask ^ inner(values, mask)
        if token == "(":
            inner = expression()
            if take() != ")":
                raise PatchError(f"unbalanced function {text!r}")
            node = inner
        elif token == "0":
            node = lambda values, mask: 0
        elif token == "1":
            node = lambda values, mask: mask
        else:
            name = token
            node = lambda values, mask: values[name]
        while peek() == "'":
            take()
            node = (lambda inner: lambda values, mask: mask ^ inner(values, mask))(node)
        return node

    def product():
        node = factor()
        while True:
            if peek() in ("*", "&"):
                take()
            elif peek() is not None and peek() not in ("+", "|", "^", ")"):
                pass
            else:
                return node
            right = factor()
            node = (lambda left, right: lambda values, mask: left(values, mask) & right(values, mask))(node, right)

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            right = product()
            node = (lambda left, right: lambda values, mask: left(values, mask) ^ right(values, mask))(node, right)
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            node = (lambda left, right: lambda values, mask: left(values, mask) | right(values, mask))(node, right)
        return node

    result = expression()
    if peek() is not None:
        raise PatchError(f"unparsed tail in the function {text!r}")
    return result


# proofs of the patch's shortcuts: a reused net and an OR or AND join are taken only when the solver finds no
# input on which they differ, since random words can miss a rare address or count

class Smt:
    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Smt):
            return value
        return Smt("false" if value == 0 else "true")

    def join(self, operator, other):
        return Smt(f"({operator} {self.text} {Smt.of(other).text})")

    def __and__(self, other):
        return self.join("and", other)

    def __or__(self, other):
        return self.join("or", other)

    def __xor__(self, other):
        return self.join("xor", other)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


class Prover:
    def __init__(self, library, solver="z3"):
        self.library = library
        self.solver = solver
        self.functions = {}
        self.calls = 0

    def cone(self, flat, root, prefix, definitions, leaves):
        names = {}

        def name_of(bit):
            if is_constant(bit):
                return "true" if bit.endswith("1") else "false"
            return names[bit]

        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in names or is_constant(bit):
                stack.pop()
                continue
            leaf = leaf_of(flat, bit)
            if leaf is not None:
                name = "l_" + re.sub(r"[^A-Za-z0-9_]", "_", repr(leaf)) + f"_{abs(hash(repr(leaf))) % 100000}"
                leaves.add(name)
                names[bit] = name
                stack.pop()
                continue
            cell_name, pin, _ = flat.driver[bit]
            cell, pins = flat.cells[cell_name]
            inputs, _ = flat.directions(cell)
            missing = [b for p in inputs for b in pins.get(p, []) if b not in names and not is_constant(b)]
            if missing:
                stack.extend(missing)
                continue
            if cell == "=":
                expression = Smt(name_of(pins["A"][0]))
            else:
                key = (cell, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(self.library[cell]["outputs"][pin])
                arguments = {p: Smt(name_of(pins[p][0])) for p in inputs}
                expression = Smt.of(self.functions[key](arguments, Smt("true")))
            name = f"{prefix}{len(definitions)}"
            definitions.append(f"(define-fun {name} () Bool {expression.text})")
            names[bit] = name
            stack.pop()
        return name_of(root)

    def equal(self, left, right, join=None, other=None):
        definitions = []
        leaves = set()
        left_name = self.cone(*left, "a", definitions, leaves)
        right_name = self.cone(*right, "b", definitions, leaves)
        if join is not None:
            other_name = self.cone(*other, "c", definitions, leaves)
            right_name = f"({join} {right_name} {other_name})"
        text = "\n".join([f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)] + definitions +
                         [f"(assert (not (= {left_name} {right_name})))", "(check-sat)"])
        self.calls += 1
        try:
            result = subprocess.run([self.solver, "-in", "-smt2", "-T:60"], input=text, capture_output=True,
                                    text=True, timeout=120)
        except OSError as error:
            raise PatchError(f"the solver {self.solver} cannot run: {error}")
        except subprocess.TimeoutExpired:
            return False
        return result.stdout.strip() == "unsat"


# a netlist flattened through its kept modules, with every bit's driver

class Flat:
    def __init__(self, path, top, library, blackboxes):
        try:
            modules = {module.name: module for module in Parser(path).modules()}
        except NetlistError as error:
            raise PatchError(str(error))
        if top not in modules:
            raise PatchError(f"{path}: no module {top}")
        self.path = path
        self.top = modules[top]
        self.modules = modules
        self.library = library
        self.blackboxes = blackboxes
        self.cells = {}
        self.kept = {}
        self.driver = {}
        self.sinks = {}
        self.flatten(self.top, "", {})
        self.index()

    def net(self, prefix, bit, ports):
        if is_constant(bit):
            return bit
        if bit in ports:
            return ports[bit]
        return f"{prefix}{bit}".replace("\\", "")

    def flatten(self, module, prefix, ports):
        aliases = {}
        for left, right in module.assigns:
            aliases[self.net(prefix, left, ports)] = self.net(prefix, right, ports)
        for instance in module.instances:
            pins = {pin: [self.net(prefix, bit, ports) for bit in bits] for pin, bits in instance.pins.items()}
            name = f"{prefix}{instance.name}".replace("\\", "")
            if instance.cell in self.modules:
                sub = self.modules[instance.cell]
                inner = {}
                for pin, bits in pins.items():
                    for bit, outer in zip(sub.bits(pin), bits):
                        inner[bit] = outer
                self.kept[name] = (instance.cell, pins)
                self.flatten(sub, f"{name}/", inner)
                continue
            self.cells[name] = (instance.cell, pins)
        for left, right in aliases.items():
            self.cells[f"assign:{left}"] = ("=", {"A": [right], "Y": [left]})

    def directions(self, cell):
        if cell == "=":
            return ["A"], ["Y"]
        if cell in self.library:
            entry = self.library[cell]
            return entry["inputs"], list(entry["outputs"])
        if cell in self.blackboxes:
            return self.blackboxes[cell]
        raise PatchError(f"{self.path}: no library cell or block {cell}")

    def index(self):
        for name, (cell, pins) in self.cells.items():
            inputs, outputs = self.directions(cell)
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    if is_constant(bit):
                        continue
                    if pin in outputs:
                        if bit in self.driver:
                            raise PatchError(f"{self.path}: net {bit} has two drivers")
                        self.driver[bit] = (name, pin, position)
                    elif pin in inputs:
                        self.sinks.setdefault(bit, []).append((name, pin, position))
                    else:
                        raise PatchError(f"{self.path}: {name} ({cell}) has no pin {pin}")
        for name, kind in self.top.directions.items():
            if kind == "input":
                for bit in self.top.bits(name):
                    self.driver[bit.replace("\\", "")] = ("port", bit.replace("\\", ""), 0)

    def kind(self, name):
        cell = self.cells[name][0]
        if cell == "=":
            return "assign"
        if cell in self.blackboxes:
            return "block"
        entry = self.library[cell]
        if entry["gate"]:
            return "gate"
        if entry["state"]:
            return "register"
        return "logic"


def pin_name(pins, pin, position):
    width = len(pins[pin])
    return pin if width == 1 else f"{pin}[{width - 1 - position}]"


# leaves of the combinational logic: register and gate outputs, ports, block outputs

def leaf_of(flat, bit):
    if is_constant(bit):
        return ("const", bit[-1])
    source = flat.driver.get(bit)
    if source is None:
        raise PatchError(f"{flat.path}: net {bit} has no driver")
    name, pin, position = source
    if name == "port":
        return ("port", bit)
    kind = flat.kind(name)
    if kind in ("register", "gate", "block"):
        return ("pin", name, pin_name(flat.cells[name][1], pin, position))
    return None


def signatures(flat, rng_seed):
    mask = (1 << VECTORS) - 1
    values = {}
    functions = {}

    def leaf_value(leaf):
        key = repr(leaf)
        if leaf[0] == "const":
            return mask if leaf[1] == "1" else 0
        generator = random.Random(f"{rng_seed}:{key}")
        value = 0
        for batch, skew in enumerate(SKEWS):
            # half the leaves of a skewed batch take its skew and the other half stay even, so that rare words
            # of one field meet ordinary values of the others
            if skew != 1 and generator.random() < 0.5:
                skew = 1
            word = generator.getrandbits(BATCH)
            for _ in range(abs(skew) - 1):
                other = generator.getrandbits(BATCH)
                word = word & other if skew > 0 else word | other
            value |= word << (batch * BATCH)
        return value

    def value(bit):
        if bit in values:
            return values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = leaf_of(flat, current)
            if leaf is not None:
                values[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin, position = flat.driver[current]
            cell, pins = flat.cells[name]
            inputs, _ = flat.directions(cell)
            missing = [b for p in inputs for b in pins.get(p, []) if b not in values and not is_constant(b)]
            if missing:
                stack.extend(missing)
                continue
            arguments = {}
            for p in inputs:
                bits = pins.get(p, [])
                if not bits:
                    raise PatchError(f"{flat.path}: input {p} of {name} is not connected")
                b = bits[0]
                arguments[p] = values[b] if not is_constant(b) else (mask if b.endswith("1") else 0)
            if cell == "=":
                result = arguments["A"]
            else:
                key = (cell, pin)
                if key not in functions:
                    text = flat.library[cell]["outputs"][pin]
                    if text is None:
                        raise PatchError(f"{cell}/{pin} has no function")
                    functions[key] = compile_function(text)
                result = functions[key](arguments, mask)
            values[current] = result
            stack.pop()
        return values[bit]

    return value


# endpoints: inputs of registers, gates and blocks, and output ports

def endpoints(flat):
    found = {}
    for name, (cell, pins) in flat.cells.items():
        kind = flat.kind(name)
        if kind not in ("register", "gate", "block"):
            continue
        inputs, _ = flat.directions(cell)
        clock = flat.library[cell]["clock"] if kind == "register" else None
        for pin in inputs:
            if pin == clock or (kind == "gate" and pin == "CLK"):
                continue
            for position, bit in enumerate(pins.get(pin, [])):
                found[(name, pin_name(pins, pin, position))] = bit
    for name, kind in flat.top.directions.items():
        if kind == "output":
            for bit in flat.top.bits(name):
                found[("port", bit)] = bit
    return found


def cone(flat, bit, cells):
    stack = [bit]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or is_constant(current):
            continue
        seen.add(current)
        if leaf_of(flat, current) is not None:
            continue
        name, _, _ = flat.driver[current]
        if name in cells:
            continue
        cells.add(name)
        cell, pins = flat.cells[name]
        inputs, _ = flat.directions(cell)
        for pin in inputs:
            stack.extend(pins.get(pin, []))


def canonical(module):
    lines = []
    for instance in module.instances:
        lines.append((instance.cell, instance.name, tuple(sorted((p, tuple(b)) for p, b in instance.pins.items()))))
    return sorted(lines), sorted(module.assigns)


def block_ports(paths):
    found = {}
    for path in paths:
        text = Path(path).read_text()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            inputs, outputs = [], []
            for direction, name in re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)",
                                              module.group(2)):
                (inputs if direction == "input" else outputs).append(name)
            found[module.group(1)] = (inputs, outputs)
    return found


def tcl_word(text):
    return "{" + text + "}"


def tcl_list(words):
    return "{" + " ".join(tcl_word(word) for word in words) + "}"


def liberty_files(directory, corner):
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found.extend(sorted(str(path) for path in Path(directory).glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*")))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--released", required=True, help="final netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--liberty-dir", required=True, help="folder of the kit's timing libraries")
    parser.add_argument("--block", action="append", default=[], help="RTL of a hardened block, for its ports")
    parser.add_argument("--inserted", default="scan_out", help="ports that layout rewires, left out of the compare")
    parser.add_argument("--top", default="ckd_top")
    parser.add_argument("--scan-map", default="DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(liberty_files(args.liberty_dir, "SS"))
    blackboxes = block_ports(args.block)
    synth = Flat(args.synth, args.top, library, blackboxes)
    old = Flat(args.released, args.top, library, blackboxes)
    new = Flat(args.new, args.top, library, blackboxes)
    scan_map = dict(item.split("=") for item in args.scan_map.split(","))
    inserted = set(args.inserted.split(","))

    # kept modules whose netlist changed are replaced whole at their outputs, even where their function stays
    replaced = []
    for name, (cell, pins) in new.kept.items():
        if name not in synth.kept:
            raise PatchError(f"kept module instance {name} is new; the patch handles changed modules only")
        if canonical(synth.modules[synth.kept[name][0]]) != canonical(new.modules[cell]):
            replaced.append(name)
    for name in synth.kept:
        if name not in new.kept:
            raise PatchError(f"kept module instance {name} was removed")

    # endpoint functions of the released layout and of the patched netlist, on the same random leaf values
    old_value = signatures(old, "eco")
    new_value = signatures(new, "eco")
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    for key, bit in sorted(new_ends.items()):
        if key[0] == "port" and re.sub(r"\[\d+\]$", "", key[1]) in inserted:
            continue
        if key not in old_ends:
            if key[0] != "port" and key[0] not in old.cells:
                changed.append((key, "new"))
                continue
            raise PatchError(f"endpoint {key} is new on a cell of the released layout")
        if old_value(old_ends[key]) != new_value(bit):
            changed.append((key, "function"))
    removed = sorted(name for name in synth.cells if name not in new.cells and synth.kind(name) == "register")
    if removed:
        raise PatchError(f"registers removed by the patch: {' '.join(removed[:10])}")
    for key, reason in changed:
        if key[0] == "port":
            raise PatchError(f"output port {key[1]} changes function; the patch does not rewire ports")

    # outputs of replaced modules, driven anew by their new cells
    drivers = {}
    replaced_cells = set()
    for name in replaced:
        cell, pins = new.kept[name]
        sub = new.modules[cell]
        synth_cell, synth_pins = synth.kept[name]
        for port, kind in sub.directions.items():
            if kind != "output":
                continue
            for new_bit, synth_bit in zip(pins[port], synth_pins[port]):
                inner_new = new.driver.get(new_bit)
                inner_old = synth.driver.get(synth_bit)
                if inner_new is None or inner_old is None:
                    raise PatchError(f"output {port} of {name} has no driver")
                old_name = inner_old[0]
                if old_name not in old.cells:
                    raise PatchError(f"the released layout has no {old_name}, which drives {port} of {name}")
                drivers[new_bit] = (old_name, pin_name(synth.cells[old_name][1], inner_old[1], inner_old[2]))
        replaced_cells.update(cell_name for cell_name in new.cells if cell_name.startswith(f"{name}/"))

    # released nets by function: a patched net that equals one of them reuses it, so that only the logic whose
    # function is new gets cells
    mask = (1 << VECTORS) - 1
    released_nets = {}
    for bit in sorted(old.driver):
        source = old.driver[bit]
        if source[0] != "port" and old.kind(source[0]) in ("gate",):
            continue
        value = old_value(bit)
        if value in (0, mask):
            continue
        cell = old.cells[source[0]][0] if source[0] != "port" else ""
        rank = (1 if re.match(r"(BUF|HB)", cell) else 0, len(bit), bit)
        if value not in released_nets or rank < released_nets[value][0]:
            released_nets[value] = (rank, bit)

    prover = Prover(library)
    proved = {}

    def reuse(bit):
        if bit in drivers or is_constant(bit):
            return None
        source = new.driver.get(bit)
        if source is None or source[0] in replaced_cells or leaf_of(new, bit) is not None:
            return None
        match = released_nets.get(new_value(bit))
        if match is None:
            return None
        if bit not in proved:
            proved[bit] = prover.equal((new, bit), (old, match[1]))
        return match[1] if proved[bit] else None

    # the new logic: the cones of the changed endpoints and of the replaced outputs, down to leaves and reused nets
    cells = set()
    reused = {}

    def collect(bit, inside=False):
        stack = [(bit, inside)]
        seen = set()
        while stack:
            current, inner = stack.pop()
            if current in seen or is_constant(current):
                continue
            seen.add(current)
            if leaf_of(new, current) is not None:
                continue
            if not inner and current not in drivers:
                match = reuse(current)
                if match is not None:
                    reused[current] = match
                    continue
            name, _, _ = new.driver[current]
            if name in cells:
                continue
            cells.add(name)
            cell, pins = new.cells[name]
            inputs, _ = new.directions(cell)
            for pin in inputs:
                for input_bit in pins.get(pin, []):
                    stack.append((input_bit, name in replaced_cells))

    def cone_size(bit):
        stack = [bit]
        seen = set()
        count = 0
        while stack:
            current = stack.pop()
            if current in seen or is_constant(current) or leaf_of(new, current) is not None:
                continue
            seen.add(current)
            if reuse(current) is not None:
                continue
            count += 1
            name, _, _ = new.driver[current]
            cell, pins = new.cells[name]
            inputs, _ = new.directions(cell)
            for pin in inputs:
                stack.extend(pins.get(pin, []))
        return count

    # a changed endpoint whose new function is its released one joined with one net of its new cone by OR or AND
    # keeps its released logic behind a two-input gate, and only that net's cone is new
    rectified = {}
    joins = {"OR2x2_ASAP7_75t_R": lambda old_bits, other: old_bits | other,
             "AND2x2_ASAP7_75t_R": lambda old_bits, other: old_bits & other}
    for key, reason in changed:
        if reason != "function":
            continue
        wanted = new_value(new_ends[key])
        released = old_value(old_ends[key])
        root = new_ends[key]
        queue = [root]
        seen = set()
        found = []
        while queue:
            bit = queue.pop(0)
            if bit in seen or is_constant(bit):
                continue
            seen.add(bit)
            if bit != root:
                for master, join in joins.items():
                    if join(released, new_value(bit)) == wanted:
                        found.append((cone_size(bit), len(found), master, bit))
                        break
            if leaf_of(new, bit) is not None:
                continue
            name, _, _ = new.driver[bit]
            cell, pins = new.cells[name]
            inputs, _ = new.directions(cell)
            for pin in inputs:
                queue.extend(pins.get(pin, []))
        for _, _, master, bit in sorted(found):
            operator = "or" if master.startswith("OR") else "and"
            if prover.equal((new, root), (old, old_ends[key]), operator, (new, bit)):
                rectified[key] = (master, old_ends[key], bit)
                break

    for key, _ in changed:
        if key in rectified:
            collect(rectified[key][2])
        else:
            collect(new_ends[key])
    for bit in drivers:
        collect(bit, True)
    new_registers = sorted(key[0] for key, reason in changed if reason == "new" and new.kind(key[0]) == "register")
    for name in new_registers:
        cells.add(name)
    for name in sorted(cells):
        if new.kind(name) in ("gate", "block"):
            raise PatchError(f"the patch would add {new.kind(name)} {name}")

    # names in the layout: registers and instances named in the RTL keep their names, cells and nets that
    # synthesis named take a prefix, so that they never meet a released name
    def cell_name(name):
        head, _, last = name.rpartition("/")
        if new.kind(name) == "register" or not GENERATED.match(last):
            return name
        return f"{head}/{PREFIX}{last}" if head else PREFIX + last

    def net_name(bit):
        return PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", bit)

    def net_ref(bit):
        if is_constant(bit):
            raise PatchError(f"constant {bit} on a new cell")
        if bit in drivers:
            return ["driven", *drivers[bit]]
        leaf = leaf_of(new, bit)
        if leaf is not None:
            if leaf[0] == "port":
                return ["port", leaf[1]]
            return ["pin", leaf[1], leaf[2]]
        if bit in reused:
            return ["net", reused[bit]]
        name, _, _ = new.driver[bit]
        if name.startswith("assign:"):
            return net_ref(new.cells[name][1]["A"][0])
        return ["new", net_name(bit)]

    lines = ["# generated by scripts/eco_patch.py from the released layout's netlist and the patched synthesized netlist"]
    cell_lines = []
    pin_lines = []
    for name in sorted(cells):
        cell, pins = new.cells[name]
        if cell == "=":
            continue
        kind = new.kind(name)
        master = scan_map.get(cell, cell) if kind == "register" else cell
        inputs, outputs = new.directions(cell)
        cell_lines.append(f"  {tcl_list([cell_name(name), master, kind])}")
        clock = library[cell]["clock"] if kind == "register" else None
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                label = pin_name(pins, pin, position)
                if pin == clock:
                    source = new.driver.get(bit)
                    if source is None:
                        raise PatchError(f"clock of {name} has no driver")
                    if source[0] == "port":
                        reference = ["clock", source[1]]
                    elif new.kind(source[0]) == "gate":
                        reference = ["pin", source[0], "GCLK"]
                    else:
                        raise PatchError(f"clock of {name} comes from {source[0]}")
                else:
                    reference = net_ref(bit)
                pin_lines.append(f"  {tcl_list([cell_name(name), label])[:-1]} {tcl_list(reference)}}}")

    # released endpoints that now take the new logic, and the released drivers that the replaced modules retire
    sink_lines = []
    for key, reason in changed:
        if reason == "new":
            continue
        name, pin = key
        if key in rectified:
            master, released_bit, other = rectified[key]
            join_name = f"{PREFIX}join_{len(sink_lines)}"
            join_net = ["new", f"{PREFIX}join_{len(sink_lines)}_y"]
            cell_lines.append(f"  {tcl_list([join_name, master, 'logic'])}")
            pin_lines.append(f"  {tcl_list([join_name, 'A'])[:-1]} {tcl_list(['net', released_bit])}}}")
            pin_lines.append(f"  {tcl_list([join_name, 'B'])[:-1]} {tcl_list(net_ref(other))}}}")
            pin_lines.append(f"  {tcl_list([join_name, 'Y'])[:-1]} {tcl_list(join_net)}}}")
            sink_lines.append(f"  {tcl_list([name, pin])[:-1]} {tcl_list(join_net)}}}")
        else:
            sink_lines.append(f"  {tcl_list([name, pin])[:-1]} {tcl_list(net_ref(new_ends[key]))}}}")
    lines.append("set eco_cells {\n" + "\n".join(cell_lines) + "\n}")
    lines.append("set eco_pins {\n" + "\n".join(pin_lines) + "\n}")
    lines.append("set eco_sinks {\n" + "\n".join(sink_lines) + "\n}")
    driver_lines = []
    for bit, (old_name, old_pin) in sorted(drivers.items()):
        name, pin, position = new.driver[bit]
        driver_lines.append(f"  {tcl_list([old_name, old_pin, cell_name(name), pin_name(new.cells[name][1], pin, position)])}")
    lines.append("set eco_drivers {\n" + "\n".join(driver_lines) + "\n}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    # report
    counts = {}
    for name in cells:
        if new.cells[name][0] != "=":
            counts[new.kind(name)] = counts.get(new.kind(name), 0) + 1
    report = [
        f"released layout {args.released}: {len(old.cells)} cells",
        f"patched netlist {args.new}: {len(new.cells)} cells",
        f"kept modules replaced: {' '.join(replaced) or 'none'}",
        f"endpoints compared on {VECTORS} random vectors: {len(new_ends)}",
        f"endpoints of released cells with a new function: {sum(1 for _, r in changed if r == 'function')}",
    ]
    for key, reason in changed:
        if reason == "function":
            report.append(f"  changed {key[0]}/{key[1]}")
    report.append(f"new registers: {len(new_registers)}")
    report.append(f"released nets reused by function: {len(set(reused.values()))}")
    report.append(f"changed endpoints that keep their released logic behind one gate: {len(rectified)}")
    report.append(f"proofs of reused nets and joins: {prover.calls}, {sum(proved.values()) + len(rectified)} proved")
    report.append(f"cells of the patch: {sum(counts.values())} ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))})")
    report.append(f"outputs of replaced modules: {len(drivers)}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
