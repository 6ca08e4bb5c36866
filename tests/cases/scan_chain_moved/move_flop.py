#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^ *(\S+) +(\\\S+|[A-Za-z_][A-Za-z0-9_$]*) *\(", re.M)
ASSIGN = re.compile(r"^ *assign +(\S+) *= *(\S+?) *;", re.M)
PIN = re.compile(r"\.(\w+)\(")
TARGET = re.compile(r"^(.*)/(SI|scan_in\[(\d+)\])$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")


class MoveError(Exception):
    pass


def closing(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise MoveError(f"unbalanced parentheses after offset {start}")


def bus_items(text, span):
    inner = text[span[0]:span[1]].strip()
    if not (inner.startswith("{") and inner.endswith("}")):
        return [span]
    items = []
    offset = text.index("{", span[0]) + 1
    for piece in text[offset:text.rindex("}", span[0], span[1])].split(","):
        start = offset + len(piece) - len(piece.lstrip())
        items.append((start, start + len(piece.strip())))
        offset += len(piece) + 1
    return items


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.cells = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            end = closing(text, match.end() - 1)
            pins = {}
            position = match.end()
            while True:
                pin = PIN.search(text, position, end)
                if not pin:
                    break
                close = closing(text, pin.end() - 1)
                pins[pin.group(1)] = (pin.end(), close)
                position = close + 1
            name = match.group(2)
            self.instances[name] = pins
            self.cells[name] = match.group(1)
            for output in ("QN", "Y"):
                if output in pins:
                    self.drivers[self.net(pins[output])] = (name, output, None)
            if "scan_out" in pins:
                items = bus_items(text, pins["scan_out"])
                for position, span in enumerate(items):
                    self.drivers[self.net(span)] = (name, "scan_out", len(items) - 1 - position)
        for left, right in ASSIGN.findall(text):
            self.drivers.setdefault(left, ("assign", right, None))

    def net(self, span):
        return self.text[span[0]:span[1]].strip()

    def span(self, name, pin, bit=None):
        if name not in self.instances or pin not in self.instances[name]:
            raise MoveError(f"no pin {pin} on {name}")
        items = bus_items(self.text, self.instances[name][pin])
        if bit is None:
            return items[0]
        return items[len(items) - 1 - bit]

    # the level's own flops of a chain, from its scan output back to its scan input or a partition
    def own_flops(self, chain):
        flops = []
        net = f"scan_out[{chain}]"
        while net in self.drivers:
            name, pin, _ = self.drivers[net]
            if name == "assign":
                net = pin
            elif pin == "QN" and "SI" in self.instances[name]:
                flops.append(name)
                net = self.net(self.span(name, "SI"))
            elif pin == "Y" and BUFFER.match(self.cells[name]):
                net = self.net(self.span(name, "A"))
            elif pin == "scan_out":
                break
            else:
                raise MoveError(f"chain {chain} passes {self.cells[name]} {name} pin {pin}")
        if not flops:
            raise MoveError(f"chain {chain} has no flop of its own before {net}")
        return flops

    def scan_loads(self, value):
        loads = []
        for name, pins in self.instances.items():
            for pin in ("SI", "scan_in"):
                if pin in pins:
                    loads.extend(span for span in bus_items(self.text, pins[pin]) if self.net(span) == value)
        return loads


def middle_flop(netlist, chain):
    flops = netlist.own_flops(chain)
    middle = len(flops) // 2
    for offset in range(len(flops)):
        for position in (middle - offset, middle + offset):
            if 0 <= position < len(flops):
                output = netlist.net(netlist.span(flops[position], "QN"))
                if len(netlist.scan_loads(output)) == 1:
                    return flops[position]
    raise MoveError(f"no flop of chain {chain} drives its successor's scan input directly")


def main():
    parser = argparse.ArgumentParser(description="move one scan flop of a final netlist to another place on the chains")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("move", help="file of one line: the chain the flop leaves, then the chain whose middle it "
                                     "enters or the scan input it is to drive (INSTANCE/SI or INSTANCE/scan_in[N])")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        netlist = Netlist(handle.read())
    with open(arguments.move) as handle:
        words = handle.read().split()
    if len(words) != 2 or not words[0].isdigit():
        raise MoveError(f"{arguments.move} must hold a chain number and a chain number or scan input")
    flop = middle_flop(netlist, int(words[0]))
    if words[1].isdigit():
        target = f"{middle_flop(netlist, int(words[1]))}/SI"
    else:
        target = words[1]
    match = TARGET.match(target)
    if not match:
        raise MoveError(f"{target} names no SI pin or scan_in bit")

    # the flop leaves its chain, and its successor takes the flop's own scan input
    flop_input = netlist.span(flop, "SI")
    flop_output = netlist.net(netlist.span(flop, "QN"))
    successor = netlist.scan_loads(flop_output)[0]

    # then it enters the other place, in front of the target
    if match.group(3):
        target_span = netlist.span(match.group(1), "scan_in", int(match.group(3)))
    else:
        target_span = netlist.span(match.group(1), "SI")
    if target_span in (successor, flop_input):
        raise MoveError(f"{target} is next to {flop} already")

    text = netlist.text
    edits = [(successor, netlist.net(flop_input)), (target_span, flop_output), (flop_input, netlist.net(target_span))]
    for (start, end), value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"moved {flop} of chain {words[0]} in front of {target}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MoveError, OSError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
