import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
cell = layout.cell("ckd_part")
m2 = layout.find_layer(20, 0)
boxes = [] if m2 is None else list(cell.shapes(m2).each(db.Shapes.SBoxes))
if not boxes:
    sys.exit("move_shape: no M2 box in ckd_part")
boxes[0].box = boxes[0].box.moved(4, 0)
layout.write(target)
