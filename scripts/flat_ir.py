#!/usr/bin/env python3
import argparse
import csv
import glob
import math
import os
import re
import struct
import sys
import zlib

# exit status: 1 for a drop over the limit, 2 for a run that can't complete, 3 for figures on development inputs
OVER_LIMIT = 1
INCOMPLETE = 2
DEVELOPMENT = 3

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# DEF orientations as (xx, xy, yx, yy), a point (x, y) going to (xx * x + xy * y, yx * x + yy * y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, -1, -1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, 1, 1, 0),
}
ORIENTATION_NAMES = {matrix: name for name, matrix in ORIENTATIONS.items()}


def fail(message):
    print(f"flat_ir: FAIL: {message}")
    sys.exit(INCOMPLETE)


def compose(outer, inner):
    a, b, c, d = ORIENTATIONS[outer]
    e, f, g, h = ORIENTATIONS[inner]
    return ORIENTATION_NAMES[(a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)]


def swaps_axes(orient):
    return orient in ("E", "W", "FE", "FW")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef_sizes(paths, scale):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (round(float(fields[1]) * scale), round(float(fields[3].rstrip(";")) * scale))
    return sizes


class Def:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no DEF {path}")
        self.path = path
        self.header = []
        self.vias = []
        self.components = []
        self.special = []
        self.units = None
        self.die = None
        self.design = None
        section = None
        with open(path) as text:
            for line in text:
                stripped = line.strip()
                if section:
                    if stripped.startswith("END " + section):
                        section = None
                    elif section == "VIAS":
                        self.vias.append(stripped)
                    elif section == "COMPONENTS":
                        self.components.append(stripped)
                    elif section == "SPECIALNETS":
                        self.special.append(stripped)
                    continue
                keyword = stripped.split(" ", 1)[0]
                if keyword in ("VIAS", "COMPONENTS", "SPECIALNETS", "PINS", "NETS", "GROUPS", "REGIONS",
                               "NONDEFAULTRULES", "BLOCKAGES", "FILLS", "PROPERTYDEFINITIONS", "SCANCHAINS"):
                    section = keyword
                elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS"):
                    self.header.append(stripped)
                elif keyword == "DESIGN":
                    self.design = stripped.split()[1]
                elif keyword == "UNITS":
                    self.units = int(stripped.split()[3])
                elif keyword == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        fail(f"{path}: the die is not a rectangle")
                    self.die = tuple(numbers)
        if section:
            fail(f"{path}: section {section} has no end")
        if not self.units or not self.die or not self.design:
            fail(f"{path}: no DESIGN, UNITS or DIEAREA")

    def via_definitions(self):
        definitions = {}
        for line in self.vias:
            match = re.match(r"-\s+(\S+)\s+(.*)$", line)
            if not match:
                fail(f"{self.path}: unread via line: {line}")
            definitions[match.group(1)] = match.group(2)
        return definitions

    def placed_components(self):
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s.*;$")
        for line in self.components:
            match = pattern.match(line)
            if not match:
                fail(f"{self.path}: unread or unplaced component: {line}")
            name, master, status, x, y, orient = match.groups()
            if orient not in ORIENTATIONS:
                fail(f"{self.path}: orientation {orient} of {name}")
            yield name, master, status, int(x), int(y), orient

    def special_nets(self):
        nets = {}
        net = None
        for line in self.special:
            if line.startswith("- "):
                net = line.split()[1]
                nets[net] = []
                if "+ ROUTED" not in line:
                    continue
                line = line[line.index("+ ROUTED"):]
            if net is None:
                fail(f"{self.path}: special wiring outside a net: {line}")
            body = line.rstrip(";").strip()
            if body.startswith("+ ROUTED "):
                body = body[len("+ ROUTED "):]
            elif body.startswith("NEW "):
                body = body[len("NEW "):]
            elif body.startswith("+ USE ") or not body:
                continue
            else:
                fail(f"{self.path}: unread special wiring: {line}")
            nets[net].append(body)
        return nets


class Placement:
    def __init__(self, name, x, y, orient, width, height):
        if swaps_axes(orient):
            fail(f"{name} is placed in orientation {orient}: the flat view takes N, S, FN and FS only")
        self.name = name
        self.orient = orient
        self.matrix = ORIENTATIONS[orient]
        xx, _, _, yy = self.matrix
        # the lower left of the turned outline lands on the placement's location
        self.shift_x = x + (width if xx < 0 else 0)
        self.shift_y = y + (height if yy < 0 else 0)
        self.box = (x, y, x + width, y + height)

    def point(self, x, y):
        xx, _, _, yy = self.matrix
        return xx * x + self.shift_x, yy * y + self.shift_y

    def component(self, x, y, orient, size):
        width, height = size
        if swaps_axes(orient):
            width, height = height, width
        corner_x, corner_y = self.point(x, y)
        far_x, far_y = self.point(x + width, y + height)
        return min(corner_x, far_x), min(corner_y, far_y), compose(self.orient, orient)


WIRE = re.compile(r"^(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                  r"(?:\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)|(\S+))$")


def symmetric_via(definition):
    if re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)", definition):
        return False
    rects = set(re.findall(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", definition))
    shapes = {(layer, int(x0), int(y0), int(x1), int(y1)) for layer, x0, y0, x1, y1 in rects}
    mirrored_x = {(layer, -x1, y0, -x0, y1) for layer, x0, y0, x1, y1 in shapes}
    mirrored_y = {(layer, x0, -y1, x1, -y0) for layer, x0, y0, x1, y1 in shapes}
    return shapes == mirrored_x == mirrored_y


def moved_wire(body, placement, vias, definitions, path):
    match = WIRE.match(body)
    if not match:
        fail(f"{path}: unread special wiring: {body}")
    layer, width, shape, x0, y0, x1, y1, via = match.groups()
    start = placement.point(int(x0), int(y0))
    if via:
        if via not in vias:
            fail(f"{path}: via {via} is not defined")
        # a flipped placement keeps its vias unturned, which holds only for vias centred on their origin
        if placement.orient != "N" and not symmetric_via(definitions[vias[via]]):
            fail(f"{path}: via {via} is not symmetric, so it can't be placed in {placement.orient}")
        return f"{layer} {width} + SHAPE {shape} ( {start[0]} {start[1]} ) {vias[via]}"
    end = placement.point(int(x0) if x1 == "*" else int(x1), int(y0) if y1 == "*" else int(y1))
    return f"{layer} {width} + SHAPE {shape} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )"


def read_power(path, label):
    if not path or not os.path.isfile(path):
        fail(f"no {label} power file {path or '(not set)'}")
    powers = {}
    with open(path, newline="") as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:1] != ["instance"] or "total_w" not in header or "cell" not in header:
            fail(f"{path}: no header with instance, cell and total_w")
        total_column = header.index("total_w")
        cell_column = header.index("cell")
        for number, row in enumerate(rows, 2):
            try:
                watts = float(row[total_column])
            except (IndexError, ValueError):
                fail(f"{path} line {number}: unread row {row}")
            if not math.isfinite(watts) or watts < 0:
                fail(f"{path} line {number}: power {watts}")
            powers[row[0]] = (row[cell_column], watts)
    if not powers:
        fail(f"{path}: no rows")
    return powers


def cell_means(powers):
    sums = {}
    for cell, watts in powers.values():
        total, count = sums.get(cell, (0.0, 0))
        sums[cell] = (total + watts, count + 1)
    return {cell: total / count for cell, (total, count) in sums.items()}


def assign_power(components, powers, label, by_cell, notes):
    means = cell_means(powers) if by_cell else {}
    # the median, since the memories' rows would pull a mean far up
    logic = sorted(watts for cell, watts in powers.values() if not PHYSICAL_ONLY.match(cell))
    logic_median = logic[len(logic) // 2] if logic else 0.0
    result = []
    missing = []
    used = set()
    for name, master in components:
        plain = unescape(name)
        if plain in powers and powers[plain][0] == master:
            result.append((name, master, powers[plain][1], "file"))
            used.add(plain)
        elif PHYSICAL_ONLY.match(master):
            result.append((name, master, 0.0, "physical"))
        elif by_cell and plain in powers:
            result.append((name, master, powers[plain][1], "resized"))
            used.add(plain)
        elif by_cell and master in means:
            result.append((name, master, means[master], "cell mean"))
        elif by_cell:
            result.append((name, master, logic_median, "cell mean"))
        elif plain in powers:
            missing.append(f"{plain} is {master} in the layout and {powers[plain][0]} in the power file")
        else:
            missing.append(f"{plain} ({master}) has no row")
    unused = [name for name in powers if name not in used and not PHYSICAL_ONLY.match(powers[name][0])]
    if missing:
        for line in missing[:10]:
            print(f"flat_ir: {label}: {line}")
        fail(f"{label}: {len(missing)} instances of the layout have no figure in the power file")
    if unused and not by_cell:
        for line in unused[:10]:
            print(f"flat_ir: {label}: {line} is in the power file but not in the layout")
        fail(f"{label}: {len(unused)} rows of the power file name no instance of the layout")
    if by_cell and (unused or any(row[3] in ("resized", "cell mean") for row in result)):
        resized = sum(1 for row in result if row[3] == "resized")
        filled = sum(1 for row in result if row[3] == "cell mean")
        notes.append(f"{label}: {resized} instances of another cell in the power file kept its figure, "
                     f"{filled} took their cell's mean (or the median of all logic where the cell was absent), "
                     f"and {len(unused)} rows named no instance")
    return result


def flatten(args):
    for name in ("flat.def", "power.tsv", "placements.tsv", "inputs.txt"):
        if os.path.exists(os.path.join(args.out_dir, name)):
            os.remove(os.path.join(args.out_dir, name))
    top = Def(args.top_def)
    part = Def(args.part_def)
    if top.units != part.units:
        fail(f"the DEFs have {top.units} and {part.units} units per micron")
    scale = top.units
    lefs = [path for folder in args.lef_dir for path in sorted(glob.glob(os.path.join(folder, "*.lef")))]
    if args.part_lef:
        if not os.path.isfile(args.part_lef):
            fail(f"no partition abstract {args.part_lef}")
        lefs.append(args.part_lef)
    sizes = read_lef_sizes(lefs, scale)

    # the abstract that the top placed must have the partition's outline
    part_size = (part.die[2] - part.die[0], part.die[3] - part.die[1])
    if part.die[:2] != (0, 0):
        fail(f"{part.path}: the die does not start at the origin")
    if args.part_lef and sizes.get(part.design) != part_size:
        fail(f"{args.part_lef} gives {part.design} the size {sizes.get(part.design)}, its DEF {part_size}")

    notes = []
    part_power = read_power(args.part_power, "partition")
    top_power = read_power(args.top_power, "top")

    # vias, with the partition's renamed where the top has another of that name
    top_vias = top.via_definitions()
    part_vias = {}
    extra_vias = {}
    for name, definition in part.via_definitions().items():
        if name not in top_vias:
            part_vias[name] = name
            extra_vias[name] = definition
        elif top_vias[name] == definition:
            part_vias[name] = name
        else:
            renamed = f"{part.design}_{name}"
            part_vias[name] = renamed
            extra_vias[renamed] = definition

    placements = []
    top_cells = []
    for name, master, status, x, y, orient in top.placed_components():
        if master == part.design:
            placements.append(Placement(name, x, y, orient, *part_size))
        else:
            top_cells.append((name, master, status, x, y, orient))
    if not placements:
        fail(f"{top.path} places no {part.design}")

    part_cells = list(part.placed_components())
    part_rows = assign_power([(name, master) for name, master, *_ in part_cells], part_power, "partition",
                             args.development_power_by_cell, notes)
    # the top's file may list the partitions and their contents, which the partition's file covers
    inside = tuple(placement.name + "/" for placement in placements)
    names = {placement.name for placement in placements}
    top_power = {name: row for name, row in top_power.items()
                 if row[0] != part.design and name not in names and not name.startswith(inside)}
    top_rows = assign_power([(name, master) for name, master, *_ in top_cells], top_power, "top",
                            args.development_power_by_cell, notes)

    os.makedirs(args.out_dir, exist_ok=True)
    flat_path = os.path.join(args.out_dir, "flat.def")
    with open(flat_path, "w") as flat:
        for line in top.header:
            flat.write(line + "\n")
        flat.write(f"DESIGN {top.design}_flat ;\nUNITS DISTANCE MICRONS {scale} ;\n")
        flat.write("DIEAREA ( {} {} ) ( {} {} ) ;\n".format(*top.die))

        flat.write(f"VIAS {len(top_vias) + len(extra_vias)} ;\n")
        for name, definition in list(top_vias.items()) + list(extra_vias.items()):
            flat.write(f"    - {name} {definition}\n")
        flat.write("END VIAS\n")

        flat.write(f"COMPONENTS {len(top_cells) + len(placements) * len(part_cells)} ;\n")
        for name, master, status, x, y, orient in top_cells:
            flat.write(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n")
        for placement in placements:
            for name, master, status, x, y, orient in part_cells:
                if placement.orient != "N" and master not in sizes:
                    fail(f"no LEF size for {master}")
                new_x, new_y, new_orient = placement.component(x, y, orient, sizes.get(master, (0, 0)))
                flat.write(f"    - {placement.name}/{name} {master} + {status} ( {new_x} {new_y} ) {new_orient} ;\n")
        flat.write("END COMPONENTS\n")

        definitions = {**top_vias, **extra_vias}
        top_nets = top.special_nets()
        part_nets = part.special_nets()
        nets = list(top_nets) + [net for net in part_nets if net not in top_nets]
        flat.write(f"SPECIALNETS {len(nets)} ;\n")
        for net in nets:
            wires = list(top_nets.get(net, []))
            for placement in placements:
                wires += [moved_wire(body, placement, part_vias, definitions, part.path)
                          for body in part_nets.get(net, [])]
            use = "GROUND" if net in args.ground else "POWER"
            flat.write(f"    - {net} ( * {net} ) + USE {use}\n")
            for index, wire in enumerate(wires):
                flat.write(f"      {'+ ROUTED' if index == 0 else 'NEW'} {wire}\n")
            flat.write("    ;\n")
        flat.write("END SPECIALNETS\nEND DESIGN\n")

    # unscaled watts per instance of the flat view
    with open(os.path.join(args.out_dir, "power.tsv"), "w") as table:
        table.write("instance\tcell\twatts\tsource\n")
        for name, master, watts, source in top_rows:
            table.write(f"{name}\t{master}\t{watts!r}\t{source}\n")
        for placement in placements:
            for name, master, watts, source in part_rows:
                table.write(f"{placement.name}/{name}\t{master}\t{watts!r}\t{source}\n")

    with open(os.path.join(args.out_dir, "placements.tsv"), "w") as table:
        table.write("placement\torient\txmin\tymin\txmax\tymax\n")
        for placement in placements:
            box = "\t".join(f"{value / scale:.3f}" for value in placement.box)
            table.write(f"{placement.name}\t{placement.orient}\t{box}\n")

    with open(os.path.join(args.out_dir, "inputs.txt"), "w") as inputs:
        inputs.write(f"Top layout: {os.path.abspath(args.top_def)}\n")
        inputs.write(f"Partition layout: {os.path.abspath(args.part_def)}\n")
        inputs.write(f"Partition power: {os.path.abspath(args.part_power)}\n")
        inputs.write(f"Top power: {os.path.abspath(args.top_power)}\n")
        for note in notes:
            inputs.write(f"Note: {note}\n")
        if args.development_power_by_cell:
            inputs.write("Development: power files of another layout stand in, so this is no sign-off result\n")

    print(f"flat_ir: {len(placements)} placements of {part.design}, {len(part_cells)} instances each, "
          f"and {len(top_cells)} of the top: {flat_path}")
    for note in notes:
        print(f"flat_ir: {note}")


def read_settings(path):
    settings = {}
    if not os.path.isfile(path):
        fail(f"no {path}: the analysis did not finish")
    with open(path) as text:
        for line in text:
            key, _, value = line.rstrip("\n").partition("\t")
            if key == "note":
                settings.setdefault("notes", []).append(value)
            else:
                settings[key] = value
    for key in ("supply_volts", "peak_factor", "limit_pct", "total_watts", "nets", "die_width", "die_height"):
        if key not in settings:
            fail(f"{path} has no {key}")
    return settings


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path, newline="") as text:
        return list(csv.DictReader(text, delimiter="\t"))


def bump_offsets(path, placements):
    columns = set()
    with open(path) as bumps:
        for line in bumps:
            if line.startswith("#") or line.startswith("name,"):
                continue
            fields = line.strip().split(",")
            if len(fields) != 5:
                fail(f"unread line in {path}: {line.strip()}")
            columns.add(float(fields[2]))
    columns = sorted(columns)
    if len(columns) < 2:
        fail(f"{path} has fewer than two bump columns")
    pitch = min(right - left for left, right in zip(columns, columns[1:]))
    # distance from each placement's west edge to the first bump column over it
    return {row["placement"]: (columns[0] - float(row["xmin"])) % pitch for row in placements}


# worst drop per placement and over the top's own cells, as (volts, x, y, instance)
def worst_drops(path, reference, placements):
    if not os.path.isfile(path):
        fail(f"no {path}")
    prefixes = {row["placement"] + "/": row["placement"] for row in placements}
    worst = {}
    points = []
    count = 0
    with open(path, newline="") as text:
        rows = csv.reader(text)
        next(rows, None)
        for row in rows:
            if len(row) != 6:
                fail(f"unread line in {path}: {row}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"unread line in {path}: {row}")
            drop = abs(reference - volts)
            name = row[0]
            slash = name.find("/")
            region = prefixes.get(name[:slash + 1], "top") if slash > 0 else "top"
            if region not in worst or drop > worst[region][0]:
                worst[region] = (drop, x, y, name)
            points.append((x, y, drop))
            count += 1
    if count == 0:
        fail(f"{path} holds no voltages")
    for row in placements:
        if row["placement"] not in worst:
            fail(f"{path} holds no voltage inside {row['placement']}")
    return worst, points


def write_png(path, pixels, width, height, zoom):
    rows = []
    for row in range(height):
        line = pixels[row * width * 3:(row + 1) * width * 3]
        wide = b"".join(bytes(line[column * 3:column * 3 + 3]) * zoom for column in range(width))
        rows += [b"\x00" + wide] * zoom
    raw = b"".join(rows)
    width *= zoom
    height *= zoom

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        image.write(chunk(b"IEND", b""))


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# each rail's worst drop per square of side cell um, the rails side by side
def drop_map(path, maps, die, limit_volts, placements, cell):
    width = math.ceil(die[0] / cell)
    height = math.ceil(die[1] / cell)
    gap = 4
    image_width = width * len(maps) + gap * (len(maps) - 1)
    pixels = bytearray([255, 255, 255] * image_width * height)
    for index, points in enumerate(maps):
        grid = [-1.0] * (width * height)
        for x, y, drop in points:
            column = min(int(x / cell), width - 1)
            row = min(int(y / cell), height - 1)
            slot = row * width + column
            if drop > grid[slot]:
                grid[slot] = drop
        left = index * (width + gap)
        for row in range(height):
            for column in range(width):
                drop = grid[row * width + column]
                rgb = (235, 235, 235) if drop < 0 else colour(drop / limit_volts)
                offset = ((height - 1 - row) * image_width + left + column) * 3
                pixels[offset:offset + 3] = bytes(rgb)
        # placement outlines
        for placement in placements:
            x0, y0, x1, y1 = (float(placement[key]) / cell for key in ("xmin", "ymin", "xmax", "ymax"))
            for column in range(int(x0), min(int(x1), width - 1) + 1):
                for row in (int(y0), min(int(y1), height - 1)):
                    offset = ((height - 1 - row) * image_width + left + column) * 3
                    pixels[offset:offset + 3] = b"\x00\x00\x00"
            for row in range(int(y0), min(int(y1), height - 1) + 1):
                for column in (int(x0), min(int(x1), width - 1)):
                    offset = ((height - 1 - row) * image_width + left + column) * 3
                    pixels[offset:offset + 3] = b"\x00\x00\x00"
    write_png(path, pixels, image_width, height, 2)


def report(args):
    settings = read_settings(os.path.join(args.dir, "analysis.txt"))
    placements = read_table(os.path.join(args.flat_dir, "placements.tsv"))
    supply = float(settings["supply_volts"])
    factor = float(settings["peak_factor"])
    total = float(settings["total_watts"])
    nets = settings["nets"].split()
    offsets = bump_offsets(args.bumps, placements)
    limit = float(settings["limit_pct"])

    results = {}
    maps = []
    for net in nets:
        reference = supply if net == args.power else 0.0
        worst, points = worst_drops(os.path.join(args.dir, f"{net}.voltage.csv"), reference, placements)
        results[net] = worst
        maps.append(points)

    development = False
    lines = []
    lines.append(f"Flat static drop at {factor:g} times the sign-off power, {supply:.2f} V supply, "
                 f"limit {limit:g} % per rail")
    lines.append(f"Die total power: {total * 1e3:.2f} mW, scaled")
    lines.append(f"Bump map: {os.path.abspath(args.bumps)}")
    with open(os.path.join(args.flat_dir, "inputs.txt")) as inputs:
        for line in inputs:
            lines.append(line.rstrip("\n"))
            development = development or line.startswith("Development:")
    lines += [f"Note: {note}" for note in settings.get("notes", [])]
    lines.append(f"Map: flat_ir.png, {' left and '.join(nets)} right, blue at no drop to red at the limit")
    lines.append("")
    lines.append("Column is the distance from the placement's west edge to the first bump column over it.")
    header = f"{'Region':<10} {'Column um':>9}"
    for net in nets:
        header += f" {net + ' mV':>9} {net + ' %':>7} {net + ' at (x, y) um':>22}"
    lines.append(header + "  Verdict")
    failed = []
    regions = [row["placement"] for row in placements] + ["top"]
    for region in regions:
        offset = f"{offsets[region]:9.3f}" if region in offsets else f"{'':>9}"
        line = f"{region:<10} {offset}"
        over = False
        for net in nets:
            if region not in results[net]:
                line += f" {'-':>9} {'-':>7} {'-':>22}"
                continue
            drop, x, y, _ = results[net][region]
            percent = drop / supply * 100.0
            over = over or percent > limit
            line += f" {drop * 1e3:9.2f} {percent:7.3f} {f'({x:.2f}, {y:.2f})':>22}"
        line += "  OVER" if over else "  within"
        if over:
            failed.append(region)
        lines.append(line)
    lines.append("")
    for net in nets:
        region = max(results[net], key=lambda key: results[net][key][0])
        drop, x, y, name = results[net][region]
        lines.append(f"{net} worst: {drop * 1e3:.2f} mV, {drop / supply * 100:.3f} % at ({x:.2f}, {y:.2f}) um, "
                     f"{name}")
    if failed:
        lines.append(f"FAIL: drop over {limit:g} % in {', '.join(failed)}")
    elif development:
        lines.append(f"FAIL: every placement and the top within {limit:g} %, but on development inputs")
    else:
        lines.append(f"PASS: every placement and the top within {limit:g} % on {' and '.join(nets)}")

    with open(os.path.join(args.dir, "flat_ir.rpt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"flat_ir: {line}" if line else "flat_ir:")

    die = (float(settings["die_width"]), float(settings["die_height"]))
    drop_map(os.path.join(args.dir, "flat_ir.png"), maps, die, limit / 100.0 * supply, placements, args.cell)
    sys.exit(OVER_LIMIT if failed else DEVELOPMENT if development else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    flat = commands.add_parser("flatten")
    flat.add_argument("--top-def", required=True)
    flat.add_argument("--part-def", required=True)
    flat.add_argument("--part-lef")
    flat.add_argument("--lef-dir", action="append", default=[])
    flat.add_argument("--part-power", required=True)
    flat.add_argument("--top-power", required=True)
    flat.add_argument("--ground", action="append", default=["VSS"])
    flat.add_argument("--development-power-by-cell", action="store_true")
    flat.add_argument("--out-dir", required=True)

    judge = commands.add_parser("report")
    judge.add_argument("--dir", required=True)
    judge.add_argument("--flat-dir", required=True)
    judge.add_argument("--bumps", required=True)
    judge.add_argument("--power", default="VDD")
    judge.add_argument("--cell", type=float, default=1.0)

    args = parser.parse_args()
    try:
        if args.command == "flatten":
            flatten(args)
        else:
            report(args)
    except OSError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
