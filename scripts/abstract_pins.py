#!/usr/bin/env python3
"""Give the partition's abstract pins the metal that the partition's router drew for them.

The router writes two abstracts of ckd_part: one with exact shapes only near the die's edge (DETAIL), and one
with exact shapes everywhere (EXACT). At the top, every shape of the partition that is not a pin is an
obstruction of another net. The partition's own wire on an edge pin's layer runs on from the pin into the die,
so at the top the pin seemed to end where that wire goes on, and the top wire's end-of-line keep-out met the
partition's own wire (LEF58_EOLKEEPOUT on M5). This script:

  1. takes the pin layer's obstructions from EXACT in place of DETAIL's, which close the die's inner part;
  2. adds to each edge pin on that layer the obstruction shapes of the same track that touch it, one after the
     other, so that the pin reaches as far as its own metal runs straight on; those shapes leave the
     obstructions;
  3. checks each pin's new inner end against the keep-out of the layer's end-of-line rule: no obstruction and
     no other pin may lie within it. The partition's router kept that space clear for the same metal, so a
     shape there means the abstract is wrong, and the script fails.

Usage: abstract_pins.py --detail D.lef --exact E.lef --tech TECH.lef --layer M5 --out OUT.lef
The keep-out is the layer's LEF58_EOLKEEPOUT in the technology LEF: EXTENSION backward, beside, ahead.
It prints one summary line and exits 1 on any fault, with the faults listed.
"""
import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")
EPS = 0.0005  # half a database unit


def fail(message):
    print(f"abstract_pins: FAIL {message}")
    sys.exit(1)


def parse(path):
    """Lines of the file, with the macro's size, its pins (name -> list of (layer, rect, line index)) and
    the span of lines of its OBS block with each layer's rectangles."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    size = None
    pins = {}
    obs = None
    pin = None
    layer = None
    in_obs = False
    for index, line in enumerate(lines):
        text = line.strip()
        match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            continue
        match = re.match(r"PIN\s+(\S+)$", text)
        if match:
            pin = match.group(1)
            pins[pin] = []
            layer = None
            continue
        if pin is not None and text == f"END {pin}":
            pin = None
            continue
        if text == "OBS":
            in_obs = True
            obs = {"start": index, "layers": {}}
            layer = None
            continue
        if in_obs and text == "END":
            obs["end"] = index
            in_obs = False
            continue
        match = re.match(r"LAYER\s+(\S+)\s*;", text)
        if match:
            layer = match.group(1)
            continue
        if text.startswith("RECT"):
            match = RECT.match(line)
            if not match:
                fail(f"{path}:{index + 1}: unread line: {text}")
            rect = tuple(float(value) for value in match.groups())
            if pin is not None:
                if layer is None:
                    fail(f"{path}:{index + 1}: a rectangle of pin {pin} without a layer")
                pins[pin].append((layer, rect, index))
            elif in_obs:
                if layer is None:
                    fail(f"{path}:{index + 1}: an obstruction without a layer")
                obs["layers"].setdefault(layer, []).append(rect)
            else:
                fail(f"{path}:{index + 1}: a rectangle outside pins and obstructions")
    if size is None or obs is None or "end" not in obs or not pins:
        fail(f"{path}: no SIZE, no OBS block or no pins")
    return lines, size, pins, obs


DBU = 1000
COLUMN = 1.0  # um; shapes are filed by the columns that they cross, for quick search


def by_column(items):
    columns = {}
    for rect, item in items:
        for column in range(int(rect[0] // COLUMN), int(rect[2] // COLUMN) + 1):
            columns.setdefault(column, []).append(item)
    return columns


def near(columns, region):
    seen = []
    for column in range(int(region[0] // COLUMN), int(region[2] // COLUMN) + 1):
        for item in columns.get(column, []):
            if item not in seen:
                seen.append(item)
    return seen


def inside(rect, region):
    """A shape that shares area with a keep-out region, in whole database units."""
    a = [round(value * DBU) for value in rect]
    b = [round(value * DBU) for value in region]
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def keep_out(path, layer):
    """(beside, ahead) of the layer's end-of-line keep-out rule in the technology LEF."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^LAYER\s+" + re.escape(layer) + r"\s*$(.*?)^END\s+" + re.escape(layer) + r"\s*$", text, re.S | re.M)
    if not match:
        fail(f"{path}: no layer {layer}")
    rule = re.search(r"LEF58_EOLKEEPOUT\s*\"\s*EOLKEEPOUT\s+[\d.]+\s+EXTENSION\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", match.group(1))
    if not rule:
        fail(f"{path}: layer {layer} has no LEF58_EOLKEEPOUT rule that this script reads")
    return float(rule.group(2)), float(rule.group(3))


def touches(a, b):
    """Rectangles that share area or an edge."""
    return a[0] <= b[2] + EPS and b[0] <= a[2] + EPS and a[1] <= b[3] + EPS and b[1] <= a[3] + EPS


def overlaps_x(a, b):
    return a[0] < b[2] - EPS and b[0] < a[2] - EPS


def fmt(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text not in ("", "-0") else "0"


def rect_line(rect):
    return "        RECT  " + " ".join(fmt(value) for value in rect) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--detail", required=True)
    parser.add_argument("--exact", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    args.beside, args.ahead = keep_out(args.tech, args.layer)
    lines, size, pins, obs = parse(args.detail)
    _, exact_size, exact_pins, exact_obs = parse(args.exact)
    if exact_size != size:
        fail(f"the two abstracts differ in size: {size} and {exact_size}")
    if {name: [(layer, rect) for layer, rect, _ in shapes] for name, shapes in pins.items()} != \
            {name: [(layer, rect) for layer, rect, _ in shapes] for name, shapes in exact_pins.items()}:
        fail("the two abstracts differ in their pins")
    width, height = size
    # an unrouted block has no wires on the layer, and its pins then stay as they are
    layer_obs = exact_obs["layers"].get(args.layer, [])

    # wires of the layer, by column: only narrow shapes can be a pin's own wire
    wires = [rect for rect in layer_obs if rect[2] - rect[0] < 0.1]
    taken = set()
    grown = {}
    edge_pins = 0
    for name, shapes in pins.items():
        for layer, rect, index in shapes:
            if layer != args.layer:
                continue
            north = abs(rect[3] - height) < EPS
            south = abs(rect[1]) < EPS
            if not (north or south):
                continue
            edge_pins += 1
            chain = [rect]
            column = [wire for wire in wires if overlaps_x(wire, rect)]
            added = True
            while added:
                added = False
                for wire in column:
                    if wire in taken:
                        continue
                    if any(touches(wire, link) for link in chain):
                        chain.append(wire)
                        taken.add(wire)
                        added = True
            grown.setdefault(name, []).append((index, chain, north))

    # the keep-out beyond each pin's new inner end
    faults = []
    others = []
    for name, shapes in pins.items():
        for layer, rect, _ in shapes:
            if layer == args.layer:
                others.append((name, rect))
        for _, chain, _ in grown.get(name, []):
            for link in chain[1:]:
                others.append((name, link))
    obstructions = [rect for rect in layer_obs if rect not in taken]
    obstructions_by_column = by_column((rect, rect) for rect in obstructions)
    others_by_column = by_column((rect, (name, rect)) for name, rect in others)
    depth = []
    for name, chains in grown.items():
        for _, chain, north in chains:
            if north:
                end = min(link[1] for link in chain)
                ends = [link for link in chain if abs(link[1] - end) < EPS]
                depth.append(height - end)
            else:
                end = max(link[3] for link in chain)
                ends = [link for link in chain if abs(link[3] - end) < EPS]
                depth.append(end)
            beside = int(args.beside * DBU + EPS) / DBU
            ahead = int(args.ahead * DBU + EPS) / DBU
            for link in ends:
                y0, y1 = (end - ahead, end) if north else (end, end + ahead)
                regions = [(link[0] - beside, y0, link[0], y1), (link[2], y0, link[2] + beside, y1)]
                for region in regions:
                    for rect in near(obstructions_by_column, region):
                        if inside(rect, region):
                            faults.append(f"{name}: an obstruction {rect} in the keep-out {region}")
                    for other, rect in near(others_by_column, region):
                        if other != name and inside(rect, region):
                            faults.append(f"{name}: pin {other} {rect} in the keep-out {region}")
            # no obstruction may touch the pin that its own metal now makes
            for link in chain:
                for rect in near(obstructions_by_column, link):
                    if touches(rect, link):
                        faults.append(f"{name}: an obstruction {rect} touches the pin's shape {link}")

    # the new abstract: DETAIL with the layer's obstructions from EXACT and the pins grown
    extra = {}
    for name, chains in grown.items():
        for index, chain, _ in chains:
            extra.setdefault(index, []).extend(chain[1:])
    out = []
    in_layer = False
    for index, line in enumerate(lines):
        if obs["start"] < index < obs["end"]:
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                in_layer = match.group(1) == args.layer
                if in_layer:
                    continue
            if in_layer:
                continue
        if index == obs["end"]:
            out.append(f"    LAYER {args.layer} ;")
            out.extend(rect_line(rect) for rect in obstructions)
        out.append(line)
        for rect in extra.get(index, []):
            out.append(rect_line(rect))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))

    depth.sort()
    if not depth:
        fail(f"no pin on {args.layer} at the north or south edge")
    summary = (f"{edge_pins} edge pins on {args.layer}, {len(taken)} wire shapes moved into them, "
               f"deepest {depth[-1]:.3f} um, median {depth[len(depth) // 2]:.3f} um; "
               f"{len(obstructions)} obstructions on {args.layer}")
    if faults:
        for fault in faults[:20]:
            print(f"abstract_pins: {fault}")
        fail(f"{len(faults)} shapes in the keep-out beyond the pins' ends; {summary}")
    print(f"abstract_pins: pass {summary}")


if __name__ == "__main__":
    main()
