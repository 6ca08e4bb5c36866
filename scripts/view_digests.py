#!/usr/bin/env python3
"""Digests of a build's views that leave out dates and other run stamps."""

import argparse
import csv
import hashlib
import os
import re
import sys
import time

LEVELS = ("ckd_part", "ckd_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
KINDS = ("gds", "def", "lef", "verilog", "liberty", "spef", "sdc")
COLUMNS = ("level", "view", "path", "kind", "source", "digest")


def views(level):
    rows = [
        ("GDS", f"{level}/final/{level}.gds", "gds"),
        ("DEF", f"{level}/final/{level}.def", "def"),
        ("netlist", f"{level}/final/{level}.v", "verilog"),
        ("synthesized netlist", f"{level}/synth/{level}.v", "verilog"),
        ("SPEF of the final stage", f"{level}/final/{level}.spef", "spef"),
    ]
    # the top's abstract and timing models are made only by the hand-off
    folder = f"{level}/views" if level == "ckd_part" else f"handoff/{level}"
    rows.append(("LEF abstract", f"{folder}/{level}.lef", "lef"))
    rows += [(f"Liberty {corner}", f"{folder}/{level}_{corner}.lib", "liberty") for corner in CORNERS]
    rows += [(f"SPEF {corner}", f"handoff/{level}/{level}_{corner}.spef", "spef") for corner in CORNERS]
    rows += [(f"SDC {mode}", f"handoff/{level}/{level}_{mode}.sdc", "sdc") for mode in MODES]
    return [(view, path, kind, "hand-off" if path.startswith("handoff/") else "build")
            for view, path, kind in rows]


# where a hand-off folder holds a build's view, or None for views that only the build has
def handoff_file(level, path):
    if path.startswith("handoff/"):
        return path[len("handoff/"):]
    folder, name = os.path.split(path)
    if folder == f"{level}/views" or path in (f"{level}/final/{level}.gds", f"{level}/final/{level}.v"):
        return f"{level}/{name}"
    return None


class Unreadable(Exception):
    pass


MONTH = rb"(?:jan|feb|mar|apr|may|jun|jul|aug|sep|oct|nov|dec)[a-z]*\.?"
STAMP = re.compile(
    rb"\b(?:19|20)\d\d[-/.]\d\d?[-/.]\d\d?\b"
    rb"|\b\d\d?:\d\d:\d\d\b"
    rb"|\b" + MONTH + rb" +\d\d?,? +(?:19|20)\d\d\b"
    rb"|\b\d\d? +" + MONTH + rb",? +(?:19|20)\d\d\b",
    re.I)

# lines that may hold a stamp; a comment is dropped only if it carries a date or a time
COMMENT = rb"[ \t]*(?:#|//|/\*)[^\n]*"
CANDIDATES = {
    "spef": re.compile(rb"^(?:\*DATE\b[^\n]*|" + COMMENT + rb")$", re.M),
    "liberty": re.compile(rb"^(?:[ \t]*date[ \t]*:[^\n]*|" + COMMENT + rb")$", re.M),
}
COMMENT_LINE = re.compile(rb"^" + COMMENT + rb"$", re.M)


def is_stamp(kind, line):
    if kind == "spef" and line.startswith(b"*DATE"):
        return True
    if kind == "liberty" and re.match(rb"[ \t]*date[ \t]*:", line):
        return True
    return STAMP.search(line) is not None


def text_digest(path, kind):
    try:
        with open(path, "rb") as handle:
            content = handle.read()
    except OSError as error:
        raise Unreadable(error.strerror or str(error))
    digest = hashlib.sha256()
    dropped = []
    start = 0
    for match in CANDIDATES.get(kind, COMMENT_LINE).finditer(content):
        line = match.group(0)
        if not is_stamp(kind, line):
            continue
        digest.update(content[start:match.start()])
        start = match.end() + 1
        dropped.append(line.decode(errors="replace").strip())
    digest.update(content[start:])
    return digest.hexdigest(), dropped


def shape_text(shape):
    if shape.is_box():
        text = "box " + str(shape.box)
    elif shape.is_polygon() or shape.is_simple_polygon():
        text = "polygon " + str(shape.polygon)
    elif shape.is_path():
        text = "path " + str(shape.path)
    elif shape.is_text():
        label = shape.text
        text = f"text {label} size={label.size} font={label.font} align={int(label.halign)},{int(label.valign)}"
    else:
        raise Unreadable(f"shape of no known type: {shape}")
    if shape.prop_id:
        text += " properties " + repr(sorted(shape.properties().items()))
    return text


def instance_text(instance, names):
    text = f"{names[instance.cell_index]} {instance.cplx_trans}"
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.na} {instance.b} {instance.nb}"
    if instance.prop_id:
        text += " properties " + repr(sorted(instance.properties().items()))
    return text


def gds_digest(path):
    try:
        import klayout.db as db
    except ImportError:
        raise Unreadable("no KLayout module in this Python; run it with $PYTHON_EXE")
    if not os.path.isfile(path):
        raise Unreadable("no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(str(error).splitlines()[0])
    digest = hashlib.sha256()
    digest.update(f"dbu {layout.dbu:.12g}\n".encode())
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    shapes_total = 0
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        digest.update(f"cell {cell.name}\n".encode())
        for layer, datatype, index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            items = sorted(shape_text(shape) for shape in shapes.each())
            shapes_total += len(items)
            digest.update(f"layer {layer}/{datatype} {len(items)}\n".encode())
            digest.update("\n".join(items).encode())
            digest.update(b"\n")
        items = sorted(instance_text(instance, names) for instance in cell.each_inst())
        digest.update(f"instances {len(items)}\n".encode())
        digest.update("\n".join(items).encode())
        digest.update(b"\n")
    return digest.hexdigest(), f"{len(names)} cells, {shapes_total} shapes"


def view_digest(path, kind):
    if kind == "gds":
        started = time.monotonic()
        digest, counts = gds_digest(path)
        return digest, f"geometry of {counts} in {time.monotonic() - started:.1f} s"
    if not os.path.isfile(path):
        raise Unreadable("no such file")
    digest, dropped = text_digest(path, kind)
    if not dropped:
        return digest, "no stamp lines"
    return digest, f"{len(dropped)} stamp {'line' if len(dropped) == 1 else 'lines'} left out, the first: {dropped[0]}"


def selected(levels):
    unknown = [level for level in levels if level not in LEVELS]
    if unknown:
        sys.exit(f"view_digests: no level {', '.join(unknown)}")
    return levels


def write_manifest(build, out, levels):
    handoff = os.path.isdir(os.path.join(build, "handoff"))
    rows = []
    failed = 0
    for level in levels:
        for view, path, kind, source in views(level):
            if source == "hand-off" and not handoff:
                continue
            try:
                digest, note = view_digest(os.path.join(build, path), kind)
            except Unreadable as error:
                print(f"{'UNREADABLE' if os.path.exists(os.path.join(build, path)) else 'MISSING'}: {level} {view}: {path}: {error}")
                failed += 1
                continue
            print(f"{level} {view}: {path}: {digest[:16]} ({note})")
            rows.append((level, view, path, kind, source, digest))
    if failed:
        print(f"view_digests: FAILED: {failed} views missing or unreadable, no manifest written")
        return 1
    with open(out, "w", newline="") as handle:
        handle.write(f"# generated by scripts/view_digests.py from the build at {os.path.abspath(build)}"
                     f"{'' if handoff else ', which has no hand-off folder'}; do not edit\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"view_digests: {len(rows)} views written to {out}")
    return 0


def read_manifest(path):
    try:
        with open(path, newline="") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"view_digests: FAILED: manifest {path}: {error.strerror}")
    rows = []
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = next(csv.reader([line]))
        if header is None:
            if tuple(fields) != COLUMNS:
                sys.exit(f"view_digests: FAILED: manifest {path} line {number}: header is not {','.join(COLUMNS)}")
            header = fields
            continue
        row = dict(zip(COLUMNS, fields))
        if (len(fields) != len(COLUMNS) or row["level"] not in LEVELS or row["kind"] not in KINDS
                or row["source"] not in ("build", "hand-off") or not re.fullmatch(r"[0-9a-f]{64}", row["digest"])):
            sys.exit(f"view_digests: FAILED: manifest {path} line {number} unreadable: {line}")
        rows.append(row)
    if not rows:
        sys.exit(f"view_digests: FAILED: manifest {path} lists no views")
    return rows


def check_manifest(build, manifest, levels, expect_differ, skip_handoff, handoff):
    rows = read_manifest(manifest)
    listed = {row["level"] for row in rows}
    for level in set(levels) | set(expect_differ):
        if level not in listed:
            sys.exit(f"view_digests: FAILED: manifest {manifest} has no views of {level}")
    levels = levels or sorted(listed)
    counts = {"same": 0, "DIFFERS": 0, "MISSING": 0, "UNREADABLE": 0, "skipped": 0}
    failures = 0
    for row in rows:
        level, view, path = row["level"], row["view"], row["path"]
        if level not in levels:
            continue
        if skip_handoff and row["source"] == "hand-off":
            print(f"skipped: {level} {view}: {path}: hand-off view, not checked")
            counts["skipped"] += 1
            continue
        if handoff:
            path = handoff_file(level, path)
            if path is None:
                print(f"skipped: {level} {view}: {row['path']}: not in the hand-off")
                counts["skipped"] += 1
                continue
        expected = " (expected to differ)" if level in expect_differ else ""
        try:
            digest, note = view_digest(os.path.join(build, path), row["kind"])
        except Unreadable as error:
            status = "UNREADABLE" if os.path.exists(os.path.join(build, path)) else "MISSING"
            print(f"{status}: {level} {view}: {path}: {error}")
            counts[status] += 1
            failures += 1
            continue
        if digest == row["digest"]:
            print(f"same: {level} {view}: {path}{expected}")
            counts["same"] += 1
            continue
        print(f"DIFFERS: {level} {view}: {path}{expected}: {digest[:16]} where the manifest has {row['digest'][:16]}")
        counts["DIFFERS"] += 1
        if not expected:
            failures += 1
    summary = ", ".join(f"{count} {status.lower()}" for status, count in counts.items())
    print(f"view_digests: {build} against {manifest}: {summary}: {'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="build folder, or hand-off folder with --handoff")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="write the build's manifest here")
    action.add_argument("--check", help="compare the build with this manifest")
    parser.add_argument("--level", action="append", default=[], help="only this level (repeatable)")
    parser.add_argument("--expect-differ", action="append", default=[],
                        help="report this level's differences without failing on them; a missing view still fails (repeatable)")
    parser.add_argument("--skip-handoff", action="store_true",
                        help="leave out the views that only the hand-off folder holds")
    parser.add_argument("--handoff", action="store_true",
                        help="--build is a hand-off folder as make handoff-collect writes it; the views that it "
                             "does not hold are left out")
    args = parser.parse_args()
    if not os.path.isdir(args.build):
        sys.exit(f"view_digests: FAILED: no build folder {args.build}")
    levels = selected(args.level)
    if args.out:
        if args.expect_differ or args.skip_handoff or args.handoff:
            parser.error("--expect-differ, --skip-handoff and --handoff go with --check")
        return write_manifest(args.build, args.out, levels or list(LEVELS))
    selected(args.expect_differ)
    # without --level, every level of the manifest
    if args.skip_handoff and args.handoff:
        parser.error("--skip-handoff and --handoff exclude each other")
    return check_manifest(args.build, args.check, levels, args.expect_differ, args.skip_handoff, args.handoff)


if __name__ == "__main__":
    sys.exit(main())
