#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
COLUMNS = ("file", "level", "view", "corner", "mode", "bytes", "sha256", "source", "commit", "run", "made",
           "checked_by", "estimate")

SRAM_TIMING = "the SRAMs' arcs come from the kit's typical-only view, derated by 10% either way"
SRAM_LAYOUT = "the SRAMs are empty cells drawn at their abstract, the kit having no layout for them"
SRAM_METAL = "wires over the SRAMs see only their abstract, the kit giving no inner metal"
ONE_RULE_SET = ("the kit's only extraction rule set (rcx_patterns.rules, model 0), so the slow, typical and fast "
                "files carry the same parasitics with no corner scaling")
SDC_HELPER = "sources /opt/signoff/sdc.tcl for at_mean_arrival, which the hand-off does not carry"

# the make targets that build each top: its GDS, its final database, its flat IR
TOP_TARGETS = {
    "ckd_top": ("gds-top", "final-top", "make flat-ir"),
}


def view(file, level, name, source, made, corner="", mode="", estimate="", committed=False, reference=None):
    return {"file": file, "level": level, "view": name, "corner": corner, "mode": mode, "source": source,
            "made": made, "estimate": estimate, "committed": committed, "reference": reference}


def partition_views(build):
    final = f"{build}/ckd_part/final"
    views = f"{build}/ckd_part/views"
    rows = [
        view("ckd_part/ckd_part.gds", "ckd_part", "GDS", f"{final}/ckd_part.gds",
             "gds-part: the final DEF merged with the kit's cell GDS", estimate=SRAM_LAYOUT),
        view("ckd_part/ckd_part.lef", "ckd_part", "LEF abstract", f"{views}/ckd_part.lef",
             "views-part: abstract of the final database, exact shapes within 2 um of the edge and the inside closed "
             "but on M5, where every shape is exact and each edge pin carries the metal that runs straight on from it"),
        view("ckd_part/ckd_part.v", "ckd_part", "netlist", f"{final}/ckd_part.v",
             "final-part: the final database without taps and fill"),
    ]
    for corner in CORNERS:
        rows.append(view(f"ckd_part/ckd_part_{corner}.lib", "ckd_part", "Liberty", f"{views}/ckd_part_{corner}.lib",
                         "views-part: timing model of the final database on extracted wires, in a timer session with "
                         f"only the {corner} libraries loaded, from constraints/ckd_part_func.sdc without set_driving_cell",
                         corner=corner, mode="func", estimate=SRAM_TIMING))
    for corner in CORNERS:
        rows.append(view(f"ckd_part/ckd_part_{corner}.spef", "ckd_part", "SPEF", f"{final}/ckd_part.odb",
                         f"flow/handoff/spef.tcl: extracted from the final database with {ONE_RULE_SET}",
                         corner=corner, estimate=SRAM_METAL))
    for mode in MODES:
        rows.append(view(f"ckd_part/ckd_part_{mode}.sdc", "ckd_part", "SDC", f"constraints/ckd_part_{mode}.sdc",
                         f"committed; {SDC_HELPER}", mode=mode, committed=True))
    return rows


def top_views(final, level):
    gds_target, final_target, _ = TOP_TARGETS[level]
    rows = [
        view("ckd_top/ckd_top.gds", level, "GDS", f"{final}/ckd_top.gds",
             f"{gds_target}: the final DEF merged with the kit's cell GDS and the partition's GDS at each placement",
             estimate=f"holds the partition's GDS, where {SRAM_LAYOUT}"),
        view("ckd_top/ckd_top.lef", level, "LEF abstract", f"{final}/ckd_top.odb",
             "flow/handoff/top_views.tcl: abstract of the final database, exact shapes within 2 um of the edge and "
             "the inside closed"),
        view("ckd_top/ckd_top.v", level, "netlist", f"{final}/ckd_top.v",
             f"{final_target}: the final database without taps and fill; ckd_part stays a module of its own"),
    ]
    for corner in CORNERS:
        rows.append(view(f"ckd_top/ckd_top_{corner}.lib", level, "Liberty", f"{final}/ckd_top.odb",
                         "flow/handoff/top_views.tcl: timing model of the final database on extracted wires, in a timer "
                         f"session with only the {corner} libraries and ckd_part/ckd_part_{corner}.lib loaded, from "
                         "constraints/ckd_top_func.sdc without set_driving_cell; the timer leaves out the exceptions "
                         "with -to (the bounds of the clock crossing), so the model may be tighter than the constraints",
                         corner=corner, mode="func",
                         estimate=f"rests on ckd_part/ckd_part_{corner}.lib, where {SRAM_TIMING}"))
    for corner in CORNERS:
        rows.append(view(f"ckd_top/ckd_top_{corner}.spef", level, "SPEF", f"{final}/ckd_top.odb",
                         f"flow/handoff/spef.tcl: extracted from the final database with {ONE_RULE_SET}; the "
                         f"partitions' wires are in ckd_part/ckd_part_{corner}.spef, read once for each placement",
                         corner=corner))
    for mode in MODES:
        rows.append(view(f"ckd_top/ckd_top_{mode}.sdc", level, "SDC", f"constraints/ckd_top_{mode}.sdc",
                         f"committed; {SDC_HELPER}", mode=mode, committed=True))

    # the partition's views that the top uses, listed by their path and not copied
    used = ["ckd_part/ckd_part.gds", "ckd_part/ckd_part.lef", "ckd_part/ckd_part.v"]
    used += [f"ckd_part/ckd_part_{corner}.lib" for corner in CORNERS]
    used += [f"ckd_part/ckd_part_{corner}.spef" for corner in CORNERS]
    for path in used:
        rows.append(view(path, level, "partition view, referenced", "", "not copied: ckd_top places ckd_part "
                         "eight times (u_part0 to u_part7)", reference=path))
    return rows


def common_views(level, ir_report, ir_map):
    ir_target = TOP_TARGETS[level][2]
    return [
        view("common/bumps.csv", "both", "bump map", "flow/ckd_top/bumps.csv",
             "committed, from scripts/bump_map.py (make bumps)", committed=True),
        view("common/ckd_top_pdn.tcl", level, "grid script", "flow/ckd_top/pdn.tcl",
             "committed; reads the grid settings of flow/ckd_top/setup.tcl", committed=True),
        view("common/ckd_part_pdn.tcl", "ckd_part", "grid script", "flow/ckd_part/pdn.tcl",
             "committed", committed=True),
        view("common/ckd_top.sources.toml", level, "grid feed points", "signoff/ckd_top.sources.toml",
             "committed, from scripts/ir_grid.tcl (make ir-grid) on the bump map", committed=True),
        view("common/flat_ir.rpt", "both", "flat IR report", ir_report,
             f"committed, from scripts/flat_ir.py and scripts/flat_ir.tcl ({ir_target})", committed=True,
             estimate="the SRAMs' power is assumed (1 mW and 2 mW each before scaling) and fed at their abstract"),
        view("common/flat_ir.png", "both", "flat IR map", ir_map,
             f"committed, drawn with the report by {ir_target}", committed=True,
             estimate="drawn from the flat IR report's analysis"),
    ]


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def pairs(entries, option):
    found = {}
    for entry in entries:
        key, separator, value = entry.partition("=")
        if not separator:
            sys.exit(f"manifest: {option} {entry} is not NAME=VALUE")
        found[key] = value
    return found


def read_checks(paths):
    checks = {}
    for path in paths:
        if not os.path.isfile(path):
            print(f"manifest: MISSING: check results {path}")
            return None
        with open(path, newline="") as results:
            for row in csv.DictReader(results):
                for file in row["files"].split():
                    checks.setdefault(os.path.realpath(file), []).append(f"check_views {row['check']}: {row['status']}")
                if row["status"] == "error":
                    checks.setdefault("*", []).append(f"check_views could not run: {row['summary']}")
    return checks


def read_signoff(reports):
    inputs = {}
    for level, path in reports.items():
        if not os.path.isfile(path):
            print(f"manifest: no sign-off report at {path}, so no file of {level} is marked as its input")
            continue
        with open(path) as report:
            data = json.load(report)
        for value in data.get("inputs", {}).values():
            inputs.setdefault(value, []).append(f"sign-off input of {level} (verdict {data.get('verdict', 'none')})")
    return inputs


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their sizes, digests and origins.")
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--build", required=True, help="build folder that the views come from")
    parser.add_argument("--checks", action="append", default=[], help="CSV of check_views.py")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=RUN")
    parser.add_argument("--top-level", default="ckd_top", choices=TOP_TARGETS,
                        help="the top's level, as the sign-off configuration names it")
    parser.add_argument("--top-final", help="the top's final views (default BUILD/ckd_top/final)")
    parser.add_argument("--ir-report", default="doc/reports/flat_ir.rpt", help="committed flat IR report")
    parser.add_argument("--ir-map", default="doc/images/flat_ir.png", help="committed flat IR map")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    head = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=no") != ""
    commit = head + ("-dirty" if dirty else "")
    runs = pairs(args.run, "--run")
    checks = read_checks(args.checks)
    if checks is None:
        return 2
    signoff = read_signoff(pairs(args.signoff, "--signoff"))

    top_final = args.top_final or f"{args.build}/ckd_top/final"
    views = (partition_views(args.build) + top_views(top_final, args.top_level)
             + common_views(args.top_level, args.ir_report, args.ir_map))
    listed = {row["file"] for row in views}
    logs = []
    for folder, _, files in os.walk(os.path.join(args.dir, "logs")):
        for name in sorted(files):
            path = os.path.relpath(os.path.join(folder, name), args.dir)
            logs.append(view(path, "", "log", "", "written by make handoff-collect"))
            listed.add(path)
    views += logs

    missing = sorted({row["file"] for row in views if not os.path.isfile(os.path.join(args.dir, row["file"]))})
    unlisted = []
    for folder, _, files in os.walk(args.dir):
        for name in files:
            path = os.path.relpath(os.path.join(folder, name), args.dir)
            if path not in listed and os.path.realpath(os.path.join(args.dir, path)) != os.path.realpath(args.output):
                unlisted.append(path)
    for path in missing:
        print(f"manifest: MISSING: {path}")
    for path in sorted(unlisted):
        print(f"manifest: UNLISTED: {path}")
    if missing or unlisted:
        print(f"manifest: FAILED: {len(missing)} missing and {len(unlisted)} unlisted files in {args.dir}")
        return 1

    report_runs = ""
    with open(os.path.join(args.dir, "common/flat_ir.rpt")) as report:
        found = re.search(r"runs (\S+) and (\S+?)[ ,.]", report.readline())
        if found:
            report_runs = f"{found.group(1)}, {found.group(2)} (the report's first line)"

    rows = []
    digests = {}
    for row in views:
        path = os.path.join(args.dir, row["file"])
        digests.setdefault(row["file"], digest(path))
        sha = digests[row["file"]]
        source = row["source"]
        if row["committed"]:
            last = git("log", "-1", "--format=%h", "--", source) or "never committed"
            changed = git("status", "--porcelain", "--", source)
            source = f"{source}, last changed in {last}" + (", differs from it in the tree" if changed else "")
            run = report_runs if row["file"].startswith("common/flat_ir") else "committed"
        elif row["reference"]:
            source = f"reference to {row['reference']}"
            run = runs.get("ckd_part", "not recorded")
        elif row["view"] == "log":
            run = ""
        else:
            run = runs.get(row["level"], "not recorded")
        checked = list(checks.get(os.path.realpath(path), [])) + list(signoff.get(sha, []))
        if row["view"] != "log":
            checked += checks.get("*", [])
        if row["reference"]:
            checked = [f"as the ckd_part row of {row['reference']}"]
        rows.append({"file": row["file"], "level": row["level"], "view": row["view"], "corner": row["corner"],
                     "mode": row["mode"], "bytes": os.path.getsize(path), "sha256": sha, "source": source,
                     "commit": commit, "run": run, "made": row["made"],
                     "checked_by": "; ".join(checked) if checked else "none",
                     "estimate": f"estimate: {row['estimate']}" if row["estimate"] else ""})

    with open(args.output, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    views_count = sum(1 for row in rows if row["view"] not in ("log", "partition view, referenced"))
    print(f"manifest: {args.output}: {views_count} views, {len(rows) - views_count - len(logs)} references, "
          f"{len(logs)} logs, collected at {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
