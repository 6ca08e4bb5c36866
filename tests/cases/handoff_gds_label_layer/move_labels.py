import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
cell = layout.cell("ckd_part")
m4_label = layout.layer(40, 2)
moved = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in list(cell.shapes(index).each(db.Shapes.STexts)):
        name = shape.text.string
        if name == "clk_core" and (info.layer, info.datatype) == (50, 2):
            cell.shapes(m4_label).insert(shape.text)
            shape.delete()
            moved += 1
        elif name == "rst_core_n":
            shape.text = shape.text.moved(4000, 0)
            moved += 1
if moved != 2:
    sys.exit(f"move_labels: {moved} labels changed, not 2")
layout.write(target)
