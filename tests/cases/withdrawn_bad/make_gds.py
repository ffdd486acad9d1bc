import sys

import klayout.db

layout = klayout.db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dmap")
table = layout.create_cell("fakeram7_64x256")
table.shapes(layout.layer(1, 0)).insert(klayout.db.Box(0, 0, 10000, 10000))
top.insert(klayout.db.CellInstArray(table.cell_index(), klayout.db.Trans()))
layout.write(sys.argv[1])
