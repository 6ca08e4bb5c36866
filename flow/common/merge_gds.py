import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# the technology names its LEF relative to the DEF's folder, where a DEF written elsewhere finds none and loses its
# vias with a warning alone, so every LEF is given by its full path
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"merge_gds: {def_file} holds no cell {design}")

# cells take their layout from the kit's GDS in place of their LEF view; the vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# a hardened block brings its own GDS, in which the cells that it shares with the design, the kit's cells and
# vias of the same name, are skipped; the block's cell is still empty, so it takes the block's layout
block_files = globals().get("blocks", "").split()
if block_files:
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_empty():
            cell.ghost_cell = True
    for path in block_files:
        layout.read(path, block_options)

    # a block's GDS must fit the LEF outline that the design was placed with, or it is from another layout
    outlines = {}
    for path in lefs.split():
        with open(path) as lef:
            macro = None
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    outlines[macro] = (float(words[1]), float(words[3]))
    for path in block_files:
        block_layout = pya.Layout()
        block_layout.read(path)
        for block_top in block_layout.top_cells():
            if block_top.name not in outlines:
                print(f"merge_gds: ERROR {path} holds {block_top.name}, which no LEF names")
                sys.exit(1)
            width, height = outlines[block_top.name]
            box = block_top.dbbox()
            if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
                print(f"merge_gds: ERROR {path} spans {box} um, beyond the LEF outline of {block_top.name}, {width} x {height} um")
                sys.exit(1)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

errors = 0
empty = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if empty is not None and empty.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"merge_gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"merge_gds: ERROR {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"merge_gds: {errors} faults, nothing written")

merged.write(out)
print(f"merge_gds: {out} with {merged.cells()} cells")
