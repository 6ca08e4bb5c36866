#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import (OUTPUT_PINS, NetlistError, Parser, is_buffer, is_constant, is_inverter,  # noqa: E402
                         is_register, is_scan_flop)

PORTS = ("clk", "rst_in_n", "test_mode", "rst_out_n")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def identifier(name):
    name = bare(name)
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


class Cut:
    def __init__(self, module, instance):
        self.prefix = instance + "/"
        self.cells = [cell for cell in module.instances if bare(cell.name).startswith(self.prefix)]
        if not self.cells:
            raise NetlistError(f"no cell of {module.name} is named {self.prefix}...")
        self.inside = {cell.name for cell in self.cells}
        self.drivers = {}
        self.loads = defaultdict(list)
        for cell in module.instances:
            for pin, bits in cell.pins.items():
                for bit in bits:
                    if is_constant(bit):
                        continue
                    if pin in OUTPUT_PINS:
                        self.drivers[bit] = (cell, pin)
                    else:
                        self.loads[bit].append((cell, pin))
        self.top_outputs = {bit for name, kind in module.directions.items() if kind == "output"
                            for bit in module.bits(name)}
        self.assigned = {left for left, _ in module.assigns}
        self.order = module.instances
        self.repair = {}
        self.scan_link = {}

    def one(self, cell, pin):
        bits = cell.pins.get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{cell.name}: {len(bits)} nets on pin {pin}")
        return bits[0]

    def driven_inside(self, net):
        driver = self.drivers.get(net)
        return driver is not None and driver[0].name in self.inside

    def read_outside(self, net):
        return net in self.top_outputs or any(cell.name not in self.inside for cell, _ in self.loads[net])

    def source(self, net):
        cells = []
        while True:
            if net in self.assigned:
                raise NetlistError(f"{self.prefix}: {net} is driven by an assign")
            driver = self.drivers.get(net)
            if driver is None or not (is_buffer(driver[0].cell) or is_inverter(driver[0].cell)):
                return net, cells
            if any(cell.name == driver[0].name for cell in cells):
                raise NetlistError(f"{self.prefix}: {net} lies on a loop of buffers and inverters")
            cells.append(driver[0])
            net = self.one(driver[0], "A")

    def scan_only(self, loads, seen):
        for cell, pin in loads:
            if is_scan_flop(cell.cell) and pin == "SI":
                continue
            if not (is_buffer(cell.cell) or is_inverter(cell.cell)) or pin != "A" or cell.name in seen:
                return False
            seen[cell.name] = cell
            net = self.one(cell, "Y")
            if net in self.top_outputs or not self.scan_only(self.loads[net], seen):
                return False
        return True

    def ports(self):
        flops = [cell for cell in self.cells if is_scan_flop(cell.cell)]
        if len(flops) != 2:
            raise NetlistError(f"{self.prefix}: {len(flops)} flops, not 2")
        clocks = {self.one(flop, "CLK") for flop in flops}
        if len(clocks) != 1:
            raise NetlistError(f"{self.prefix}: the flops sit on {len(clocks)} clock nets")
        first = [flop for flop in flops if not self.driven_inside(self.one(flop, "D"))]
        if len(first) != 1:
            raise NetlistError(f"{self.prefix}: {len(first)} flops take D from outside the instance")
        reset = self.one(first[0], "D")
        bypass = [cell for cell, _ in self.loads[reset] if cell.name in self.inside and cell not in flops]
        if len(bypass) != 1:
            raise NetlistError(f"{self.prefix}: the reset reaches {len(bypass)} cells beside the first flop")
        bypass = bypass[0]

        # test_mode's source, behind any buffers and inverters that repair put in front of the bypass
        flop_outputs = {bit for flop in flops for pin, bits in flop.pins.items() if pin in OUTPUT_PINS for bit in bits}
        sources = set()
        for pin in bypass.pins:
            if pin in OUTPUT_PINS or self.one(bypass, pin) == reset:
                continue
            source, cells = self.source(self.one(bypass, pin))
            if source in flop_outputs:
                continue
            if source == reset:
                raise NetlistError(f"{self.prefix}: the reset reaches {bypass.name} at {pin} through other cells")
            if is_constant(source):
                raise NetlistError(f"{self.prefix}: {bypass.name} takes {pin} from a constant")
            driver = self.drivers.get(source)
            if driver is not None and is_register(driver[0].cell):
                raise NetlistError(f"{self.prefix}: {bypass.name} takes {pin} from the register {driver[0].name}")
            sources.add(source)
            self.repair.update((cell.name, cell) for cell in cells)
        if len(sources) != 1:
            raise NetlistError(f"{self.prefix}: {bypass.name} reads {len(sources)} test_mode sources")
        test_mode = sources.pop()

        # the first net after the bypass that leaves the instance; buffers and inverters may stand between
        net = self.one(bypass, "Y")
        path = []
        while not self.read_outside(net):
            after = [cell for cell, _ in self.loads[net] if cell.name in self.inside]
            if len(after) != 1 or "Y" not in after[0].pins:
                raise NetlistError(f"{self.prefix}: {net} fans out to {len(after)} cells and never leaves")
            path.append(after[0])
            net = self.one(after[0], "Y")
        return {clocks.pop(): "clk", reset: "rst_in_n", test_mode: "test_mode", net: "rst_out_n"}

    def cone(self, ports):
        inputs = {net for net, port in ports.items() if port != "rst_out_n"}
        output = next(net for net, port in ports.items() if port == "rst_out_n")
        kept = {}
        waiting = [output]
        while waiting:
            net = waiting.pop()
            if net in inputs:
                continue
            driver = self.drivers.get(net)
            if driver is None or (driver[0].name not in self.inside and driver[0].name not in self.repair):
                raise NetlistError(f"{self.prefix}: {net} comes from outside the instance and is no port")
            cell = driver[0]
            if cell.name in kept:
                continue
            kept[cell.name] = cell
            for pin, bits in cell.pins.items():
                if pin in OUTPUT_PINS or (is_scan_flop(cell.cell) and pin in ("SE", "SI")):
                    continue
                waiting.extend(bit for bit in bits if not is_constant(bit))

        # test_mode's nets fan out across the die; any other net may leave only toward scan inputs
        test_mode_nets = {self.one(cell, "Y") for cell in self.repair.values()}
        for cell in kept.values():
            for pin, bits in cell.pins.items():
                if pin not in OUTPUT_PINS or bits[0] == output or bits[0] in test_mode_nets:
                    continue
                outside = [load for load in self.loads[bits[0]] if load[0].name not in kept]
                if bits[0] in self.top_outputs or not self.scan_only(outside, self.scan_link):
                    raise NetlistError(f"{self.prefix}: {bits[0]} of {cell.name} leaves the instance")
        return [cell for cell in self.order if cell.name in kept]

    def local(self, cell):
        name = bare(cell.name)
        return name[len(self.prefix):] if cell.name in self.inside else name

    def write(self, path, module_name, ports, cells):
        nets = set()
        names = [self.local(cell) for cell in cells]
        if len(set(names)) != len(names):
            raise NetlistError(f"{self.prefix}: two cells of the cut-out share a name")

        def net_name(bit):
            if is_constant(bit):
                return bit
            if bit in ports:
                return ports[bit]
            if bare(bit) in PORTS:
                raise NetlistError(f"{self.prefix}: the net {bit} is named as a port")
            nets.add(bit)
            return identifier(bit)

        lines = []
        for cell, name in zip(cells, names):
            pins = []
            for pin, bits in cell.pins.items():
                # scan held off: SE low and SI a constant, as with scan_en held at 0
                if is_scan_flop(cell.cell) and pin in ("SE", "SI"):
                    pins.append(f".{pin}(1'b0)")
                else:
                    pins.append(f".{pin}({net_name(bits[0])})")
            lines.append(f"  {cell.cell} {identifier(name)} ({', '.join(pins)});")
        with open(path, "w") as handle:
            handle.write(f"module {module_name} ({', '.join(PORTS)});\n")
            handle.write("  input clk;\n  input rst_in_n;\n  input test_mode;\n  output rst_out_n;\n")
            for net in sorted(nets):
                handle.write(f"  wire {identifier(net)};\n")
            handle.write("\n".join(lines) + "\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Cut one reset synchronizer out of a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--module", default="ckd_reset_sync")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        modules = Parser(args.netlist).modules()
        if len(modules) != 1:
            raise NetlistError(f"{args.netlist}: {len(modules)} modules, not one flat module")
        cut = Cut(modules[0], args.instance)
        ports = cut.ports()
        cells = cut.cone(ports)
        cut.write(args.out, args.module, ports, cells)
    except NetlistError as error:
        print(f"cut_instance: {error}", file=sys.stderr)
        return 1
    for net, port in ports.items():
        print(f"{args.instance}: {port} = {bare(net)}")
    print(f"{args.instance}: {len(cells)} cells kept: "
          + " ".join(f"{cut.local(cell)} ({cell.cell})" for cell in cells))
    outside = [cell for cell in cells if cell.name not in cut.inside]
    if outside:
        print(f"{args.instance}: {len(outside)} kept from outside the name: "
              + " ".join(bare(cell.name) for cell in outside))
    if cut.scan_link:
        print(f"{args.instance}: {len(cut.scan_link)} buffers and inverters toward scan inputs, left out: "
              + " ".join(f"{bare(cell.name)} ({cell.cell})" for cell in cut.scan_link.values()))
    kept = {cell.name for cell in cells}
    left = [bare(cell.name) for cell in cut.cells if cell.name not in kept]
    if left:
        print(f"{args.instance}: {len(left)} cells of the name outside the cone, left out: {' '.join(left)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
